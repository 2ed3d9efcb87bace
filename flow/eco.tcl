source flow/setup.tcl
set ::clock_tree_built 1
set eco_start [clock seconds]
load_stage 8_route
set_propagated_clock [all_clocks]

# A driver without parasitics is timed on pin loads alone. The clock tree's dummy loads (clkload*) drive no net
# and a few unused inputs drive no cell, so those are listed and counted; any driver with a load stops the stage.
proc check_annotation {} {
    global design
    set report $design(reports)/9_eco_unannotated.txt
    report_parasitic_annotation -report_unannotated > $report
    set block [ord::get_db_block]
    set unloaded 0
    set loaded {}
    set partial 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} { continue }
        if {[regexp {^Found } $line] || [string trim $line] eq ""} { continue }
        set name [string trim $line]
        set term [$block findITerm $name]
        if {$term eq "NULL"} { set term [$block findBTerm $name] }
        if {$term eq "NULL"} { error "eco: unannotated driver $name is neither a pin nor a port" }
        set net [$term getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach pin [$net getITerms] { incr loads [expr {[$pin getIoType] in {INPUT INOUT}}] }
            foreach port [$net getBTerms] { incr loads [expr {[$port getIoType] in {OUTPUT INOUT}}] }
        }
        if {$loads} { lappend loaded $name } else { incr unloaded }
    }
    close $file
    puts "eco: $unloaded drivers without parasitics drive no load, [llength $loaded] with loads, $partial partly annotated"
    if {[llength $loaded] || $partial} {
        error "eco: drivers with loads but no parasitics: [lrange $loaded 0 9] (see $report)"
    }
}
set block [ord::get_db_block]

proc step_done {name} {
    set channel [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
    close $channel
    set seconds [expr {[clock seconds] - $::eco_start}]
    puts [format "eco: %s done at %d s, peak memory %.1f GB" $name $seconds [expr {$peak / 1048576.0}]]
}

# slack, violating endpoints, slew and capacitance at each corner
# Slew counts against the flow's 150 ps and against the kit's 320 ps, which sign-off holds.
proc report_corners {name} {
    global design
    report_stage $name
    set channel [open $design(reports)/$name.txt a]
    foreach corner {slow fast} {
        set line "$name: $corner"
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
            set ends [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -slack_max 0]]
            append line [format " %s %.1f ps (%d endpoints)," $check $worst $ends]
        }
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -corner $corner
        set checks [sta::redirect_string_end]
        set section ""
        set over_target 0
        set over_kit 0
        set worst_slew 0
        set over_cap 0
        foreach text [split $checks \n] {
            if {[regexp {^max (slew|capacitance)} $text -> section]} continue
            if {![regexp {^\S+\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $text -> limit value]} continue
            if {$section eq "capacitance"} { incr over_cap; continue }
            incr over_target
            if {$value > 320} { incr over_kit }
            if {$value > $worst_slew} { set worst_slew $value }
        }
        append line [format " slew over 150 ps at %d pins, over 320 ps at %d (worst %.0f ps), %d pins over capacitance" \
            $over_target $over_kit $worst_slew $over_cap]
        puts $line
        puts $channel $line
    }
    close $channel
}

# each cell's master, place and connections, to find the cells and nets that the repairs change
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

# routing resources, as in the global route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10
if {![grt::have_routes]} { error "eco: 8_route holds no global route" }

# parasitics of the routed wires
# extract_parasitics rewrites the wires that it reads and drops the router's patches (the third pass's routed
# database lost 56% of its wire data so), so 8_route.spef comes from flow/extract.tcl in a session of its own.
read_spef -corner slow $design(dir)/8_route.spef
read_spef -corner fast $design(dir)/8_route.spef
check_annotation
step_done "reading the routed parasitics"
report_corners 9_eco_before
step_done "report before"

set routed [cell_states]
global_route -start_incremental -allow_congestion -congestion_iterations 10
step_done "routed state"

# hand edits of this round, if any
source flow/eco_fixes.tcl

