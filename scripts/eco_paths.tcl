# Failing setup paths at SS and hold paths at FF of a routed stage on its own SPEF, for scripts/eco_paths.py.
# STAGE (e.g. 9_eco2) names build/pfb/STAGE.odb and .spef; OUT is the report's stem.
# Run from the checkout with THREADS, PLATFORM_DIR, SDC and BUILD_DIR set as for a flow stage.
source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(STAGE)
set_propagated_clock [all_clocks]
read_spef -corner slow $design(dir)/$::env(STAGE).spef
read_spef -corner fast $design(dir)/$::env(STAGE).spef
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0 \
    -fields {slew cap fanout} -digits 1 > $::env(OUT)_setup.txt
report_checks -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -slack_max 0 \
    -digits 1 > $::env(OUT)_hold.txt
# instance names of this stage, to tell which earlier stage added each cell
set channel [open $::env(OUT)_names.txt w]
foreach inst [[ord::get_db_block] getInsts] { puts $channel [$inst getName] }
close $channel
