Run H: the ungated ingress input register routed, and the ECO stage routed whole
================================================================================

Run H is commit 7b11157's design and stages built by make at 8 threads: run G's flow with the ingress input
register kept on the ungated tree (4a5a0f0). Its ECO stage is that of 7c3b07d, which removes every signal wire
after the repairs and routes the block again on the guides, run directly with the same settings as make (the
branch had moved on to the late beat count select of the ingress decode, which run H does not have).

Build
-----

Synthesis to the tree repeat the probe of run G's record exactly at 8 threads (the probe placed at 4)::

   stage       time      figures
   synth        112 s
   gpl          302 s    4_gpl -246.8 ps, TNS -20.92 ns, 132,653 cells
   place         91 s    5_place +0.4 ps
   cts        1,314 s    6_cts -67.5 ps, TNS -8.51 ns, 143,998 cells, 3,554 hold cells; port registers
                         -28.0 to +26.5 ps off the clk register mean at SS (0 over 58.8 ps); memory lead
                         73.5 to 122.9 ps at FF, 151.1 to 227.5 ps at SS
   grt        1,156 s    overflow 0; 7_grt -89.5 ps, TNS -7.25 ns (-241.1 ps before the stage's two repair
                         rounds), 144,039 cells

The global route overflows nowhere, for the first time on this floorplan (run G: 3). Its setup repair stopped on
the paths from ``u_read_engine.room`` to the NP VC1 and CPL VC1 memories and their gate enables.

Route
-----

``make route`` ended with no marker after eight router iterations::

   iteration   markers
   0            63,294
   1            17,799
   2            15,137
   3               782
   4                56
   5 and 6          21
   7                 0

   route stage 6,479 s (1 h 40 min of router iterations), peak 39.6 GB; 2,206,224 um of wire, 1,918,100 vias;
   antenna check 0 nets, 0 pins

The picture (runs/img/run_h_route.png) is 8_route.odb, cells coloured by unit.

ECO stage
---------

The repair session (flow/eco.tcl, 519 s, after the extraction in 94 s) read the route before any repair
(``9_eco_before``) and after its repairs, with the changed nets on placement estimates (``9_eco_repaired``)::

   before  slow  setup -118.9 ps (914 endpoints, TNS -24.2 ns), hold -68.6 ps (159 endpoints),
                 slew over 320 ps at 70 pins (worst 692 ps)
           fast  setup +240.2 ps, hold -42.6 ps (319 endpoints), slew over 320 ps at 37 pins (worst 727 ps)
   repairs       39 cells resized, 14 buffers, 15 pin swaps, 1 clone for setup; 418 hold buffers
                 in all 1,030 cells added, 43 resized, 1 removed; 4,835 nets changed; every signal wire removed
   after   slow  setup -137.7 ps (902 endpoints, TNS -33.7 ns), hold +5.0 ps, slew over 320 ps at 15 pins
           fast  setup +226.9 ps, hold +5.0 ps, slew over 320 ps at 7 pins

Hold on the routed parasitics is far better than run G's (-148.1 ps at SS, -76.6 ps at FF): 418 hold buffers
against 627. Setup got worse through the repair on the stage's own figures. All twenty worst paths start at
``u_read_engine.room`` (placed at x 304, y 160 um) and cross the die to the NP VC1 memories in the south-west
corner (x 2, y 2) and the CPL VC1 and P VC1 memories and gate enables, through about 350 ps of wire buffers. The
register's clock arrives at 797 ps at SS, near the late end of the tree's 572 to 818 ps (mean 701 ps), and the
memories' at 474 to 550 ps, so the path loses about 280 ps of the 1,176 ps cycle to skew before any logic. Each
net that the repair touches leaves its extracted parasitics for placement estimates, which read these long nets
slower, so the repair could only move the worst endpoint from bit 3 to bit 2 of the address.

The route session (flow/eco_route.tcl, 6,325 s) routed the repaired block from its guides, as the route stage
does, and converged::

   iteration   markers
   0            64,071
   1            17,534
   2            15,001
   3               762
   4                58
   5                20
   6 and 7          16
   8                 0

   1 h 36 min of router iterations, peak 39.6 GB; 2,209,488 um of wire, 1,926,121 vias

After fill and its own extraction (``9_eco_after``), on a legal routed layout::

   slow  setup -108.0 ps (1,208 endpoints, TNS -33.6 ns), hold -10.8 ps (6 endpoints),
         slew over 320 ps at 16 pins (worst 432 ps), 0 over capacitance
   fast  setup +225.2 ps, hold -2.6 ps (5 endpoints), slew over 320 ps at 7 pins (worst 402 ps)

Against the route before the stage, hold goes from -68.6 to -10.8 ps at SS and from -42.6 to -2.6 ps at FF,
slew over 320 ps from 70 to 16 pins, and setup from -118.9 to -108.0 ps, still on the twenty paths from
``u_read_engine.room`` (NP VC1, CPL VC1 and P VC1 memory addresses and the P VC1 gate enable). The whole route
takes 1 h 36 min beside the 1 h 40 min of the route stage, against 1 h 33 min for run G's stalled route of the
changed nets, and the repair and route sessions fit the machine's 47 GB one after the other. Hold moved by up to
15.8 ps and setup by 29.7 ps between the repair's estimates and the new route, so a second round of the stage
would start from a few misses and take another whole route.

Not run, and left open
----------------------

- The final stage, the views and the sign-off were not run on 9_eco. Hold (-10.8 ps at SS, 6 endpoints), slew
  (16 pins over 320 ps) and setup (-108.0 ps) miss on it.
- The setup cause is the clock, not the logic: the registers of the tree spread over 245 ps at SS and the
  memories lead their mean by 151 to 228 ps at SS (73 to 123 ps at FF, inside the tree stage's 70 to 130 ps
  window). Neither was narrowed in this run.
- The ECO and route sessions were run as commands with make's settings and not by ``make eco``, because the branch
  had moved past run H's RTL; their logs are build/pfb/logs/eco.log and eco_route.log.
