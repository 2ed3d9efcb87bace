Trial power windows on the clock-tree database
==============================================

Run: the flow of commit 65e33a2 (RTL as at b5379b2) through ``make cts`` at 4 threads (synthesis 127 s,
floorplan 29 s, power grid 29 s, global placement 348 s, placement 390 s, clock tree and hold repair
1,124 s), then the power check of ``signoff`` alone on the 6_cts database, once for each window:
``--only power`` for full load and ``--only power -D window=idle`` for idle, from a copy of
signoff/pfb.toml whose ``files.odb`` named the trial database. Each power run took about 6.2 minutes at
4 cores, of which 2.1 minutes were the conversion of the flat netlist by Verilator and 8.7 s the gate-level
workload run itself. The ratio was then read by ``scripts/power_ratio.py``.

The database is not routed, so these figures are an early estimate and no sign-off result. Two changes were
made to a copy of the database before the check would run, and neither is in the flow:

- ``signoff`` could not read the final netlist that it wrote from the database::

      ERROR: Cannot add cell `\aclk_delay_1' because a signal with the same name was already created

  ``buffer_loads`` in flow/cts.tcl gives each buffer that it adds (the ``aclk`` delay stages and the memory
  clock buffers) and its output net the same name. 41 nets were renamed in the copy. Until the flow names
  the net apart, gate simulation, power and equivalence fail on every final netlist.
- Extraction needs routed wires (``extraction found no routed net``). One signal net was routed by
  ``detailed_route`` so that the check ran. Every other net carries only its pin capacitance, so wire power,
  the clock tree's included, is left out.

Both windows are those that the workload run prints, and ``signoff`` took them as set:
``activity is counted from 300.468 to 2652.47 ns`` for full load and ``from 2708.92 to 3884.92 ns`` for
idle, with 100% of 514,628 pins annotated, at TT in ``func``.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Full load
     - Idle
   * - total (``power_mw``)
     - 145.02
     - 113.97
   * - memories (``macro_power_mw``)
     - 108.42
     - 108.33
   * - standard cells
     - 36.60
     - 5.64
   * - clock-tree buffers
     - 8.14
     - 3.54
   * - flops behind clock gates (19,866)
     - 9.50
     - 0.01
   * - flops not behind a gate (1,630)
     - 1.75
     - 1.72
   * - other buffers, logic and gates
     - 17.21
     - 0.37

The split of the standard cells is summed from ``power/instances.tsv`` by cell and instance name, with the
flops sorted as ``scripts/gated_share.py`` traces their clocks.

``power_ratio.py`` gives 15.4% against the limit of 15%::

    full load     2352.0 ns  standard cells   36.599 mW  (total 145.024, macros 108.424, pads 0.000)
    idle          1176.0 ns  standard cells    5.639 mW  (total 113.965, macros 108.326, pads 0.000)
    FAIL idle standard-cell power is 15.4% of full load (limit 15%)

Idle power is clock power. The clock-tree buffers take 63% of it and the 1,617 ``clk`` flops that no gate
covers take 30%, while the gated flops take almost nothing. The largest groups of ungated flops are
``u_ingress.last_cpl`` (166), ``u_read_engine.waiting`` (88), the credit counters and limits, the free-beat
and descriptor counts of the ingress, the descriptor FIFO valid and ready bits and the five 32-bit event
counters (32 each). Wire capacitance, which this run leaves out, will raise the clock tree's share in both
windows, so the margin cannot be judged before routing. Gating the larger of these groups, or moving gates
further up the tree, lowers the idle figure.

Not run: routing, extraction with wires, the slow and fast corners (``signoff`` measures power at TT).
Hold repair left fast-corner hold at the memory inputs at -36.8 ps, which does not affect power.
