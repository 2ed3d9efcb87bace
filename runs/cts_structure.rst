Clock tree structure
====================

Runs of the clock-tree stage alone, from the placed database of commit 982cacf (134,447 cells, placed WNS
-5.9 ps), each at 3 or 4 threads under a build folder of its own, to find why the first full pass had 730 ps of
mean insertion delay at SS, 241 ps of register skew and 14,320 hold cells. The stage script changed between
runs as listed; figures are the stage's own (``reports/6_cts_clock.txt`` and the ``6_cts`` line of
``reports/6_cts.txt``, placement parasitics, SS for setup). The variant kept is the last one, now in
flow/cts.tcl.

Diagnosis
---------

Clock paths of the first pass, read from ``report_checks -format full_clock_expanded`` on its 6_cts database,
and a count of the buffers on each register's clock path:

- every register's clock crossed 12 to 25 buffers, the ungated ones 25;
- the tree builder hangs the 1,617 ungated ``clk`` registers on a net of their own (``clk_regs``) whose tree
  spans the die, and the 156 clock gates, each with a subtree of four or five levels, on the root net; it then
  pads the gated branches and the register tree to each other with chains of ``delaybuf`` cells, 13 in a row at
  the root of the register tree (about 22 ps each at SS) and up to 14 more inside the gated branches;
- a gate's clock pin therefore arrives 170 to 485 ps before its registers, which is what the gate enables lose.

The padding is the tree builder's latency balancing of gates against registers, which runs only with its
insertion-delay handling on; ``-delay_buffer_derate 0`` leaves it unchanged (450 delay buffers either way),
``-no_insertion_delay`` turns it off.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage script
     - Mean latency SS (ps)
     - Register skew SS, FF (ps)
     - Delay buffers
     - Hold cells
     - WNS, TNS after the stage
   * - first pass (982cacf)
     - tree builder as stock, memory taps, ``aclk`` chain, hold repair
     - 730.6
     - 241.0, 143.0
     - about 290
     - 14,320
     - -342.0 ps, -376.4 ns
   * - x1
     - gates copied for each group of at most 24 registers by place, enables repaired with a 60 um wire limit
     - 817.2
     - 223.8, 149.4
     - 398
     - 13,712
     - -655.4 ps; the wire limit alone added 6,315 buffers
   * - x3
     - x1 without the wire limit, ungated registers in groups of 24 behind a buffer each
     - 817.6
     - 167.5, 101.0
     - 459
     - not run
     - not run
   * - x4
     - x3 with ``-delay_buffer_derate 0``
     - same as x3
     - same as x3
     - 459
     - not run
     - not run
   * - x5
     - x3 with ``-no_insertion_delay``
     - 568.3
     - 224.3, 129.5
     - 0
     - 6,547
     - -631.9 ps, -145.6 ns (149,131 cells)
   * - x5 and a setup repair
     - ``repair_timing -setup`` on x5's result (897 s), then hold again (35 s)
     - 
     - 
     - 
     - 
     - -398.2 ps, -18.3 ns
   * - x10
     - x5 with groups of 128
     - 579.0
     - 268.7, 149.6
     - 0
     - not kept
     - the memory taps then reached up to seven levels (lead up to 263 ps at FF)
   * - x11
     - x5, ``aclk`` registers grouped too, gates with less than 150 ps of enable slack kept whole, setup repair
       before hold
     - 570.5
     - 216.6, 125.4
     - 0
     - 12,687
     - -90.2 ps, -0.59 ns (155,340 cells)

x5's register paths are 10 to 13 buffers deep. What it leaves late are the 2,230 descriptor-entry registers,
which sit behind two gates (the entry's gate and the one synthesis put on each field's enable), 100 to 200 ps
after the rest. Feeding the outer gates from taps higher up the tree (x7) overshot, because those gates also
drive registers directly; grouping those registers behind buffers too was not carried through a whole run.

Splitting a gate puts its enable on a wire to each copy. On x5 the worst setup paths became the enables of the
FDI output FIFO's gates, from the ``fdi_pl_trdy`` port (-631.9 ps, against -236 ps on one gate in the first
pass); the setup repair brought them to -398 ps but no further, since the port leaves 590 ps of the cycle. x11
keeps the four gates whose enables have less than 150 ps of slack at placement whole (``_193405_`` 124 ps,
``_193406_`` 65, ``_193415_`` 111, ``_193416_`` 102).

x11
---