# constants
# Synthesis gives each constant one tie cell, whose net then runs across the block (1,011 ps of slew at the far
# loads of the tie-low net on the third pass), so every load gets a tie cell of its own.
repair_tie_fanout [join $platform(tie_low) /]
repair_tie_fanout [join $platform(tie_high) /]
step_done "tie cells"

# slew and capacitance
# Each net that repair changes takes parasitics estimated from its placement, and every other net keeps its
# extracted ones. Estimates from the router's incremental mode would see detours, but repair_design stops on
# the guides that the routed database holds (RSZ-0074, a tree that reaches 1 of 2 pins).
# The ECO repairs to 260 ps, under the kit's 320 ps with room for the extraction's spread, and not to the 150 ps
# that the earlier stages aim at. Against 150 ps on run B's route it rebuffered 3,691 nets and resized 1,447 cells,
# and the router had to take 29,005 nets again, about as long as the route itself.
est::set_parasitics_src placement
set_max_transition 260 [current_design]
repair_design
step_done repair_design

# setup at SS
repair_timing -setup -skip_buffer_removal -repair_tns 10 -max_passes 100
step_done "setup repair"

# hold at SS and FF
# scan_en is free in the flow, so that shift paths are timed and repaired with capture paths. The setup margin
# keeps hold buffers off paths within 10 ps of their setup limit.
repair_timing -hold -setup_margin 10 -hold_margin 5 -max_buffer_percent 30
step_done "hold repair"

# legalize new and resized cells only
# Every other cell is locked, so that the placer moves none of the routed ones.
set locked {}
dict for {name state} [cell_states] {
    if {![dict exists $routed $name]} continue
    if {[lindex [dict get $routed $name] 0] ne [lindex $state 0]} continue
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
step_done legalization

# nets whose pins changed, moved or were rewired
set repaired [cell_states]
set touched [dict create]
set added 0
set resized 0
dict for {name state} $repaired {
    if {![dict exists $routed $name]} {
        incr added
    } elseif {[dict get $routed $name] eq $state} {
        continue
    } elseif {[lindex [dict get $routed $name] 0] ne [lindex $state 0]} {
        incr resized
    }
    foreach {term net} [lrange $state 3 end] { dict set touched $net 1 }
    if {[dict exists $routed $name]} {
        foreach {term net} [lrange [dict get $routed $name] 3 end] { dict set touched $net 1 }
    }
}
set removed 0
dict for {name state} $routed {
    if {[dict exists $repaired $name]} continue
    incr removed
    foreach {term net} [lrange $state 3 end] { dict set touched $net 1 }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
puts "eco: $added cells added, $resized resized, $removed removed; wires of $rerouted nets removed"
# The route overflows where the global route stage left it, so the router is held to that stage's 10 rounds of
# congestion repair rather than its default of 50.
global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $design(reports)/9_eco_congestion.rpt
step_done "global route of the changed nets"
report_corners 9_eco_repaired
step_done "report after repair"

# ECO_ROUTE=0 stops here, unrouted and unsaved, for trials on a route that is too unfinished to route again.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} { exit }

# detailed route
# The router keeps the unchanged wires and routes the nets without wires. On a routed block it can stop with
# DRT-1231 on a pin of a net that was not touched, whose access point a new cell has taken; that net loses its
# wires too and the route starts again.
set iterations 25
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} { set iterations $::env(ROUTE_ITERATIONS) }
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $design(reports)/9_eco_drc.rpt -droute_end_iter $iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {DRT-1231\].*Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 3} { error "eco: detailed route failed: $message" }
    foreach {line pin} $pins {
        set net [[$block findITerm $pin] getNet]
        puts "eco: no access to $pin, wires of [$net getName] removed"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
step_done "detailed route"

# fill every row
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
save_stage 9_eco

# parasitics of the new route
# The database is saved before the extraction, which drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $design(dir)/9_eco.spef
read_spef -corner slow $design(dir)/9_eco.spef
read_spef -corner fast $design(dir)/9_eco.spef
check_annotation
report_corners 9_eco_after
step_done "report after route"
