Third pass: make signoff from a clean checkout of 7b79f1b
=========================================================

``make signoff ROUTE_ITERATIONS=1 THREADS=8`` in a fresh clone of commit 7b79f1b with an empty build folder:
the synthesis that keeps every register, the floorplan of 982cacf, the clock tree of d3cd200 with the scan chains
reordered by clock arrival (5b3ff88), a route capped at two router iterations, the final views and GDS, then
``signoff run signoff/pfb.toml -j 8`` with every check in both modes and the own scripts. It is the first run of
``make signoff`` that started from a clean checkout.

Stage times at 8 threads::

   synth 133 s, floorplan 22 s, pdn 19 s, gpl 320 s, place 137 s, cts 1,410 s, grt 1,057 s,
   route 5,731 s, eco 149 s, final 64 s, stream 31 s

Placement and clock tree
------------------------

::

   5_place: slow corner wns 1.2 ps, tns 0.0 ps; 133776 cells (21759 flops, 29221 buffers, 156 clock gates)
   cts: 21755 scan flops reordered by clock arrival within windows of 64, 29 shift-path buffers removed
   slow  clk  register  21666 pins, latency min  511.4 mean  583.4 max  716.6, skew  205.2 ps
   fast  memory lead on the clk register mean: 61.9 to 121.1 ps
   fast  worst hold slack at the memory inputs 38.7 ps
   hold repair: 4351 cells added, 0 of them driving memory inputs
   6_cts: slow corner wns -47.1 ps, tns -183.3 ps; 146308 cells (21759 flops, 40049 buffers, 1213 clock gates)

The reordered chains take 4,351 hold cells instead of the second pass's 9,921, as run x14 of
runs/cts_structure.rst had shown on the same placement.

Cell count
----------

``make cell-count`` (scripts of commit c54c6c5) on this pass's netlist and databases, standard cells without
taps, fillers and memories (lines of build/pfb/reports/cell_count.txt)::

   1_synth.v: 115560 cells, 115540 standard cells and 20 memories
     flops                          21759
     clock gates                      156
     inverters at flop outputs       6585
     inverters at flop inputs         156
     other inverters                 5515
     buffers                        10985
     other logic                    70384
   5_place: 133776 cells, not counting 11830 taps, 0 fillers and 20 memories
   6_cts: 146308 cells, not counting 11830 taps, 0 fillers and 20 memories
     by origin:
     clock tree                  7664
     hold repair                 4351
     setup and slew repair      16584
     port buffers                1215
     scan                         970
     synthesis                 115524
   10_final: 146308 cells, not counting 11830 taps, 1430576 fillers and 20 memories

The counts by unit and the comparison with the estimate are in the Esashi-PFB transmit bridge specification,
section Measured cell count.

Global route
------------

::

   M2    3 /  0 /  25      M5    1 /  1 /  15
   M3    0 /  2 /   2      M6    3 /  0 / 409
   M4    3 /  0 / 192      M7    0 /  0 /   0
   Total overflow 643 (second pass 547)
   7_grt: slow corner wns -308.4 ps, tns -74463.9 ps; 146308 cells

.. image:: img/third_pass_groute.png

The overflow lies where it lay in both earlier passes: in the south channel of P VC1 and at the east edge of the
CPL VC1 column. The worst path shows what the overflow costs. ``u_q_cpl1.select_hdr`` steers the read engine's
merge of CPL VC1 data, and a NOR2x1 at x = 205 um drives an AO221 at x = 244 um across that memory column. With
placement estimates the net is 7.2 fF and the stage 106 ps; with global-route parasitics it is 38.7 fF, 640 ps of
slew and 368 ps of delay, since the route goes round the column's crowded edge. The sign-off extraction of the
second pass had the corresponding net at 24.8 fF (runs/second_pass.rst).

Detailed route and the ECO stage
--------------------------------

::

   [INFO DRT-0199]   Number of violations = 70288.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 19312.     (iteration 1; second pass 20,633)

