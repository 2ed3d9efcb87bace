Unit clock gates and the FDI output enable
==========================================

An RTL change after the RTL freeze at commit 396c02a, made for two findings. The third pass (``make signoff`` on a clean
checkout of 7b79f1b, run record Third pass) measured idle standard-cell power at 17.5% of full load (10.28 of
58.74 mW) against the requirements' 15%, with the clock network at 8.46 mW of it: the clock tree copies each bank
gate for every 24 registers (1,213 gate cells for 156 in the netlist), and those copies and 1,674 ungated flops were
clocked with no traffic. And the FDI output register and skid loaded through gates whose enables followed
``fdi_pl_trdy`` within the cycle: split, they missed their enable setup by 188 ps (run y3 of the run record Clock
tree structure), and whole, they left 83 FDI output registers up to 63 ps after the ``clk`` mean at SS on the
routed third pass, against the sign-off bound of 58.8 ps.

Change
------

Every unit now has a gate near the clock root, a ``pfb_clock_gate`` whose enable is a flop of the unit on the
free-running clock (the unit's open flag). The gate drives the unit's bank gates and every register of the unit
that has no gate of its own. The flag loads, at each edge, the conditions in the cycle that can cause a load in the
next one, and the two reset terms. The specification, section Scan and clock gating, gives each unit's conditions
and the argument, unit by unit, that no load finds its gate shut.
The register block's gate is also open in the cycle of an AXI access, from the toggle compare, since the slave
announces an access only in the cycle in which it applies.

The FDI output register now has its own gate, ``u_fdi_tx.u_out_gate``, opened by a flop (``out_open``) while a
beat is in the skid, FIFO, packer or shape register, and each of its 16 DWs holds by multiplexer from
``fdi_pl_trdy`` and its own copies of the output valid and present flops, as in commit 343352e. The skid takes
every beat while empty (gate enable: the skid valid flop), and each FIFO entry's gate opens a cycle ahead from
``fifo_open``, and from commit 5921aee also in a cycle that pops the entry (see Output FIFO entry freed by a pop). flow/synth.tcl unmaps the enables of the flops behind ``u_out_gate`` before ``clockgate``, so the
load select stays a multiplexer and no second gate takes ``fdi_pl_trdy``.

Each unit has an assertion, ``<unit>_clock_open``, that fails when one of its load terms (a bank gate enable, a
next value that differs from the present one, or a reset) meets the gate shut. The terms are written by hand, and
those of fdae3ed missed the second-level gates of the FDI output path (see Output FIFO entry freed by a pop). It
was seen to fail on bad inputs:

- with ``write_coming`` taken out of the queue flag, the bench failed at
  ``pfb_queue.sv:438: Assertion failed in pfb_tb.dut.u_q_p0.queue_clock_open`` (and at the other queues);
- with the flush just taken out of the packer flag, the completions, FDI link, registers and core reset runs
  stopped at ``pfb_packer.sv:358: Assertion failed in pfb_tb.dut.u_packer.pack_clock_open`` before any check of
  the bench failed; only the packer's start flag, which settles in the cycle after a flush, loads late there;
- the register block's first flag lacked the cycle after an access, and the bench failed at
  ``pfb_regs.sv:388: Assertion failed in pfb_tb.dut.u_regs.regs_clock_open`` (the malformed and backpressure runs
  among others): a configuration change can apply in the cycle after its write when the bridge is empty. The
  flag takes that cycle now.

Ungated flops
-------------

Ungated flops of 1_synth.v by unit, sorted by their instance names, with the totals of ``scripts/gated_share.py``;
before is the third pass (7b79f1b), after is this change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - On the free-running clock after
   * - Ingress
     - 371
     - 2
     - input register valid, flag
   * - Queues (6)
     - 276
     - 6
     - flags
   * - Descriptor FIFOs (6)
     - 72
     - 6
     - flags
   * - Scheduler
     - 186
     - 1
     - flag
   * - Credits
     - 155
     - 2
     - credit link register valid, flag
   * - Read engine
     - 189
     - 2
     - copy of the output room, flag
   * - Completion shaping
     - 1
     - 1
     - flag
   * - Flit packer
     - 44
     - 1
     - flag
   * - FDI transmit
     - 56
     - 35
     - link state, stall, flush, reload, sending, outstanding count, events (34), flag
   * - Registers
     - 305
     - 22
     - event stage (21), flag
   * - AXI4-Lite slave (``aclk``)
     - 11
     - 11
     - all
   * - Reset synchronizers
     - 4
     - 4
     - all
   * - Logic reset and pin copies
     - 4
     - 4
     - all
   * - Total
     - 1,674
     - 97
     -

::

   before  PASS 1_synth.v: 20085 of 21759 flops behind clock gates, 92.3% (limit 90%)
   after   PASS build/pfb/1_synth.v: 21723 of 21820 flops behind clock gates, 99.6% (limit 90%)
                ungated on clk: 84
                ungated on aclk: 13

The flops that remain load from the pins or from logic that no flag sees a cycle ahead: the TLP and credit input
valids, the FDI link state, and the register block's event stage, which takes the units' events every cycle.

Synthesis
---------

``make synth BUILD=build/pfb THREADS=3`` on commit 406bd96 (111 s; fdae3ed gave the same counts) and on commit
5921aee with the FIFO fix (161 s), against the third pass's 1_synth.v. The 406bd96 column was synthesized again
from an archive of that commit with the same script and platform, and gave the counts of its first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7b79f1b
     - 406bd96
     - 5921aee
   * - Cells (``stat``)
     - 115,560
     - 116,870
     - 115,814
   * - Cell area (um2)
     - 45,374.8
     - 45,498.5
     - 45,430.4
   * - Flops
     - 21,759
     - 21,820
     - 21,820
   * - Clock gates
     - 156
     - 176
     - 176
   * - Gate enables that reach ``fdi_pl_trdy``
     - 2 (``_192815_``, ``_192816_``)
     - 0
     - 0

The 61 flops added are the 20 open flags, the 32 per-DW copies of the output valid and present, the 8 FIFO entry
flags and ``out_open``. The 20 gates added are the unit gates, and the output register's gate is now one of the
RTL in place of an inferred one. Most of the 1,310 cells added are the 512 hold multiplexers of the output
register. In the netlist each unit gate is ``<unit>.u_<name>_gate.u_icg`` with its clock
pin on ``clk`` and its enable on the flag's flop alone, and the bank gates below it take its output as their clock:
the queues' holding, head data and header copy gates, the descriptor entry gates, the select gate, the output
register gate, and the inferred gates of each unit.

The FIFO fix leaves the flops and gates as they were. The 1,056 fewer cells of 5921aee are spread over the cell
types of the whole list (808 fewer inverters, 1,037 fewer NOR2 cells, 186 fewer buffers, 779 more AND2 cells), so
they come from the technology mapping of the whole block, not from the eight entry enables that the fix widens.

The gate enables that reach ``fdi_pl_trdy`` were counted by a probe kept outside the repository: OpenROAD reads
1_synth.v and walks the combinational cone of ``fdi_pl_trdy``, stopping at flops, memories and clock gates, and
lists the ICG ``ENA`` pins that it meets::

   5921aee  fdi_pl_trdy cone: 1205 cells   ICG enables reached from fdi_pl_trdy: 0
   406bd96  fdi_pl_trdy cone: 1195 cells   ICG enables reached from fdi_pl_trdy: 0
   7b79f1b  fdi_pl_trdy cone: 39 cells     ICG enables reached from fdi_pl_trdy: 2 _192815_ _192816_

``scripts/gated_share.py build/pfb/1_synth.v`` on 5921aee gives the counts of 406bd96::

   PASS build/pfb/1_synth.v: 21723 of 21820 flops behind clock gates, 99.6% (limit 90%)
        ungated on clk: 84
        ungated on aclk: 13

``make four-state BUILD=build/pfb`` on 5921aee gives ``FOUR STATE PASS: 16 control output bits known in 110 cycles
after reset, 3 s``.

Function
--------

``signoff run signoff/pfb.toml --only design,bench,coverage,mutants --out build/signoff/fn -j 3`` on commit
fdae3ed (the RTL of this record but for two comments)::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  mutants      2 of 2 items passed, 461 s
           note: survivor 10 (all): rtl/pfb_clock_gate.sv:8: g_desc[0].u_desc_fifo.g_entry_store[0].u_gate.scan_en
                 stuck at 1 at pin SE of g_desc[0].u_desc_fifo.g_entry_store[0].u_gate.u_icg
           note: survivor 22 (all): rtl/pfb_regs.sv:271: bit 0 of a constant inverted in 'count[8 * k +: 8] + 8'd1',
                 in the logic of u_regs.tlp_out_count
           note: survivor 91 (control): rtl/pfb_ingress.sv:774: u_ingress.ingress_open stuck at 1
           note: survivor 107 (control): rtl/pfb_desc_fifo.sv:90: '~kept[i]' stuck at 1, in the logic of
                 g_desc[5].u_desc_fifo.slot

.. list-table::
   :header-rows: 1

   * - Figure
     - 7b79f1b (third pass)
     - This change
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - FDI throughput, latency
     - 54.42 GB/s, 9 cycles
     - 54.42 GB/s, 9 cycles
   * - Lines, branches
     - 99.61%, 99.06%
     - 99.63%, 99.09%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

Survivors 10, 22 and 107 (103 in the earlier draw) are the three listed before. Survivor 91 is new: the ingress
open flag stuck at 1 keeps the ingress gate open in every cycle. Every register behind the gate then loads in
every cycle what it would load with the gate open, and with the real flag the gate is open in every cycle in which
one of them would change (the assertion ``ingress_clock_open`` holds in all twelve runs), so no port value can
differ and only clock power changes. No test at the ports can catch it. The mutants check replaces such a
power-only mutant when its proof finds no output change within about a minute, and on the ingress, with its
512-bit stages, the proof stays undecided. The other unit flags, drawn stuck at 1, would be the same case.

The four-state check passes as before: ``make four-state BUILD=build/pfb`` gives ``FOUR STATE PASS: 16 control
output bits known in 110 cycles after reset``.

Unit gates in the workload run
------------------------------

A probe kept outside the repository bound a counter of the open flag into each unit (Verilator ``bind``, since
the testbench may not reach inside dut) and ran the workload run as the bench builds it. Cycles with the flag
high, in the two power windows that the run prints (``full_start_ns`` to ``full_end_ns`` and ``idle_start_ns`` to
``idle_end_ns``)::

   unit                     idle        full load
   ingress                  0 of 1000   2001 of 2001
   queues P0, NP0, CPL0     0 of 1000   993, 993, 1245 of 2001
   queues P1, NP1, CPL1     0 of 1000   1008, 1008, 1256 of 2001
   descriptor FIFOs 0 to 5  0 of 1000   993, 993, 1056, 1008, 1008, 1070 of 2001
   scheduler, credits       0 of 1000   2001 of 2001
   read engine, shaping     0 of 1000   2001 of 2001
   packer, FDI output       0 of 1000   2001 of 2001
   registers                0 of 1000   1250 of 2001

Every unit gate is shut through the idle window. Under full load the queue and descriptor gates are open in about
half of the cycles, and the gates of the output path in all of them.

Placement
---------

``make place BUILD=build/pfb THREADS=3`` on commit 406bd96 (floorplan 23 s, pdn 20 s, gpl 294 s, place 108 s),
with the platform copied from the third pass::

   4_gpl: slow corner wns -240.2 ps, tns -285809.8 ps; 135610 cells (21820 flops, 29969 buffers, 176 clock gates)
   Design area 50887 um^2 52% utilization.
   5_place: slow corner wns 0.5 ps, tns 0.0 ps; 135628 cells (21820 flops, 29987 buffers, 176 clock gates)

Against the third pass's 5_place (+1.2 ps, 133,776 cells, 50,666 um2), setup stays met with ideal clocks, 0.7 ps
closer, and the placed design has 1,852 cells and 221 um2 more. The worst path now runs from the packer's fill to
an output FIFO entry's data (``u_packer.fill[1]`` to ``u_fdi_tx.fifo_data[183]``), where the third pass had a
queue pointer into a descriptor ready bit (``u_q_np0.head[1]`` to ``g_desc[1].u_desc_fifo.ready[4]``).

Logic and constraints on the placed database
--------------------------------------------

``--early`` takes no ``--only`` (``SIGNOFF ERROR: --early has its own checks, and goes without --only, --record and
--release``), so the logic checks ran on the placed stage by name, and the early checks on their own::

   signoff run signoff/pfb.toml --only equiv,rtl,structure,crossings -D stage=5_place -j 3 --out build/signoff/logic
   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  crossings    3 of 3 items passed, 78 s
           note: declared related, and left to timing where the SDC times them together: clk, aclk
   PASS  rtl          6 of 6 items passed, 124 s

   signoff run signoff/pfb.toml --early build/pfb/5_place.odb -j 3
   PASS  lock 2 of 2, placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21
   figures: timed_endpoints=99248 exceptions=6 excepted_endpoints=8

The register block's gate enable, which takes the ``aclk`` toggle flops of the AXI slave, is a path between the
related clocks and is timed in one ``clk`` cycle, as the crossings note says.

Clock tree with the present stage script
----------------------------------------

A probe only: ``make cts BUILD=build/pfb THREADS=3`` ran flow/cts.tcl as it stands (written for one level of
gates) on this placement, 1,841 s::

   cts: 103 clock gates split into groups of at most 24 registers, 1262 copies added
   cts: 3 gates kept whole for an enable with less than 150.0 ps of slack: {_195225_ 125} {_195304_ 55} {_195305_ 96}
   slow  clk  register  21727 pins, latency min  485.7 mean  643.7 max  787.2, skew  301.5 ps
   slow  memory lead on the clk register mean: 138.1 to 491.0 ps
   fast  aclk register mean less clk register mean: -238.4 ps
   slow  after the port step: 1175 port registers, -29.3 to 163.1 ps off the clk register mean, 160 over 58.8 ps
   fast  worst hold slack at the memory inputs 16.5 ps
   hold repair: 7684 cells added, 0 of them driving memory inputs
   6_cts: slow corner wns -88.3 ps, tns -5967.3 ps; 151603 cells (21820 flops, 44324 buffers, 1439 clock gates)

None of the FDI gates is kept whole any more: the copies of the output register's gate have 447 to 669 ps of
enable slack, against -188 ps for the split gates of run y3. The gates kept whole are the posted-wait gate of an
NP VC1 descriptor entry (enable 7 levels deep) and the two ingress write address gates (20 levels). The stage copies the unit gates like
any other gate and hangs the fine gates below the copies, so the register latency grows by about 60 ps at SS
(643.7 ps against 583.4 ps on the third pass), the memories lead the registers by up to 491 ps, the ``aclk`` chain
no longer meets the ``clk`` register mean, and the worst setup paths run from ``fdi_pl_trdy`` into the per-DW
present copies, whose clocks come about 64 ps before the mean. The idle power of this tree was not measured, since
the power check needs a routed layout. The stage is to be adapted to the two levels before these figures mean
much.

The scan chains shift through both levels of gates: ``make scan-sim BUILD=build/pfb`` on 5_place.v gives ``SCAN
SHIFT PASS: 16 chains in 101 s``.

Output FIFO entry freed by a pop
--------------------------------

The entry gates of fdae3ed lost a beat, which a review of the change found by working a pop in the cycle of a
write through the entry gates cycle by cycle; the fix below is the change it called for. ``fifo_open`` opened the entry at the write pointer only while the count
would be below 8, and the entry after it only while below 7, without the entry popped into the skid in the same
cycle. At a count of 7 that entry is the one after the write pointer, and at 8 it is the write pointer's own, so
the beat written into it found its gate shut and the entry kept the beat read out of it. The bench of the sign-off
passed on fdae3ed, so none of its runs reaches the case. A testbench of ``pfb_fdi_tx`` alone,
tests/cases/fdi_fifo_tb.sv, drives the packer's beats and ``fdi_pl_trdy`` into both counts::

   FDI FIFO FAIL pop_at_7: beat 11 lost, 3 received in its place
   FDI FIFO FAIL pop_at_8: beat 22 lost, 14 received in its place

Commit 5921aee loads entry ``i`` on ``fifo_open[i]`` or on a pop while the read pointer is ``i``. The added term
comes from the count, pointer and skid valid flops, so no gate enable reaches ``fdi_pl_trdy`` (checked below in
1_synth.v). The assertion that the count never passes 8 gave way to two on the second-level gates of the output
path, since the path assertion looked only at ``fifo_open`` and ``out_open``:

- ``fifo_entry_open`` fails when a FIFO entry is written while its gate enable or the path gate is low;
- ``out_clock_open`` fails when any DW of ``fdi_lp_data`` or ``out_ends`` loads while ``out_open`` or the path gate
  is low.

``make test-fdi-fifo`` builds the testbench with Verilator and ``--assert`` twice: on the RTL, where both counts
pass, and on a copy with the pop term taken out by a sed, where it must lose beats 11 and 22 and
``fifo_entry_open`` must fail. It takes 13 s at 3 threads and runs in scripts/ci.sh::

   PASS pop_at_7: 11 beats in order
   PASS pop_at_8: 11 beats in order
   PASS fdi_fifo_old: refused with 'FDI FIFO FAIL pop_at_7: beat 11 lost, 3 received in its place', beat 22 lost
        and fifo_entry_open failed

``out_clock_open`` was seen to fail once, outside make, on a copy whose ``out_open`` ignored the packer and shape
stages: ``pfb_fdi_tx.sv:473: Assertion failed in fdi_fifo_tb.dut.out_clock_open`` at 31 ns, with beat 1 lost.

The other units' assertions have no gate set a cycle ahead below the unit gate. Their bank gates take the load
condition itself as enable, and that enable is a term of the unit's assertion. The terms for the registers without
a bank gate are written by hand and were not compared register by register with the netlist, so the specification,
section Scan and clock gating, now says what the terms cover rather than any register behind the gate.

``signoff run signoff/pfb.toml --only design,bench,coverage,mutants --out build/signoff/fn2 -j 3`` on commit
5921aee::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 518 s
           note: survivor 10 (all): rtl/pfb_clock_gate.sv:8: g_desc[0].u_desc_fifo.g_entry_store[0].u_gate.scan_en
                 stuck at 1 at pin SE of g_desc[0].u_desc_fifo.g_entry_store[0].u_gate.u_icg
           note: survivor 22 (all): rtl/pfb_regs.sv:270: bit 0 of a constant inverted in 'count[8 * k +: 8] + 8'd1',
                 in the logic of u_regs.tlp_out_count
           note: survivor 91 (control): rtl/pfb_ingress.sv:769: u_ingress.ingress_open stuck at 1
           note: survivor 107 (control): rtl/pfb_desc_fifo.sv:90: '~kept[i]' stuck at 1, in the logic of
                 g_desc[5].u_desc_fifo.slot

.. list-table::
   :header-rows: 1

   * - Figure
     - fdae3ed
     - 5921aee
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - FDI throughput, latency
     - 54.42 GB/s, 9 cycles
     - 54.42 GB/s, 9 cycles
   * - Lines, branches
     - 99.63%, 99.09%
     - 99.63%, 99.09%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The survivors are those of fdae3ed. Survivor 91, the ingress open flag stuck at 1, stays listed as a survivor:
it changes clock power alone, so no test at the ports can catch it (see Function). Since the sign-off bench never
reaches a pop into a written entry, a mutant of the new pop term would survive the bench too, and only
``make test-fdi-fifo`` would see it.

Under full load the path clock is open in every cycle, and the fix adds clock activity that was not measured. The
empty skid (515 flops) loads in every cycle in which the path gate is open, and two FIFO entries (1,030 flops) are
open whenever the packer is busy, now with the popped entry as well. The power check needs a routed layout, so the
full-load clock power of this change is not known.

Not run here
------------

Route and the rest of sign-off were not run on this change, and the clock tree only as the probe above, so the
idle power ratio, the routed port-register latencies (the clocks check) and the routed setup are not measured;
the idle-power and clocks items stay open until a pass with a clock tree made for the two levels.

Placement, the logic checks on the placed database, the clock-tree probe, the scan shift and the workload counts
of the unit flags are those of 406bd96 and were not run again on 5921aee, whose synthesized netlist differs from it
in the FIFO entry enables and in the mapping.