Stage time 2,304 s at 4 threads, of which the setup repair took about 15 minutes. After the hold repair::

   slow  clk  register  21403 pins, latency min  496.9 mean  594.8 max  736.7, skew  239.7 ps
   slow  memory lead on the clk register mean: 123.0 to 183.8 ps
   fast  clk  register  21403 pins, latency min  283.9 mean  340.4 max  421.0, skew  137.1 ps
   fast  memory lead on the clk register mean: 67.5 to 102.7 ps
   fast  aclk register mean less clk register mean: -16.0 ps
   fast  worst hold slack at the memory inputs 25.5 ps
   hold repair: 12687 cells added, 0 of them driving memory inputs
   6_cts: slow corner wns -90.2 ps, tns -590.2 ps; 155340 cells (21496 flops, 49268 buffers, 1201 clock gates)

Against the first pass: setup after the tree from -342.0 ps and -376.4 ns to -90.2 ps and -0.59 ns, the least
memory lead from 56.9 to 67.5 ps (over the 60 ps floor of DR-12), ``aclk`` registers within 46.9 ps of each
other. The setup repair started at -498.3 ps (``_193408_/ENA``, a split gate with 264 ps of enable slack at
placement) and -132.8 ns of end-point TNS. Still open: the register skew (239.7 ps at SS, made mostly by the
descriptor entries behind two gates), and the hold repair, which added 12,687 cells against x5's 6,547, once
the setup repair had sped the paths up; the cell count is therefore the first pass's.

Decision: flow/cts.tcl takes x11 (commit of this record). It is judged here at the clock tree; its global route
on the fixed synthesis is recorded below once run.

Global route of x5
------------------

``flow/global_route.tcl`` on x5's clock-tree database (before any setup repair), 887 s at 3 threads::

   M2    3 /  0 /  44      M5    1 /  1 /  10
   M3    0 /  1 /   1      M6    3 /  0 / 348
   M4    3 /  0 / 203      M7    1 /  1 /   7
   Total overflow 613 (first pass: 516); wire length 2,710,717 um (2,700,376)
   7_grt: slow corner wns -673.1 ps, tns -275447.9 ps; 149131 cells

.. image:: img/cts_x5_groute.png

The overflow stays where the first pass had it, on the P blocks' channel edges at the memories' pins, most of it
in the south P VC1 channel; the new tree neither cures nor worsens it. The setup figures are those of x5 before
its setup repair, with global-route parasitics.

Port registers on x11
---------------------

Sign-off holds the registers on port paths within 58.8 ps (5% of the cycle) of the ``clk`` mean at every corner
(runs/signoff_routed.rst: 504 of 1,150 over at SS on the first pass). A probe on x11's database (registers and
gates at the ends of paths from the inputs and to the outputs, placement parasitics) finds at SS, against a mean
of 594.8 ps:

- ``u_fdi_tx.fdi_lp_data``, the 512 FDI output registers: +102.8 to +131.1 ps (+58.8 to +80.3 at FF). They sit
  behind the FDI output FIFO's gates that are kept whole for their late enables, whose subtrees are two levels
  deeper than a copy's;
- ``u_fdi_tx.fifo_data``: -97.9 to -5.7 ps; ``u_ingress.in_beat``, the TLP input registers: -82.9 to -3.0 ps;
- descriptor fields on port paths: -108.8 to +101.9 ps.

The stage has no step for port registers yet, so the clocks check would still fail on this tree. Feeding the
kept-whole gates from higher up would bring their registers to the mean but take the same time again from
their enables, which come from the ``fdi_pl_trdy`` port; the two budgets meet in the FDI output stage.

A probe of slew on the same database: 82 pins over the flow's 150 ps target with placement parasitics, of which
``repair_design`` mends 25 in 30 s (hold then reads -19.2 ps). The 566 pins over 320 ps in the sign-off run come
from the routed wires of the capped route, not from the tree stage.

x14: scan chains in clock order
-------------------------------

The second pass's hold cells sit mostly on scan shift paths (runs/second_pass.rst). x14 runs the clock-tree
stage of d3cd200 on the second pass's own placement, with one step more before the setup repair: each chain
is walked back from its scan-out buffer through any repair buffers, and reordered within windows of 64 flops
along its stitched order, latest clock first at FF; the last flop stays last, and buffers that only carried
shift paths are removed. 1,402 s at 4 threads::

   cts: 21755 scan flops reordered by clock arrival within windows of 64, 29 shift-path buffers removed
   fast  clk  register  21666 pins, latency min  293.5 mean  331.9 max  411.5, skew  118.0 ps
   fast  memory lead on the clk register mean: 61.9 to 121.1 ps
   fast  worst hold slack at the memory inputs 38.7 ps
   hold repair: 4351 cells added, 0 of them driving memory inputs
   6_cts: slow corner wns -47.1 ps, tns -183.3 ps; 146308 cells (21759 flops, 40049 buffers, 1213 clock gates)

