source flow/setup.tcl
set ::clock_tree_built 1
load_stage 9_vt
set_propagated_clock [all_clocks]

# nets named like an instance
# The clock tree stage named the output nets of its memory and aclk buffers after the buffers, which a Verilog
# netlist cannot hold, so those nets take a suffix here.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} { $net rename ${name}_out }
}

# fill every row
# LVT cells need LVT fillers beside them (DPL-0050), so both flavours are offered
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
save_stage 10_final

# views for the stream and the own checks
write_def $design(dir)/10_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $design(dir)/10_final.v
