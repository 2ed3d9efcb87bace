# procedures of the ECO stage's sessions: flow/eco.tcl (repairs), flow/eco_route.tcl (route) and flow/eco_extract.tcl
# (extraction and report)
set eco_start [clock seconds]

# A round reads the routed database ECO_IN with its SPEF and writes ECO_OUT: the first round 8_route into 9_eco,
# the second 9_eco into 9_eco2, the third 9_eco2 into 9_eco3.
set eco_in [expr {[info exists ::env(ECO_IN)] && $::env(ECO_IN) ne "" ? $::env(ECO_IN) : "8_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) ne "" ? $::env(ECO_OUT) : "9_eco"}]

# A driver without parasitics is timed on pin loads alone. The clock tree's dummy loads (clkload*) drive no net
# and a few unused inputs drive no cell, so those are listed and counted; any driver with a load stops the stage.
proc check_annotation {} {
    global design
    set report $design(reports)/${::eco_out}_unannotated.txt
    report_parasitic_annotation -report_unannotated > $report
    set block [ord::get_db_block]
    set unloaded 0
    set loaded {}
    set partial 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} { continue }
        if {[regexp {^Found } $line] || [string trim $line] eq ""} { continue }
        set name [string trim $line]
        set term [$block findITerm $name]
        if {$term eq "NULL"} { set term [$block findBTerm $name] }
        if {$term eq "NULL"} { error "eco: unannotated driver $name is neither a pin nor a port" }
        set net [$term getNet]
        set loads 0
        if {$net ne "NULL"} {
            foreach pin [$net getITerms] { incr loads [expr {[$pin getIoType] in {INPUT INOUT}}] }
            foreach port [$net getBTerms] { incr loads [expr {[$port getIoType] in {OUTPUT INOUT}}] }
        }
        if {$loads} { lappend loaded $name } else { incr unloaded }
    }
    close $file
    puts "eco: $unloaded drivers without parasitics drive no load, [llength $loaded] with loads, $partial partly annotated"
    if {[llength $loaded] || $partial} {
        error "eco: drivers with loads but no parasitics: [lrange $loaded 0 9] (see $report)"
    }
}

proc step_done {name} {
    set channel [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
    close $channel
    set seconds [expr {[clock seconds] - $::eco_start}]
    puts [format "eco: %s done at %d s, peak memory %.1f GB" $name $seconds [expr {$peak / 1048576.0}]]
}

# slack, violating endpoints, slew and capacitance at each corner
# Slew counts against the flow's 150 ps and against the kit's 320 ps, which sign-off holds.
proc report_corners {name} {
    global design
    report_stage $name
    set channel [open $design(reports)/$name.txt a]
    foreach corner {slow fast} {
        set line "$name: $corner"
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
            set ends [llength [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -slack_max 0]]
            append line [format " %s %.1f ps (%d endpoints)," $check $worst $ends]
        }
        sta::redirect_string_begin
        report_check_types -max_slew -max_capacitance -violators -corner $corner
        set checks [sta::redirect_string_end]
        set section ""
        set over_target 0
        set over_kit 0
        set worst_slew 0
        set over_cap 0
        foreach text [split $checks \n] {
            if {[regexp {^max (slew|capacitance)} $text -> section]} continue
            if {![regexp {^\S+\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $text -> limit value]} continue
            if {$section eq "capacitance"} { incr over_cap; continue }
            incr over_target
            if {$value > 320} { incr over_kit }
            if {$value > $worst_slew} { set worst_slew $value }
        }
        append line [format " slew over 150 ps at %d pins, over 320 ps at %d (worst %.0f ps), %d pins over capacitance" \
            $over_target $over_kit $worst_slew $over_cap]
        puts $line
        puts $channel $line
    }
    close $channel
}
