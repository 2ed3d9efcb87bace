source flow/setup.tcl
set ::clock_tree_built 1
source flow/eco_common.tcl
load_stage 8_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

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
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
}
puts "eco: $added cells added, $resized resized, $removed removed; [dict size $touched] nets changed;\
 wires of all $signal_nets routed signal nets removed"
# The route overflows where the global route stage left it, so the router is held to that stage's 10 rounds of
# congestion repair rather than its default of 50.
global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $design(reports)/9_eco_congestion.rpt
step_done "global route of the changed nets"
report_corners 9_eco_repaired
step_done "report after repair"

# The detailed route is flow/eco_route.tcl, in a session of its own.
# Every signal wire is removed above, so that the router takes the whole block again on the guides: the changed
# nets on the incremental global route and the rest on the global route stage's. Routed again with only the wires
# of the changed nets removed, run G's route (runs/run_g_route.rst) stalled at 14,840 markers from the sixth
# iteration, half of them on the edges of the router's first work areas: the router keeps the wires that it is
# given through its first three iterations and routes the changed nets round them. The whole route takes about
# as long as the route stage and converged there.
save_stage 9_eco_placed
