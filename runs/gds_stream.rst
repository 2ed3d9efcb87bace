Missing wire ends in the GDS and the VDD to VSS short
=====================================================

The sign-off of the third pass (runs/third_pass.rst) found two layout faults besides the unfinished route. DRC
and LVS both reported::

   gds/wires  22 wires, vias or pins of the database are missing from the GDS: on M2 at 142.494 7.137 um,
              on M2 at 46.734 20.943 um, on M2 at 50.736 27.657 um, on M2 at 338.016 73.017 um,
              on M2 at 334.014 83.583 um and 17 more

and LVS put VDD and VSS into one of its 1,307 shorts (``VDD to VSS to _000592_ to _003094_``). Both were traced
on copies of that pass's final database, DEF and GDS.

Missing wire ends
-----------------

The stream (KLayout 0.30.8 reading ``10_final.def``) warned 26 times, every time on M2::

   Warning: Joining path (or parts of it) because of short-edged begin or end segments
   (layer M2 (20/0), first point 571140,28548) (line=2508391, cell=, file=10_final.def)

The first missing shape belongs to ``net20664``, which the router ends with a 3 nm stub whose end point has an
extension of 0::

   + ROUTED M1 ( 142893 6165 ) VIA12 ( 142785 * ) VIA23 ( * 7137 ) VIA23 ( 142500 * ) ( 142497 * 0 ) ;

.. list-table::
   :header-rows: 1

   * - M2 at y 7.128 to 7.146 um
     - x (um)
   * - database, segment to 142500 (half-width extension)
     - 142.491 to 142.794
   * - database, stub to 142497 (extension 0)
     - 142.497 to 142.509
   * - GDS of the third pass
     - 142.497 to 142.794
   * - GDS after the fix
     - 142.491 to 142.794 and 142.497 to 142.509

OpenROAD extends every segment of a path by half the wire width at its ends unless the point gives another
extension. KLayout's DEF reader joins an end segment shorter than half the width to its neighbour and applies
the short segment's extension to the joined path, so the neighbour loses its own 6 nm extension. The sign-off
reports the lost piece at its centre (142.494 um). The other joins are the same pattern, each an M2 stub of 3 nm
with an extension of 0 at the end of a route (once at its start, after a via).

The stream now reads a copy of the DEF in which flow/split_wire_ends.tcl writes each run end that carries an
explicit extension as a path of its own (``NEW M2 ( 142500 7137 ) ( 142497 * 0 )``). A two-point path is never
joined, and both readers give it the same metal. On this DEF the script split 452 ends in 422 nets, more than
the 26 that KLayout joins, since a split changes no metal. The Makefile stops the stream when its log holds a
joined path (the log of the third pass holds 26).

``make -o build/pfb/10_final.odb build/pfb/10_final.gds``, then ``signoff run signoff/pfb.toml --only lvs --out
build/signoff/lvs -j 2`` and ``--only drc --out build/signoff/drc -j 2``, at commit c13346a on the third pass's
final database::

   split_wire_ends: 452 path ends split off in 422 nets
   OPEN  lvs          6 of 7 items passed, 427 s
         gds/wires  0 wires, vias or pins of the database are missing from the GDS
         shorts     1307 shorts: VDD to VSS to _000592_ to _003094_, net20992 to tlp_data[379], ...
   OPEN  drc          3 of 23 items passed, 3730 s
         gds/wires  0 wires, vias or pins of the database are missing from the GDS

Compared shape by shape with the GDS of the third pass (top cell, M1 to M7 and V1 to V6), the new GDS has 26
pieces of M2 more, each 6 by 18 nm at one of the joined paths, and nothing less. The DRC markers in the 203
windows are the same as before (58,345, every rule count unchanged), so the restored ends add no violation.

.. list-table::
   :header-rows: 1

   * - Third pass final database
     - GDS before
     - GDS after
   * - joined paths in the stream log
     - 26
     - 0
   * - ``gds/wires`` in DRC and LVS
     - 22 database shapes missing
     - 0
   * - DRC markers judged (203 windows)
     - 58,345
     - 58,345
   * - LVS shorts
     - 1,307
     - 1,307

VDD to VSS
----------

The supply shapes of the database touch nowhere. The rails, straps and via arrays of VDD and VSS, and the
memories' M4 supply pins placed with their orientation, were compared layer by layer (M1 to M9 and V1 to V8): no
VDD shape touches a VSS shape. The cells', taps' and fillers' views are part of the extraction below, which
does not join the supplies either.

The join is made by signal wires that the capped route left short to the grid. The router's own report of the
third pass (``reports/8_route_drc.rpt``) lists 3,165 shorts. In 568 of them a signal wire touches VDD or VSS (287
on M4, 270 on M3, 9 on M6 and 2 cuts on V3), which makes 507 nets. Taken together,
those shorts put VDD, VSS and 929 signal nets into one group. Four nets touch both supplies, for example
``net16359``::

   Short  net:VSS net:net16359  (169.8080, 144.1910) - (169.9120, 144.1930) on Layer M4
   Short  net:VDD net:net16359  (175.4000, 144.4380) - (175.5040, 144.4560) on Layer M4

Both boxes are the M4 enclosures of VIA45 in the grid's M2 to M5 via stacks, where a VSS strap at x = 169.86 um
crosses the rail at y = 144.18 um and a VDD strap at x = 175.45 um crosses the rail at y = 144.45 um. The net's
M4 wires run over those stacks.

To show that nothing else joins the supplies, the final DEF was streamed again without the wires of those 507
nets. On that GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass GDS
     - Without the 507 nets' wires
   * - KLayout net extraction, M1 to M9 and vias, probed on the M9 straps
     - (not run)
     - VDD and VSS separate
   * - ``signoff ... --only lvs`` shorts
     - 1,307, first ``VDD to VSS to _000592_ to _003094_``
     - 1,366, first ``net20992 to tlp_data[379]``, which came second before
   * - ``signoff ... --only lvs`` opens
     - 0
     - 507 (exactly the removed nets)

The short therefore needs no change of the grid, the cells or the stream. It goes with the router shorts when
the route is finished. Note that the M3 pads and M4 enclosures of those stacks, at every rail under every M5
strap, are where nearly all of the capped route's supply shorts lie.

Not run: a finished route, on which the supply short would have to be seen gone.
