Hand-off views
==============

Third pass
----------

The views were written from the final database, netlist and GDS of the third pass (a clean checkout of 7b79f1b,
runs/third_pass.rst), copied with the run-time platform into an empty build folder. The views stage reads only the
final database and the GDS, so make was told to take both as they were::

   make views -o build/pfb/10_final.odb -o build/pfb/10_final.gds THREADS=2 \
     VIEWS_SOURCE="build/pfb/10_final.odb of the third pass (clean checkout of 7b79f1b)"

The LEF abstract and the models at SS, TT and FF were then copied into views/ by ``make commit-views``, so the
committed files come from the third pass. They will be written again from the closing run's database, and the
sign-off's ``rebuilt`` check (signoff/pfb.toml) holds the committed files equal to the ones just built
(``signoff run signoff/pfb.toml --only rebuilt``: 4 of 4 items pass). Stage times at 2 threads on the shared
machine: abstract 30 s, models 321, 218 and 231 s at SS, TT and FF. The comparison's flat sessions took 390 to
630 s each at one thread, two at a time.

Abstract
~~~~~~~~

``write_abstract_lef -bloat_occupied_layers`` covers each layer in use with one rectangle over the whole block,
so the signal pins on M4 and M5 lay under an obstruction of their own layer. OpenROAD's detailed router does not
count such an obstruction. In a top die of 424.56 by 294.56 um with the block in its middle and one net from a
top-level pin in front of every signal pin, it routed all 1,233 nets onto their pins on the old abstract with no
marker, and did the same when the block's obstructions were also copied into the top as routing blockages. A
router that honours the obstructions strictly could not reach any pin.

The abstract stage now opens the M4 and M5 obstructions in front of each pin, from the block edge to the pin's
inner end. A first cut left the layer's minimum spacing (24 nm) on each side of the pin, and the detailed router
then found no way onto any pin::

   [ERROR DRT-0073] No access point for u_block/aclk (pfb).

The router spaces a wire from an obstruction as from wide metal, which the spacing table of M4 and M5 sets at
72 nm, so the opening now leaves 72 nm on each side. Where pins lie 96 nm apart (two tracks) their openings
merge. The openings were compared once with the routed wires of the third pass (10_final.def of the clean
checkout), by a short script that is not part of the repository: no M4 or M5 shape of another net lies in any of
them.

``make check-abstract`` (scripts/check_abstract.tcl) reads the kit's technology and cell LEF files from the
run-time platform and the abstract, and nothing else. It builds the top above, routes it with the global and
detailed routers (at most eight iterations), writes the DEF and counts a pin as reached when its route ends on
it, no router marker names its net, and no route shape of the net lies within the layer's spacing of an
obstruction. ``make test-views`` runs it on the abstract with its M4 and M5 obstructions put back over the
whole block (tests/cases/cover_pins.py) and expects it to fail.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Obstruction rectangles on M4, M5
     - Signal pins checked
     - Reached clear of obstructions
     - Reached through an obstruction
     - Check time (2 threads)
   * - whole-block obstructions, as before (remade by ``cover_pins.py``)
     - 1, 1
     - 1,233
     - 0
     - 1,233
     - 50 s
   * - openings of 72 nm each side
     - 526, 361
     - 1,233
     - 1,233
     - 0
     - 72 s

The check's output on each::

   check_abstract: 0 of 1233 signal pins reached on their own layer clear of the block's obstructions
     1233 reached through an obstruction: aclk aresetn {axi_araddr[0]} ...
   FAIL check_abstract: 1233 of 1233 pins without access

   check_abstract: 1233 of 1233 signal pins reached on their own layer clear of the block's obstructions
   PASS check_abstract: every one of 1233 pins has access

Timing models
~~~~~~~~~~~~~

Each model is written as before, in a session of its own corner, from the SDC of ``func`` read without
``set_driving_cell``. The first models of this pass were compared with the flat timing of the same layout under
the same conditions (no input drivers, no derates, sign-off parasitics), and their clock-to-output values came out
33 ps late at SS at every output. ``write_timing_model`` starts each clock-to-output table from the arrival at the
port with the session's port load on it and adds the driver's delay at each load of the table, so the SDC's 10 fF
``set_load`` was counted twice. ``set_load 0`` in the session left the tables as they were. The corner session
now skips ``set_load`` as it skips ``set_driving_cell``.

