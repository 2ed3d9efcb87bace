source flow/setup.tcl
set ::clock_tree_built 1
source flow/eco_common.tcl
load_stage $eco_in
set_propagated_clock [all_clocks]

# threshold swap on the routed database, for setup at SS, with every wire kept
# An RVT cell and its LVT twin have the same size, pins and blockages in the kit's LEF (only the threshold layers of
# their blockages differ), so a swap moves no cell, changes no net and leaves every wire where the router put it:
# the routed parasitics stay valid, and no route follows, so the spread of a whole route (about 20 ps on a few
# paths, runs/run_l.rst) does not apply. The stage repairs to a margin of 2 ps, against the 0.1 ps seen between the
# flow's extraction and the sign-off's on run L, and its result is read again on a new extraction by
# flow/eco_extract.tcl.
set vt_margin 2

set block [ord::get_db_block]
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend state [[$iterm getMTerm] getName] [$net getName]
        }
        dict set states [$inst getName] $state
    }
    return $states
}

read_spef -corner slow $design(dir)/$eco_in.spef
read_spef -corner fast $design(dir)/$eco_in.spef
check_annotation
step_done "reading the routed parasitics"
report_corners ${eco_out}_before
step_done "report before"

# The route session filled the rows with fillers of both thresholds, chosen by the placer to match their neighbours
# (an LVT cell wants LVT fillers beside it, DPL-0050), so they are taken out here and placed again after the swap.
remove_fillers
set before [cell_states]
set wires_before 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wires_before } }

# The resizer marks the nets of each cell that it changes for the incremental global route, and stops in
# GlobalRouter::addDirtyNet if that route was not started. No estimate source is set, so every net keeps its
# extracted parasitics. The move sequence holds the threshold swap alone, and the last gasp phase is skipped, since
# it resizes up whatever the sequence (on run L's placed database it sized 80 cells up beside 1,421 swaps).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental -allow_congestion -congestion_iterations 1
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -setup_margin $vt_margin -repair_tns 100 -max_passes 200
step_done "threshold swap"

# A swap to LVT shortens every path through the cell, hold paths too. Each hold miss at SS or FF that has a cell
# swapped here on its worst path gets that cell back to RVT, until no such miss is left.
# The paths of one find_timing_paths call are freed by the next one, so each corner's paths are read before the
# next corner's are found (reading the slow corner's paths after finding the fast corner's aborted in
# sta::Path::prevArc on run M's route).
set reverted 0
for {set round 0} {$round < 20} {incr round} {
    set undo [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max 0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                # the database keeps the netlist's escaped brackets in instance names
                set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
                if {$inst eq "NULL"} { error "eco_vt: no database instance for $name" }
                set master [[$inst getMaster] getName]
                if {[lindex [dict get $before [$inst getName]] 0] ne $master && [string match *_L $master]} {
                    dict set undo [$inst getName] [list $cell [string range $master 0 end-1]R]
                }
            }
        }
    }
    if {[dict size $undo] == 0} break
    dict for {name change} $undo { replace_cell {*}$change }
    incr reverted [dict size $undo]
}
puts "eco_vt: $reverted swaps taken back for hold"

# Every change must be a swap between the two thresholds of one cell: same instance, place, orientation, status
# and connections, and a master that differs only in its threshold suffix. Anything else stops the stage.
set after [cell_states]
if {[dict size $after] != [dict size $before]} {
    error "eco_vt: [dict size $before] instances before, [dict size $after] after"
}
set swaps {R_to_L 0 L_to_R 0}
dict for {name state} $after {
    if {![dict exists $before $name]} { error "eco_vt: new instance $name" }
    set old [dict get $before $name]
    if {$old eq $state} continue
    if {[lrange $old 1 end] ne [lrange $state 1 end]} { error "eco_vt: $name moved or was rewired" }
    set from [lindex $old 0]
    set to [lindex $state 0]
    if {![regexp {^(.*)_ASAP7_75t_([RL])$} $from -> base_from vt_from]
        || ![regexp {^(.*)_ASAP7_75t_([RL])$} $to -> base_to vt_to] || $base_from ne $base_to} {
        error "eco_vt: $name changed from $from to $to, not a threshold swap"
    }
    dict incr swaps ${vt_from}_to_$vt_to
}


global_route -end_incremental -allow_congestion -congestion_iterations 1
set wires_after 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wires_after } }
if {$wires_after != $wires_before} { error "eco_vt: $wires_before nets with wires before, $wires_after after" }
puts "eco_vt: [dict get $swaps R_to_L] cells swapped from RVT to LVT, [dict get $swaps L_to_R] from LVT to RVT;\
 no cell moved, no net changed, $wires_after routed nets kept"
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
report_corners ${eco_out}_swapped
step_done "report after the swap"
save_stage $eco_out

# The new database's extraction and report are flow/eco_extract.tcl, in a session of their own.
