set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/platform.tcl
set design(top) pfb
set design(dir) $::env(BUILD_DIR)
set design(reports) $::env(BUILD_DIR)/reports
set design(sdc) $::env(SDC)
file mkdir $design(reports)

# the kit's known liberty notes
# The FF views of the XOR, XNOR and HA cells carry one arc more than their SS views (STA-1111), and the memory's
# one view is read for both corners (STA-1140).
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# corners
define_corners slow fast
foreach lib [concat $platform(libs,SS) $platform(macro_libs)] { read_liberty -corner slow $lib }
foreach lib [concat $platform(libs,FF) $platform(macro_libs)] { read_liberty -corner fast $lib }

proc read_physical_views {} {
    global platform
    read_lef $platform(tech_lef)
    foreach lef [concat $platform(cell_lefs) $platform(macro_lefs)] { read_lef $lef }
}

proc load_stage {name} {
    global design
    read_db $design(dir)/$name.odb
    prepare_timing
}

# signal wire capacitance of the estimates
# On run K's routed extraction the sampled nets of 10 fF or more carried 15% more wire capacitance than on its
# global route estimate (433 nets, 7% over all 6,656 sampled), and the worst setup endpoints lost 27 ps at the
# median and up to 114 ps from the global route stage to the route, so every stage estimates the signal layers
# with the kit's capacitance raised by that much. Clock nets matched to within 4% and keep the kit's values.
set estimate_cap_scale 1.15

proc scale_estimates {} {
    global platform estimate_cap_scale
    set channel [open $platform(rc)]
    set text [read $channel]
    close $channel
    set scaled 0
    foreach line [split $text \n] {
        if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
            set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $estimate_cap_scale}]
            incr scaled
        } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> res cap]} {
            set_wire_rc -signal -resistance $res -capacitance [expr {$cap * $estimate_cap_scale}]
            incr scaled
        }
    }
    if {$scaled != 7} { error "scale_estimates: $scaled of 7 signal wire values found in $platform(rc)" }
}

# parasitic estimates, cells kept out and constraints, once a design is linked
# The SLVT pattern names nothing here, since no SLVT view is read.
proc prepare_timing {} {
    global platform
    source $platform(rc)
    scale_estimates
    foreach pattern $platform(dont_use) {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
    read_constraints

    # The kit allows 320 ps of slew, at which a BUFx2 with ten loads costs 100 ps, so repair works to a tighter
    # limit of its own. Sign-off reads only the SDC.
    set_max_transition 150 [current_design]
}

proc save_stage {name} {
    global design
    write_db $design(dir)/$name.odb.tmp
    file rename -force $design(dir)/$name.odb.tmp $design(dir)/$name.odb
}

# A constraint that names nothing only warns in OpenSTA, so its messages are read back and any miss stops the stage.
proc read_constraints {} {
    global design platform
    set ::scan_enable_free 1
    utl::teeStringBegin
    set failed [catch { read_sdc $design(sdc) } message]
    set log [utl::teeStringEnd]
    if {$failed} { error "reading $design(sdc): $message" }
    set misses [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
    if {$misses} { error "$misses constraints in $design(sdc) match nothing" }
}

# every endpoint is constrained and every register has a clock
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
    set log [utl::teeStringEnd]
    if {[regexp -line {^Warning: There (is|are) \d+} $log]} { error "timing constraints are incomplete" }
}

proc report_stage {name} {
    global design
    set file $design(reports)/$name.txt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input fanout} \
        -digits 1 -corner slow > $file
    report_checks -path_delay max -group_path_count 200 -format end -digits 1 -corner slow >> $file
    report_design_area >> $file

    # cells by kind, taps and the memories aside
    set counts [dict create cells 0 flops 0 buffers 0 clock_gates 0 taps 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock]} continue
        if {[string match TAPCELL* $cell]} { dict incr counts taps; continue }
        dict incr counts cells
        if {[regexp {^(SDFH|DFF)} $cell]} { dict incr counts flops }
        if {[regexp {^(BUF|HB)} $cell]} { dict incr counts buffers }
        if {[string match ICG* $cell]} { dict incr counts clock_gates }
    }

    set scene [sta::find_scene slow]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set summary "$name: slow corner wns [format %.1f $wns] ps, tns [format %.1f $tns] ps; [dict get $counts cells] cells"
    append summary " ([dict get $counts flops] flops, [dict get $counts buffers] buffers, [dict get $counts clock_gates] clock gates), [dict get $counts taps] taps"
    puts $summary
    set channel [open $file a]
    puts $channel $summary
    close $channel
}