.. list-table::
   :header-rows: 1

   * - ``fdi_lp_valid`` at SS
     - Model at 1.44 fF
     - Model at 10 fF
     - Flat, 10 fF, no drivers or derates
   * - with ``set_load``, as before
     - 1,018.9 ps
     - 1,047.6 ps
     - 1,014.3 ps
   * - without, commit 7982d0d
     - 984.6 ps
     - 1,013.3 ps
     - 1,014.3 ps

The models of the second pass carried the same error, so their clock-to-output figures below are about 33 ps
high at SS.

``make check-models`` (scripts/compare_models.py) compares every port of each model with the flat timing at its
corner. The flat figures come from two sessions a corner on the final database with the sign-off's SPEF of that
corner and the project SDC (scripts/port_slacks.tcl): one as signed off, whose output slacks must equal those of
the sign-off's timing table within 0.5 ps, and one without input drivers and derates, as the models are written.
Each session gives the worst setup slack from every input and at every output, because the sign-off table keeps
only the worst path of each endpoint and so misses inputs whose paths are never the worst at their endpoint. The
model's slack at a port is its setup or clock-to-output value (at the SDC's load) taken against the same budget,
counted from the clock arrival at the reference register without drivers and derates. The check fails on a
port that lies more than 15 ps from the flat slack without drivers and derates, or that one side lacks.

The check's summary (``make check-models``, models of commit 7982d0d, sign-off tables of the third pass's run):

.. list-table::
   :header-rows: 1

   * - Corner
     - Ports (inputs, outputs)
     - Model less flat slack without drivers and derates, inputs; outputs (ps)
     - Model less sign-off slack, inputs; outputs (ps)
     - Worst sign-off slack at a port; model there (ps)
   * - SS
     - 636, 576
     - 0.0; +0.8 to +12.3 (median +1.0)
     - +65.6 to +98.9 (median +73.9); +6.2 to +31.9 (median +14.2)
     - -76.3 at ``fdi_pl_trdy``; 0.7
   * - TT
     - 636, 576
     - 0.0; +0.7 to +8.2 (median +0.8)
     - +46.2 to +68.6 (median +51.8); +4.1 to +21.5 (median +9.7)
     - 62.4 at ``crd_valid``; 120.9
   * - FF
     - 636, 576
     - 0.0; +0.6 to +5.7 (median +0.7)
     - +34.6 to +52.7 (median +39.3); +2.8 to +15.2 (median +7.1)
     - 131.5 at ``crd_valid``; 178.4

The inputs compared are all 653 but ``clk``, ``aclk``, the two resets (bounded by ``set_max_delay``, not by a
budget), ``scan_en`` (held by case analysis) and the 12 unread inputs; the outputs are all but the constant
``axi_bresp`` and ``axi_rresp``. The clock arrival at the reference register without drivers and derates is
545.6 ps for ``clk`` and 572.1 ps for ``aclk`` at SS.

Without drivers and derates the setup arcs give the flat slack exactly. The clock-to-output arcs read up to
12.3 ps more slack at SS, at ``scan_out[4]``, ``[8]``, ``[6]`` and ``[2]`` (15 outputs over 2 ps), and about 1 ps
more elsewhere. The likely cause is that ``write_timing_model`` evaluates the output driver's delay over the
table's loads from the first arc of the driver with a lumped load, while the flat timing takes the arc of the path
with the routed parasitics. This was not traced further, and the check's bound of 15 ps covers it.

