# usage: ODB=build/pfb/5_place.odb [FLOW_SCRIPTS=flow] openroad -no_init -exit scripts/check_floorplan.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {rule ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

# queue memories by name
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^u_q_(p|np|cpl)([01])\..*u_bank([01])_(lo|hi)\.u_ram$} [$inst getName] -> class vc bank half]} {
        result macro_names 0 "[$inst getName] is no queue memory"
        continue
    }
    dict set macros $class$vc $bank $half $inst
}

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
# The bound holds the placed design to the specification's starting utilization of 46%. The tree, hold and
# repair cells of the later stages add to it, so on a later database (UTILIZATION=report) the figure is printed
# and not judged.
if {[info exists ::env(UTILIZATION)] && $::env(UTILIZATION) eq "report"} {
    puts [format "%-4s %-22s %s" INFO utilization [format "%.1f%% (judged on the placed database)" $utilization]]
} else {
    result utilization [expr {$utilization >= 40.0 && $utilization <= 52.0}] [format "%.1f%% (40 to 52)" $utilization]
}

# memories: 20 of them, orientation by column, bank 0 below bank 1, VC0 north, NP west of P west of CPL
set count 0
set orientation_ok 1
set rows_ok 1
set halves_ok 1
set order_ok 1
dict for {queue banks} $macros {
    dict for {bank halves} $banks {
        dict for {half inst} $halves {
            incr count
            set expected [expr {$half eq "lo" ? "MY" : "R0"}]
            if {[$inst getOrient] ne $expected} {
                set orientation_ok 0
                puts "     [$inst getName] is [$inst getOrient], $expected expected"
            }
            set north [expr {[[$inst getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2}]
            if {$north != ([string index $queue end] == 0)} {
                set halves_ok 0
                puts "     [$inst getName] lies in the wrong half"
            }
        }
        if {[dict exists $halves lo] && [dict exists $halves hi] &&
            [[[dict get $halves lo] getBBox] xMax] >= [[[dict get $halves hi] getBBox] xMin]} {
            set orientation_ok 0
            puts "     $queue bank $bank: bits 255:0 are not the west column"
        }
    }
    if {[dict exists $banks 0] && [dict exists $banks 1]} {
        foreach half {lo hi} {
            if {[[[dict get $banks 0 $half] getBBox] yMin] >= [[[dict get $banks 1 $half] getBBox] yMin]} {
                set rows_ok 0
                puts "     $queue $half: bank 0 is not the lower row"
            }
        }
    }
}
foreach vc {0 1} {
    set west {}
    foreach class {np p cpl} {
        if {![dict exists $macros $class$vc 0 lo]} { set order_ok 0; continue }
        lappend west [[[dict get $macros $class$vc 0 lo] getBBox] xMin]
    }
    if {$west ne [lsort -integer $west]} { set order_ok 0 }
}
result macro_count [expr {$count == 20}] "$count of 20 fakeram7_64x256"
result macro_orientation $orientation_ok "west columns MY with bits 255:0, east columns R0"
result macro_banks $rows_ok "bank 0 in the lower row"
result macro_halves $halves_ok "VC0 north, VC1 south"
result macro_order $order_ok "NP, P, CPL from the west"

# keep-outs: macros flush with the core edge or at least 14 um from it, and no cell within 2 um of a macro
set edge_ok 1
set halo_ok 1
set halo [expr {round(1.99 * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
                     [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap >= round(0.27 * $dbu) && $gap < round(14.0 * $dbu)} {
            set edge_ok 0
            puts "     [$inst getName] lies [um $gap] um from the core edge"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keep_out $boxes {
        lassign $keep_out name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            set halo_ok 0
            puts "     [$inst getName] lies within 2 um of $name"
        }
    }
}
result macro_edges $edge_ok "flush with the core edge or 14 um from it"
result macro_keepout $halo_ok "no cell within 2 um of a memory"

# rows inside the NP pairs hold no ingress register
set np_ok 1
foreach vc {0 1} {
    if {![dict exists $macros np$vc 0 lo] || ![dict exists $macros np$vc 0 hi]} { set np_ok 0; continue }
    set lo [[dict get $macros np$vc 0 lo] getBBox]
    set hi [[dict get $macros np$vc 0 hi] getBBox]
    set x1 [$lo xMin]
    set x2 [$hi xMax]
    if {$vc == 0} {
        set y2 [$lo yMin]
        set y1 [expr {$y2 - round(46.8 * $dbu)}]
    } else {
        set y1 [$lo yMax]
        set y2 [expr {$y1 + round(46.8 * $dbu)}]
    }
    foreach inst [$block getInsts] {
        if {![string match u_ingress.* [$inst getName]]} continue
        set location [$inst getLocation]
        lassign $location x y
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set np_ok 0
            puts "     [$inst getName] lies in the NP VC$vc overflow rows"
        }
    }
}
result np_overflow $np_ok "no ingress cell in the rows inside the NP pairs"

# pins by interface and edge
proc edge_of {term} {
    global die
    set box [[lindex [$term getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {tlp_* west fdi_* east crd_* north axi_* north aclk north aresetn north clk south rst_n south scan_* south}
set pins_ok 1
set layers_ok 1
set pin_count 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$term getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    set actual [edge_of $term]
    if {$actual ne $expected} {
        set pins_ok 0
        puts "     $name is on the $actual edge, $expected expected"
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                set layers_ok 0
                puts "     $name is on [[$box getTechLayer] getName]"
            }
        }
    }
}
result pin_edges $pins_ok "$pin_count signal pins on their interface's edge"

# clk on the south edge, in the gap between the P VC1 and CPL VC1 blocks
set clk_ok 0
set clk_term [$block findBTerm clk]
if {$clk_term ne "NULL" && [dict exists $macros p1 0 hi] && [dict exists $macros cpl1 0 lo]} {
    set box [[lindex [$clk_term getBPins] 0] getBBox]
    set west [[[dict get $macros p1 0 hi] getBBox] xMax]
    set east [[[dict get $macros cpl1 0 lo] getBBox] xMin]
    set clk_ok [expr {[edge_of $clk_term] eq "south" && [$box xMin] >= $west && [$box xMax] <= $east}]
    set detail "clk at x [um [$box xMin]], gap [um $west] to [um $east]"
} else {
    set detail "clk or the P VC1 and CPL VC1 memories missing"
}
result clk_pin $clk_ok $detail

# routing layers: signals on M1 to M7, the flow's settings included
set settings_ok 1
set flow [expr {[info exists ::env(FLOW_SCRIPTS)] ? $::env(FLOW_SCRIPTS) : "flow"}]
foreach file [glob $flow/*.tcl] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline {set_routing_layers[^\n]*} $text] {
        foreach {all kind layers} [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $line] {
            if {![regexp {^M[1-7]-M([1-7])$} $layers]} {
                set settings_ok 0
                puts "     $file routes $kind nets on $layers"
            }
        }
    }
    if {[regexp {global_route|detailed_route} $text] && ![regexp {set_routing_layers} $text]} {
        set settings_ok 0
        puts "     $file routes without set_routing_layers"
    }
}
# routed wires, read with the wire decoder: a dbWire has no shape list of its own
# The layer is read after every step and not only where a path starts, because a via moves the path to its
# other layer and the points after it are drawn there.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > 7} {
            set layers_ok 0
            puts "     net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
result routing_layers [expr {$settings_ok && $layers_ok}] "signal pins, wires and router settings within M1 to M7"

# scan chains: scan_in[i] reaches scan_out[i] through SI and QN, and every scan flop is on one chain
proc loads_through_buffers {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            if {[$driver findITerm $pin] ne "NULL"} { set next [[$driver findITerm $pin] getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

set chain_flops {}
set chains_ok 1
set chain_sizes {}
for {set chain 0} {$chain < 16} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        set chains_ok 0
        puts "     scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$term getNet]
    set length 0
    set ended 0
    set clock [expr {$chain == 15 ? "aclk" : "clk"}]
    while {!$ended} {
        set next [loads_through_buffers $net]
        if {[llength $next] != 1} {
            set chains_ok 0
            puts "     chain $chain breaks after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                set chains_ok 0
                puts "     chain $chain ends on $object"
            }
            set ended 1
            continue
        }
        if {[dict exists $chain_flops $object]} {
            set chains_ok 0
            puts "     chain $chain loops at [$object getName]"
            break
        }
        dict set chain_flops $object $chain
        if {[clock_port $object] ne $clock} {
            set chains_ok 0
            puts "     [$object getName] on chain $chain is not clocked by $clock"
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    lappend chain_sizes $length
}
set unchained 0
set synchronizers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $chain_flops $inst]} { incr unchained }
    if {[string match u_rst_sync_* [$inst getName]] && [dict exists $chain_flops $inst]} { incr synchronizers }
}
if {$unchained} { set chains_ok 0; puts "     $unchained scan flops are on no chain" }
if {$synchronizers} { set chains_ok 0; puts "     $synchronizers reset synchronizer flops are on a chain" }
result scan_chains $chains_ok "16 chains of [join $chain_sizes {, }] flops"

puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan: $failures rules failed"
if {$failures} { exit 1 }
