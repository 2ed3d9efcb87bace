source flow/setup.tcl
set ::clock_tree_built 1
source flow/eco_common.tcl
load_stage $eco_in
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
if {![grt::have_routes]} { error "eco: $eco_in holds no global route" }

# parasitics of the routed wires
# extract_parasitics rewrites the wires that it reads and drops the router's patches (the third pass's routed
# database lost 56% of its wire data so), so 8_route.spef comes from flow/extract.tcl in a session of its own.
read_spef -corner slow $design(dir)/$eco_in.spef
read_spef -corner fast $design(dir)/$eco_in.spef
check_annotation
step_done "reading the routed parasitics"
report_corners ${eco_out}_before
step_done "report before"

# a routed round's filler cells go, so that new cells can be placed; the route session fills the rows again
if {$eco_in ne "8_route"} {
    remove_fillers
    step_done "filler cells removed"
}
set routed [cell_states]
global_route -start_incremental -allow_congestion -congestion_iterations 10
step_done "routed state"

# hand edits, if any, in the first round only
if {$eco_in eq "8_route"} { source flow/eco_fixes.tcl }

# constants
# Synthesis gives each constant one tie cell, whose net then runs across the block (1,011 ps of slew at the far
# loads of the tie-low net on the third pass), so every load gets a tie cell of its own.
# The first round does it; run again on its result, it took 38 tie cells out and put 38 in.
if {$eco_in eq "8_route"} {
    repair_tie_fanout [join $platform(tie_low) /]
    repair_tie_fanout [join $platform(tie_high) /]
    step_done "tie cells"
}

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

# setup at SS, in the first round only
# Setup repair takes the nets that it changes from extracted parasitics to placement estimates, which read the
# long nets slower: on run H it moved the stage's own setup figure from -118.9 to -137.7 ps in the first round,
# and in a trial second round on its routed result from -108.0 to -132.6 ps while changing 1,541 nets, which
# would send the whole block back to the router. A second round repairs slew and hold only.
if {$eco_in eq "8_route"} {
    repair_timing -setup -skip_buffer_removal -repair_tns 10 -max_passes 100
    step_done "setup repair"
}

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
# Up to $eco_partial_limit changed nets, only their wires go and the router keeps the rest; above it, every
# signal wire goes (see below).
set eco_partial_limit 1000
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[dict size $touched] <= $eco_partial_limit && ![dict exists $touched [$net getName]]} continue
    odb::dbWire_destroy [$net getWire]
    incr signal_nets
}
puts "eco: $added cells added, $resized resized, $removed removed; [dict size $touched] nets changed;\
 wires of $signal_nets routed signal nets removed"
# The route overflows where the global route stage left it, so the router is held to that stage's 10 rounds of
# congestion repair rather than its default of 50.
global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $design(reports)/${eco_out}_congestion.rpt
step_done "global route of the changed nets"
report_corners ${eco_out}_repaired
step_done "report after repair"

# The detailed route is flow/eco_route.tcl, in a session of its own.
# Every signal wire is removed above, so that the router takes the whole block again on the guides: the changed
# nets on the incremental global route and the rest on the global route stage's. Routed again with only the wires
# of the changed nets removed, run G's route (runs/run_g_route.rst) stalled at 14,840 markers from the sixth
# iteration, half of them on the edges of the router's first work areas: the router keeps the wires that it is
# given through its first three iterations and routes the changed nets round them. The whole route takes about
# as long as the route stage and converged there. A second round, after the first one's route, has only the few
# misses left that the new wires made (run H: 6 hold endpoints and 16 slew pins at SS), and the sign-off tool's
# notes report 40 hold buffers routed clean in 15 minutes with only their nets' wires removed, so up to
# $eco_partial_limit changed nets only those nets' wires are removed. A trial second round on run H's result
# (155 hold buffers for the 5 ps margin, 4 slew buffers, 675 nets changed, 507 wires removed) ran the router's
# first iteration over the whole die at 38 GB with 4 threads, 60% through after 20 minutes, and was stopped to
# keep the memory for another run, so how the partial route converges is not known.
save_stage ${eco_out}_placed
