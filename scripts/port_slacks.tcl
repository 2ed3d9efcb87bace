set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/platform.tcl
set corner [string toupper $::env(CORNER)]

suppress_message STA 1212

# the flat layout at one corner with the sign-off parasitics and the project's constraints of mode func
define_corners $corner
foreach lib [concat $platform(libs,$corner) $platform(macro_libs)] { read_liberty $lib }
read_db $::env(BUILD_DIR)/10_final.odb
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# DRIVERS=0 and DERATES=0 take out what the timing models leave out, to show each one's share of the difference
if {[info exists ::env(DRIVERS)] && !$::env(DRIVERS)} {
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
}
read_sdc $::env(SDC)
if {[info exists ::env(DERATES)] && !$::env(DERATES)} {
    foreach edge {-early -late} {
        set_timing_derate $edge -cell_delay 1.0
        set_timing_derate $edge -net_delay 1.0
        set_timing_derate $edge -cell_delay 1.0 [get_lib_cells */fakeram7_64x256]
    }
}
set_propagated_clock [all_clocks]

# worst setup slack from each input and at each output, with the other end of that path and the arrival at its start
proc worst {args} {
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {$found eq {} || $slack < [lindex $found 0]} {
            set start [get_property [lindex [get_property $path points] 0] arrival]
            set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $start]
        }
    }
    return $found
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set channel [open $::env(OUTPUT) w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set found [worst -from $port]
    } else {
        set found [worst -to $port]
    }
    if {$found eq {}} continue
    lassign $found slack start end arrival
    puts $channel [join [list $direction $name $slack [expr {$direction eq "input" ? $end : $start}] $arrival] \t]
    incr count
}

# mean clock arrival at the registers, where the port budgets count from
foreach clock [all_clocks] {
    puts $channel [join [list mean [get_name $clock] [mean_clock_arrival [get_name $clock]] - -] \t]
}
close $channel
puts "port_slacks: $count ports with a setup path at $corner in $::env(OUTPUT)"
