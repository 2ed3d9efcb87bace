Run G routed
============

Run G (runs/placement_convergence.rst) is commit b891f4a's design and stages: global placement that converges and
the read-data regions as 6 um bands. Its databases were built again by make at 8 threads on a new machine from
the committed files, since the earlier machine and its build folder were gone, and then routed and taken through
the ECO stage by ``make route`` and ``make eco`` at 8 threads. The flow files of these stages are those of
1a948c7, which are b891f4a's.

Rebuild
-------

Every figure up to global route repeats run G's exactly; only the times differ, on a faster machine::

   stage       time      figures (the same as run G's)
   synth        101 s
   gpl          326 s    4_gpl -185.7 ps, TNS -26.14 ns, 131,851 cells
   place         78 s    5_place +1.4 ps, 131,859 cells
   cts        1,391 s    6_cts -79.4 ps, TNS -12.70 ns, 145,326 cells, 5,550 hold cells,
                         272 port registers over 58.8 ps at SS after the port step
   grt        1,711 s    7_grt -86.0 ps, TNS -1.94 ns, 145,505 cells (global route overflow 3)

Route
-----

The full route (``flow/route.tcl``, at most 25 router iterations) ended with no marker after its twelfth
iteration. The router's markers after each (``build/pfb/logs/route.log``)::

   iteration   markers   minutes
   0            63,559      29.2
   1            17,221      32.5
   2            15,387      22.4
   3             1,047      10.0
   4               103       2.2
   5                44       0.8
   6 to 10      10 to 5     0.2 to 0.7 each
   11                0       1.8

   route stage 6,462 s (1 h 40 min of router iterations), peak 40.1 GB; 2,265,652 um of wire, 1,955,340 vias;
   antenna check 0 nets, 0 pins

Against run B (68,376 markers after the first iteration, 12 after the 25th, 2 h 21 min on the earlier machine)
the route converges to zero: the 2.16 um gap between banks took away the eight markers at the lowest read-data
pins, and the overflow of 3 left no trace in the detailed route. The picture (runs/img/run_g_route.png) is
8_route.odb, cells coloured by unit as in the README's picture.

Timing of the route
-------------------

The ECO stage extracted the routed database (89 s, in a session of its own) and read it at SS and FF before any
repair (``9_eco_before``)::

   slow  setup -114.1 ps (1,491 endpoints, TNS -37.7 ns), hold -148.1 ps (285 endpoints),
         slew over 150 ps at 11,259 pins, over 320 ps at 100 (worst 1,920 ps), 0 over capacitance
   fast  setup +226.1 ps, hold -76.6 ps (278 endpoints),
         slew over 150 ps at 606 pins, over 320 ps at 40 (worst 1,997 ps), 0 over capacitance

1,304 drivers have no parasitics, none of them with a load (the tree's dummy loads and unused inputs). Setup is
28 ps worse on routed parasitics than the global route's estimate (-86.0 ps).

ECO stage
---------

The stage's repairs, with the changed nets timed on placement estimates (``9_eco_repaired``)::

   tie cells          38 tie-low cells, one for each constant load
   slew to 260 ps     60 buffers in 82 nets
   setup at SS        587 cells resized, 27 buffers, 45 pin swaps: -114.1 to -77.3 ps (RSZ-0062 for the rest)
   hold at SS and FF  627 hold buffers
   in all             1,138 cells added, 543 resized, 1 removed; the wires of 4,993 nets removed
   slow  setup -77.3 ps (101 endpoints), hold +5.0 ps, slew over 320 ps at 12 pins (worst 394 ps)
   fast  setup +226.1 ps, hold +5.0 ps, slew over 320 ps at 4 pins (worst 353 ps)

The worst setup endpoint after repair is ``u_ingress.in_beat[10]``, bit 6 of the input register's beat count,
from ``tlp_data[30]`` (the payload bit of the type) through the header decode ahead of the register, which takes
11 levels behind the 530 ps input budget. The others are ``fdi_pl_trdy`` into the FDI output data
(``fdi_lp_data``, 4 levels and a buffer tree of 8 across 130 to 150 um, 590 ps input budget) and the register
block's map flags into gate enables.

The stage's detailed route stopped twice on DRT-1231 (a pin without an access point, on the scan enable input of
a flop beside a new cell: ``g_desc[3].u_desc_fifo.g_entry_store[1].stored[95]`` and ``u_ingress.wr_data_vc1[217]``),
and the stage removed each net's wires and began again, as written; each attempt costs the router's set-up. The
router's first iteration on the 4,993 nets ran at 40 to 44 GB at 8 threads, as much as the full route, so
nothing can run beside the ECO stage: a probe started beside it had to be stopped at 1 GB free.

The route of the changed nets did not converge. Its markers after each iteration (``build/pfb/logs/eco.log``)::

   iteration   markers
   0            43,586
   1            17,820
   2            16,828
   3            14,968
   4            14,860
   5            14,850
   6 to 25      14,840 each, in no time at all: the router took up no marker from the sixth on

   ECO stage 6,459 s, of it 5,584 s in the three route attempts; peak 44.8 GB in the router

Of the 14,840 markers, 6,461 are shorts between two signal nets, 4,409 end-of-line keep-outs, and about 1,300
involve a scan enable or clock net; 8,437 nets are named in them, and 3,253 markers lie in one 40 um tile at
x 280 to 320, y 120 to 160, the spine between the scheduler and the packer. The stage saved 9_eco.odb so and read
it after its own extraction (``9_eco_after``), with the shorts in the parasitics::

   slow  setup -116.4 ps (897 endpoints, TNS -15.9 ns), hold +0.7 ps, slew over 320 ps at 14 pins (worst 397 ps)
   fast  setup +226.4 ps, hold -2.4 ps (2 endpoints), slew over 320 ps at 6 pins (worst 353 ps)

The worst setup paths end in that tile's neighbourhood: ``u_read_engine.current[81]`` to the NP VC1 memory
(-116.4 ps) and ``u_packer.fill_select`` to the FDI output data and FIFO (-95.9 to -85.9 ps). These figures are
not a routed result: the layout is not legal, and the final stage was not run on it.

Ingress input register without a gate
-------------------------------------

The ingress input register (``in_beat``, 545 bits) loads on ``tlp_valid`` and ``ready``. Synthesis put it behind
a gate (``_194028_``), which the tree copied 21 times; with an enable from a port with a 530 ps input budget, the
port step could not feed the copies from further up, and their 272 registers stayed 52.6 to 73.6 ps after the
clk register mean at SS, over the 58.8 ps window. flow/synth.tcl now keeps that register's load select as a
multiplexer, as it does for the FDI output register, so the register hangs on the ungated tree. A probe (a
worktree of 1a948c7 with that change alone; synthesis to placement at 4 threads, the tree at 8) against run G::

                                           run G                 probe
   clock gates after synthesis             176                   175
   4_gpl                                   -185.7 ps             -246.8 ps (TNS -20.92 ns, 132,653 cells)
   5_place                                 +1.4 ps               +0.4 ps
   port registers over 58.8 ps at SS       479 before the port   464 before the port step, 0 after
                                           step, 272 after       (-28.0 to +26.5 ps); FF 0
   memory lead at FF                       70.3 to 114.5 ps      73.5 to 122.9 ps
   hold repair after the tree              5,550 cells           3,554 cells
   6_cts                                   -79.4 ps, -12.70 ns   -67.5 ps, TNS -8.51 ns, 143,998 cells
   clk register skew at FF                                       125.1 ps (314.3 to 439.4)

The worst path after the tree is now ``tlp_data[0]`` to ``u_ingress.in_beat[9]`` (bit 5 of the beat count,
-67.5 ps), the header decode ahead of the register without the late clock it had leaned on. The ungated flops
rise from 97 to 641 of 21,820 (21,179 gated, 97.1%, by gated_share.py, against the bar of 90%); the idle power
of the probe was not read.
The change is kept. The probe's placement ran at 4 threads, so its figures are not those that make gives at 8.

Findings
--------

- The ECO stage as written cannot finish this layout: after its repairs the router stops working on its markers
  at 14,840 in the sixth iteration and spends no time on the twenty that follow. A router that skips every
  marker in zero time is not short of room; it finds no net that it may move. Whether the unchanged nets, which
  keep their wires, had lost their guides in the stage's incremental global route was read on 9_eco.odb: they
  had not (151,111 of 151,130 nets have guides and wires, and all 8,435 marker nets that the database holds have
  guides), so that is not the cause, and the cause is not yet found. The fix belongs in the stage: route again
  from the guides with every wire removed (the route of the whole layout took 1 h 40 min), or find why the
  markers are closed to the router.

- The layout of this floorplan routes to zero markers in 1 h 48 min at 8 threads. The global route's overflow of
  3 is not zero, as the bar asks, but left no marker.
- The port registers behind the ingress input gate (``_194028_``, copies 52.6 to 73.6 ps late at SS) are the
  clocks check's miss, and the late clock is also what the header decode's setup leans on. The enable is
  ``tlp_valid`` and ``ready``, from a port with a 530 ps input budget, so the copies cannot be fed from further up.
  Synthesis can keep that register's load select as a multiplexer (as for the FDI output register), which puts
  its 545 registers on the ungated tree near the mean; the decode ahead of it then loses the 53 to 74 ps and
  needs fewer levels. The first is kept (above: 0 port registers over the window after the tree, 3,554 hold
  cells against 5,550, -67.5 ps after the tree); the decode is not yet shortened.
