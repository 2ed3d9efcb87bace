source flow/setup.tcl
set ::clock_tree_built 1
source flow/eco_common.tcl
load_stage ${eco_out}_placed
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
if {![grt::have_routes]} { error "eco_route: ${eco_out}_placed holds no global route" }

# detailed route of the repaired block, which flow/eco.tcl leaves with guides and without signal wires
# The router can stop with DRT-1231 on a pin that has no access point; the message is kept and the stage fails.
set iterations 25
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} { set iterations $::env(ROUTE_ITERATIONS) }
# A round that changed nothing leaves every wire in place, and the router is not started.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco_route: $unrouted signal nets without wires"
if {$unrouted} {
    detailed_route \
        -output_drc $design(reports)/${eco_out}_drc.rpt -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1
    step_done "detailed route"
}

# fill every row
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
save_stage $eco_out

# parasitics of the new route
# The database is saved before the extraction, which drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $design(dir)/$eco_out.spef
read_spef -corner slow $design(dir)/$eco_out.spef
read_spef -corner fast $design(dir)/$eco_out.spef
check_annotation
report_corners ${eco_out}_after
step_done "report after route"