The models read more slack than sign-off because they leave out what the chip adds itself. Sessions at SS with
the same script (outside make: ``DRIVERS=0``, then also ``DERATES=0``, then the views' own SPEF in place of
sign-off's) split the difference between the flat slack as signed off and the flat slack that the models match:

.. list-table::
   :header-rows: 1

   * - Step at SS (flat timing)
     - Inputs on ``clk`` (582)
     - Inputs on ``aclk`` (54)
     - Outputs on ``clk`` (538)
     - Outputs on ``aclk`` (38)
   * - input drivers (``BUFx4_ASAP7_75t_R``) removed
     - +12.4 to +25.2 ps
     - +7.7 to +9.0 ps
     - +0.1 ps
     - 0.0 ps
   * - 5% derates (10% on the memories) removed
     - +52.5 to +76.0 ps
     - +57.8 to +71.9 ps
     - +5.2 to +23.4 ps
     - +10.0 to +30.7 ps
   * - views' SPEF in place of sign-off's
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The driver on ``clk`` and ``aclk`` delays the reference register and the capturing register alike, so only the
data inputs' drivers count. The derates count on the whole data path and on the clock paths beyond their common
part, which is why the inputs, with the capture clock on the early side, lose most. The two SPEF files give the
same slack at every port, so the views' own extraction matches the sign-off's.

``make test-views`` adds 100 ps to the clock-to-output of ``fdi_lp_data[0]`` in a copy of the SS model
(tests/cases/late_arc.py) and expects the check to refuse it.

No arc of the models passes through a memory: at every corner the other end of each port's worst path is a
register or a clock gate, never a memory pin, so no figure of the comparison is an estimate. The memories still
set the earliest ``clk`` insertion delay, so each model's ``min_clock_tree_path`` of ``clk`` is an estimate at SS
and FF.

Mode ``shift``
~~~~~~~~~~~~~~

No model of ``shift`` is committed. One was written at SS from this database for the decision, by the corner
session with ``SIGNOFF_MODE=shift`` and the SPEF of the views, outside make. It holds 48 arcs, all at functional
control ports and clocks, and none at ``scan_in`` or ``scan_out``, although the flat timing of ``shift`` times every
one of those ports (the sign-off table gives ``scan_in[0]`` 7,173.8 ps of setup slack at SS). The ``func`` models
carry the setup and hold of all 16 ``scan_in`` and the clock-to-output of all 16 ``scan_out``. Taken against the
``shift`` budgets (10 ns, 2.5 ns outside) and the sign-off's ``shift`` tables, these ports give at each corner the
same difference from the flat slack as against the ``func`` tables, to 0.1 ps (SS: inputs +19.1 to +82.5 ps,
outputs +17.0 to +78.0 ps, counted from the sign-off's reference arrival, which holds the ``BUFx4_ASAP7_75t_R``
clock driver and the derates that the models leave out). The clock tree and the paths at the scan ports are the
same in both modes, so integration needs no ``shift`` model (doc/integration.rst, Timing models).

SLVT
~~~~

``make check-slvt-views`` (scripts/check_slvt.py on the netlist and GDS views)::

   PASS build/pfb/views/pfb.v: 0 SLVT instances among 146308 standard cells
   PASS build/pfb/views/pfb.gds: 0 SLVT instances among 1588714 standard cells

The GDS count takes in fillers and tap cells. The LEF and the Liberty models name no standard cell.

Not checked
~~~~~~~~~~~

Access to the pins by a via from the layers above or below, which the obstructions block on purpose, and the
abstract with any router other than OpenROAD's. The openings were compared with the block's own wires once, on this
run, and make does not repeat that comparison. The GDS was not compared with the LEF. Hold arcs and the
``min_clock_tree_path`` and ``max_clock_tree_path`` values were not compared with the flat timing, and the cause of
the up to 12.3 ps at the scan outputs was not traced. The ``shift`` model was written once, outside make. No
chip-level session read the views.

Second pass
-----------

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

Abstract, second pass
~~~~~~~~~~~~~~~~~~~~~

``write_abstract_lef -bloat_occupied_layers`` covers every layer in use with one rectangle over the whole block.
On M9 that rectangle also covered the ``VDD`` and ``VSS`` straps that the chip must land on, so the stage drops
it after finding that each of the 36 M9 shapes of the block is a supply pin. The M1 to M8 obstructions stay and
also cover the signal pins on M4 and M5. Whether the chip's router reaches pins under an obstruction of their own
layer was not tried.

Liberty and SPEF, second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~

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

Figures, second pass
~~~~~~~~~~~~~~~~~~~~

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

Estimates and what was not checked, second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fakeram7_64x256`` has a typical view only. The models' clock-tree values, which the memories' clock pins set at
the low end, are therefore estimates at SS and FF. The models also leave out the SDC's derates, among them the
extra 10% on the memory cells.

Not checked: the views in a chip-level session (no top exists), the LEF's pins reached by a router, the GDS
against the LEF, and a timing model of mode ``shift``, which is not written. The models' input slews are ideal.
