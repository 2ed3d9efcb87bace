source flow/setup.tcl
read_db $design(dir)/$::env(STAGE).odb

# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $design(dir)/$::env(STAGE).spef
