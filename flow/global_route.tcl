source flow/setup.tcl
set ::clock_tree_built 1
load_stage 6_cts
set_propagated_clock [all_clocks]

# routing resources
# Signals stay on M2 to M7 as in placement: M1 holds the cell pins and rails, M8 and M9 the supply mesh.
# Over the memories only M5 to M7 are free, and M6 is the one horizontal layer there, so the upper layers, which
# carry few pin vias, keep more of their tracks than the kit's 0.25 that M2 and M3 keep for pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10

# The tree builder gives its nets a double-spacing rule. Where the route overflows, the router drops that rule
# one net at a time and starts its iterations again (GRT-0273), about ten minutes a net here, so only the trunk
# keeps it: the clk port net and the nets of the top three levels of the clk tree, which run in the spine and
# the gaps between the blocks, away from the memory pin edges where the last overflow sits.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getName] eq "clk"} continue
    set driver ""
    foreach pin [$net getITerms] { if {[$pin isOutputSignal]} { set driver [[$pin getInst] getName] } }
    if {[regexp {^clkbuf_([0-9]+)(_[0-9]+)*_clk$} $driver -> level] && $level <= 2} continue
    $net setNonDefaultRule NULL
}

# global route
# The route is kept when it overflows, so that the map can be read; the overflow is reported by layer.
set congestion_report $design(reports)/7_grt_congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 10 -congestion_report_file $congestion_report -allow_congestion -verbose

# the overflow, summed from the congestion report, which the router writes only when the route overflows
set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set text [read $channel]
    close $channel
    set entries [regexp -all {violation type:} $text]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} $text] { incr overflow $count }
    if {$entries && !$overflow} { error "global route: no overflow figure read from $entries entries of $congestion_report" }
}
puts "global route: overflow $overflow"

estimate_parasitics -global_routing

# setup on global-route parasitics
# A net that crosses a memory column routes round the column's crowded edge at three to five times its placed
# length, which the placement estimates do not see. Repair runs in the router's incremental mode, so that each
# net it changes is routed again. A second round mends the paths whose nets that reroute sent round a crowded
# edge.
# global_route sets the router's congestion iterations on every call, to 50 unless given, and the incremental
# router runs them at each parasitics update of the repair, over every overflowing gcell: with a few hundred of
# them the repair made no step in 35 minutes (runs D and E), and on c72c635, at 434 overflow, a stack sample found
# it inside the router's congestion iterations. The incremental
# start takes one iteration, so that an update only routes the changed nets, and the end takes the first route's
# ten to clean up after them.
# On an overflowing route even one iteration per update keeps the repair inside the router (stack samples ten
# minutes into it on c72c635, at 434 overflow, found it in the router's update each time, before its first step), and the detours that it
# would repair are the router's to resolve. Above 50 the stage keeps the route unrepaired and the ECO stage
# repairs setup on the routed parasitics; runs B and C repaired here at 14 and 2.
set repair_rounds [expr {$overflow <= 50 ? 2 : 0}]
if {!$repair_rounds} { puts "global route: overflow $overflow over 50, setup repair left to the ECO stage" }
for {set round 0} {$round < $repair_rounds} {incr round} {
    global_route -start_incremental -allow_congestion -congestion_iterations 1
    repair_timing -setup -skip_buffer_removal -repair_tns 10 -max_passes 100
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    estimate_parasitics -global_routing
}
save_stage 7_grt
report_stage 7_grt
