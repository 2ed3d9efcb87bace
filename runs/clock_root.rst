Clock root, memory taps and the port step
=========================================

Run B (runs/unit_gate_tree.rst) left three clock findings: its register latencies on global-route parasitics
stood 160 ps above the tree stage's estimate at SS, evenly over the die; one memory led the register mean by
only 52.4 ps at FF against the 60 ps of DR-12; and 85 delay buffers stood in front of memories that led by more
than 130 ps. Runs C and D take the stage script through those findings. Run C is commit 9ca2fb4 (the first form
of the per-slice select on ``fdi_pl_trdy``, runs/fdi_trdy_select.rst) with the tree of 656c701; run D is
e2626ba, main with the later select, the port-step change below and the gap between banks. Both ran at 4 threads
beside other jobs.

The 160 ps
----------

A probe on run B's ``7_grt`` listed the clock path to three registers on both estimates. The whole difference
opens on the first two nets::

   net (driver)                          loads   guides (um)              SS placement   SS global route
   net17824 (wire17824, BUFx12f)         5       M4 36 M5 145 M6 138 M7 103      77.0             69.9
   net17823 (wire17823, BUFx6f)          2       M4 22 M5 56                    140.9            251.9
   clknet_0_clk (clkbuf_0_clk)           2                                      189.8            304.6
   register clock pin (FDI slice)                                               758.8            910.6

``net17824`` is the ``clk`` port's repeater net. Four memories of the P VC1 and CPL VC1 blocks hung their tap
buffers on it, since the memory step takes the nearest buffer of the ungated tree and the port's repeater at
(200, 50) was the nearest to them. That made the net 420 um long on M4 to M7, and the repeater behind it, a
BUFx6f, reached the root buffer 111 ps later on global-route parasitics than on the M5 estimate, which every sink
then inherited. The rest of the gap, about 40 ps, grows over the levels below.

Changes to the stage
--------------------

- The port's buffers ahead of the root buffer are no taps for a memory, and a memory's path to the root stops at
  the root net.
- Memory taps move up and delay buffers go in within one loop of up to 16 rounds, to a lead of 70 to 130 ps at
  FF. The low mark keeps 10 ps over the 60 ps that hold needs for the steps that follow; before, taps moved up
  only before the delay buffers went in, four rounds at most.
- The port step moves a late gate up by what its enable spares less 20 ps, part of the way where need be. Before,
  a gate whose enable could not spare its whole offset and 20 ps stayed, and run C left 113 port registers over
  the 58.8 ps window at SS, groups of the ingress input and credit return registers 70 to 94 ps late behind gate
  copies whose enables spared 46 to 145 ps after the tree.

Results
-------

Run C, figures from the stage reports and a probe on ``7_grt``::

   5_place: slow corner wns 0.9 ps; 136,344 cells
   cts 1,749 s; 43 taps moved up a level, 0 delay buffers in front of memories (run B 85)
   register mean latency after the tree    SS 680.6 ps (run B 772.7), FF 380.5 ps (run B 420.3)
   register skew after the memory step    SS 203.5 ps, FF 104.8 ps (run B 208.0, 98.0)
   memory lead at FF                       72.0 to 116.8 ps (run B 52.4 to 128.1)
   port registers over 58.8 ps at SS       148 before the port step, 113 after (run B 349 and 0)
   hold repair                             7,289 buffers for 2,631 endpoints (run B 6,161 for 2,334)
   6_cts: slow corner wns -23.4 ps, tns -563.2 ps; 155,115 cells
   grt 1,506 s; overflow 2 (M4 1, M6 1; run B 14)
   7_grt: slow corner wns -40.0 ps, tns -826.4 ps (run B -100.1 ps, -1.70 ns)
   global route less placement latency     SS mean 23.6 ps, sd 19.9 ps (run B mean 160)
   port registers over 58.8 ps, global route   SS 105, FF 1
   clock pin slew, worse corner            192.7 ps at worst, 118 pins over 60 ps

On run C's global route the worst setup paths end at ``fdi_lp_data`` (-33.0 ps), reached from ``fdi_pl_trdy``
through the first form's load select and a buffer tree to 32 hold multiplexers; the later form of the select
gives the DW loads back to synthesis (runs/fdi_trdy_select.rst). The ``clk`` port now drives the root buffer
directly over 180 um, with 193.6 ps of slew at its input at SS; no register sees that slew, but it is the
largest on the tree.

Run D, e2626ba (the per-slice select of 5c0498a, the port step above, and the 2.16 um gap between banks of
runs/full_route.rst), figures from the stage reports::

   5_place: slow corner wns 0.2 ps; 137,457 cells
   cts 2,857 s; 52 taps moved up a level, 6 delay buffers in front of memories
   register mean latency after hold repair SS 671.6 ps, FF 379.9 ps; skew SS 211.2 ps, FF 97.7 ps
   memory lead at FF                       69.3 to 119.5 ps; worst hold at the memory inputs SS +114.9, FF +31.3 ps
   port registers over 58.8 ps at SS       107 before the port step, 0 after (-28.3 to 50.2 ps); FF 0 and 0
   hold repair                             6,073 buffers
   6_cts: slow corner wns -41.2 ps, tns -2411.5 ps; 154,178 cells
   global route                            overflow 1,112 (M6 640, M4 384, M2 76); -131.4 ps before its repair

The port step left one gate copy of the P VC1 header store 38.1 ps late, its enable 122.8 ps short at that point,
and moved eight others part of the way. Setup after the tree is 17.8 ps worse than run C's; the paths were not
read.

Run D's global route overflows over and beside the P VC1 bank 0 column, almost all of it between x 120 and 180 um
and y 0 and 60 um, where run C, on flush banks, overflowed by 2. The congested cells carry the read data of NP VC1
and P VC1 over the memory on M6 and along the die's south margin under it. The placed netlists show why: the
inverter that first loads each memory read-data bit went to the other block's side in run D::

   net                       driver (memory pin edge)    first load, run C    first load, run D
   u_q_np1.ram_rdata[261]    NP VC1 east column, x 55    (52, 2)              (151, 3)
   u_q_np1.ram_rdata[427]    NP VC1 east column, x 55    (53, 11)             (152, 11)
   u_q_p1.ram_rdata[524]     P VC1 west column, x 105    (148, 3)             (99, 3)
   u_q_p1.ram_rdata[695]     P VC1 west column, x 105    (145, 11)            (91, 11)

The global placer put NP VC1's read-data loads in the P VC1 channel and P VC1's in the gap west of the P block,
so that both sets of nets cross the P VC1 bank 0 column, each way. Nothing in the floorplan holds these first
loads beside their own memories; the gap between banks changed the placer's start and it found this other
solution. The floorplan now holds each queue's first read-data loads in its own channel during global placement
(commit 6448142). A probe routed each placed database globally with the stage's layer settings, without the tree::

   placed database                          overflow   where
   run C (flush banks)                      1          P VC0, north
   run D (gap, loads free)                  637        P VC1 bank 0, south (550 of it)
   run D's netlist with the regions         120        P VC0 north (about 80), P VC1 south (23)

With the regions the first loads sit beside their memories again and the south hot spot is nearly gone, but 120
remain, most of them now over the north P VC0 block, and they were not traced. No clock tree or global route
stage has run with the regions. Run D's global route with its
setup repair had not ended when this record was written, so its slack after repair is not given.
