source flow/setup.tcl
set ::clock_tree_built 1
source flow/eco_common.tcl
load_stage $eco_out
set_propagated_clock [all_clocks]

# parasitics of an ECO round's route, and the round's report on them
# The kit has one set of extraction rules, so both corners read the same file. The extraction drops the router's
# patches, so this session saves no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $design(dir)/$eco_out.spef
read_spef -corner slow $design(dir)/$eco_out.spef
read_spef -corner fast $design(dir)/$eco_out.spef
check_annotation
report_corners ${eco_out}_after
step_done "report after route"