Against the same stage of the second pass: 4,351 hold cells instead of 9,921 and 146,308 cells instead of
151,907, with setup unchanged (-47.1 ps against -47.0 ps). The reordered chains were checked on x14's netlist
(written from its 6_cts database)::

   SCAN SHIFT PASS: 16 chains in 113 s
   PASS scan_chains            16 chains of 1444, 1444, 1444, 1445, ... 1445, 91 flops
   FAIL utilization            53.7% (40 to 52)

Utilization at this stage is 53.7%: the hold cells are small, and the area lies in the logic. Decision:
flow/cts.tcl takes the step (commit of this record); no routed layout has it yet.

y3 and y4: port registers
-------------------------

Sign-off holds every register on a port path within 5% of the cycle (58.8 ps) of the ``clk`` register mean at
each corner. On the placement of 7b79f1b (third pass, runs/third_pass.rst) the stage of 7b79f1b leaves 515 of
1,142 port registers over that at SS and 47 at FF: the 512 FDI output registers behind one kept gate stand 66 to
104 ps late, and the TLP input registers behind some gate copies up to 72 ps early. A step
after the ``aclk`` chain now finds the port registers (paths from the TLP, FDI, credit, AXI and scan inputs and
to their outputs, gate enables aside), takes the gate or group buffer that the tree builder balanced above
each, and moves it a round at a time while the median of its port registers lies more than 30 ps off the mean
at SS: a late one is fed from a net further up its path, an early one gets a BUFx4 in front. Registers still
early then get delay buffers of their own, shared by up to eight on one net. Runs at 3 threads, beside the
sign-off run of the third pass::

   y3, every gate split (the late-enable rule off), 1,671 s
   slow  before the port step: 1142 port registers, -68.8 to 54.9 ps off the clk register mean, 2 over 58.8 ps
   slow  after the port step: 1142 port registers, -29.8 to 29.2 ps off the clk register mean, 0 over 58.8 ps
   fast  after the port step: 1142 port registers, -18.0 to 27.4 ps off the clk register mean, 0 over 58.8 ps
   6_cts: slow corner wns -188.1 ps, tns -9991.5 ps; 145674 cells (3527 hold cells)
   worst paths: _192816__copy3/ENA -188.1 ps, _192815_/ENA -166.7 ps, ... (the FDI gates' enables)

   y4, the four late-enable gates kept whole and left where the tree put them, 1,454 s
   slow  before the port step: 1142 port registers, -72.0 to 103.5 ps off the clk register mean, 515 over 58.8 ps
   slow  after the port step: 1142 port registers, -29.5 to 102.2 ps off the clk register mean, 513 over 58.8 ps
   fast  after the port step: 1142 port registers, -17.7 to 59.1 ps off the clk register mean, 12 over 58.8 ps
   cts: 2 clock sinks of port registers fed from further up, 18 delay buffers
   6_cts: slow corner wns -47.2 ps, tns -183.7 ps; 146646 cells (4677 hold cells)

With every gate split the port registers close at both corners, but the FDI gates' enables, which come from the
``fdi_pl_trdy`` port through logic and reach some 44 copies along the east edge, miss by up to 188 ps. With those
gates whole they stay late, and feeding them from further up (run y2, not kept) took their enables to -153 and
-198 ps. The step cannot close both: the FDI output stage gates its 512-bit registers with an enable that depends
on ``fdi_pl_trdy`` within the cycle, and that is an RTL matter (the candidate named at RTL freeze). A first
version of the step counted gate enables as port registers and moved gates for them (1,240 "registers", 960
over afterwards); gates are excluded now.

Decision: flow/cts.tcl takes the step as in y4 (commit c400be2). It closes the early port registers at this
stage and leaves the 513 FDI registers. These figures rest on placement estimates of the clock wires. The
sign-off run of the third pass, on the routed layout of the stage without the step, puts the FDI output registers
39 to 63 ps after the mean at SS (83 over 58.8 ps) and finds its worst port registers elsewhere: 111 over at
SS, the input registers of the P and CPL queues up to 197 ps late (runs/third_pass.rst). The routed clock
wiring therefore moves registers by more than the step's window, and the step needs latencies closer to the
routed ones before it can close the check.
