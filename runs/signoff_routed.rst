Sign-off on the routed layout
=============================

Run: ``signoff run signoff/pfb.toml -j 8 --record --out build/signoff/full1`` at commit c16078c, on the final
database, GDS and netlist of the second build of runs/first_pass.rst (floorplan of 982cacf, RTL of 396c02a,
synthesis before the register-pairing fix of runs/rtl_register_pairing.rst). Its detailed route was capped at
two router iterations and holds 20,390 router markers, so the layout checks judge an unfinished route. This is
the first run of every check on a routed layout. It took 8,248 s (2 h 17 min) at 8 cores: the rtl check took 19 minutes and
the routing check ended last, at 8,230 s. The verdict::

   SIGNOFF FAIL pfb (not signed off): 14 passed; failed: power, ir, corners, parasitics, sdc, constrained,
   exceptions, record; open: rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

Every 'failed' check failed only on its pending row, which had been written before any routed run and no
longer had a miss under it; the rows are removed. ``--record`` wrote 21 figures to runs/signoff.csv.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it said
   * - lock, size, bench, structure, design, coverage, equiv, gatesim, mutants, placement, crossings, grid,
       macros
     - pass
     - 12 bench runs; 99.61% of lines and 99.06% of branches; the final netlist equal to the synthesized one
       (``scan_en`` 0); 24 of 24 gate-level runs; mutant survivors 10, 22 and 103 as before; four constant
       outputs and twelve unread inputs as listed under ``[[allow]]``
   * - parasitics, corners, power, ir, sdc, constrained, exceptions
     - pass (each flagged only for its pending row, which no longer had a miss)
     - extraction of every routed net; static drop within the limit with ideal supplies on the 18 M9 pin shapes
       of each rail; activity from 300.5 to 2,652.5 ns of the workload run
   * - rtl
     - open
     - ``16425 of 21417 registers' next states differ from the RTL`` and 40 of 5,300 memory inputs; 276 RTL
       and 80 netlist registers without a partner. Cause and fix in runs/rtl_register_pairing.rst (Yosys merged
       registers that load the same value); the fixed synthesis is proved register for register on its placed
       database
   * - slack
     - open
     - setup in ``func``: -557.2 ps at SS (8,444 of 48,420 endpoints, -984.7 ns in all, worst
       ``u_q_cpl1.wr_ready`` to the P VC1 hold gate's enable), -63.1 ps at TT (``fdi_pl_trdy`` to ``_193406_/ENA``,
       6 endpoints); hold in ``func`` and ``shift``: -457.0 ps at SS (1,927 endpoints), -341.5 ps at TT (2,101),
       -279.2 ps at FF (2,907)
   * - clocks
     - open
     - port registers against the ``clk`` mean: 504 of 1,150 over 58.8 ps at SS (235.7 ps at worst,
       ``u_q_cpl1.hdr_data[95]``), 50 at TT, 9 at FF; clock slew 286.2 ps at TT (limit 60) at 34 register pins
       behind the register port's gates
   * - drc
     - open
     - 2 of 21 items: 15 database shapes missing from the GDS; corner and line spacing on M2 to M7 (M3.S.6
       6,970, M2.S.6 1,178, M4.AUX.3 383, M4.S.2 336, M4.S.1 290, M5.S.2 89 and fewer above) where the route is
       unfinished; the deck ran on 203 of the die's 1,014 windows
   * - lvs
     - open
     - 1,393 shorts (one of them VDD to VSS) and the same 15 missing shapes
   * - routing
     - open
     - 4 of 50 items: 2,932 shorts, and per rule on M1 to M7 and V2 to V6 corner spacing (M3 17,624, M4 7,640,
       M2 2,485), minimum area (M2 39,414), end-of-line keep-out and spacing, cut spacing, metal spacing
   * - electrical
     - open
     - slew over the kit's 320 ps at 566 pins at SS (833 ps at worst), 306 at TT, 274 at FF, both modes
   * - record
     - pass (flagged for its pending row)
     - 21 figures written, among them power 162.96 mW, setup -0.557 ns, hold -0.457 ns, wire length 2.39 m

Findings
--------

The worst hold path, ``u_ingress.wr_data_vc0[48]`` to ``u_q_p0.hdr_data[48]`` at SS, is a clock one: in the
routed layout the P VC0 header gate drives 27.7 fF with 439 ps of slew and 241 ps of delay into the root of its
513-register subtree. The flow's hold repair, on placement estimates, met hold on the same path; why the routed
wire is so much heavier was not traced (a detour of the capped route, or the subtree's root set far from the
gate). The clock tree of runs/cts_structure.rst puts a copy of each large gate at the centre of at most 24 of
its registers, which shortens that wire; whether it cures these misses needs a routed layout.

The port-register skew is new as a figure: the registers on port paths must stand within 58.8 ps of the ``clk``
mean, and the tree of the first pass spreads them over 236 ps. The clock tree stage has no step for it yet.

The electrical misses are slews on long data nets: the flow has had no slew repair after placement since
repair_design was taken out of the global-route stage (runs/first_pass.rst).

Power, drop, corners, parasitics and the constraint checks pass on this layout; their pending rows are removed.
Timing, clocks, electrical, routing, DRC and LVS stay open under their rows with these figures.

Idle power: ``signoff run signoff/pfb.toml --only power -D window=idle`` gives 114.72 mW in all over the idle
window (2,708.9 to 3,884.9 ns). scripts/power_ratio.py refused the first pair of reports, since their power
checks ended 'fail' on the stale pending row, as it should for a check that did not pass. Once the row was gone,
the full-load and idle power runs were repeated on the same layout (``--only power``, 616 s each, both pass) and
the script judged them::

   full load     2352.0 ns  standard cells   54.314 mW  (total 162.959, macros 108.645, pads 0.000)
   idle          1176.0 ns  standard cells    6.391 mW  (total 114.717, macros 108.326, pads 0.000)
   PASS idle standard-cell power is 11.8% of full load (limit 15%)

The earlier 15.4% was an estimate on an unrouted database without wire parasitics (runs/trial_power.rst).
