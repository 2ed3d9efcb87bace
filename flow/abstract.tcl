set_thread_count $::env(THREADS)
set views $::env(BUILD_DIR)/views
file mkdir $views

read_db $::env(BUILD_DIR)/10_final.odb
set block [ord::get_db_block]
set lef $views/pfb.lef
write_abstract_lef -bloat_occupied_layers $lef

# M9 obstruction
# The abstract covers each layer in use with one obstruction, which on M9 would also cover the VDD and VSS straps
# that the chip lands its own M9 on. Signals stay on M2 to M7 (the floorplan rules' routing_layers), so M9 holds
# supply shapes only, and the obstruction is dropped once each of them is found to be a pin.
set m9 [[ord::get_db_tech] findLayer M9]
set pin_boxes {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m9} { lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_boxes} {
                error "abstract: M9 shape of [$net getName] at [$box xMin] [$box yMin] is no pin"
            }
        }
    }
}

# pin channels
# One obstruction over the whole block would also cover the signal pins on their own layer, and a router that
# honours obstructions strictly could not reach them. Each pin's layer therefore keeps an opening from the block
# edge to the pin's inner end, as wide as the pin and a halo on each side. Routers space wires from an obstruction
# as from wide metal (72 nm on M4 and M5, against 24 nm between minimum wires), so that is the halo.
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set dbu [$block getDbUnitsPerMicron]
array set channels {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set halo [$layer getSpacing $width 0]
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            if {$x0 == 0 || $x1 == $width} {
                set y0 [expr {$y0 - $halo}]; set y1 [expr {$y1 + $halo}]
            } elseif {$y0 == 0 || $y1 == $height} {
                set x0 [expr {$x0 - $halo}]; set x1 [expr {$x1 + $halo}]
            } else {
                error "abstract: pin [$term getName] at $x0 $y0 is on no edge of the block"
            }
            lappend channels([$layer getName]) [list $x0 $y0 $x1 $y1]
        }
    }
}

proc microns {value} {
    return [string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .]
}

# the block less its channels, in vertical slabs merged where they match
proc obstruction_rects {openings} {
    set edges [list 0 $::width]
    foreach opening $openings { lappend edges [lindex $opening 0] [lindex $opening 2] }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach opening $openings {
            lassign $opening x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} { lappend spans [list $y0 $y1] }
        }
        set free {}
        set bottom 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $bottom} { lappend free [list $bottom $y0] }
            if {$y1 > $bottom} { set bottom $y1 }
        }
        if {$bottom < $::height} { lappend free [list $bottom $::height] }
        if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
            lset slabs end 1 $right
        } else {
            lappend slabs [list $left $right $free]
        }
    }
    set rects {}
    foreach slab $slabs {
        lassign $slab left right free
        foreach span $free {
            lappend rects "     RECT  [microns $left] [microns [lindex $span 0]] [microns $right] [microns [lindex $span 1]] ;"
        }
    }
    return $rects
}

set channel [open $lef r]
set text [read $channel]
close $channel
set whole "     RECT  0 0 [microns $width] [microns $height] ;"
foreach layer [lsort [array names channels]] {
    set rects [obstruction_rects $channels($layer)]
    set old "\n    LAYER $layer ;\n$whole"
    set at [string first $old $text]
    if {$at < 0} { error "abstract: no whole-block obstruction on $layer in $lef" }
    set text [string replace $text $at [expr {$at + [string length $old] - 1}] "\n    LAYER $layer ;\n[join $rects \n]"]
    puts "abstract: $layer obstruction in [llength $rects] rectangles around [llength $channels($layer)] pin channels"
}

# M9 obstruction dropped
if {![regsub {\n    LAYER M9 ;\n +RECT [^\n]*;(?=\n  END\nEND pfb)} $text {} text]} {
    error "abstract: no M9 obstruction at the end of $lef"
}
puts "abstract: [llength $pin_boxes] supply pin shapes on M9, M9 obstruction dropped"

set channel [open $lef w]
puts $channel "# generated by make views (flow/abstract.tcl) from $::env(VIEWS_SOURCE)"
puts -nonewline $channel $text
close $channel
