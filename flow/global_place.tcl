source flow/setup.tcl
load_stage 3_pdn

# global placement
# Timing-driven mode spent over 20 minutes in its resizer passes on 100,000 cells, so placement here is by
# wirelength and the timing repair follows on the legal placement.
# At the placer's default step (-max_phi_coef 1.05) the top level diverged near iteration 350 (HPWL +20% in ten
# iterations) and the placer went back to its snapshot of iteration 292, whose overflow was 0.55 against the 0.10
# target: the cells stayed in clumps, and legalization packed them at 80 to 120% density along the memory pin
# edges, where the global route overflowed (runs/placement_convergence.rst). A smaller step converges (overflow
# 0.10 after about 1,100 iterations, some 7 minutes at 4 threads).
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -density 0.60 -pad_left 1 -pad_right 1 -max_phi_coef 1.02

# The ingress region has guided global placement. Repair buffers join no group and the legalizer would keep them
# out of it, so the region goes before any buffer is added.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}

# scan chains by location
source flow/scan_stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Repair buffers a long net from its far end at the spacing that the net's own driver allows, so the net of a
# weak driver gets a chain of small buffers: P VC1's write data, 100 um from an AOI21x1 in the spine to the lower
# bank, took 4.4 a net at 20 um steps, with 25 to 45 ps of slew at their inputs against the 150 ps limit, and such
# chains filled the P VC1 channel (run F, runs/clock_root.rst). Behind the first buffer of each chain of
# single-load wire buffers the rest are removed, and repair runs again where the slew is then over.
proc wire_buffer {inst} {
    return [expr {[string match wire* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"
        && [string match BUF* [[$inst getMaster] getName]]}]
}
proc pin_net {inst output} {
    foreach iterm [$inst getITerms] {
        set match [expr {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
        if {$match && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
set chained {}
set chains 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![wire_buffer $inst]} continue
    set input [pin_net $inst 0]
    if {$input eq "NULL"} continue
    set head 1
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [wire_buffer [$iterm getInst]]} { set head 0 }
    }
    if {!$head} continue
    set current $inst
    set length 0
    while {1} {
        set output [pin_net $current 1]
        if {$output eq "NULL" || [llength [$output getBTerms]]} break
        set loads {}
        foreach iterm [$output getITerms] { if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] } }
        if {[llength $loads] != 1 || ![wire_buffer [lindex $loads 0]]} break
        set current [lindex $loads 0]
        lappend chained [$current getName]
        incr length
    }
    if {$length} { incr chains }
}
puts "global place: $chains chains of wire buffers, [llength $chained] buffers behind their first removed"
# remove_buffers with no names would remove every buffer
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_design
}

# legal already, so that the floorplan rules and the early sign-off can be held to this stage
detailed_placement
check_constraints

save_stage 4_gpl
report_stage 4_gpl
