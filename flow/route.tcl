source flow/setup.tcl
set ::clock_tree_built 1
load_stage 7_grt
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]
if {![grt::have_routes]} { error "route: 7_grt holds no global route" }

# antennas
# The kit's technology LEF has no antenna rules, so both commands find nothing on ASAP7 today; they stay so that
# rules added to a run-time copy of the LEF take effect.
repair_antennas
check_antennas -report_file $design(reports)/8_route_antenna_before.txt

# detailed route
# The router stops after 25 iterations rather than 64: a route that has not converged by then is judged by its
# markers and mended by the ECO stage or a new global route, not by more iterations. ROUTE_ITERATIONS sets fewer
# for a route that only has to reach the later stages.
set iterations 25
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} { set iterations $::env(ROUTE_ITERATIONS) }
detailed_route \
    -output_drc $design(reports)/8_route_drc.rpt -output_maze $design(dir)/8_route_maze.log \
    -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1

check_antennas -report_file $design(reports)/8_route_antenna.txt
global_connect
save_stage 8_route

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 8_route
