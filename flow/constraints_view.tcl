set_thread_count $::env(THREADS)
source $::env(PLATFORM_DIR)/platform.tcl
set mode $::env(SIGNOFF_MODE)
set views $::env(BUILD_DIR)/views

suppress_message STA 1212

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks from the
# extracted layout at SS, the corner that setup is signed off at.
define_corners ss
foreach lib [concat $platform(libs,SS) $platform(macro_libs)] { read_liberty $lib }
read_db $::env(BUILD_DIR)/10_final.odb
read_spef $views/pfb_ss.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/pfb_$mode.sdc
