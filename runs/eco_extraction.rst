Drivers without parasitics at the ECO stage
===========================================

Since the ECO stage reads its extraction back as SPEF (commit ed2bad2), it lists every driver that the SPEF does
not annotate. On the routed database of the third pass (runs/third_pass.rst) the list held 1,645 drivers, which
had not been looked at::

   Found 1645 unannotated drivers.
   Found 0 partially unannotated drivers.
   9_eco_before: slow corner wns -415.6 ps, tns -172523.3 ps; 146308 cells

Run: the extraction and annotation report of flow/eco.tcl on a copy of that pass's ``8_route.odb``, one thread,
with each listed driver looked up in the database (net, loads, wire, rule).

Cause
-----

None of the 1,645 drivers has a load, so none of them is timed.

.. list-table::
   :header-rows: 1

   * - Drivers
     - What they are
     - Net
   * - 1,633
     - outputs of the clock tree's dummy loads (``clkload0`` to ``clkload1632``: BUFx4 to BUFx12f, INVx1 to INVx8 and
       CKINVDC cells), which the tree builder adds as capacitance on its branches and leaves unconnected
     - none
   * - 12
     - unused input ports: ``axi_araddr[1:0]``, ``axi_awaddr[1:0]`` (byte address within a word) and
       ``axi_wdata[31:24]``, which no register holds
     - the port alone, no wire

No driver with a load lacks parasitics: no net was left unrouted by the capped route, no net with its pins in one
gcell, no memory pin, no tie net and no clock net is among them. The stage therefore times every loaded net on
extracted parasitics, and its slack at SS (-415.6 ps) equals the sign-off's (``setup_slack_func_SS_ns``
-0.41557 in the third pass's sign-off), whose parasitics check passes.

Fix
---

The stage no longer prints the bare count. flow/eco.tcl writes the list to ``reports/9_eco_unannotated.txt``,
looks up each driver's net and stops with an error when a listed driver has a load or a driver is partly
annotated. The stage of commit 4110705, run on the same database at one thread (311 s, 4.3 GB)::

   eco: 1645 drivers without parasitics drive no load, 0 with loads, 0 partly annotated
   9_eco_before: slow corner wns -415.6 ps, tns -172523.3 ps; 146308 cells (21759 flops, 40049 buffers, 1213 clock gates), 11830 taps

To see the check fail, the stage's SPEF was read back with one net's parasitics (``_000592_``, two loads)
removed::

   eco: 1645 drivers without parasitics drive no load, 1 with loads, 0 partly annotated
   check_annotation failed: eco: drivers with loads but no parasitics: _190952_/Y (see build/eco/reports/9_eco_unannotated.txt)

.. list-table::
   :header-rows: 1

   * - ECO stage on the third pass's 8_route
     - Before
     - After
   * - unannotated drivers reported
     - 1,645 (count only)
     - 1,645, all without a load
   * - unannotated drivers with a load
     - not checked
     - 0 (the stage stops on any)
   * - slow corner WNS, TNS
     - -415.6 ps, -172,523.3 ps
     - -415.6 ps, -172,523.3 ps

Not checked: the fast corner reads the same SPEF, so its list is the same; a full route, which would route more
nets, was not run.
