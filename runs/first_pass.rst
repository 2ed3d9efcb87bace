First full pass
===============

Runs: ``make cts``, ``make groute`` and ``make final`` on commit 396c02a's placement (the read chains of
runs/groute_chain.rst; WNS +2.2 ps at 5_place, 134,623 cells), with the flow of the commit that adds this record.
The clock tree ran at 8 threads, the global route at 8, and detailed routing, the ECO stage and the final views at
12. Each stage saves its database under build/pfb and starts from the one before.

Clock tree
----------

``make cts`` at 8 threads, 1,174 s, on the placement of commit 396c02a (WNS +2.2 ps at 5_place). The stage is
the trial's (runs/trial_cts.rst): the memories' clock pins are taken off ``clk`` for the tree builder and hung
afterwards on the ungated tree through a buffer each, ``aclk`` gets a buffer chain at its root to meet the
``clk`` register mean, and hold is repaired at both corners with a 5 ps margin. ``reports/6_cts_clock.txt``
after hold repair::

   slow  clk  register  21403 pins, latency min  595.6 mean  712.6 max  851.9, skew  256.3 ps
   slow  clk  memory       20 pins, latency min  531.1 mean  575.3 max  602.2, skew   71.1 ps
   slow  memory lead on the clk register mean: 110.4 to 181.5 ps
   slow  aclk register mean less clk register mean: 10.3 ps
   fast  clk  register  21403 pins, latency min  316.0 mean  386.7 max  463.9, skew  147.9 ps
   fast  clk  memory       20 pins, latency min  295.6 mean  317.3 max  329.9, skew   34.3 ps
   fast  memory lead on the clk register mean: 56.8 to 91.1 ps
   fast  aclk register mean less clk register mean: -2.5 ps
   slow  worst hold slack at the memory inputs 44.7 ps
   fast  worst hold slack at the memory inputs 8.8 ps
   hold repair: 16098 cells added, 0 of them driving memory inputs

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk register latency, mean (min to max)
     - 713 ps (596 to 852)
     - 387 ps (316 to 464)
   * - clk register skew, before the memories were hung on the tree
     - 182 ps
     - 122 ps
   * - clk register skew, final
     - 256 ps
     - 148 ps
   * - memory clock latency (skew)
     - 531 to 602 ps (71 ps)
     - 296 to 330 ps (34 ps)
   * - memory lead on the register mean
     - 110 to 182 ps
     - 57 to 91 ps
   * - worst hold slack at the 5,280 memory inputs
     - +44.7 ps
     - +8.8 ps
   * - hold buffers on memory inputs
     - 0
     - 0
   * - aclk register mean less clk register mean (15 buffers)
     - +10.3 ps
     - -2.5 ps

The memory leads are far narrower than the trial's (37 to 294 ps at FF), but the least is 56.8 ps, under the
60 ps floor, and hanging the memories on upper tree nets raised the register skew from 182 to 256 ps at SS.
Hold repair found 6,077 failing endpoints and added 16,098 buffers, none on a memory input. The database then
holds 157,258 cells (21,496 flops, 51,560 buffers, 156 clock gates) and 11,925 taps.

Setup at SS went from +2.2 ps at placement to -432.6 ps (TNS -566 ns). The worst endpoints, from a script
that groups the failing endpoints by start and end (5,702 in all)::

   -396 ps     1  u_q_cpl1.wr_ready -> u_q_p1.u_hold_gate.u_icg/ENA
   -259 ps     1  u_read_engine.room -> u_q_p0.u_hdr_gate.u_icg/ENA
   -258 ps     1  u_read_engine.room -> u_q_np1.u_bank0_hi.u_ram/ce_in
   -236 ps     1  fdi_pl_trdy -> (clock gate of the FDI output FIFO)/ENA
   -195 ps     9  u_ingress.data_slot -> u_ingress.desc_in/D
   -183 ps  2762  u_packer.fill -> u_fdi_tx.fifo_data/D
   -178 ps   298  u_q_cpl1.wr_ready -> u_ingress.wr_data_vc0/D
   -169 ps   323  u_packer.fill -> u_fdi_tx.fdi_lp_data/D

The tree builder balances each clock gate's clock pin as a sink and hangs the gated subtree below it, and it
pads the ungated registers with a chain of thirteen delay buffers at the root to meet the deep gated subtrees.
The hold gate of P VC1 then sees the clock at 386 ps at SS against 871 ps at the register that launches its
enable, so that enable loses 485 ps of the cycle to skew. The plan has each bank gate take its enable
straight from a flop a cycle early for this reason; the RTL of the queue holding and head-data gates still
forms the enable from the write handshake and the read engine's ``room`` in the same cycle. The other groups
are long single-cycle paths that placement met with ideal clocks and that lose the register skew.

