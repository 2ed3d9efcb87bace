yosys -import

source $::env(PLATFORM_DIR)/platform.tcl
set top $::env(TOP)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir $reports

# delay target for abc, in ps; the register overhead and wires take the rest of the 1176 ps cycle
set abc_target 800

# kit cells and the queue macro as black boxes
foreach lib [concat $platform(libs,SS) $platform(macro_libs)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach dir $::env(INCLUDE_DIRS) { lappend slang_args -I $dir }
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse and fine mapping, the steps of synth -run :check -noabc
# Every opt and wreduce runs with -keepdc, so that no register is merged with another that loads the same
# value or tied to the constant that it loads. Both hold only after the first load, while the RTL comparison
# pairs registers from any matching start state.
yosys proc
check
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc

# -nowiden keeps one word per element of a register array: a widened word k holds elements 2k and 2k + 1
# under the name of element k, which the RTL comparison then pairs with the wrong element
memory -nomap -nowiden
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
techmap -map +/techmap.v -map $kogge_stone
opt -fast -keepdc
hierarchy -check -top $top
check
splitnets
yosys rename -wire t:*DFF*

# flat from here
flatten
chformal -remove
delete t:\$print
opt -purge -keepdc

# clock gates over the remaining enabled registers
# The FDI output register keeps its load select as a multiplexer behind its own gate, whose enable is a flop:
# as a second gate the select would take fdi_pl_trdy into a gate enable within the cycle. SE is tied low here
# and moved onto scan_en when the flops get their scan twins.
dffunmap -ce-only c:u_fdi_tx.u_out_gate.u_icg {%co:+[GCLK]} {%co:+[C]}
# The ingress input register loads on tlp_valid and ready, a port with a 530 ps input delay. Behind a gate, that
# enable could not reach gate copies fed from further up the tree, and their registers sat 53 to 74 ps after the
# clk register mean at SS, outside the port window. It keeps its load select as a multiplexer, on the ungated tree.
dffunmap -ce-only c:u_ingress.in_beat*
clockgate -pos $platform(clock_gate) ENA:CLK:GCLK -tie_lo SE

# registers on plain DFFHQN, which have SDFH twins
set seq_lib [lsearch -inline -glob $platform(libs,SS) *SEQ_RVT_SS*]
set dont_use_args {}
foreach pattern [concat $platform(dont_use) {SDF* ICG*}] { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic
setundef -zero
set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $platform(libs,SS) { lappend liberty_args -liberty $lib }
# Delay-oriented restructuring (&if -g, &synch2) ahead of mapping; on this RTL the stock &nf script left a
# 20-level OR chain in the register counters, 150 ps over the cycle before any wire.
set abc_script "+&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;"
append abc_script "buffer,-c;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"
# The FDI output slice flags select on fdi_pl_trdy through pfb_late_select, one gate before each flop. abc maps
# those gates on their own after the rest, because in one run it folds them into the logic of their inputs and
# puts fdi_pl_trdy deeper. The selects on fdi_pl_stallreq feed the inputs of those on fdi_pl_trdy and get a run
# of their own first, for the same reason.
set late_select a:src=*pfb_late_select.sv*
set stall_select "w:*fdi_pl_stallreq %co1 $late_select %i %co2 $late_select %i"

# stop when the selection has lost the select gates, since the runs would then map them as before
yosys select -assert-min 32 $late_select t:* %i
yosys select -assert-min 34 {*}$stall_select t:* %i
tee -o $reports/late_select.txt select -count $late_select t:* %i
tee -a $reports/late_select.txt select -count {*}$stall_select t:* %i

abc -D $abc_target -constr $constraints -script $abc_script {*}$liberty_args {*}$dont_use_args * $late_select %d
abc {*}$liberty_args {*}$dont_use_args {*}$stall_select
abc {*}$liberty_args {*}$dont_use_args $late_select
splitnets
opt_clean -purge

# ties and pass-through ports
hilomap -singleton -hicell {*}$platform(tie_high) -locell {*}$platform(tie_low)
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $reports/synth_check.txt check -mapped -assert
foreach lib $platform(macro_libs) { lappend liberty_args -liberty $lib }
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $output
