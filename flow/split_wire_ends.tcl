# usage: tclsh flow/split_wire_ends.tcl TECH_LEF IN_DEF OUT_DEF

# The router ends some wires with a segment a few nanometres long whose end point carries its own extension
# (often 0). KLayout's DEF reader joins such a short end segment to its neighbour and gives the joined path the
# short segment's extension, so the neighbour loses the half-width extension that OpenROAD gives it and the GDS
# misses a few nanometres of metal. Each run end with its own extension is therefore written as a path of its
# own (NEW), which both readers take as the same metal.
if {[llength $argv] != 3} { error "usage: split_wire_ends.tcl TECH_LEF IN_DEF OUT_DEF" }
lassign $argv tech_lef in_def out_def

# layers joined by each via
set routing {}
set via_layers {}
set layer ""
set via ""
set lef [open $tech_lef]
while {[gets $lef line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER {
            if {$via ne ""} {
                if {[lindex $words 1] in $routing} { dict lappend via_layers $via [lindex $words 1] }
            } else {
                set layer [lindex $words 1]
            }
        }
        TYPE {
            if {$via eq "" && [lindex $words 1] eq "ROUTING"} { lappend routing $layer }
        }
        VIA { set via [lindex $words 1] }
        END {
            if {$via ne "" && [lindex $words 1] eq $via} { set via "" }
        }
    }
}
close $lef

proc other_layer {via layer} {
    if {![dict exists $::via_layers $via]} { error "via $via is not in the technology LEF" }
    set pair [dict get $::via_layers $via]
    if {[llength $pair] != 2 || $layer ni $pair} { error "via $via does not join $layer" }
    return [lindex $pair [expr {1 - [lsearch -exact $pair $layer]}]]
}

# One path statement as a list of items: {layer L}, {point X Y EXT TEXT}, {via NAME}, {text TOKENS}.
# Coordinates are resolved against the previous point, since a NEW path cannot start with '*'.
proc parse_route {tokens} {
    set items {}
    set x ""
    set y ""
    set routing 0
    set expect_layer 0
    set count [llength $tokens]
    for {set i 0} {$i < $count} {incr i} {
        set token [lindex $tokens $i]
        if {$expect_layer} {
            lappend items [list layer $token]
            set expect_layer 0
            set routing 1
        } elseif {$routing && $token eq "TAPER"} {
            # the default width on a net with a non-default rule, kept for any path split off
            lappend items [list taper]
        } elseif {$token eq "+"} {
            set keyword [lindex $tokens [incr i]]
            lappend items [list text [list + $keyword]]
            set routing [expr {$keyword in {ROUTED FIXED COVER NOSHIELD}}]
            set expect_layer $routing
        } elseif {$routing && $token eq "NEW"} {
            lappend items [list text NEW]
            set expect_layer 1
        } elseif {$routing && $token eq "("} {
            set close [lsearch -exact -start $i $tokens ")"]
            set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
            if {[llength $values] < 2 || [llength $values] > 3} { error "unreadable point: [lrange $tokens $i $close]" }
            if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
            if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
            lappend items [list point $x $y [lindex $values 2] [lrange $tokens $i $close]]
            set i $close
        } elseif {$routing && $token eq "RECT"} {
            # a patch beside the last point, copied as it stands
            set close [lsearch -exact -start $i $tokens ")"]
            if {$close < 0 || $close - $i != 6} { error "unreadable patch: [lrange $tokens $i [expr {$i + 6}]]" }
            lappend items [list text [lrange $tokens $i $close]]
            set i $close
        } elseif {$routing && $token eq ";"} {
            lappend items [list text {;}]
            set routing 0
        } elseif {$routing} {
            if {$token in {VIRTUAL MASK TAPERRULE STYLE}} { error "path keyword $token is not handled" }
            lappend items [list via $token]
        } else {
            lappend items [list text [list $token]]
        }
    }
    return $items
}

