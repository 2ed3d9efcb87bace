Run M: the RTL of 53cb459 laid out again from the committed files, with one ECO round on the routed parasitics
==============================================================================================================

Run M takes the RTL of 53cb459 (every mend up to DR-54, unchanged since) through the stages of run L
(runs/run_l.rst) on a new machine of the same kind (15 cores, 47 GB), from an empty build folder. Only the ECO
stage differs from run L's: its first round repairs on the routed parasitics as run L's later rounds did (setup by
sizing alone to 25 ps before any estimate is set, slow loads split off, every endpoint to 10 ps, hold to 10 ps
clear of 20 ps of setup), and ``make close`` starts from that round (0cfbe73). ``make route`` at 8 threads, the
router at 12. Each stage's figures are written here as it ends.

Stages up to the global route
-----------------------------

::

   stage      figure                                        time
   1_synth    128,345 cells (run L: the same)               102 s
   4_gpl      -454.3 ps (run L: the same)                   301 s
   5_place    +0.8 ps, 146,371 cells (run L: the same)     102 s
   6_cts      -4.0 ps (TNS -26.8 ps), 157,767 cells,        1,853 s
              3,117 hold cells, register skew 169.8 ps at
              SS and 84.3 ps at FF, memory lead 71.5 to
              99.1 ps at FF, port registers -29.2 to
              +28.7 ps off the clk mean at SS, memory hold
              +135.8 and +35.3 ps (run L: the same)
   7_grt      overflow 0; -5.6 ps (TNS -11.1 ps) after      1,193 s
              the stage's repair, 157,842 cells
              (run L: the same)

The sign-off's netlist bench on this RTL and the bench of d529a5e (the flush cases included), on the synthesized
netlist and the placed one (``signoff run signoff/pfb.toml --only lock,design,gatesim -D stage=5_place -j 4``,
beside the tree stage)::

   PASS  gatesim      24 of 24 items passed, 399 s

The tree stage's hold repair ends with RSZ-0064 (unable to repair every hold check within its margin): its second
pass starts at -115.8 ps over 1,690 endpoints and ends at -38.5 ps (``u_read_engine.engine_open`` scan input),
as in run L, whose route read -108.2 ps of hold at SS before the ECO stage. Hold is left to the ECO stage, which
repairs it on the routed parasitics.

Route
-----

``make route`` at 12 threads ended after 26 router iterations with 4 markers at one place, between ``_092173_``
and ``net13741`` on M2 at (348.07, 126.77) um (an end-of-line spacing and three end-of-line keep-outs), in
7,283 s for the stage (the router 1 h 54 min, peak 42.8 GB)::

   iterations   markers
   0 to 4       77,567; 26,300; 23,444; 2,918; 1,209
   5 to 9       635; 492; 421; 252; 208
   10 to 14     122; 62; 22; 20; 19
   15 to 25     19; 7; 7; 7; 5; 5; 4; 4; 4; 4; 4

   2,370,868 um of wire, 2,156,909 vias; antenna check 0 nets

Run L's route, on another machine, began at 77,825 and ended at one marker; the rebuild of 7caeaa5 on a third
began at 77,525. The route is run M's own. Its extraction (``make build/pfb/8_route.spef``) took 83 s.

ECO stage: repair session
-------------------------

