Second pass: clean checkout of d3cd200
======================================

``ROUTE_ITERATIONS=1 THREADS=8 make final`` in a fresh clone of commit d3cd200 with an empty build folder: the
synthesis that keeps every register (runs/rtl_register_pairing.rst), the floorplan of 982cacf and the clock tree
of runs/cts_structure.rst. The detailed route is capped at two router iterations, as in the first pass, so that
the run reaches the final views and the GDS within a working day; a full route runs 25 iterations. After
``make final`` the own scripts ran on the final views, and ``signoff run --only rtl,equiv,size,structure``
judged the final netlist against the RTL.

Stage times at 8 threads::

   synth 133 s, floorplan 23 s, pdn 19 s, gpl 287 s, place 120 s, cts 1,201 s

Placement and clock tree
------------------------

::

   5_place: slow corner wns 1.2 ps, tns 0.0 ps; 133776 cells (21759 flops, 29221 buffers, 156 clock gates)

   cts: 83 clock gates split into groups of at most 24 registers, 1057 copies added
   cts: 4 gates kept whole for an enable with less than 150.0 ps of slack: {_192815_ 147} {_192816_ 85}
        {_192822_ 100} {_192823_ 121}
   cts: 1835 registers beside gates in 142 groups behind a buffer each
   after hold repair
   slow  clk  register  21666 pins, latency min  511.4 mean  583.4 max  716.6, skew  205.2 ps
   slow  memory lead on the clk register mean: 108.3 to 206.7 ps
   fast  clk  register  21666 pins, latency min  293.5 mean  331.9 max  411.5, skew  118.0 ps
   fast  clk  memory       20 pins, latency min  210.9 mean  258.7 max  270.0, skew   59.2 ps
   fast  memory lead on the clk register mean: 61.9 to 121.1 ps
   fast  aclk register mean less clk register mean: -20.7 ps
   fast  worst hold slack at the memory inputs 39.5 ps
   hold repair: 9921 cells added, 0 of them driving memory inputs
   6_cts: slow corner wns -47.0 ps, tns -187.3 ps; 151907 cells (21759 flops, 45648 buffers, 1213 clock gates)

Against the first pass (982cacf): setup after the tree -47.0 ps and -0.19 ns instead of -342.0 ps and -376 ns;
9,921 hold cells instead of 14,320; 151,907 cells instead of 155,341; the least memory lead 61.9 ps at FF
instead of 56.9, over the 60 ps floor (DR-12). The ``aclk`` registers spread by 68 ps at FF here against 44 ps in
x11 of runs/cts_structure.rst.

Where the hold cells go: a probe follows each hold buffer of the 6_cts database to the pins its chain ends on.
Of the 9,921 hold cells, chains ending on scan inputs (``SI``) account for 6,912 counts, data pins ``D`` for 779,
and logic inputs for the rest. Most hold cells therefore mend the shift paths between neighbouring flops of a
chain, which are stitched by place during global placement without regard to their clock branches. Ordering each
chain by clock arrival after the tree, latest first, would leave a shift path a later-clocked capture flop only
where the order jumps between groups, and is the next step for the cell count and utilization (done since, run x14 of runs/cts_structure.rst: 4,351
hold cells).

Global route
------------

779 s at 8 threads, the first pass's settings::

   M2    3 /  0 /  30      M5    1 /  1 /   4
   M3    0 /  1 /   1      M6    3 /  0 / 378
   M4    3 /  0 / 133      M7    1 /  0 /   1
   Total overflow 547 (first pass 516)
   7_grt: slow corner wns -249.9 ps, tns -81008.9 ps; 151907 cells

With global-route parasitics setup reads -249.9 ps (first pass -413.8 ps). The overflow stays at the P blocks'
channel edges, nearly all of it in the south channel of P VC1 between its two memory columns, as the picture
shows (memories framed, cells faded by unit, overflow summed over 5 um tiles from yellow to dark red).

.. image:: img/second_pass_groute.png

Detailed route, ECO, final views and GDS
----------------------------------------

The router at 8 threads, capped at two iterations (``ROUTE_ITERATIONS=1``), 5,570 s, peak about 40 GB::

   [INFO DRT-0199]   Number of violations = 70048.     (iteration 0; first pass 73,265)
   [INFO DRT-0199]   Number of violations = 20633.     (iteration 1; first pass 20,390)
   [INFO ANT-0001] Found 0 pin violations.

ECO stage 145 s (no fixes), final views 67 s, GDS 35 s (329 MB). The ECO stage's extraction with the kit's RC
rules reads::

   9_eco_before: slow corner wns 101.1 ps, tns 0.0 ps; 151907 cells

