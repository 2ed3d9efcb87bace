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

Run E: the read-data regions through the tree and global route
---------------------------------------------------------------

Run E is the design and stage scripts of d608dba (main with the read-data regions; the placement was made at
6448142, whose floorplan and placement stages d608dba keeps), through the tree and global route at 8 threads. Figures from the stage logs and two probes::

   5_place: slow corner wns 0.7 ps; 138,380 cells
   cts 1,598 s; 59 taps moved up a level, 21 delay buffers on memory clock taps that led by more than 130 ps
   register latency after hold repair     SS mean 697.8 ps (619.1 to 811.7), FF mean 386.9 ps
   memory lead at FF                       77.6 to 129.7 ps; worst hold at the memory inputs SS +115.9, FF +40.5 ps
   port registers over 58.8 ps at SS       421 before the port step, 272 after (-29.8 to 97.6 ps); FF 48 and 0
   hold repair                             9,112 buffers
   6_cts: slow corner wns -16.2 ps, tns -147.6 ps; 155,979 cells
   global route                            overflow 339 (M6 178, M4 98, M2 55); -436.8 ps before its repair

The port step left 24 copies of the ingress input gate ``_194028_`` (west edge, x 2 to 4 um) 40 to 97 ps late,
their enables sparing -88 to +64 ps, so that they could not be fed from further up; run D, on another placement,
had none over at SS. The stage's setup repair on global-route parasitics made no recorded step in 35 minutes and
was stopped; run D's had not ended either, while run C's, at overflow 2, ended within the stage's 1,506 s.

