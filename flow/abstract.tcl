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

set channel [open $lef r]
set text [read $channel]
close $channel
if {![regsub {\n    LAYER M9 ;\n +RECT [^\n]*;(?=\n  END\nEND pfb)} $text {} text]} {
    error "abstract: no M9 obstruction at the end of $lef"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: [llength $pin_boxes] supply pin shapes on M9, M9 obstruction dropped"
