Hand-off views of the second pass
=================================

``make views THREADS=4`` on the final database, netlist, DEF and GDS of the clean build of d3cd200
(runs/second_pass.rst), copied into an empty build folder. The views stage reads only the final database and the
GDS, so make was told to take both as they were (``-o``). The first run, at commit 3e69e19, wrote every view; the
second, at 331491f, wrote the models and what follows from them again with the supply pins and area mended
(below). Stage times at 4 threads, first run::

   abstract: 28 s
   timing_view_ss: 216 s
   timing_view_tt: 244 s
   timing_view_ff: 235 s
   constraints_view_func: 98 s
   constraints_view_shift: 91 s
   make views: 916 s in all

The second run took 837 s (SS 220 s, TT 230 s, FF 198 s, 93 s for each SDC), and its SDC files are byte for byte
those of the first.

Each corner session extracts the routed wires with the kit's rules (156,047 nets, 1,863,008 resistor segments),
writes and reads back its SPEF and writes its model. The figures below were read from the views with short
commands that are not part of the repository, and from one more SS session (the corner's SPEF, the project SDC
of ``func``) for the timing cross-check, the driver delay and the paths at the memories.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` covers every layer in use with one rectangle over the whole block.
On M9 that rectangle also covered the ``VDD`` and ``VSS`` straps that the chip must land on, so the stage drops
it after finding that each of the 36 M9 shapes of the block is a supply pin. The M1 to M8 obstructions stay and
also cover the signal pins on M4 and M5. Whether the chip's router reaches pins under an obstruction of their own
layer was not tried.

Liberty and SPEF
----------------

The models were written from an SDC read without ``set_driving_cell``. In the cross-check session the
``BUFx4_ASAP7_75t_R`` driver, put back on every input, moved the arrival at ``fdi_lp_data[0]`` from 992.0 to
1,056.6 ps at SS (derated), so the models would otherwise have carried about 65 ps of the chip's clock driver.
The OpenSTA session reads all three models with no warning, and Yosys reads them with ``read_liberty -lib``.

Clock-to-output is the rise value at the SDC's 10 fF load, interpolated in the model's table. The model's
``min_clock_tree_path`` of ``clk`` is set by the memories' clock pins, which are the earliest sinks of the tree
(353.9 ps at SS, derated, in the cross-check session).

With the SS SPEF and the project SDC, the cross-check session reads a worst setup slack of -312.9 ps and a
worst hold slack of -183.9 ps at SS, the figures of the sign-off's slack check on this layout (README, second
pass).

No path runs from an input port to the 5,300 memory inputs, and none from the 20 memory clock pins to an output
port (``report_checks`` found none), so no arc of the models passes through a memory.

The SPEF must be read back. In one more SS session with the project SDC, ``extract_parasitics`` alone left the
worst setup slack at +101.1 ps, the figure that the ECO stage reports as ``9_eco_before`` in
runs/second_pass.rst, and ``write_spef`` followed by ``read_spef`` brought it to -312.9 ps. The ECO stage's
timing (flow/eco.tcl) was therefore read without the routed parasitics; it reads the SPEF back since commit
ed2bad2 (runs/third_pass.rst).

Supply pins and area
--------------------

The first models listed ``VDD`` and ``VSS`` as inputs without arcs, which the netlist does not have, and gave
the area of the cells without the semicolon that ends the statement. The corner session now takes the two pins out,
since the LEF holds the supplies, and sets the area to that of the outline, as in the LEF. The arcs and their
values are unchanged.

.. list-table::
   :header-rows: 1

   * - Model (each corner)
     - 3e69e19
     - 331491f
   * - pins (inputs, outputs)
     - 1,235 (655, 580)
     - 1,233 (653, 580), as in the netlist
   * - area (um2)
     - 52,069.875, no semicolon
     - 101,400.000, the 390 by 260 um outline
   * - setup, hold, clock-to-output arcs
     - 638, 636, 576
     - 638, 636, 576
   * - ``fdi_lp_data[0]`` clock-to-output at SS (ps)
     - 978.3
     - 978.3

Figures
-------

.. list-table::
   :header-rows: 1

   * - View
     - Figure
     - SS
     - TT
     - FF
   * - LEF
     - pins, against 653 inputs and 580 outputs of the netlist
     - 1,233 signal pins and ``VDD``, ``VSS``
     -
     -
   * - LEF
     - signal pins by edge and layer
     - west M4 530 (``tlp_``), east M4 522 (``fdi_``), north M5 146 (``crd_``, ``axi_``, ``aclk``, ``aresetn``),
       south M5 35 (``clk``, ``rst_n``, ``scan_``)
     -
     -
   * - LEF
     - supply pins
     - ``VDD`` and ``VSS``, 18 M9 straps of 1.6 um each
     -
     -
   * - Liberty
     - operating point
     - 0.63 V, 100 C
     - 0.70 V, 25 C
     - 0.77 V, 0 C
   * - Liberty
     - pins; setup, hold and clock-to-output arcs
     - 1,233; 638, 636, 576
     - same
     - same
   * - Liberty
     - ``fdi_lp_data[0]`` clock-to-output (ps)
     - 978.3
     - 699.6
     - 540.0
   * - Liberty
     - ``tlp_ready`` clock-to-output (ps)
     - 1,000.8
     - 714.2
     - 549.1
   * - Liberty
     - ``axi_rdata[0]`` clock-to-output from ``aclk`` (ps)
     - 808.8
     - 552.2
     - 407.6
   * - Liberty
     - ``tlp_data[0]`` setup, hold (ps)
     - -30.8, 355.9
     - -47.4, 277.5
     - -49.9, 233.1
   * - Liberty
     - ``clk`` clock-tree path, min and max, rise (ps)
     - 311.4, 882.2
     - 231.9, 690.6
     - 184.8, 574.6
   * - Liberty
     - ``aclk`` clock-tree path, min and max, rise (ps)
     - 524.8, 587.4
     - 367.6, 416.9
     - 278.2, 320.8
   * - SPEF
     - nets, against 156,047 signal nets of the database
     - 156,035
     - 156,035
     - 156,035
   * - SDC
     - lines (``func``, ``shift``)
     - 3,724, 3,723
     -
     -

The 12 nets that no SPEF holds are inputs that drive nothing (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``,
``axi_wdata[31:24]``), and they and ``scan_en`` are the inputs without arcs. The outputs without arcs are
``axi_bresp`` and ``axi_rresp``, which are constant. The three SPEF files differ only in their date line, since the
kit's rules hold one RC corner. Each SDC names its reference registers as ``-reference_pin``: ``func`` chose
``u_ingress.seq[7]$_SDFFE_PN0P_/CLK`` for ``clk`` and ``u_axi_slave.reg_rd_addr[2]$_DFFE_PP_/CLK`` for ``aclk``,
and ``shift`` chose ``u_regs.error_bits[1]$_SDFF_PN0_/CLK`` and ``u_rst_sync_aclk.stage$_DFF_P_/CLK``.

Estimates and what was not checked
----------------------------------

``fakeram7_64x256`` has a typical view only. The models' clock-tree values, which the memories' clock pins set at
the low end, are therefore estimates at SS and FF. The models also leave out the SDC's derates, among them the
extra 10% on the memory cells.

Not checked: the views in a chip-level session (no top exists), the LEF's pins reached by a router, the GDS
against the LEF, and a timing model of mode ``shift``, which is not written. The models' input slews are ideal.