# A via's point opens the next run, so it is repeated as a point that writes nothing.
proc rewrite_statement {text} {
    set tokens [regexp -inline -all {\S+} $text]
    set items {}
    foreach item [parse_route $tokens] {
        lappend items $item
        if {[lindex $item 0] eq "via"} {
            set last ""
            for {set k [expr {[llength $items] - 2}]} {$k >= 0} {incr k -1} {
                if {[lindex $items $k 0] eq "point"} { set last [lindex $items $k]; break }
                if {[lindex $items $k 0] ne "via"} { break }
            }
            if {$last ne ""} { lappend items [list point [lindex $last 1] [lindex $last 2] "" {}] }
        }
    }

    # a silent via point followed by '( * * EXT )' becomes that point
    set merged {}
    foreach item $items {
        set previous [lindex $merged end]
        if {[lindex $item 0] eq "point" && [lindex $previous 0] eq "point" && [lindex $previous 4] eq {}
            && [lindex $item 1] eq [lindex $previous 1] && [lindex $item 2] eq [lindex $previous 2]} {
            lset merged end $item
        } else {
            lappend merged $item
        }
    }
    return [split_runs $merged]
}

# the runs of points on one layer, each written back with its explicit-extension ends as paths of their own
proc split_runs {items} {
    set out {}
    set layer ""
    set taper {}
    set run {}
    set splits 0
    set count [llength $items]
    for {set i 0} {$i <= $count} {incr i} {
        set item [expr {$i < $count ? [lindex $items $i] : {text {}}}]
        set kind [lindex $item 0]
        if {$kind eq "point"} {
            lappend run $item
            continue
        }

        set size [llength $run]
        set cut_first [expr {$size >= 3 && [lindex $run 0 3] ne ""}]
        set cut_last [expr {$size - $cut_first >= 3 && [lindex $run end 3] ne ""}]
        for {set k 0} {$k < $size} {incr k} {
            lappend out {*}[lindex $run $k 4]
            if {($cut_first && $k == 1) || ($cut_last && $k == $size - 2)} {
                lappend out NEW $layer {*}$taper ( [lindex $run $k 1] [lindex $run $k 2] )
                incr splits
            }
        }
        set run {}

        switch -- $kind {
            layer {
                set layer [lindex $item 1]
                set taper {}
                lappend out $layer
            }
            taper {
                set taper TAPER
                lappend out TAPER
            }
            via {
                set layer [other_layer [lindex $item 1] $layer]
                lappend out [lindex $item 1]
            }
            text { lappend out {*}[lindex $item 1] }
        }
    }
    return [list $out $splits]
}

# net statements that carry an explicit extension are rewritten, everything else is copied
set in [open $in_def]
set out [open $out_def w]
fconfigure $in -buffersize 1000000
fconfigure $out -buffersize 1000000
set section ""
set statement ""
set nets 0
set splits 0
while {[gets $in line] >= 0} {
    if {$section ne "NETS"} {
        if {[regexp {^NETS\s} $line]} { set section NETS }
        if {[regexp {^VIAS\s} $line]} { set section VIAS }
        if {[regexp {^END VIAS} $line]} { set section "" }
        puts $out $line

        # the design's own vias, whose layers the routes name as well
        if {$section eq "VIAS" && ![regexp {^VIAS\s} $line]} {
            append statement $line " "
            if {[regexp {;\s*$} $line]} {
                set words [regexp -inline -all {\S+} $statement]
                set name [lindex $words 1]
                foreach word $words {
                    if {$word ni $routing} continue
                    if {![dict exists $via_layers $name] || $word ni [dict get $via_layers $name]} { dict lappend via_layers $name $word }
                }
                set statement ""
            }
        }
        continue
    }
    if {[regexp {^END NETS} $line]} {
        set section ""
        puts $out $line
        continue
    }
    append statement $line \n
    if {![regexp {;\s*$} $line]} { continue }
    if {[regexp {\(\s+\S+\s+\S+\s+\S+\s+\)} $statement] && [regexp {\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s} $statement]} {
        lassign [rewrite_statement $statement] tokens count
        if {$count} {
            incr nets
            incr splits $count
            puts $out "   [regsub -all { NEW } [join $tokens { }] "\n      NEW "]"
        } else {
            puts -nonewline $out $statement
        }
    } else {
        puts -nonewline $out $statement
    }
    set statement ""
}
close $in
close $out
if {$statement ne ""} { error "$in_def ends inside a net statement" }
puts "split_wire_ends: $splits path ends split off in $nets nets"
