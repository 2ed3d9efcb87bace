ECO stage on the third pass's route
===================================

The ECO stage (``flow/eco.tcl``) reads the routed database and the parasitics extracted from it, repairs slew,
setup and hold there, legalizes the cells that repair added or resized with every other cell locked, removes
the wires of each net whose pins changed, moved or were rewired, and routes those nets again, first globally in
the router's incremental mode and then in detail. It then fills the rows, saves ``9_eco.odb``, extracts the new
route and reports slack at both corners (``9_eco_after``). Until this change the stage only reported slack.

The trial ran the stage of commit dfce3f0 on a copy of the third pass's ``8_route.odb`` (runs/third_pass.rst)
with its platform. That route is unfinished: the router was capped at two iterations and left 19,312 markers,
and its detours round the crowded edges of the memory columns may differ from those of a converged route. The
figures below therefore show what the stage does, not what it will give on a finished route. The detailed route
could not run here either, since the router peaks near 40 GB on this block (runs/second_pass.rst). The trial
stops before it (``ECO_ROUTE=0``), and the figures after repair use the extracted parasitics for every unchanged
net and placement estimates for the nets that repair changed or whose wires were removed.

Commands, at 2 threads in a build folder holding copies of the third pass's ``8_route.odb``, ``platform`` and
``platform.sha``::

   BUILD_DIR=build/pfb PLATFORM_DIR=build/platform SDC=flow/pfb.sdc THREADS=2 STAGE=8_route \
       openroad -no_init -no_splash -exit flow/extract.tcl
   BUILD_DIR=build/pfb PLATFORM_DIR=build/platform SDC=flow/pfb.sdc THREADS=2 ECO_ROUTE=0 \
       openroad -no_init -no_splash -exit flow/eco.tcl

Extraction in a session of its own
----------------------------------

The sign-off's notes on routing say that ``extract_parasitics`` drops the router's patches. On this database the
encoded wires of the 150,436 routed nets shrank from 20,540,035 to 8,923,177 bytes in the extraction. The stage
used to extract and then save ``9_eco.odb`` in the same session, and the third pass's ``9_eco.odb`` and
``10_final.odb`` both hold 8,923,177 bytes of wires, so its final database and GDS were made without the
patches. Whether that accounts for part of its DRC and LVS results has not been checked. ``flow/extract.tcl``
now extracts ``8_route.odb`` into ``8_route.spef`` in a session of its own (``make`` runs it ahead of the stage,
101 s and 1.3 GB here), and the stage extracts the new route only after ``9_eco.odb`` is saved.

The stage's timing before repair agrees with the sign-off's on the same route to 0.1 ps::

   9_eco_before: slow corner wns -415.6 ps, tns -172523.3 ps; 146308 cells (21759 flops, 40049 buffers, 1213 clock gates), 11830 taps
   9_eco_before: slow setup -415.6 ps (2502 endpoints), hold -143.2 ps (289 endpoints), slew over 150 ps at 15991 pins, over 320 ps at 666 (worst 962 ps), 2 pins over capacitance
   9_eco_before: fast setup 147.9 ps (0 endpoints), hold -147.6 ps (777 endpoints), slew over 150 ps at 2883 pins, over 320 ps at 318 (worst 987 ps), 2 pins over capacitance

The endpoint counts differ from the sign-off's (2,505 for setup, 754 for hold at FF) because ``scan_en`` is
free in the flow, so that capture and shift paths are timed in one session. The 1,645 drivers without
parasitics, which runs/third_pass.rst left open, are the outputs of the 1,633 ``clkload`` cells of the clock
tree, which drive nothing, and the 12 input ports that the register block does not read.

Repair on routed parasitics
---------------------------

``repair_design`` first took its estimates for the changed nets from the router's incremental mode, which sees
detours. It stopped with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_152783_/Y' and net 'u_sched.g_data_count\[0\].data_next\[9\]' at grid (190665, 152475): found route to 1 pins, expected 2

The guides that the routed database holds did not reach every pin of that net, so the stage estimates the
changed nets from their placement instead. A first run of the incremental global route with the router's
default of 50 congestion rounds had not ended after 24 minutes and was stopped. The stage now gives it the 10
rounds of the global route stage. Its congestion report then reads a total overflow of 30,587, against 643 at
the global route stage, with the usage of the guides read back from the routed database. That figure has not
been looked into.

The tie-low net of the block drove 38 loads from one cell across the block, with up to 1,011 ps of slew at its
far end, and ``repair_design`` does not repair a tie net. The stage now gives each load its own tie cell
(``repair_tie_fanout``).

Results
-------