Global route
------------

``make groute`` at 8 threads, 886 s. The route uses the layer adjustments of runs/groute_chain.rst (0.25 on M2
and M3, 0.10 on M4, M5 and M7, 0.05 on M6) and ten congestion iterations, and it drops the tree builder's
double-spacing rule on the clock nets first. Two earlier starts of the stage were stopped, and their lessons are
in the script. With thirty iterations the router, once its iterations had not cleared the overflow, dropped the
spacing rule of one clock net at a time and began the iterations again (``GRT-0273``), at about ten minutes a
net. ``repair_design`` on global-route parasitics then made no progress in fifteen minutes at 163,031 nets,
inside the incremental mode and outside it, so slew repair is left to a later stage::

   M2             1821089        700713           38.48%             1 /  0 / 42
   M3             2427624       1023260           42.15%             0 /  2 /  6
   M4             2100793        699208           33.28%             3 /  0 / 197
   M5             2432841        764804           31.44%             0 /  1 /  1
   M6             2138270        649684           30.38%             3 /  0 / 448
   M7             2314361        292746           12.65%             0 /  1 /  5
   Total         13234978       4130415           31.21%             7 /  4 / 699
   [INFO GRT-0018] Total wirelength: 2705565 um
   7_grt: slow corner wns -654.8 ps, tns -974403.1 ps; 157258 cells

The picture is runs/img/first_pass_groute.png. The overflow of 699 lies along the channel edges of the P
blocks, where the memories' M4 pins face the channel, in the south block more than the north, and in a column at
x 105 um, the east edge of the ingress placement region. It is not zero, so the route did not meet the rule that
detailed routing starts from a route without overflow. Detailed routing was started on it all the same, so that
every later stage and check of the first pass ran. Setup with global-route parasitics is -654.8 ps, against
-432.6 ps with the placement estimates after the tree.

First detailed route
--------------------

``make final`` at 12 threads started detailed routing on this route and stopped after 8 minutes, in the first
iteration, with 39 errors of one kind::

   [WARNING DRT-0419] No routing tracks pass through the center of Term u_q_cpl0.g_bank1.u_bank1_lo.u_ram/wd_in[9]
   [ERROR DRT-0255] Maze Route cannot find path of net u_q_cpl0.g_bank1.u_bank1_lo.wdata\[22\] in worker of
   routeBox ( 239400 231420 ) ( 243390 235410 ).
   Error: route.tcl, 19 DRT-0255

The nets are those of the CPL memories' pins (``wd_in``, ``rd_out``, ``addr_in``, ``clk``) in both halves.
The memory's pins are 24 nm tall M4 shapes on a 48 nm pitch whose centres lie 12 nm above multiples of 48 nm in
the macro, the same as the platform's M4 tracks from the die origin, so a memory's pins lie on the tracks only
when its lower edge is a multiple of 48 nm. The floorplan put the south memories on the core edge at 1.08 um
(24 nm off the tracks, half a pitch) and the north ones on a row boundary at 164.97 um (42 nm off). The router
warned about 1,000 such pins before its message limit, and could not reach some of them without breaking the
spacing to the next pin.

The core margin is now 2.16 um (eight rows, 45 tracks) and the core height a multiple of 2.16 um, with the north
memories flush under the core's top edge, so that every memory edge lies on the M4 grid: south rows at 2.16 and
48.96 um, north rows at 163.44 and 210.24 um. Utilization at placement rose from 50.5% to 51.5%, within the
floorplan rules' 52%. Everything from the floorplan onwards was built again.

Second build
------------

Commit 982cacf, the same RTL, flow as above with the clock tree stage naming its buffers' nets apart (the
gate-level simulation had found that a buffer and its net shared a name). Placement at 10 threads: global
placement 507 s, placement 178 s, WNS -5.9 ps (1 endpoint), 134,447 cells. Clock tree at 10 threads, 1,035 s::

   slow  clk  register  21403 pins, latency min  614.8 mean  730.6 max  855.8, skew  241.0 ps
   slow  clk  memory       20 pins, latency min  558.8 mean  588.3 max  608.6, skew   49.7 ps
   slow  memory lead on the clk register mean: 122.0 to 171.7 ps
   fast  clk  register  21403 pins, latency min  324.9 mean  395.6 max  467.9, skew  143.0 ps
   fast  clk  memory       20 pins, latency min  305.0 mean  323.3 max  338.7, skew   33.7 ps
   fast  memory lead on the clk register mean: 56.9 to 90.5 ps
   fast  aclk register mean less clk register mean: -6.8 ps
   slow  worst hold slack at the memory inputs 100.7 ps
   fast  worst hold slack at the memory inputs 7.7 ps
   hold repair: 14320 cells added, 0 of them driving memory inputs
   6_cts: slow corner wns -342.0 ps, tns -376360.9 ps; 155341 cells (21496 flops, 49628 buffers, 156 clock gates)

