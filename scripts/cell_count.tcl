# usage: ODB=build/pfb/6_cts.odb openroad -exit scripts/cell_count.tcl

# origin by the instance names that each step gives its cells
set origins {
    {clock tree} {^(clkbuf|clkload|clk_group|memory_clock_|aclk_delay_)|_copy\d+$}
    {hold repair} {^hold\d+$}
    {setup and slew repair} {^(wire|load_slew|rebuffer|max_cap|max_length|split|clone)\d+$}
    {port buffers} {^(input|output)\d+$}
    {scan} {^scan_}
    {synthesis} {.}
}
set kinds {
    flops {^(SDFH|SDFL|DFF)}
    {clock gates} {^ICG}
    inverters {^INV}
    buffers {^(BUF|HB)}
    {other logic} {.}
}

set odb $::env(ODB)
if {![file isfile $odb]} { error "no database $odb" }
read_db $odb
set stage [file rootname [file tail $odb]]

set totals [dict create cells 0 taps 0 fillers 0 memories 0]
set by_kind [dict create]
set by_origin [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} { dict incr totals memories; continue }
    if {[string match TAPCELL* $cell]} { dict incr totals taps; continue }
    if {[string match FILLER* $cell]} { dict incr totals fillers; continue }
    dict incr totals cells
    foreach {kind pattern} $kinds {
        if {[regexp $pattern $cell]} { dict incr by_kind $kind; break }
    }
    set name [$inst getName]
    foreach {origin pattern} $origins {
        if {[regexp $pattern $name]} { dict incr by_origin $origin; break }
    }
}

puts "$stage: [dict get $totals cells] cells, not counting [dict get $totals taps] taps,\
    [dict get $totals fillers] fillers and [dict get $totals memories] memories"
foreach {kind pattern} $kinds {
    puts [format "  %-24s %7d" $kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]]
}
puts "  by origin:"
foreach {origin pattern} $origins {
    puts [format "  %-24s %7d" $origin [expr {[dict exists $by_origin $origin] ? [dict get $by_origin $origin] : 0}]]
}
