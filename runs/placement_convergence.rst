Global placement convergence and the read-data bands
====================================================

Runs E and F and the chain trial (runs/clock_root.rst) all overflowed at global route in the gcells a few
microns inside a memory pin edge, in the P VC0 channel and the CPL VC1 channel above all. This record traces that
to global placement, which did not converge, and to the read-data regions, which kept the channel's other cells
out of its middle. All figures here come from the stage logs and from probes run on 012f00c's flow at 4 or 7
threads; the run of the resulting commit through the tree and global route is at the end.

The chain trial after the tree
------------------------------

The chain trial's databases (9434429's flow, 7 threads) were taken through the global route stage (4c254e7) at
7 threads::

   overflow, stage's sum of the congestion report    148 (layer table: M2 42, M4 53, M6 69, M5 1; total 165)
   where (20 um bins)                                P VC0 channel at x 160-180, y 160-200: 50
                                                     CPL VC1 channel at x 240-280, y 40-80: 61
   setup on global-route parasitics, unrepaired      -413.9 ps, TNS -145.3 ns (run F: -282.3 ps)

So cutting the chains brought the overflow after the tree from 434 (run F) to 148, still over the stage's bar of
50 for setup repair. The worst path, ``u_q_np1.select_ram`` to ``u_read_engine.select_data[329]``, has one
BUFx6f (``wire4635``) driving 46.4 fF at 577.8 ps slew and 193.1 ps of wire delay: a net whose chain was cut to
one buffer on placement estimates and that global route made longer. Such nets are the ECO stage's, whose slew
repair works on routed parasitics.

Of the 2,448 net entries in the 129 overflowing gcells, 72 are clock nets, 375 memory read data, 259 memory
write data and 1,502 other signal nets, so the tree's wires are not what crowds them.

Where the cells stood
---------------------

Cell density across each channel in 2 um columns, from west pin edge to east pin edge (the first and last
columns are the memories' 2 um keep-outs), over the height of the channel's memories, on the trial's 4_gpl::

   P VC0    0 96 91 45  6  0  2  3  1 26 50 90 99 89  0
   P VC1    0 75 82 56 17  9  1  2 10  6 18 64 85 79  0
   CPL VC1  0 72 120 77 67 45  8  0 14 61 105 78  0
   CPL VC0  0 77 120 79 39  3  2  2 13 52 105 81  0

The cells stood in two walls of 80 to 120% along the pin edges, and the channel's middle was nearly empty. The
overflowing gcells lie in those walls (x 164 in P VC0, x 256 to 258 in CPL VC1).

Two causes, read from the global placement log and from probes:

- The placer diverged. At its default step (``-max_phi_coef`` 1.05) the top level's HPWL rose 20% in ten
  iterations near iteration 350, and the placer went back to its snapshot of iteration 292, where the top level's
  overflow was 0.55 against the 0.10 target (the log prints the overflow of the region that diverged, 0.248). The
  cells were still in clumps, and legalization packed them into the nearest free rows. Every earlier run of this
  floorplan family ended global placement that way.
- The read-data regions spanned their channel from one pin edge's keep-out to the other's. The placer keeps every
  cell outside a region out of it, so the channel's other cells had only two 2 um strips. With a converged
  placement and those regions (probe A below) the channels' middles held 0 to 7%.

Placement probes
----------------

Each probe ran the global placement and detailed placement stages of 012f00c with one change, at 4 threads,
from the same 3_pdn, and a global route of its 5_place with the stage's layer settings and no tree (the probe of
runs/clock_root.rst)::

   probe                         placer end                  4_gpl                       5_place               global route of 5_place
   012f00c (chain trial)         reverted to iter. 292       -136.3 ps, TNS -33.24 ns    -0.0 ps, 131,314       36 (M2 17, M4 8, M6 11)
   A: step 1.02                  converged, iter. 1,104      -293.0 ps, TNS -39.77 ns    +0.1 ps, 133,518       not run (channels empty)
   B: step 1.02, no read         converged, iter. 1,110      -209.9 ps, TNS -42.24 ns    +0.7 ps, 131,015       31 (M2 5, M3 2, M4 12, M6 12)
      regions
   D: step 1.02, each read       converged, iter. 1,091      -185.7 ps, TNS -26.14 ns    +1.4 ps, 131,859       2 (M2 1, M6 1)
      region a 6 um band down
      the channel's middle

Channel profiles on 5_place (same columns as above)::

   A    P VC0  0 49  2  1  4  1  4  3  4  6  4  5  7 42  0      CPL VC1  0 39  2  1  3  2  1  4  3  2  9 26  0
   B    P VC0  0 72 62 50 48 48 51 46 58 63 64 62 63 61  0      CPL VC1  0 42 47 45 45 44 47 50 45 43 38 31  0
   D    P VC0  0 80 71 57 60 54 23  2 23 51 56 55 54 56  0      CPL VC1  0 55 49 54 49 20  1 10 50 50 46 39  0

