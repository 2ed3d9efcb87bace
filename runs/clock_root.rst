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
