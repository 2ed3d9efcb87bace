Runs I and J: the clock tree balanced by unit, launch registers on earlier taps
==============================================================================

Runs I and J take commit 60c1cd4's RTL (the late beat count select of the ingress decode, DR-42) through the
stages of this commit. Synthesis to placement ran by make at 8 threads; the tree stage and the global route of
run J ran as commands with make's settings (the tree at 6 threads, beside run I's global route; the global route
at 8), and its detailed route by ``make route`` at 8 threads on those databases. The flow/cts.tcl of run J
differs from this commit's only in the wording of one comment.

Cause
-----

Run H's routed layout (runs/run_h.rst) missed setup by 108.0 ps at SS, and every one of the twenty worst paths
started at ``u_read_engine.room``: its clock arrived at 797 ps at SS, near the late end of a tree whose registers
spread over 245 ps, and the memory address pins and queue gate enables at the far end of the die clocked at 474
to 550 ps. Three things were read from run H's databases:

- The memories led the register mean by 151 to 228 ps at SS (73 to 123 ps at FF), inside the tree stage's 70 to
  130 ps window at FF, and every path into a memory input pays that lead in setup.
- On the new RTL's tree the registers of the read engine, the CPL shaping and the scheduler clocked at a median
  113 to 116 ps after the register mean at SS, those of the credit unit 90 ps after it; the read engine's unit
  gate hung below a chain of six delay buffers that the tree builder had put in to balance it.
- A single register such as ``room`` sits in a group of 24 behind one buffer and follows its group's tap.

Changes (flow/cts.tcl)
----------------------

- Memory lead window 70 to 100 ps at FF (was 70 to 130 ps).
- Registers that launch setup misses: each register that starts a path missing by more than 5 ps after the
  tree, whose own data input spares the time, gets a buffer of its own fed from a net further up its clock path,
  by up to the miss plus 20 ps and never earlier than 60 ps before the register mean. A first version placed that
  buffer beside the register (run I's first attempt, stopped): the long wire then hung on the tapped net, and its
  other loads came later, up to 160 ps (``u_read_engine.owed[44]`` from 829.7 to 989.8 ps at SS). The buffer now
  stands beside the driver of the tapped net, and a tap that does not bring its register at least 10 ps earlier
  is taken back.
- Unit gates balanced on their registers (run J only): each unit gate whose registers' median latency lies more
  than 30 ps off the register mean at SS is fed from a net further up its clock path, through a buffer beside
  that net's driver, or gets a delay buffer in front when early; outer unit gates first, a round at a time.

Figures
-------

Placement (make, 8 threads; the same databases for both runs)::

   synth 111 s, floorplan 21 s, pdn 17 s, gpl 352 s, place 109 s; 5_place 49% utilization

Run I, with the memory window and the launch step, without the unit step (make at 8 threads)::

   cts   1,816 s   6_cts -15.4 ps (TNS -1.00 ns), 147,704 cells, 7,738 hold cells
                   34 launch registers on earlier taps, 5 taken back
                   register latency at SS 565.4 to 881.4 ps, mean 687.9, skew 316.0 ps (FF 162.2 ps)
                   memory lead 78.1 to 101.3 ps at FF, 148.8 to 210.9 ps at SS
                   port registers -28.6 to +95.2 ps off the clk register mean at SS, 1 over 58.8 ps
   grt   1,182 s   overflow 0; -160.6 ps before the stage's repair, 7_grt -44.0 ps (TNS -9.34 ns),
                   147,803 cells; worst paths from tlp_valid to u_ingress.in_beat

Run J, with all three changes::

   cts   1,844 s (6 threads)   6_cts -0.7 ps (TNS -1.1 ps), 143,426 cells, 3,550 hold cells
                   unit step: 9 unit gates on earlier taps (read engine, CPL shaping and scheduler 4 levels up,
                   credit 5), 6 delay buffers, 17 moves; register skew at SS from 227.9 to 157.0 ps at that point
                   32 launch registers on earlier taps, 8 taken back
                   register latency at SS 611.6 to 752.3 ps, mean 700.5, skew 140.7 ps (FF 108.9 ps)
                   memory lead 83.6 to 98.7 ps at FF, 139.1 to 216.8 ps at SS; worst hold slack at the memory
                   inputs +119.9 ps at SS, +40.8 ps at FF, no hold cell on a memory input
                   port registers -23.8 to +29.9 ps off the clk register mean at SS, 0 over 58.8 ps
   grt   about 940 s (8 threads)   overflow 0; -129.2 ps before the stage's repair, -36.6 ps after its first
                   round, 7_grt -0.4 ps (TNS -0.5 ps), 143,492 cells

Against run H (7_grt -89.5 ps, TNS -7.25 ns, skew 245.5 ps at SS, 3,554 hold cells), run J meets the issue's
bar for the global route (setup within 5% of the period, 58.8 ps) with 89 ps to spare, with the same number of
hold cells and the register skew at SS cut by 105 ps. Run I, with the launch step and without the unit step,
ended the tree with the registers spread over 316 ps at SS and 7,738 hold cells.

Route
-----

``make route`` at 8 threads on run J's global route ran all 25 router iterations (8,895 s, 2 h 28 min, peak
39.2 GB)::

   iterations   markers
   0 to 4       65,627; 18,828; 17,634; 1,997; 724
   5 to 9       468; 337; 265; 229; 199
   10 to 14     52; 15; 13; 13; 3
   15 to 19     3; 2; 2; 1; 1
   20 to 24     1 each

   2,217,328 um of wire, 1,917,250 vias; antenna check 0 nets, 0 pins