The ECO stage printed ``9_eco_before: slow corner wns 113.1 ps``. That figure, like the +101.1 ps of the second
pass, was read without wire parasitics: the stage extracted the routed wires into the database but never read
them into timing, so every net carried its pin loads alone (``report_net`` gives 0.5 fF for the net above, 24.8
fF from the sign-off SPEF). Since commit ed2bad2 the stage writes the extraction as SPEF and reads it for each
corner; on this pass's routed database it then reads::

   9_eco_before: slow corner wns -415.6 ps, tns -172523.3 ps; 146308 cells
   Found 1645 unannotated drivers.

The 1,645 drivers without parasitics have not been looked at yet.

Setup repair on global-route parasitics
---------------------------------------

The global-route stage had no repair since repair_design there made no progress at this size (commit
189f26d). A probe on this pass's 7_grt database ran ``repair_timing -setup -skip_buffer_removal -repair_tns
10 -max_passes 100`` on global-route parasitics inside ``global_route -start_incremental`` and
``-end_incremental``, at 3 threads beside the sign-off run (g1)::

   before: worst slack max -308.40, tns max -74463.88
   [INFO RSZ-0040] Inserted 96 buffers.
   [INFO RSZ-0051] Resized 1161 instances: 345 up, 5 up match, 0 down, 811 VT
   repair took 255 s
   after:  worst slack max -45.64, tns max -774.02; hold (worst min slack) -208.90
   Design area 52804 um^2 54% utilization.

A second probe (g2) followed with ``repair_timing -hold -hold_margin 5 -max_buffer_percent 30``: 797 s in all,
hold -208.9 to -143.0 ps, setup back to -69.4 ps and -0.91 ns, about 3,200 cells more. Hold repair is left to a
later stage, where the routed parasitics are known.

Decision: flow/global_route.tcl takes the setup repair of g1 (commit 8799a1e), then in two rounds (commit
b3676c7). Run as the stage script from this pass's 6_cts at 4 threads, one round ended at -197.7 ps and -1.03
ns, since the reroute at the end of the incremental mode sent two read-engine merge nets round the CPL VC1
column's edge again; with the second round the stage reads::

   7_grt: slow corner wns -45.6 ps, tns -368.9 ps; 146420 cells (21759 flops, 40161 buffers, 1213 clock gates)

The worst endpoint is then a gate enable of the FDI output FIFO (``_192816_/ENA``). No routed layout has the
repair yet.

Sign-off
--------

``signoff run signoff/pfb.toml -j 8`` on the final views, from the same clean checkout::

   PASS  lock, size, design, bench (16 of 16), structure, coverage, equiv, rtl (6 of 6), crossings,
         gatesim (24 of 24), mutants, placement, grid, macros, power, parasitics, corners, ir, exceptions,
         constrained, sdc, goals
   OPEN  drc          2 of 23 items passed, 1668 s
   OPEN  lvs          5 of 7 items passed, 2044 s
   OPEN  electrical   1 of 13 items passed, 3473 s
   OPEN  slack        29 of 36 items passed, 3478 s
   OPEN  clocks       11 of 16 items passed, 6507 s
   OPEN  routing      4 of 50 items passed, 8211 s
   FAIL  record       19 of 23 items passed
           fail setup_slack_ns: -0.41557, recorded as -0.55719 (within 0.0235)
           fail hold_slack_ns: -0.14757, recorded as -0.45695 (within 0.0235)
           fail power_mw: 167.38, recorded as 162.96 (within 3.26)
           fail timed_endpoints: 1.0108e+05, recorded as 97972 (within 1.96e+03)
   SIGNOFF FAIL pfb (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 8,211 s at 8 cores. The record check compares the main figures with runs/signoff.csv, which the
first pass's whole run wrote (c16078c); they moved, mostly for the better, and this run was made without
``RECORD=1``. The item stands as the pending row ``pfb:record`` until a whole run renews the file.

Against the whole run on the first pass's layout (runs/signoff_routed.rst), rtl now passes (the fixed
synthesis), and power, drop, corners, parasitics, sdc, constrained and exceptions pass without the stale pending
rows that had failed them. Setup at SS is -415.6 ps (2,505 endpoints, -172.7 ns) against -557.2 ps (8,444) on
the first pass and -312.9 ps (2,637) on the second; its worst path is the read-engine merge net across the CPL VC1
column described above. Hold is -143.2 ps at SS, -142.6 ps at TT and -147.6 ps at FF (278, 469 and 754
endpoints) against -183.9, -191.2 and -189.5 ps on the second pass, the worst on shift paths of the CPL VC0
queue (``u_q_cpl0.hdr_data[142]`` to ``[146]``/SI) and on a shift path from the CPL VC0 copy registers into the
P VC0 queue at FF.