A probe repeated the global route of ``6_cts`` and timed it. The worst path runs from ``u_q_p1.hold_addr[0]``
into the write data of the P VC1 bank 1 east memory::

   launch clock latency (register)         922.1 ps (the tree stage's estimate at SS: at most 811.7 ps)
   capture clock latency (memory)          460.7 ps
   data path                               1,091.2 ps, of which 232.5 ps in a NAND2x1 driving 23.5 fF at 389 ps slew
   slack                                   -436.8 ps

So two things meet on it: the register clock in the crowded south P VC1 channel arrives at least 110 ps later on
global-route wires than the tree stage estimated, and the write-data fan-out crosses the block on long wires.

Where the overflow stands. The congestion report of the stage's first global route, binned::

   x 120 to 140, y 180 to 220 (P VC0 west column, its pin edge at x 138.6)   109
   x 160 to 180, y 160 to 200 (P VC0 east column, its pin edge at x 164.6)    46
   x 120 to 160, y 20 to 40   (P VC1, south)                                  78
   the rest, spread                                                          106

Nearly all of it is horizontal, in the gcells just inside a memory's pin edge, where only M6 runs over the
memory, at usage 9 against capacity 8: nets reaching a pin edge from the far side of the column. The placed
database shows whose. Of P VC0's 512 bank 0 write-data nets, 103 have their driver (an OA21x2) between x 90 and
110 um, in the 19 um gap between the NP and P blocks, west of the P VC0 west column, and so cross that column
on M6 to its pins; the rest are driven from the channel. The gaps west of the P blocks hold 285 um2 (north) and
328 um2 (south) of cells, most of them write-side gates and hold registers of P VC0, P VC1 and NP VC1, and the
gaps west of the CPL blocks 121 and 207 um2. The write data is combinational from the ingress registers to the
memory pins: an inverter and a NAND2x1, then the OA21x2 on the pin.

Three floorplans were tried against it, each judged by a global route of its placed database (the probe of run D,
same layer settings, no tree)::

   placed database                                            overflow   remark
   run E (read-data regions)                                  120        P block pin edges, M6
   write side held too: the gates up to three levels in       26,303     P VC1 channel (x 140 to 160, y 0 to 72)
   front of each memory input, in the block's channel                   at 93 to 105% cell density
   write side held, the pin drivers only (4,176 gates)        6,968      both P channels, M6 and M2
   gaps between queue blocks closed to global placement       840        P block pin edges and the spine's
   (fixed placeholder cells, removed after it)                          west P edge, M6 and M4

Holding the write side in the channels put 11,519 more gates there (21 to 23% of each P and CPL channel's area),
and the placer drew their neighbours in after them: the P VC1 channel held 1,445 um2 of cells against 958 um2 in
run E, with 258 hold registers of NP VC1 among them. That trial is not kept (runs/img/write_side_place.png,
against runs/img/read_regions_place.png; both show the probe's congestion over the placement). On its
placement the tree stage stopped in the port step (a register below a unit gate, whose gate output the step
read at pin Y); 6e3fb10 reads a gate's latency at its GCLK pin, and the stage then passed the port step on that
placement (7 port registers over 58.8 ps at SS after it).

The second trial held only the gates on the pins: the nets from the ingress registers then ran up the P channels
to them, and those channels overflowed on M6 and M2 (runs/img/pin_drivers_place.png). The third kept the placer
out of the gaps between blocks with fixed placeholder cells, since placement blockages made it count every region
as full (GPL-0301) and empty regions made it diverge (GPL-0304); the cells went to the P channels and the spine,
and the pin edges overflowed more (runs/img/gap_closed_place.png). None of the three is kept.

The trials agree on one reading: the write data that the placer leaves west of a P block crosses the west memory
column on M6, which over a column carries little else, while the same nets taken into the channel load its M2,
M4 and M6 where the read data, the read chain and the channel's cells already crowd. The P channels, not the
gaps, are the limit. The CPL blocks, with the same memories and the same 26 um, overflow far less in every
trial (x 213 to 307 um against x 100 to 213 um: 3 against 117 in run E, 144 against 26,178, 858 against 6,110
and 30 against 810 in the trials); why they differ was not traced.

Wider P channels
----------------

Two more floorplans widened the P channels from 26 to 30 um, on the same probe::

   placed database                                            overflow   remark
   P channels 30 um, gaps between blocks 14.7 um              200        CPL VC1 block (178), spine's west P edge
   P channels 30 um, gaps kept at 16.7 um, east region        68         CPL VC1 block (41), P blocks 13
   4 um narrower (x 311 um on)
   P and CPL channels 30 um, east region from x 315 um         276        P VC1 south (136), CPL VC1 (84)

The second is kept (c72c635; runs/img/p_channels_30_place.png): the P blocks' pin edges are nearly clear, and
what is left sits over the CPL VC1 block. A third trial with 30 um CPL channels as well, the P blocks where
they were, read 276, with the P VC1 hot spot back (136): the count moves by a hundred or more between placements
that differ away from the spot, so one probe is a coarse judge. The 30 um P channels have not been taken through
the tree or global route yet; run E's count rose from 120 on the probe to 339 after the tree and its 9,112 hold
buffers, so the probe alone does not settle the stage.

The trials ran at 6 to 8 threads beside each other. ``make`` at its default of 8 threads rebuilt the kept
floorplan's placement with the same figures as the trial's at 7 threads (4_gpl -148.9 ps, TNS -42.56 ns,
138,207 cells; 5_place +2.9 ps).

Run F: the 30 um P channels through the tree and global route
-------------------------------------------------------------

Run F is ``make final`` at 8 threads on commit 4c254e7 (the floorplan, RTL and stages up to the tree of
c72c635, and the global route stage of 4c254e7), built from an empty build folder on a new machine. Synthesis,
global placement and placement gave the same figures as the 8-thread build of c72c635 recorded above (4_gpl
-148.9 ps, TNS -42.56 ns, 138,207 cells; 5_place +2.9 ps), so a placement at a fixed thread count repeats across
machines. ``make check-floorplan`` on 5_place passes its 13 rules, utilization 49.5% against 40 to 52%.

The tree stage (2,387 s) split 81 gates into 1,115 copies of at most 24 registers and kept two whole for their
enables' slack (66 and 102 ps). Memory leads on the register mean are 77.5 to 126.0 ps at FF and 133.9 to 228.1
ps at SS, with 15 delay buffers on memories that led by more than 130 ps; the worst hold slack at a memory input
is 46.8 ps at FF (143.5 at SS), with no hold cell on a memory input. The port step took the port registers over
the 58.8 ps window at SS from 153 to 68 (0 at FF before and after); the 68 sit behind copies of the ingress input
gate ``_194028_``, whose enables spare -95 to -35 ps and so cannot take an earlier clock. Hold repair added
5,931 cells (run E 9,112). 6_cts reads -20.5 ps, TNS -0.19 ns, 152,395 cells.

The global route overflows by 434 in the router's table (M2 141, M4 153, M6 134, M3 1, M5 2, M7 3), 401 by the
congestion report's sum, against 68 on the probe of the placement and run E's 339; all but one of the report's
entries are horizontal, at most 3 a gcell. By 20 um tile the overflow sits in three places
(runs/img/run_f_grt.png): the CPL VC1 channel just east of its west column's pin edge, x 240 to 280 and y 40 to
80 um (194); the P VC1 block, in its channel near both pin edges and over the west column's pin edge (about 100);
and the P VC0 channel near its east column's pin edge, x 160 to 180 and y 160 to 200 (72). The cell density in
the channels after the tree follows the same order::

   channel (whole height of the block)     cells    cell area (um2)   density
   CPL VC1 (south)                          7,084     1,097.3          44.1%
   P VC1 (south)                            8,397     1,143.5          39.8%
   CPL VC0 (north)                          5,708       868.7          34.9%
   P VC0 (north)                            6,789       878.0          30.6%
   NP VC1, NP VC0 (lower bank's height)     1,562, 991  182.5, 112.5   19.5%, 12.0%
   spine (x 2 to 311)                      58,057     8,738.7          41.8%

Before repair the global route reads -282.3 ps, TNS -101.6 ns, 2,426 endpoints. The worst path runs from
``u_q_np1.select_hdr`` through a chain of eight wire buffers and the read engine's select logic to
``u_read_engine.select_data[325]``: 1.38 ns of data path, of which an OR3x4 at 374 ps of slew on a 120 ps wire
and a wire buffer at 231 ps of slew on a 77 ps wire, against a launch clock 22 ps later than the capture clock.

The stage's repair did not start its first step in 10 minutes. A stack sample found it in the router's update of
the changed nets, inside the congestion iterations: ``global_route -start_incremental`` sets those iterations to
the command's default of 50 unless given, and the incremental router runs them over every overflowing gcell at
each parasitics update. With one iteration (ccf7d84) a stack sample seven minutes into the repair found it there
still, before its first step. Since 4c254e7 the stage sums the overflow from the congestion report and repairs
only at 50 or less (runs B and C repaired at 14 and 2); above it the route is saved unrepaired, in 26 minutes,
and the ECO stage repairs setup on the routed parasitics. Run F's global route went to the router so.

What fills the channels was read on 6_cts by the root net of each wire buffer that repair placed there (the net
before the chain of wire buffers that repair_design made on it)::

   channel        wire buffers   largest root nets
   P VC1          2,633          1,426 on u_q_p1.ram_wdata (P VC1's write data), 256 on u_ingress.wr_data_vc1,
                                 255 on u_read_engine.chain_p1, 250 on u_read_engine.chain_np1, 184 on
                                 u_q_np1.hdr_wdata
   CPL VC1        906            657 on u_read_engine.channel1 (the VC1 read chain's output), 126 on
                                 u_ingress.wr_data_vc1, 52 on u_read_engine.chain_p1
   P VC0          1,424          468 on u_read_engine.chain_np0, 207 on u_read_engine.chain_p0, 169 on
                                 u_ingress.wr_data_vc0
   CPL VC0        320            157 on u_read_engine.channel0

So the most crowded channels carry, besides their own queue's cells, the repair buffers of long nets that pass
through them: in P VC1, nearly three buffers on each of its write-data nets, which run some 95 um from the spine
to the lower bank, and the NP VC1 read chain and header write data; in CPL VC1, the VC1 read chain's output on
its way to the spine. repair_design estimates every signal wire at the platform's single signal RC (32 ohm and
0.173 fF a micron, an average over the layers), where a long vertical net in a channel can take M5 or M7 at 19
and 13 ohm a micron. A write-data net shows the pattern: ``u_q_p1.ram_wdata[0]`` is driven by an AOI21x1 in the spine at
(133.1, 104.5) um and reaches bank 0's pin through a BUFx3 and four BUFx2 at about 20 um steps down the channel
(y 100.7, 78.6, 59.9, 38.6 and 20.5 um); ``[300]`` takes three. The repair at global placement inserted 19,799
buffers in 8,719 nets for 8,755 slew violations against the flow's 150 ps. On the global route the write-data
root nets of P VC1 lie mostly on M2 and M3 (5,896 of 10,452 um of guides), so the single RC is not far off for
them, and a chain of buffers every 20 um on a 100 um net is more than that RC alone explains; why repair spaces
them so has not been traced. Whether fewer, stronger repeaters or the write data dropping from the spine into
each bank without a chain would clear the channels has not been tried.

Run F's detailed route (``make final`` at 8 threads, started at once after the global route) took 76 minutes for
its first router iteration, beside a trial at 7 threads, and left 174,894 markers (run B: 68,376 after 38
minutes), mostly eolKeepOut and shorts on M2, M3 and M4 (30,972, 15,494 and 21,437 eolKeepOut; 18,207, 8,874
and 8,858 shorts); peak memory 40.0 GB. Its second iteration stood at 146,306 markers at 60%, about 60 minutes
in, where the route was stopped to free the cores for the trial below. A global route that overflows by
434 is not one that the router can finish in a session; the overflow has to come down first.

Wire-buffer chains cut back (trial)
-----------------------------------

The chains of wire buffers in the channels (above) come from repair_design itself, not from the slew limit:
with the 2,256 wire buffers on P VC1's 512 write-data nets removed from run F's placement, repair at the same
150 ps limit put 2,675 back, and at 260 ps 858. A trial with the change of 9434429 cuts every chain of single-load
wire buffers back to its first buffer after the repair at global placement, then repairs again where the slew
is over. At 7 threads on c72c635's floorplan::

   stage                      run F (8 threads)                  chains cut back (7 threads)
   global placement repair    19,799 buffers in 8,719 nets       the same, then 7,424 removed from 4,427 chains
                                                                 and 523 put back for 342 slew violations
   4_gpl                      -148.9 ps, TNS -42.56 ns,          -136.3 ps, TNS -33.24 ns, 131,306 cells
                              138,207 cells
   5_place                    +2.9 ps, 138,213 cells             -0.0 ps, 131,314 cells
   global route of 5_place    68                                 36 (M2 17, M4 8, M6 11)
   (probe, no tree)
   6_cts                      -20.5 ps, TNS -0.19 ns,            -20.5 ps, TNS -0.33 ns, 145,554 cells,
                              152,395 cells, 5,931 hold cells,   5,923 hold cells, 68 port registers over
                              68 port registers over at SS       at SS, leads 77.4 to 125.9 ps at FF

In the P VC1 channel the placement holds 6,513 cells (939.6 um2) against 7,991 (1,055.1 um2) in run F's, in the
CPL VC1 channel 6,307 against 6,579. The change is kept (9434429): the same placement with 6,900 fewer cells, 12.6
ps better at global placement, and half the overflow on the probe (runs/img/chain_cut_place.png: what is left
sits in the CPL VC1 channel beside its west column, as in run F). Its early sign-off and floorplan rules on
4_gpl pass, as CI runs them. The trial's global route after the tree, at 7 threads beside run F's route, was stopped
by the machine's memory guard before it reported its overflow, when run F's route reached 40 GB; the global route
of this commit after the tree is the next run.