Without the regions (B) the placer spreads the channels evenly, but NP VC1's read data goes astray again as in
run D: 282 of its 512 first loads sit outside the NP channel, most of them in the P VC1 channel at x 150, and
the overflow that is left (31) lies over the P VC1 west column, which those nets cross. With 6 um bands (D) every
first load of all six queues sits in its own channel (a probe of the loads of each memory's outputs: 512, 512,
1,024, 1,024, 1,024 and 1,024 inside, none outside), the rest of each channel fills at 40 to 60%, and the
global route of the placement overflows by 2, against 36 on the trial's placement and 68 on run F's. Setup at
4_gpl is worse than the trial's (-185.7 against -136.3 ps) and the TNS better (-26.1 against -33.2 ns); the
repair at detailed placement meets both (+1.4 ps). Probe D's picture: runs/img/read_bands_place.png (cells
coloured by unit, the probe's overflow in yellow).

The change (D) goes into the flow: the read regions become 6 um bands at the channel's centre (flow/floorplan.tcl)
and global placement takes the smaller step (flow/global_place.tcl).

Run G: the bands through the tree and global route
--------------------------------------------------

Run G is commit b891f4a built by make at 8 threads in the build folder of run F (synthesis unchanged, every
stage from the floorplan on run again). Figures from the stage logs::

   4_gpl                                   -185.7 ps, TNS -26.14 ns, 131,851 cells (probe D's figures exactly);
                                           4,140 chains of wire buffers, 6,038 buffers behind their first removed;
                                           gpl stage 955 s
   5_place                                 +1.4 ps, 131,859 cells
   floorplan rules and early sign-off      13 of 13 rules pass on 4_gpl at 49.0%; early sign-off 5 passed
   on 4_gpl, make test-checks              (SIGNOFF PARTIAL, as in CI); test-checks 35 PASS
   tree stage                              3,413 s; 81 gates split into 1,115 copies, 56 unit gates kept whole
   register latency after hold repair      SS mean 657.5 ps (561.8 to 786.1), FF mean 369.8 ps (316.0 to 429.7)
   memory lead at FF                       70.3 to 114.5 ps; worst hold at the memory inputs SS +109.3, FF +17.9 ps
   aclk register mean less clk             +50.2 ps at SS, +1.5 ps at FF (after hold repair)
   port registers over 58.8 ps at SS       479 before the port step, 272 after (-29.7 to 83.6 ps); FF 0 and 0
   hold repair                             5,550 cells (worst -158.3 ps before it, 1,731 endpoints)
   6_cts                                   -79.4 ps, TNS -12.70 ns, 145,326 cells
   global route after the tree             overflow 3 by the stage's sum of the congestion report (layer table:
                                           M2 1, M4 2, M5 1, M6 2, total 6), 2,539,254 um of wire, 14 min 13 s;
                                           three gcells, beside the P VC1 west column (x 100 to 140, y 20 to 80)
   setup on global-route parasitics        -149.3 ps, TNS -77.1 ns, 1,649 endpoints, before the stage's repair
   the stage's two repair rounds           1,417 and 642 cells resized, 132 and 29 buffers, 18 gates cloned;
                                           -87.0 then -84.8 ps at the ends of the rounds (worst u_ingress.room[0],
                                           then u_ingress.in_beat[10]); 7_grt -86.0 ps, TNS -1.94 ns, 145,505 cells;
                                           stage 3,801 s, about 50 minutes of it in the repair's incremental routes
                                           (the overflow after them is not reported by the stage)

So the overflow after the tree falls from 434 (run F) and 148 (the chain trial) to 3, under the stage's bar of
50, and the stage's setup repair ran for the first time since run C. Channel profiles on 6_cts::

   P VC0    0 83 76 67 64 56 28  6 25 52 60 62 61 57  0
   P VC1    0 57 51 54 47 39 25  4 25 43 52 59 62 54  0
   CPL VC1  0 63 53 63 52 23  4 13 52 52 56 40  0
   CPL VC0  0 55 58 59 62 43 13 25 48 60 61 42  0

The picture (runs/img/run_g_grt.png) is 6_cts with the global route's three overflowing gcells in yellow.

What got worse against the chain trial, not yet traced: setup after the tree (-79.4 against -20.5 ps; the worst
path runs from ``u_read_engine.release_beats[1]``, clocked 845 ps after the edge behind a group buffer, through
the room arithmetic to ``u_ingress.room[0]`` in the west, about 900 ps of data path with a chain of BUFx12f wire
buffers), the port registers over the window at SS after the port step (272 against 68, again behind copies of
the ingress input gate ``_194028_``, left 52.6 to 73.6 ps late with enables sparing -28.8 to +25.8 ps), and the
register skew at SS (224.3 against 178.7 ps).