``make build/pfb/9_eco_placed.odb`` (flow/eco.tcl of 0cfbe73 at 8 threads, ``ECO_SIZE_FIRST=1``, 636 s, peak
7.3 GB) read the route on its SPEF (``9_eco_before``; run L's route read -35.5, -108.2 and -85.3 ps)::

   slow  setup -44.5 ps (145 endpoints, TNS -1.73 ns), hold -106.7 ps (184 endpoints),
         slew over 320 ps at 89 pins (worst 1,214 ps), 0 pins over capacitance
   fast  setup +217.7 ps, hold -83.1 ps (754 endpoints), slew over 320 ps at 46 pins (worst 1,255 ps)

and repaired::

   tie cells          38 TIELO and 1 TIEHI, one for each load
   sizing on the      725 endpoints under the 25 ps margin; 430 cells resized (193 up, 237 Vt), setup at SS
   routed SPEF        from -44.5 to -10.7 ps (16 endpoints), slew over 320 ps from 89 to 51 pins (worst 538 ps)
   slow loads         33 nets split, one clock gate sized up (u_q_cpl0.u_hold_gate.u_icg_copy3, ICGx1 to ICGx2)
   repair_design      57 slew misses: 41 buffers, 20 cells resized
   setup              20 endpoints under the 10 ps margin: 7 buffers, 1 resize, 11 pin swaps
   hold               2,147 endpoints under the 10 ps margin; the tool reports 682 hold buffers
   in all             2,989 cells added, 372 resized, 2 removed, 10,664 nets changed; the wires of all 162,245
                      routed signal nets removed

   9_eco_repaired, changed nets on placement estimates:
   slow  setup +10.6 ps, hold +10.1 ps, slew over 320 ps at 0 pins (worst 283 ps)
   fast  setup +225.2 ps, hold +10.0 ps, slew over 320 ps at 0 pins (worst 274 ps)

The whole block then goes back to the router (``make final``, which runs the ECO route, the closing stages and the
final stage in turn).

The threshold swap stage's check
--------------------------------

``make test-vt-check THREADS=4`` runs a copy of flow/eco_vt.tcl on the route (8_route with its SPEF) that sizes one
BUFx2 up to a BUFx3 after its swaps. Its first two runs aborted before the bad change, in the stage's own hold
check: the stage found the hold paths of SS, then those of FF, and then read the points of the SS paths, which the
second find_timing_paths call had freed (signal 6 in ``sta::Path::prevArc``, then signal 11 in
``sta::PathExpanded::expand``). The stage now reads each corner's paths before it finds the next corner's. The
third run::

   swaps              125 cells resized, all Vt; setup at SS from -44.5 to -15.4 ps on the route's SPEF
   hold check         0 swaps taken back for hold
   bad input: _112148_ BUFx2 to BUFx3
   Error: eco_vt_bad.tcl, 108 eco_vt: _112148_ changed from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R, not a
   threshold swap
   PASS test-vt-check: the swap check stops on a resized cell

So swaps alone, with no wire changed, moved the route's worst setup slack by 29 ps.

ECO stage: route of the whole block
-----------------------------------

flow/eco_route.tcl at 12 threads on 9_eco_placed (started at 08:19 by ``make final``; peak 43.5 GB). Markers
after each iteration::

   iterations   markers
   0 to 4       78,001; 25,086; 23,894; 3,281; 1,389
   5 to 9       735; 482; 324; 259; 170
   10 to 14     68; 45; 34; 33; 33
   15 to 19     33; 19; 19; 19; 6
   20 to 25     6; 1; 1; 1; 1; 1

   left: a short on M2 between ``_081825_`` and ``_086552_`` at (333.03, 120.46) um

The session took 7,712 s to the end of the router (peak 43.5 GB) and saved 9_eco.odb after filling the rows. From
the thirteenth iteration on, with some 33 markers left, each took about 4 min on about one core. ``make`` had been
stopped after the sixteenth iteration, so that the session could land without starting the extraction, and the
router ran on by itself to its end. ``make build/pfb/9_eco.spef`` then extracted the route and read it (246 s,
``9_eco_after``)::

   slow  setup -104.8 ps (6 endpoints, TNS -0.153 ns), hold -7.7 ps (1 endpoint), slew over 320 ps at 8 pins
         (worst 629 ps), 0 pins over capacitance
   fast  setup +234.8 ps, hold -19.0 ps (7 endpoints), slew over 320 ps at 2 pins (worst 609 ps)

The worst setup path runs from the input port ``rst_n`` into the first stage of the ``clk`` reset synchronizer
(``u_rst_sync_clk.stage``); the other five endpoints, the hold misses and the slow pins were not examined before
the session had to land. Against run L's first round on estimates (-55.3 ps over 92 endpoints once routed), the
misses are few, but the worst is larger than the closing stages can take: threshold swaps do not move a path by
100 ps, so the ``rst_n`` path needs its own repair before ``make close``.

Not run
-------

The closing stages (flow/eco_metal.tcl, flow/eco_vt.tcl), the final stage, the GDS, the views and every sign-off
check after the netlist bench were not run on run M in this session.
``make final`` resumes from the last database that was saved, since each stage is redone only when its inputs'
content changes.
