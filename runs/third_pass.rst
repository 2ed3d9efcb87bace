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
merge of CPL VC1 data, and a NOR2x1 at x = 198 um drives an AO221 at x = 244 um across that memory column. With
placement estimates the net is 7.2 fF and the stage 106 ps; with global-route parasitics it is 38.7 fF, 640 ps of
slew and 368 ps of delay, since the route goes round the column's crowded edge. The sign-off extraction of the
second pass had the same net at 24.8 fF (runs/second_pass.rst).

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
