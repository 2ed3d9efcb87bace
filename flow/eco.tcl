source flow/setup.tcl
set ::clock_tree_built 1
load_stage 8_route
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# parasitics from the routed wires, with the kit's extraction rules
# The extraction stays in the database until it is written and read back as SPEF; before, timing here saw pin
# loads alone (a 46 um net that crosses a memory column read 0.5 fF, against 24.8 fF from the SPEF). The kit
# has one set of rules, so both corners read the same file.
proc extract {} {
    global design
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $design(dir)/9_eco.spef
    read_spef -corner slow $design(dir)/9_eco.spef
    read_spef -corner fast $design(dir)/9_eco.spef
    check_annotation
}

# A driver without parasitics is timed on pin loads alone. The clock tree's dummy loads (clkload*) drive no net
# and a few unused inputs drive no cell, so those are listed and counted; any driver with a load stops the stage.
proc check_annotation {} {
    global design
    set report $design(reports)/9_eco_unannotated.txt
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
extract
report_stage 9_eco_before

# fixes
# flow/eco_fixes.tcl holds the edits of this round, each with the report line that calls for it. It returns the
# nets whose pins it changed; with none, the database passes on unchanged.
set block [ord::get_db_block]
set touched [source flow/eco_fixes.tcl]
puts "eco: [llength $touched] nets touched"
if {[llength $touched]} {
    detailed_placement
    check_placement -verbose
    global_route -start_incremental
    foreach name $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental -congestion_report_file $design(reports)/9_eco_congestion.rpt
    detailed_route \
        -output_drc $design(reports)/9_eco_drc.rpt -verbose 1
    global_connect
    extract
}

save_stage 9_eco
if {[llength $touched]} { report_stage 9_eco }