Clocks: 111 of 1,151 port registers lie more than 58.8 ps from the ``clk`` mean at SS (196.8 ps at worst,
``u_q_p1.hold_data[273]``), 23 at TT and 22 at FF (first pass 504, 50 and 9), and 175 register clock pins see
more than 60 ps of slew at TT (367.6 ps at worst, ``u_q_cpl0.hdr_data[146]``). The FDI output registers stand
39 to 63 ps after the mean at SS, where placement estimates at the tree stage had put them 66 to 104 ps after it.
A comparison of every register's clock latency at SS between the tree stage's estimates and the sign-off's
routed timing gives a mean shift of +8.7 ps and a spread of 34.5 ps (standard deviation), with the routed
latencies spread 19% wider; the P queues' input and header registers come 35 to 90 ps later than estimated, the
CPL VC1 copy registers 80 ps later, and the FDI registers 25 ps earlier. The clock wires in the crowded channels
are where the estimate fails.

Electrical: slew over the kit's 320 ps at 615 pins at SS (962 ps at worst), 355 at TT and 306 at FF, and 2 pins
over their capacitance limit. Routing, DRC and LVS fail where the route is unfinished: DRC passes 2 of 23 items,
LVS finds 1,307 shorts and 22 database shapes missing from the GDS (the first pass: 1,393 and 15), and the
sign-off's routing check counts 2,892 shorts (first pass 2,932). Drop is 0.93% on VDD and 0.83% on VSS (0.91% and
0.90% before), power 167.4 mW (162.96 mW), and hold at the 5,280 memory inputs is met at FF, +6.6 ps at the least
(``u_q_cpl1.u_bank0_hi.u_ram/wd_in[241]``), which closes DR-12 on a routed layout.

Own scripts
-----------

From ``scripts/signoff.sh`` after the sign-off::

   PASS   layout           build/signoff-own/flow.log
   FAIL   signoff          build/signoff-own/signoff.log          (record, above)
   PASS   scan_shift       SCAN SHIFT PASS: 16 chains in 137 s
   PASS   four_state       16 control output bits known in 110 cycles after reset, 4 s
   PASS   slvt_layout      0 SLVT instances in 1_synth.v, 10_final.v and 10_final.gds
   PASS   gated_share      20085 of 21759 flops behind clock gates, 92.3% (limit 90%)
   FAIL   idle_power_ratio idle standard-cell power is 17.5% of full load (limit 15%)
   OPEN   floorplan        utilization 53.7% (40 to 52); every other rule passes, routing_layers on the routed wires
   SIGN-OFF FAIL                                       (make signoff, 303 min 42 s in all)

The idle ratio is new. Standard-cell power in the two windows::

   full load  2352 ns   58.743 mW   (first pass 54.31 mW)
   idle       1176 ns   10.276 mW   (first pass  6.39 mW)

   clock network, full load  15.52 mW   (first pass 10.30 mW)
   clock network, idle        8.46 mW   (first pass  4.64 mW)

The whole rise lies in the clock network. The clock tree of d3cd200 copies each large gate beside every group
of 24 registers (1,213 gates where the first pass had 156) and drives the ungated registers through group
buffers, so some 1,200 gate clock pins and the wires to them sit on the part of the tree that runs while the
bridge is idle. The ratio is now listed in signoff/pending. Larger groups for the gates that are idle most of
the time, or copies placed nearer the root, are the candidates; neither has been run.
