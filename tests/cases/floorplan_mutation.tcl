# Writes a copy of a placed database with one floorplan or scan rule broken, named by MUTATION.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc find_inst {pattern {master *}} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [string match $master [[$inst getMaster] getName]]} { return $inst }
    }
    error "mutation: nothing matches $pattern"
}

proc move_pin {name x y layer} {
    set term [[ord::get_db_block] findBTerm $name]
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    set half [expr {round(0.05 * $::dbu)}]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $pin setPlacementStatus PLACED
}

switch $::env(MUTATION) {
    pin_edges {
        move_pin tlp_valid [expr {[$die xMax] - round(0.05 * $dbu)}] [expr {[$die yMax] / 2}] M4
    }
    clk_pin {
        move_pin clk [expr {[$die xMax] - round(20 * $dbu)}] [expr {round(0.05 * $dbu)}] M5
    }
    routing_layers {
        # the pin keeps its shape and only changes layer, so that it stays on the east edge
        set term [$block findBTerm fdi_lp_valid]
        set box [[lindex [$term getBPins] 0] getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer M8] {*}$corners
        $pin setPlacementStatus PLACED
    }
    routed_wire {
        # the pin of fdi_lp_valid stays in place, so only the wire part of the rule can fail
        set net [$block findNet fdi_lp_valid]
        lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint [expr {$x + round(2.0 * $dbu)}] $y
        $encoder end
    }
    routed_via {
        # a path on M7 that climbs to M8 through a via and ends there
        set net [$block findNet fdi_lp_valid]
        lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
        $encoder addPoint $x $y
        $encoder addPoint $x [expr {$y + round(2.0 * $dbu)}]
        $encoder addTechVia [[ord::get_db_tech] findVia VIA78]
        $encoder end
    }
    macro_orientation {
        # turned in place, on its own footprint, so that no cell comes within its keep-out
        set inst [find_inst u_q_p0.*u_bank0_lo.u_ram]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
    }
    macro_keepout {
        set macro [find_inst u_q_cpl1.*u_bank1_hi.u_ram]
        set cell [find_inst * SDFH*]
        set box [$macro getBBox]
        $cell setLocation [expr {[$box xMin] - round(1.0 * $dbu)}] [expr {[$box yMin] + round(10.0 * $dbu)}]
    }
    np_overflow {
        set macro [find_inst u_q_np0.*u_bank0_lo.u_ram]
        set cell [find_inst u_ingress.*]
        set box [$macro getBBox]
        $cell setLocation [expr {[$box xMin] + round(10.0 * $dbu)}] [expr {[$box yMin] - round(10.0 * $dbu)}]
    }
    scan_chains {
        set flop [find_inst * SDFH*]
        [$flop findITerm SI] disconnect
    }
    default { error "mutation: unknown $::env(MUTATION)" }
}
write_db $::env(OUTPUT)