The trial took 912 s at 2 threads with a peak of 7.0 GB, after 101 s for the extraction::

   [INFO RSZ-0042] Inserted 38 tie TIELOx1_ASAP7_75t_R instances.
   [INFO RSZ-0034] Found 4319 slew violations.
   [INFO RSZ-0038] Inserted 3954 buffers in 4319 nets.
   [INFO RSZ-0094] Found 2252 endpoints with setup violations.
   [INFO RSZ-0051] Resized 954 instances: 278 up, 5 up match, 0 down, 671 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1273 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2089 hold buffers.
   eco: 7684 cells added, 2240 resized, 1 removed; wires of 32644 nets removed
   [INFO GRT-0009] rerouting 13579 nets.
   9_eco_repaired: slow corner wns -80.1 ps, tns -293.9 ps; 153991 cells (21759 flops, 47695 buffers, 1213 clock gates), 11830 taps
   9_eco_repaired: slow setup -80.1 ps (14 endpoints), hold 5.8 ps (0 endpoints), slew over 150 ps at 2100 pins, over 320 ps at 145 (worst 661 ps), 0 pins over capacitance
   9_eco_repaired: fast setup 208.8 ps (0 endpoints), hold 5.0 ps (0 endpoints), slew over 150 ps at 1622 pins, over 320 ps at 124 (worst 642 ps), 0 pins over capacitance

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (``9_eco_before``)
     - After repair (``9_eco_repaired``)
   * - setup at SS
     - -415.6 ps, 2,502 endpoints, TNS -172.5 ns
     - -80.1 ps, 14 endpoints, TNS -0.29 ns
   * - hold at SS
     - -143.2 ps, 289 endpoints
     - +5.8 ps
   * - hold at FF
     - -147.6 ps, 777 endpoints
     - +5.0 ps
   * - pins over 150 ps of slew at SS
     - 15,991
     - 2,100
   * - pins over 320 ps of slew at SS (worst)
     - 666 (962 ps)
     - 145 (661 ps)
   * - pins over 320 ps of slew at FF (worst)
     - 318 (987 ps)
     - 124 (642 ps)
   * - pins over their capacitance limit
     - 2
     - 0
   * - cells (buffers)
     - 146,308 (40,049)
     - 153,991 (47,695)
   * - cell area
     - 52,783 um2 (54%)
     - 53,517 um2 (54%)

Slew repair alone took setup from -415.6 to -277.1 ps. Setup repair works on the worst tenth of the endpoints,
as in the global route stage, and stops at ``u_q_np0.select_hdr`` (-80.1 ps). That path starts at
``u_q_p0.avail`` and runs through 24 cells, its launch clock arrives 189.5 ps after the capture clock (728.9 ps
against 539.4 ps), and one routed net on it (``wire2051`` to ``wire2050``) has 246 ps of slew and 80 ps of wire
delay. Hold was worse after setup repair (-178.6 ps, from -147.6 ps), which swapped 671 cells to LVT. Hold repair
cost no setup: slack, TNS and the 14 endpoints at SS are the same before and after it. Its 2,089 buffers mend
the shift paths of the CPL VC0 and P VC0 queues, the worst before repair (``u_q_p0.hdr_data[463]`` at -147.6 ps
at FF), together with the capture paths.

Of the 183 pins over 320 ps at SS left before the tie cells were split, 38 were on the tie-low net and 9 on the
clock network, which ``repair_design`` leaves alone: 8 on the leaf net ``clknet_6_31_0_clk`` (up to 452 ps at
``u_q_p0.u_hdr_gate.u_icg_copy30/CLK``) and ``u_q_cpl0.hdr_data[146]/CLK`` at 380 ps. The other 136 lie on nets
driven by the repeaters of earlier slew repairs (``wire*`` and ``load_slew*``, 132 of them BUFx12f or BUFx12),
which keep their routed parasitics. Their drivers are already among the strongest buffers, so the routed wire
sets the slew, and ``repair_design``, which judges a net by its Steiner tree, finds nothing to repair there.
Estimates from the router would see the routed length, and those are the estimates that stop with RSZ-0074.

Step times at 2 threads
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Peak memory (GB)
   * - extraction of 8_route (own session)
     - 101
     - 1.3
   * - reading the database and both SPEFs
     - 151
     - 4.5
   * - report before repair
     - 35
     - 5.1
   * - cell states and the router's incremental mode
     - 21
     - 5.8
   * - tie cells and slew repair
     - 37
     - 5.8
   * - setup repair
     - 206
     - 5.9
   * - hold repair
     - 90
     - 5.9
   * - legalization
     - 17
     - 6.3
   * - wire removal and incremental global route
     - 344
     - 6.6
   * - report after repair
     - 11
     - 6.6

For a route that has converged, the detailed route of the changed nets comes on top. The sign-off's notes give
about 2 minutes of detailed route per 10,000 cells however small the change, so about half an hour here. The
memory of a detailed route after an ECO has not been measured. The fill, the save, the extraction and the
report after it take about 5 minutes more, by the times above. A finished route, with shorter detours, may
leave fewer nets to repair and route again, which has not been measured either.

What was not checked
--------------------

The detailed route, the fill, the save and the extraction after it did not run, so the stage's last part,
including the retry on DRT-1231 that the sign-off's notes describe, is untested. Only the second reading of both
SPEFs in one session, which the stage does after the route, was tried, with ``8_route.spef`` read twice: slack
stayed the same at both corners and the session grew from 4.9 to 6.0 GB. The figures after repair rest on
placement estimates for the 32,644 nets whose wires were removed and have not been confirmed by an extraction.
No sign-off check ran on the result.