This is the flow's own figure, not a sign-off one; on the first pass the same figure read -16.5 ps while the
sign-off run read -557.2 ps setup and -457.0 ps hold, mostly through clock wires of the unfinished route
(runs/signoff_routed.rst). ``make final`` took 8,382 s in all.

That figure, and the first pass's -16.5 ps, were later found to carry no wire parasitics: the stage extracted
the routed wires into the database but never read them into timing (runs/third_pass.rst, commit ed2bad2). Read
back as SPEF, this pass's routed database gives -312.9 ps, the sign-off figure below, so the gap between the
flow's figure and the sign-off's was not the clock wires but the missing parasitics.

Own scripts and the rtl check on the final views
------------------------------------------------

::

   SCAN SHIFT PASS: 16 chains in 144 s                         (scan_shift.py on 10_final.v)
   PASS build/pfb/1_synth.v: 0 SLVT instances among 115540 standard cells
   PASS build/pfb/10_final.v: 0 SLVT instances among 151907 standard cells
   PASS build/pfb/10_final.gds: 0 SLVT instances among 1580864 standard cells
   PASS build/pfb/10_final.v: 20085 of 21759 flops behind clock gates, 92.3% (limit 90%)
   FOUR STATE PASS: 16 control output bits known in 110 cycles after reset, 3 s
   FAIL utilization            54.1% (40 to 52)                 (check_floorplan.tcl on 10_final.odb)
   PASS routing_layers         signal pins, wires and router settings within M1 to M7
   PASS scan_chains            16 chains of 1444 ... 1445, 91 flops

The floorplan rules first stopped with an error on this database: the routing-layer rule asked a dbWire for a
shape list it does not have, a path that no routed database had reached before. The rule now reads the wires
through the wire decoder (commit fb6a817) and every rule runs; only utilization fails. The wire part of that
rule had not been seen to fail on a bad input at this run, since its bad input in ``make test-checks`` moved a
pin to M8. The ``routed_wire`` bad input, an M8 segment on ``fdi_lp_valid``, was added later and is refused by
that rule alone.

``signoff run signoff/pfb.toml --only rtl,equiv,parasitics,slack,clocks -j 10`` on the final views::

   PASS  equiv        6 of 6 items passed, 70 s
   PASS  rtl          6 of 6 items passed, 145 s

The final netlist of the fixed synthesis, with the copied gates, register groups and hold cells of the new
tree, is proved equal to the RTL register for register (compared with ``scan_en`` at 0).

Sign-off timing on the second pass
----------------------------------

The same ``--only`` run went on to extract the final views (SS, TT and FF SPEF, 1,908 s) and time both modes at
each corner. The slack verdict, from the checkout of d3cd200 with that commit's pending list::

   FAIL  parasitics   3 of 4 items passed, 1908 s      (only its pending row, removed since)
   OPEN  slack        29 of 36 items passed, 1910 s
     setup/func/SS: -0.31292 ns, u_q_cpl1.select_hdr to u_read_engine.select_data[222]; 2637 of 49973 endpoints
     hold/func/SS:  -0.18394 ns, u_q_p1.hold_data[264]/QN to u_q_p1.hold_data[268]/SI; 485 of 49971 endpoints
     hold/func/TT:  -0.19118 ns, same path; 763 endpoints
     hold/func/FF:  -0.18945 ns, same path; 1308 endpoints (shift mode alike)

The clocks check had not printed its verdict at the time of this record. The table below adds what the run's STA
tables (``timing/MODE/CORNER/sta.tsv``) and reports give:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, worst
     - Setup endpoints missing (sum)
     - Hold, worst
     - Hold endpoints missing (sum)
     - First pass (setup, hold worst)
   * - func, SS
     - -312.9 ps
     - 2,637 of 49,973 (-173.9 ns)
     - -183.9 ps
     - 485 (-20.9 ns), 252 on ``SI``, 233 on ``D``
     - -557.2 ps, -457.0 ps
   * - func, TT
     - +54.7 ps
     - none
     - -191.2 ps
     - 763 (-29.7 ns)
     - -63.1 ps, -341.5 ps
   * - func, FF
     - met
     - none
     - -189.5 ps
     - 1,308 (-40.3 ns)
     - met, -279.2 ps

The worst setup paths run from ``u_q_cpl1.select_hdr`` into the read engine's ``select_data`` and from
``u_q_np1.hold_valid`` into an NP memory; the worst hold paths lie inside the P VC1 queue (``hold_data``,
``hdr_data``), under the congested south channel of P VC1, about half of them shift paths, which the
reordered chains of commit 5b3ff88 address at the tree stage. ``max_slew.rpt`` lists 548 pins over 320 ps at SS
(first pass 566). Against the first pass, setup misses fall from 8,444 endpoints to 2,637 at SS and vanish at
TT, and hold misses fall from 1,927 to 485 at SS.
