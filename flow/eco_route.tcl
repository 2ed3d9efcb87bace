source flow/setup.tcl
set ::clock_tree_built 1
source flow/eco_common.tcl
load_stage ${eco_out}_placed
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
if {![grt::have_routes]} { error "eco_route: ${eco_out}_placed holds no global route" }

# detailed route of the repaired block, which flow/eco.tcl leaves with guides and without the wires of the changed
# nets (or of every signal net)
# The router can stop with DRT-1231 on a pin that has no access point in its work area, on a net that kept its
# wires: run K's second round stopped so at the scan enable pin of u_ingress.last_cpl[66], six minutes into the
# first iteration. That net's wires are then removed too and the route starts again, up to five times; any other
# error, or a pin whose net has no wires left to remove, stops the stage.
set iterations 25
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} { set iterations $::env(ROUTE_ITERATIONS) }
# A round that changed nothing leaves every wire in place, and the router is not started.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts "eco_route: $unrouted signal nets without wires"
proc route_again_without {block pin} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_route: no instance for the pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: no net at the pin $pin" }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} { error "eco_route: $pin has no access point and its net [$net getName] has no wires" }
    odb::dbWire_destroy [$net getWire]
    puts "eco_route: $pin has no access point; the wires of [$net getName] removed, routing again"
}
if {$unrouted} {
    set attempt 0
    while 1 {
        incr attempt
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $design(reports)/${eco_out}_drc.rpt -drc_report_iter_step 5 \
            -droute_end_iter $iterations -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {$message ne "DRT-1231" || $attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
            error "eco_route: detailed route stopped ($message) in attempt $attempt"
        }
        route_again_without $block $pin
    }
    step_done "detailed route"
}

# fill every row
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
save_stage $eco_out

# The extraction and the report after the route are flow/eco_extract.tcl, in a session of their own, so that a
# failure there leaves the routed database in place (make deletes the target of a failed recipe).
