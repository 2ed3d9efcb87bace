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

# slow loads on long routed wires
# repair_design judges a net on its placement estimate, so a routed wire that detours far beyond it keeps its slew:
# on run L's first-round route 14 load pins at SS read 321 to 350 ps on five nets, four of them memory read data
# behind a BUFx12f wire buffer with 45 fF of routed wire for 80 um of bounding box, and one an ICGx1 that drives a
# clock buffer 38 um away. repair_design in run L's second round left all 14, as run K's rounds left theirs, and it
# skips clock nets. In every round, on the routed parasitics and after the tie cells, each net whose loads read
# over $slow_load_limit ps at SS gets a buffer halfway between its driver and those loads, which then hang on the buffer, and a clock gate
# that drives such a load is sized up (ICGx1 to ICGx3; a larger one stops the stage).
set slow_load_limit 290
proc split_slow_loads {limit} {
    set block [ord::get_db_block]
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner slow
    set text [sta::redirect_string_end]
    set loads [dict create]
    set seen [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} continue
        # the report names the worst pin once more ahead of the list
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} { error "eco: slew report pin $name not found" }
        if {[get_property $pin direction] ne "input"} continue
        set net [get_nets -of_objects $pin]
        dict lappend loads [get_full_name $net] $pin
    }
    set split 0
    set sized 0
    dict for {name pins} $loads {
        set net [get_nets [string map {[ \\[ ] \\]} $name]]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} { puts "eco: slow loads on $name, which has no single driver pin: left"; continue }
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        # a constant's slew times nothing, and the tie cells above give each load its own driver
        if {[string match TIE* $cell]} { puts "eco: slow loads on $name, driven by the tie cell $cell: left"; continue }
        if {[string match ICGx* $cell]} {
            set bigger [dict get {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R \
                ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R} $cell]
            replace_cell [get_cells -of_objects $driver] $bigger
            puts "eco: clock gate [get_full_name [get_cells -of_objects $driver]] $cell -> $bigger for [llength $pins] slow loads"
            incr sized
            continue
        }
        # the database keeps the netlist's escaped brackets in instance names
        set dterm [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $driver]]]
        if {$dterm eq "NULL"} { error "eco: no database pin for [get_full_name $driver]" }
        lassign [$dterm getAvgXY] - dx dy
        set sx 0
        set sy 0
        foreach pin $pins {
            set term [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
            if {$term eq "NULL"} { error "eco: no database pin for [get_full_name $pin]" }
            lassign [$term getAvgXY] - x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $pins]
        set unit [$block getDbUnitsPerMicron]
        set x [expr {($dx + $sx / $n) / 2.0 / $unit}]
        set y [expr {($dy + $sy / $n) / 2.0 / $unit}]
        # Without -buffer_name and -net_name the command crashes (signal 11 in makeNewInstName). The two names
        # differ: a net named as an instance (slow_load28449) makes the SPEF reader take the net's nodes for that
        # instance's pins, and 32 loads went unannotated after run L's second-round route.
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -load_pins $pins -location [list $x $y] \
            -buffer_name slow_load -net_name slow_load_net
        puts [format "eco: %d slow loads of %s split off behind a buffer at (%.1f, %.1f)" $n $name $x $y]
        incr split
    }
    puts "eco: $split nets split, $sized clock gates sized up for slow loads"
}
# setup at SS by sizing alone, on the routed parasitics, in every round that make runs with ECO_SIZE_FIRST=1 (the
# first and the fourth)
# A resized cell keeps its pins, so its nets keep their routed wires, up to the legalizer's small moves. With no
# estimate source set yet, repair_timing keeps those nets' extracted parasitics; once one is set, each net that it
# touches goes to placement estimates, which miss a detoured wire: in run L a path whose buffer the repair had
# upsized read +14.0 ps on the estimates and -41.6 ps once routed, and on that route's SPEF sizing alone with the
# parasitics kept took setup from -41.6 to -4.2 ps. It needs the incremental global route started above (without
# it, the first resize crashed in GlobalRouter::addDirtyNet). Buffering, cloning and pin swaps change nets' pins, so
# they are left to the repair on estimates below. The margin is 25 ps, for the spread of a whole route (23.6 ps on
# an unchanged path of run L's third round).
set size_first [expr {[info exists ::env(ECO_SIZE_FIRST)] && $::env(ECO_SIZE_FIRST) eq "1"}]
if {$size_first} {
    repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -setup_margin 25 \
        -repair_tns 100 -max_passes 200
    step_done "setup repair by sizing on the routed parasitics"
    report_corners ${eco_out}_sized
    step_done "report after sizing"
}

split_slow_loads $slow_load_limit
step_done "slow loads"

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
# Setup repair takes the nets that it changes from extracted parasitics to placement estimates, which can read
# either way (run L's first round read -13.0 ps after repair and -55.3 ps once routed). Every round routes the whole
# block again (see below), so each repairs every endpoint to a margin of 10 ps. Buffer removal stays off: it stopped
# the repair in its first move with GRT-0703 (no routing segment at a pin), since the incremental global route holds
# the removed buffer's guides.
repair_timing -setup -skip_buffer_removal -setup_margin 10 -repair_tns 100 -max_passes 200
step_done "setup repair"

# hold at SS and FF
# scan_en is free in the flow, so that shift paths are timed and repaired with capture paths. Hold is repaired to
# 10 ps and kept off paths within 20 ps of their setup limit, for the spread between the estimates and the routed
# wires: in run L a round repaired to 5 ps read -24.3 ps at FF once routed, one repaired to 10 ps -3.4 ps.
repair_timing -hold -setup_margin 20 -hold_margin 10 -max_buffer_percent 30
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
# Every signal wire goes, so that the router takes the whole block again (see below).
set eco_partial_limit 0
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
# Every signal wire is removed above, in every round, so that the router takes the whole block again on the
# guides: the changed nets on the incremental global route and the rest on the global route stage's. The whole
# route takes about as long as the route stage and converged there (run L's first round: 1 marker after 26
# iterations). With only the changed nets' wires removed the router keeps the wires that it is given through its
# first three iterations and routes the changed nets round them: run G's first round stalled so at 14,840 markers
# from the sixth iteration, and run L's second round (252 nets) at 526 markers from the fourth
# (runs/run_g_route.rst, runs/run_l.rst).
save_stage ${eco_out}_placed