The one marker left is a short on M2 at x 310.3, y 127.1 um between nets ``_069886_`` and ``net15484``. After
the sixth iteration 446 of the 468 markers lay between x 290 and 320 um and y 120 and 150 um (all 468: 207 on M2, 131
on M3, 79 on M4), at the west edge of the FDI output region, where run H's route had converged by its eighth
iteration. Why the router gathered there in this run was not examined. The picture (runs/img/run_j_route.png)
is 8_route.odb, cells coloured by unit.

ECO stage, repair session
-------------------------

``make build/pfb/9_eco_placed.odb`` at 8 threads (extraction 102 s, repair session 612 s, peak 6.6 GB) read the
route before any repair (``9_eco_before``) and after its repairs, with the changed nets on placement estimates
(``9_eco_repaired``)::

   before  slow  setup -82.5 ps (590 endpoints, TNS -16.2 ns), hold -120.1 ps (323 endpoints),
                 slew over 320 ps at 94 pins (worst 693 ps)
           fast  setup +255.9 ps, hold -79.7 ps (524 endpoints), slew over 320 ps at 48 pins (worst 725 ps)
   repairs       38 tie cells; 55 slew buffers in 93 nets, 33 resized; setup: 293 cells resized (251 of them
                 RVT to LVT, 42 upsized), 6 pin swaps, no buffer; 366 hold buffers (961 endpoints within the
                 5 ps margin); in all 1,955 cells added, 318 resized, 1 removed; 7,175 nets changed, every
                 signal wire removed (147,977 nets)
   after   slow  setup 0.0 ps (0 endpoints), hold +5.1 ps, slew over 320 ps at 14 pins (worst 407 ps)
           fast  setup +255.9 ps, hold +5.0 ps, slew over 320 ps at 10 pins (worst 391 ps)

Against run H's route (setup -118.9 ps at 914 endpoints before the stage, -137.7 ps after its repairs on
estimates), setup on the routed parasitics starts 36 ps better and the repair closes it on the stage's own
figures, while hold starts worse (-120.1 ps at SS and -79.7 ps at FF against -68.6 and -42.6 ps). From -0.4 ps at
global route, setup fell by 82 ps with the route. The worst routed path before the repair ran from
``u_packer.fill_select[8]`` through four BUFx2 repeaters with 79 to 186 ps of slew to
``u_fdi_tx.fdi_lp_data[71]``, and the packer's unit gate took its clock through its new tap buffer
``unit_clock_5``, a BUFx4 whose routed output wire reached the gate with 130 ps of slew.

The route session of the stage (``9_eco``, the whole block routed again on the guides, about 1 h 40 min by run
H) was not started, since it could not end before this commit; the figures after repair rest on placement
estimates for the 7,175 changed nets and on the route's extracted parasitics for the rest, not on a new route
(run H's moved by up to 29.7 ps of setup between the two).

A second round of the ECO stage
-------------------------------

The ECO stage now takes a second round (``9_eco2``) on the first round's route and SPEF, with slew and hold
repair only, and sends only the changed nets' wires back to the router when they are 1,000 or fewer. On run H's
routed result (``9_eco``) a trial of that round's repair session found 26 slew misses (4 buffers) and 162 hold
endpoints within its 5 ps margin (155 hold buffers): 675 nets changed and 507 wires removed, against 1,541 nets
when it also repaired setup, which moved its own setup figure from -108.0 to -132.6 ps on estimates. The trial's
route session ran the router's first iteration over the whole die at 38 GB with 4 threads and was 60% through
after 20 minutes when it was stopped, to keep the memory for run J; how the partial route converges, and its
time, are not known.

Not run, and left open
----------------------

- Run J's tree was built at 6 threads and its global route run as a command, not by make at 8 threads; a whole
  run by make repeats them.
- Clock slew at the register pins at TT and the idle ratio on the placed tree were not read on run J.
- The ECO stage's route session, the second round, the final stage and the sign-off were not run on run J.
- The tap buffers of the unit and launch steps are BUFx4 cells that drive a long wire from beside the tapped
  net's driver; on the routed parasitics the packer's reaches its unit gate with 130 ps of slew. A stronger
  buffer there is not yet tried.
