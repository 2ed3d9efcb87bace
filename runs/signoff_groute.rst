Sign-off on the global-route database
=====================================

Run: ``signoff run signoff/pfb.toml -D stage=7_grt_named --out build/signoff/pfb-7_grt -j 4`` at commit
6b4a6b0, whose RTL is that of commit 396c02a. The database is the 7_grt of runs/first_pass.rst (before the
memories were moved onto the M4 tracks), with the 35 clock-tree nets that carried a buffer's name renamed as the
final stage renames them, in a copy named 7_grt_named. It is not routed and has no GDS, so the checks of the
routed layout could only fail. The run took about 30 minutes, the rtl check 24 of them::

   SIGNOFF FAIL pfb (not signed off): 13 passed; failed: rtl, structure, routing, power, ir, drc, lvs, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it said
   * - lock, design, bench, coverage, mutants, goals
     - pass
     - 12 bench runs, 99.61% of lines and 99.06% of branches, survivors 10, 22 and 103 as listed, 54.42 GB/s
   * - gatesim
     - pass
     - 24 of 24 items, the bench on the synthesized and the global-route netlists from four starts each
   * - equiv
     - pass
     - the global-route netlist equals the synthesized one, compared with ``scan_en`` at 0
   * - size, placement, macros, grid, crossings
     - pass
     - 115,660 synthesized cells, every instance placed legally with taps, macros on the grid, both supplies in
       one piece each, both resets through their synchronizers
   * - structure
     - fail
     - the register port's constant ``axi_bresp`` and ``axi_rresp``, its undecoded address bits 1:0 and
       ``axi_wdata[31:24]``; these now stand under ``[[allow]]`` with their reasons
   * - rtl
     - fail
     - ``11985 of 21418 registers' next states differ from the RTL`` and ``24 of 5300 macro inputs differ``
       (the chip and write enables of every P and CPL memory); 294 RTL registers and 118 netlist registers have
       no partner
   * - routing
     - fail
     - no routed net (``160452 of 160464 signal nets open``)
   * - parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, power, ir
     - error
     - ``extraction found no routed net``
   * - drc, lvs
     - error
     - no GDS for this stage
   * - record
     - error
     - runs/signoff.csv has no row yet; it is written by the first full run with ``--record``

The rtl failure is the one new finding. The netlist passes the bench from every start and is proved equal to
the synthesized netlist, so the difference lies between the synthesized netlist and signoff's reading of the
RTL. The unmatched points (``rtl/points.txt`` in the run's folder) start with the P and CPL memories' enables
and the descriptor entries' stored fields, all of them two-bank or gated logic. The cause is not found yet.
The next steps are to keep the flop names through synthesis (split nets and rename the flops before mapping,
as the check's notes advise), so that the proof pairs registers by name, and to read ``points.txt`` against the
two-bank enable logic of ``pfb_queue``.
