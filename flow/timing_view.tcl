set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/platform.tcl
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/views
file mkdir $views

suppress_message STA 1212

# one corner a session
# With several corners loaded, a fast model can carry the slow corner's clock-to-output.
define_corners $corner
foreach lib [concat $platform(libs,[string toupper $corner]) $platform(macro_libs)] { read_liberty $lib }
read_db $::env(BUILD_DIR)/10_final.odb

# parasitics from the routed wires, with the kit's extraction rules
# The rules hold one RC corner, so the corners differ only in their cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $views/pfb_$corner.spef
read_spef $views/pfb_$corner.spef

# constraints of mode func, without input drivers
# write_timing_model sets port delays, loads and derates aside but keeps a driving cell, and would count the
# clock driver's delay into every arc. The chip times its own drivers, so set_driving_cell is skipped here.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set lib $views/pfb_$corner.lib
write_timing_model -library_name pfb_$corner -cell_name pfb $lib

# supply pins and area
# The model lists VDD and VSS as logic inputs, which the netlist does not have, and gives the area of the cells.
# The supplies are left to the LEF, and the area becomes that of the outline, as in the LEF.
set channel [open $lib r]
set text [read $channel]
close $channel
set removed 0
foreach supply {VDD VSS} {
    incr removed [regsub "\n    pin\\(\"$supply\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}" $text {} text]
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set area_set [regsub {\n    area : [0-9.]+ *;?\n} $text "\n    area : $outline;\n" text]
if {$removed != 2 || !$area_set} { error "timing_view: $lib is not laid out as expected" }
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
