source flow/setup.tcl
set ::clock_tree_built 1
source flow/eco_common.tcl
load_stage $eco_in
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![grt::have_routes]} { error "eco_metal: $eco_in holds no global route" }

# metal-only repair of the router's last markers on a routed database
# The router's marker report of that route (METAL_DRC) names the nets at each marker. The wires of each signal net
# named there are removed and the router takes those nets again on their global route guides, with every other
# wire kept and every cell in place; supply nets keep their stripes. A route that ended with a few markers is
# mended so without routing the whole block again (about 2 h at 12 threads), and only the named nets' parasitics
# change, which flow/eco_extract.tcl then reads on a new extraction.
set report $::env(METAL_DRC)
if {![file exists $report]} { error "eco_metal: no marker report $report" }
set channel [open $report]
set markers 0
set names [dict create]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} { incr markers }
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    # each source is written as net:<name>, inst:<name> or the like; only nets are routed again
    foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} { puts "eco_metal: marker source $source is not a net: left"; continue }
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_metal: marker net $name is not in $eco_in" }
        if {[$net isSpecial]} continue
        dict set names $name 1
    }
}
close $channel
puts "eco_metal: $markers markers in $report, [dict size $names] signal nets named: [dict keys $names]"
# A route without markers goes through unchanged.
if {$markers == 0} {
    puts "eco_metal: nothing to repair"
    save_stage $eco_out
    exit
}
if {[dict size $names] == 0} { error "eco_metal: no signal net at the markers of $report" }

foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} { error "eco_metal: $name has no wires" }
    odb::dbWire_destroy [$net getWire]
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
if {$unrouted != [dict size $names]} { error "eco_metal: $unrouted signal nets without wires, [dict size $names] expected" }

set iterations 10
detailed_route -output_drc $design(reports)/${eco_out}_drc.rpt -drc_report_iter_step 5 -droute_end_iter $iterations \
    -verbose 1
step_done "detailed route of the named nets"
set channel [open $design(reports)/${eco_out}_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco_metal: $left router markers after the repair"

global_connect
save_stage $eco_out

# The extraction and the report after the repair are flow/eco_extract.tcl, in a session of their own.