The tree is much as in the first build: the least memory lead is still 56.9 ps at FF, and the register skew
241 ps at SS.

Global route of the second build at 10 threads, 1,024 s, same settings::

   M2             1829032        711799           38.92%             1 /  0 / 16
   M4             2100306        700452           33.35%             4 /  0 / 198
   M6             2136251        634855           29.72%             3 /  0 / 295
   Total         13242537       4129547           31.18%             8 /  3 / 516
   7_grt: slow corner wns -413.8 ps, tns -808496.8 ps; 155341 cells

The overflow fell from 699 to 516 and lies where it did (runs/img/first_pass_groute2.png). Detailed routing was
started on it.

Second detailed route
---------------------

``make final THREADS=12 ROUTE_ITERATIONS=1``. A route with the full 25 iterations was started first and stopped
by hand in its first iteration, since at about 30 minutes an iteration it could not reach the later stages in the
time left; the capped route is meant only to carry the pass through the ECO stage, the final views and the GDS.
With the memories on the M4 grid the router gave no DRT-0419 warning and no DRT-0255 error. Its first iteration
took 27 minutes at 12 threads and peaked at 42 GB::

   [INFO DRT-0199]   Number of violations = 73265.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    839      0    823      0    255      0     53      0
   EOL                  0   3990      0   1281      0    792      0    159      0     39      0      9
   Metal Spacing      203   1744      0   4012      0   1395      0    178      0    134      0      9
   Recheck             30   7358      0   5272      0   2001      0    707      0    167      0     15
   Short                0   6984    323   2177     52   1984     76   1111     55    755      9     43
   eolKeepOut           0  19026      0   4084      0   3920      0    918      0    255      0     27
   Total wire length = 2396742 um.
   Total number of vias = 2039792.

The router's ``-droute_end_iter 1`` ran a second iteration as well, of 30 minutes, and the stage ended after
3,885 s (route 57 minutes, peak 43 GB)::

   [INFO DRT-0199]   Number of violations = 20390.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    488      0    325      0    100      0     39      0
   EOL                  0   1168      0    432      0    500      0     93      0     38      0      8
   Metal Spacing      110    395      0   2224      0    564      0     70      0     63      0      8
   Recheck             10    637      0    463      0     55      0      0      0      0      0      0
   Short                0   1211     45    776     11    744      9    159      9    381      2      6
   eolKeepOut           0   4806      0   1426      0   2196      0    524      0    270      0     24
   Total wire length = 2394306 um.
   Total number of vias = 2057147.

The markers fell from 73,265 to 20,390 in one iteration, most of them still on M2 to M4 where the cells' pins
are reached, so the route is far from clean and says nothing yet about where it converges. The next route runs
the 25 iterations at 8 threads, which also keeps the peak memory further from the machine's 47 GB.

ECO stage, final views and GDS
------------------------------

The ECO stage (142 s) extracted the routed wires with the kit's extraction rules and found no edit in
flow/eco_fixes.tcl, so the database passed through unchanged::

   [INFO RCX-0045] Extract 158549 nets, 1880617 rsegs, 1880617 caps, 3121335 ccs
   9_eco_before: slow corner wns -16.5 ps, tns -37.7 ps; 155341 cells

That figure comes from the flow's own timing with one extraction corner on a route that still holds 20,390
markers, shorts among them; it is far better than the -413.8 ps of the global-route estimates and is not a
sign-off figure. The final stage first stopped on ``DPL-0050`` (no fillers for the LVT cells) and now fills with
RVT and LVT fillers (67 s); the stream first stopped because KLayout takes the format from the file name, and then
wrote build/pfb/10_final.gds (330 MB, 38 s).

Own scripts on the final views, run by hand as ``make signoff`` would run them:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift simulation of 10_final.v
     - pass, 16 chains, 128 s
   * - four-state reset check (RTL)
     - pass, 16 control output bits known 110 cycles after reset
   * - SLVT count
     - pass, 0 among 115,663 synthesized, 155,341 final and 1,598,719 cells in the GDS
   * - flops behind clock gates, 10_final.v
     - pass, 92.4% (19,866 of 21,496)
   * - floorplan rules on 10_final
     - fail, utilization 53.7% against the rules' 40 to 52%, which were set for placement; the clock tree and
       hold repair added 21,000 cells
   * - idle-to-full power ratio
     - not run on the routed layout (it needs the sign-off power runs)

The whole sign-off run on the routed layout was not started with this record; it ran later and took 2 hours 17
minutes (runs/signoff_routed.rst).
