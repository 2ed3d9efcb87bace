set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/platform.tcl
set abstract $::env(ABSTRACT)
set work $::env(WORK)
file mkdir $work

# the kit's views and the abstract alone
read_lef $platform(tech_lef)
foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] { read_lef $lef }
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set masters {}
foreach master [[lindex [$db getLibs] end] getMasters] {
    if {[$master getType] eq "BLOCK"} { lappend masters $master }
}
if {[llength $masters] != 1} { error "check_abstract: $abstract holds [llength $masters] blocks, expected one" }
set master [lindex $masters 0]

# top die with the block in its middle
# The margin is a multiple of every track pitch of the kit (36, 48, 64, 80 and 270 nm), so the block's pins stay on
# the top's tracks.
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
set dbu [$block getDbUnitsPerMicron]
$block setDefUnits $dbu
set margin [expr {17280 * $dbu / 1000}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 $width $height]
set inst [odb::dbInst_create $block $master u_block]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

# one net a signal pin, to a top pin on the die edge in front of it on the same layer and track
set depth [expr {200 * $dbu / 1000}]
array set pin_rect {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set name [$mterm getName]
    set boxes [[lindex [$mterm getMPins] 0] getGeometry]
    if {[llength [$mterm getMPins]] != 1 || [llength $boxes] != 1} {
        error "check_abstract: pin $name has [llength [$mterm getMPins]] ports, expected one rectangle"
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set x0 [expr {[$box xMin] + $margin}]
    set y0 [expr {[$box yMin] + $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set pin_rect(n_$name) [list [$layer getName] $x0 $y0 $x1 $y1]
    if {$x0 == $margin} {
        set x0 0; set x1 $depth
    } elseif {$x1 == $width - $margin} {
        set x0 [expr {$width - $depth}]; set x1 $width
    } elseif {$y0 == $margin} {
        set y0 0; set y1 $depth
    } elseif {$y1 == $height - $margin} {
        set y0 [expr {$height - $depth}]; set y1 $height
    } else {
        error "check_abstract: pin $name lies on no edge of the block"
    }
    set net [odb::dbNet_create $block n_$name]
    [$inst findITerm $name] connect $net
    set term [odb::dbBTerm_create $net $name]
    $term setSigType SIGNAL
    $term setIoType [expr {[$mterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
    set top_pin [odb::dbBPin_create $term]
    odb::dbBox_create $top_pin $layer $x0 $y0 $x1 $y1
    $top_pin setPlacementStatus FIRM
}
set pins [array size pin_rect]
puts "check_abstract: [$master getName] from $abstract, $pins signal pins"

# the detailed router's own pin access and routes
source $platform(tracks)
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $work/drc.rpt -droute_end_iter 8 -verbose 0
write_def $work/top.def

# router markers by net
array set markers {}
set channel [open $work/drc.rpt r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] { incr markers([string range $source 4 end]) }
}
close $channel

# obstructions of the block on routing layers, in top coordinates
array set obstructions {}
foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend obstructions([$layer getName]) [list [expr {[$obstruction xMin] + $margin}] [expr {[$obstruction yMin] + $margin}] \
        [expr {[$obstruction xMax] + $margin}] [expr {[$obstruction yMax] + $margin}]]
}

# route shapes from the DEF, each segment with its layer's width and half-width extensions
proc segment_rect {layer x0 y0 x1 y1} {
    set half [expr {[[$::tech findLayer $layer] getWidth] / 2}]
    return [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

array set shapes {}
set channel [open $work/top.def r]
set in_nets 0
set net {}
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {!$in_nets} continue
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name; continue }
    if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} continue
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $rest]
    set x [lindex $points 1]
    set y [lindex $points 2]
    if {[regexp {RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $rest -> dx0 dy0 dx1 dy1]} {
        lappend shapes($net) [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        continue
    }
    if {[llength $points] == 6} {
        set x1 [lindex $points 4]
        set y1 [lindex $points 5]
        if {$x1 eq "*"} { set x1 $x }
        if {$y1 eq "*"} { set y1 $y }
        lappend shapes($net) [segment_rect $layer $x $y $x1 $y1]
    }
    if {[regexp {\)\s+(\w+)\s*;?\s*$} $rest -> via_name] && [set via [$tech findVia $via_name]] ne "NULL"} {
        foreach box [$via getBoxes] {
            lappend shapes($net) [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
}
close $channel

# within spacing of an obstruction, where a router that honours obstructions strictly would not go
proc near_obstruction {shape} {
    lassign $shape layer x0 y0 x1 y1
    set layer_object [$::tech findLayer $layer]
    if {[$layer_object getType] ne "ROUTING" || ![info exists ::obstructions($layer)]} { return 0 }
    set spacing [$layer_object getSpacing]
    foreach obstruction $::obstructions($layer) {
        lassign $obstruction ox0 oy0 ox1 oy1
        if {$x0 < $ox1 + $spacing && $x1 > $ox0 - $spacing && $y0 < $oy1 + $spacing && $y1 > $oy0 - $spacing} { return 1 }
    }
    return 0
}

proc touches {shape rect} {
    lassign $shape layer x0 y0 x1 y1
    lassign $rect pin_layer px0 py0 px1 py1
    return [expr {$layer eq $pin_layer && $x0 <= $px1 && $x1 >= $px0 && $y0 <= $py1 && $y1 >= $py0}]
}

# a pin has access when its route reaches it with no router marker and keeps clear of every obstruction
set reached 0
set unrouted {}
set marked {}
set obstructed {}
foreach net [lsort [array names pin_rect]] {
    set net_shapes [expr {[info exists shapes($net)] ? $shapes($net) : {}}]
    set at_pin 0
    foreach shape $net_shapes { if {[touches $shape $pin_rect($net)]} { set at_pin 1; break } }
    set near 0
    foreach shape $net_shapes { if {[near_obstruction $shape]} { set near 1; break } }
    if {!$at_pin} {
        lappend unrouted [string range $net 2 end]
    } elseif {[info exists markers($net)]} {
        lappend marked [string range $net 2 end]
    } elseif {$near} {
        lappend obstructed [string range $net 2 end]
    } else {
        incr reached
    }
}

puts "check_abstract: $reached of $pins signal pins reached on their own layer clear of the block's obstructions"
foreach {label list} [list "not reached by the router" $unrouted "reached with router markers" $marked \
        "reached through an obstruction" $obstructed] {
    if {[llength $list]} { puts "  [llength $list] $label: [lrange $list 0 9][expr {[llength $list] > 10 ? " ..." : ""}]" }
}
if {$pins == 0 || $reached != $pins} {
    puts "FAIL check_abstract: [expr {$pins - $reached}] of $pins pins without access"
    exit 1
}
puts "PASS check_abstract: every one of $pins pins has access"
