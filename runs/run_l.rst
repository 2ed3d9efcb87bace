Run L: the count of free places and the merged-pair cut, with the scaled estimates
==================================================================================

Run L takes the RTL of commit 53cb459 (DR-53 and DR-54, runs/flit_gaps.rst), which later commits leave
unchanged, through the stages of b20a181, whose only change from run K's is the estimate of the signal wire
capacitance at 1.15 times the kit's values (runs/estimates.rst). It was built by ``make place`` and
``make groute`` at 8 threads over run K's build folder, every stage redone since the RTL and flow/setup.tcl
changed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run K (c0f43f2, kit's estimates)
     - Run L (53cb459, scaled estimates)
   * - Synthesized cells
     - 123,472
     - 128,345
   * - 4_gpl setup at SS (before placement repair)
     -
     - -454.3 ps
   * - 5_place setup at SS, cells
     - +3.3 ps, 138,137
     - +0.8 ps, 146,371
   * - Register skew after the tree, SS and FF
     - 173.3 ps, 105.5 ps
     - 169.8 ps, 84.3 ps
   * - Memory lead at FF
     - 71.9 to 98.8 ps
     - 71.5 to 99.1 ps
   * - Port registers off the ``clk`` mean at SS
     - -27.2 to +28.3 ps, 0 over
     - -29.2 to +28.7 ps, 0 over (113 over before the port step)
   * - Hold cells at the tree
     - 4,479
     - 3,117
   * - 6_cts setup at SS, cells
     - -0.4 ps (TNS -0.5 ps), 150,290
     - -4.0 ps (TNS -26.8 ps), 157,767
   * - Global route overflow
     - 0
     - 0
   * - 7_grt setup at SS before and after the stage's repair
     - -89.2 ps, -3.2 ps (TNS -7.0 ps)
     - -140.9 ps, -5.6 ps (TNS -11.1 ps)
   * - Cells at 7_grt
     - 150,312
     - 157,842

The tree stage took 2,375 s and the global route 1,160 s. On the scaled estimates the global route stage's
repair starts from -140.9 ps (829 endpoints, led by ``u_sched.data_check[10]``) and ends at -5.6 ps with 3
endpoints under zero: ``u_ingress.room[2]`` (-5.6 ps), ``u_regs.tlp_in_count[30]`` (-5.3 ps) and a CPL VC0
memory's address (-0.2 ps). The launch step of the tree stage moved ``u_regs.map_applied[7]`` from 765.9 to
726.8 ps at SS, 3 levels up, and ``map_applied[6]`` from 766.0 to 755.1 ps. The cells grow by 7,530 over run K
at global route, 4,873 of them from synthesis and the rest from the repairs that the scaled estimates ask for.

The picture is 7_grt.odb, cells coloured by unit as in run K's pictures.

.. image:: img/run_l_grt.png

Route
-----

``make route`` at 12 threads ended after 26 router iterations with one marker, a metal spacing on M3 between
``net13994`` and VSS at (331.9, 119.9) um (7,407 s, 2 h 3 min, peak 43.0 GB; run K: 0 markers after 14
iterations in 1 h 32 min)::

   iterations   markers
   0 to 4       77,825; 25,869; 23,964; 3,076; 1,273
   5 to 9       651; 564; 504; 339; 212
   10 to 14     152; 107; 39; 16; 16
   15 to 25     16; 3; 3; 3; 2; 2; 1; 1; 1; 1; 1

   2,372,877 um of wire, 2,157,351 vias; antenna check 0 nets, 0 pins

The ECO stage routes the whole block again, so the marker is judged on its route. The routed database's picture
is the global route one, since the route moves no cell.

Routed parasitics
-----------------

The ECO stage's repair session (``make build/pfb/9_eco_placed.odb``, extraction 112 s) read the route before
any repair (``9_eco_before``)::

   slow  setup -35.5 ps (158 endpoints, TNS -1.86 ns), hold -108.2 ps (202 endpoints),
         slew over 320 ps at 87 pins (worst 1,172 ps), 0 pins over capacitance
   fast  setup +219.5 ps, hold -85.3 ps (798 endpoints), slew over 320 ps at 42 pins (worst 1,211 ps)

From -5.6 ps at global route, setup fell by 30 ps with the route, against 75 ps in run K on the kit's
estimates (-3.2 to -78.1 ps), and the failing endpoints fell from 850 to 158. The worst paths now run from the
packer's fill select (``u_packer.fill_select[7]``) into the FDI output FIFO entries (``fifo_data[3140]``
-35.5 ps, ``fifo_data[2116]`` -35.1 ps) and the output register (``fdi_lp_data[416]`` -32.2 ps). The register
block's applied VC map, run K's worst launcher, is no longer among them.

Its repairs (548 s, peak 7.2 GB), with the changed nets on placement estimates (``9_eco_repaired``)::

   repairs       39 tie cells; 61 slew buffers in 64 nets, 28 resized; setup: 60 cells resized (37 of them RVT to LVT,
                 23 upsized), 5 pin swaps; 676 hold buffers; in all 1,855 cells added, 82 resized, 2 removed;
                 5,702 nets changed, every signal wire removed (162,245 nets)
   after   slow  setup -13.0 ps (11 endpoints, TNS -50.3 ps), hold +5.2 ps, slew over 320 ps at 12 pins
                 (worst 346 ps)
           fast  setup +228.9 ps, hold +5.0 ps, slew over 320 ps at 4 pins (worst 335 ps)

Run K's repair reached -32.5 ps on estimates and lost it with its new route (-74.7 ps). Whether run L's figure
holds through its new route is read on the stage's route session, which ``make eco`` runs from this database
(9_eco_placed.odb, 159,695 cells).

Not run
-------

The ECO stage's route session, the second round, the final stage, the views and the whole sign-off were not run
on run L.
