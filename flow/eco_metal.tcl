source flow/setup.tcl
set ::clock_tree_built 1
source flow/eco_common.tcl
load_stage $eco_in
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![grt::have_routes]} { error "eco_metal: $eco_in holds no global route" }

# repair of a routed database without a new route of the block: the router's last markers, and hold
# The router's marker report of that route (METAL_DRC) names the nets at each marker. Hold misses at SS or FF on the
# round's routed parasitics get hold buffers. The wires of each signal net that a marker names, and of each net
# whose pins the hold buffers change, are removed, and the router takes those nets again on their global route
# guides with every other wire kept and every other cell in place; supply nets keep their stripes. A round with
# neither goes through unchanged. Only the rerouted nets' parasitics change, which flow/eco_extract.tcl then reads
# on a new extraction.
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
if {$markers && [dict size $names] == 0} { error "eco_metal: no signal net at the markers of $report" }

read_spef -corner slow $design(dir)/$eco_in.spef
read_spef -corner fast $design(dir)/$eco_in.spef
check_annotation
report_corners ${eco_out}_before
set hold_ends 0
foreach corner {slow fast} {
    incr hold_ends [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max 0]]
}
puts "eco_metal: $hold_ends hold misses at SS and FF"
step_done "reading the routed parasitics"

# A route without markers or hold misses goes through unchanged.
if {$markers == 0 && $hold_ends == 0} {
    puts "eco_metal: nothing to repair"
    save_stage $eco_out
    exit
}

# each cell's master, place and connections, to find the nets that the hold buffers change
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend state [[$iterm getMTerm] getName] [$net getName]
        }
        dict set states [$inst getName] $state
    }
    return $states
}

set touched [dict create]
if {$hold_ends} {
    # The route session filled the rows; the fillers go so that the buffers can be placed, and come back below.
    remove_fillers
    set routed [cell_states]
    global_route -start_incremental -allow_congestion -congestion_iterations 1
    # The buffers' own short nets are timed on placement estimates, every other net on its routed parasitics. The
    # setup margin keeps them off paths within 20 ps of their setup limit, which the threshold swap stage after
    # this one then has to repair; the 5 ps of hold margin covers the new nets' routing.
    est::set_parasitics_src placement
    repair_timing -hold -setup_margin 20 -hold_margin 5 -max_buffer_percent 5
    step_done "hold repair"
    # new cells only are legalized: every routed cell is locked
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $routed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    set repaired [cell_states]
    set added 0
    set resized 0
    dict for {name state} $repaired {
        if {[dict exists $routed $name]} {
            if {[dict get $routed $name] eq $state} continue
            if {[lindex [dict get $routed $name] 0] ne [lindex $state 0]} { incr resized }
            foreach {term net} [lrange [dict get $routed $name] 3 end] { dict set touched $net 1 }
        } else {
            incr added
        }
        foreach {term net} [lrange $state 3 end] { dict set touched $net 1 }
    }
    dict for {name state} $routed {
        if {![dict exists $repaired $name]} { error "eco_metal: $name removed by the hold repair" }
    }
    puts "eco_metal: $added hold buffers added, $resized cells resized, [dict size $touched] nets changed"
}

set nets [dict merge $names $touched]
if {[dict size $nets] == 0} {
    puts "eco_metal: the hold repair changed nothing, and no marker names a net"
    if {$hold_ends} {
        global_route -end_incremental -allow_congestion -congestion_iterations 1
        filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
        check_placement -verbose
    }
    global_connect
    save_stage $eco_out
    exit
}
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_metal: net $name not found" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {$hold_ends} {
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    step_done "global route of the changed nets"
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco_metal: $unrouted signal nets without wires, [dict size $nets] named or changed"
if {$unrouted > [dict size $nets]} { error "eco_metal: $unrouted signal nets without wires, at most [dict size $nets] expected" }

# The router can stop with DRT-1231 on a pin without an access point on a net that kept its wires; that net's wires
# then go too and the route starts again, up to five times, as in flow/eco_route.tcl.
set iterations 10
set attempt 0
while 1 {
    incr attempt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $design(reports)/${eco_out}_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter $iterations -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    if {$message ne "DRT-1231" || $attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
        error "eco_metal: detailed route stopped ($message) in attempt $attempt"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_metal: no instance for the pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        error "eco_metal: $pin has no access point and no wires to remove"
    }
    puts "eco_metal: $pin has no access point; the wires of [[$iterm getNet] getName] removed, routing again"
    odb::dbWire_destroy [[$iterm getNet] getWire]
}
step_done "detailed route of the named and changed nets"
set channel [open $design(reports)/${eco_out}_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco_metal: $left router markers after the repair"

if {$hold_ends} {
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    check_placement -verbose
}
global_connect
save_stage $eco_out

# The extraction and the report after the repair are flow/eco_extract.tcl, in a session of their own.
