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

ECO stage, first round: route
-----------------------------

``make eco`` (from 9_eco_placed.odb, flow/eco_route.tcl at 12 threads) routed the whole repaired block again on
the guides: 26 router iterations to one marker, an M2 short between ``_085790_`` and ``_092717_`` at
(348.8, 124.3) um, in 8,567 s in all (the router 8,269 s, peak 42.2 GB)::

   iterations   markers
   0 to 4       78,590; 25,428; 24,036; 3,349; 1,128
   5 to 9       602; 386; 254; 219; 149
   10 to 14     92; 45; 17; 15; 15
   15 to 25     15; 7; 7; 7; 7; 7; 4; 1; 1; 1; 1

   2,379,450 um of wire, 2,172,170 vias

On its own extraction (``9_eco_after``)::

   slow  setup -55.3 ps (92 endpoints, TNS -0.95 ns), hold +4.5 ps, slew over 320 ps at 17 pins (worst 350 ps),
         0 pins over capacitance
   fast  setup +223.9 ps, hold -24.3 ps (14 endpoints), slew over 320 ps at 5 pins (worst 338 ps)

Setup lost 42 ps from the repair's estimate (-13.0 ps) to the route, and the worst paths are new ones:

- ``u_regs.count_tlp_out[0]`` into ``u_regs.tlp_out_count[27]`` to ``[31]`` (-55.3 to -24.4 ps), the carry of
  the 32-bit TLP counter. Its launch register is clocked 132 ps after the capture registers (the tree stage's
  launch step), and the path holds two hold buffers, ``hold25774`` (39 ps, already in the route)
  and ``hold27367`` (59 ps, from the ECO stage's first round), and a wire buffer whose net loads it with 14.9 fF (52 ps). The repair's estimate read this endpoint at -8.1 ps.
- ``u_credit.limit_data[1]`` into ``u_sched.g_pool[0].g_head[2].holds`` (-48.8 ps), a long logic path with
  three wire buffers.
- ``u_packer.fill_select`` into the FDI output FIFO and output register (-32.8 ps and less), as before the ECO
  stage (-35.5 ps there).

The ECO stage's second round repairs slew and hold only, so these setup misses go through it unchanged.

ECO stage, second round
-----------------------

The same ``make eco`` went on to the second round. Its repair session (387 s) read the first round's route as
above, and repaired slew and hold: 4 slew buffers in 18 nets, 2 cells resized, 70 hold buffers for 96 endpoints,
96 cells added in all and 348 nets changed, so only the wires of 252 routed nets were removed. On estimates for
the changed nets::

   slow  setup -55.3 ps (92 endpoints), hold +5.9 ps, slew over 320 ps at 14 pins (worst 350 ps)
   fast  setup +223.9 ps, hold +5.0 ps, slew over 320 ps at 5 pins (worst 338 ps)

Its route session (4,288 s, peak 43.7 GB) stopped twice on a scan enable pin without an access point (DRT-1231, at
``u_q_p1.hold_data[403]`` and ``u_packer.residue[142]``), each time some 20 minutes in, and routed again without
the wires of that scan enable net (``scan_enable_382``, ``scan_enable_733``). The third start kept the routed
wires of every other net and stalled::

   iterations   markers
   0 to 4       1,583; 632; 587; 527; 527
   5 to 25      527 through iteration 11, then 526 to the end

   526 markers: 231 shorts, 200 end-of-line keep-outs, 49 metal spacings, 24 end-of-line spacings,
   15 cut spacing tables, 7 cut shorts

From the fourth iteration (527) to the last (526) the router cleared one marker, as run G's partial route stalled
(runs/run_g_route.rst); where the markers stand against the new cells was not examined. The picture is the final
database, each 5 um tile holding markers drawn over the faded cells (yellow for one, red for more); they lie
along the spine, most of them at its west end in the ingress region and beside the memory columns::

   make picture PICTURE=10_final MARKS=build/pfb/reports/9_eco2_drc.rpt

.. image:: img/run_l_eco2_markers.png

On its own extraction (``9_eco2_after``)::

   slow  setup -55.1 ps (93 endpoints, TNS -0.95 ns), hold +5.9 ps, slew over 320 ps at 14 pins (worst 350 ps)
   fast  setup +223.8 ps, hold -1.9 ps (3 endpoints), slew over 320 ps at 5 pins (worst 338 ps)

The failing paths after the second round, read by scripts/eco_paths.tcl on 9_eco2 with its SPEF and grouped by
scripts/eco_paths.py against the instance names of 8_route and 9_eco_placed::

   36  u_packer.fill_select -> u_fdi_tx.fifo_data           wire buffers 94 to 177 ps a path
   26  u_packer.fill_select -> u_fdi_tx.fdi_lp_data
   12  g_desc[].u_desc_fifo.head_last_need -> u_sched.grant  wire buffers up to 200 ps
    9  u_regs counters (count_tlp_out, count_tlp_in, count_drop) into their 32-bit counts
    1  u_credit.limit_data -> u_sched.g_pool[0].g_head[2].holds (-48.9 ps, wire buffers 221 ps)
    9  others, one each
   93  paths

   hold buffers of the first round on 11 of them: the 9 counter paths, a CPL VC0 clock gate's enable and an
   ingress input; hold buffers from before the ECO stage on 6; none of the second round

Hold at FF misses at 3 endpoints, the worst ``u_ingress.wr_data_vc0[198]`` into ``u_q_np0.hold_data[198]``
(-1.9 ps), then ``scan_in[0]`` and ``u_q_np1.hold_data[115]`` into ``u_ingress.in_beat`` (-1.2 and -1.0 ps).

So two thirds of the setup misses are the packer's fill select driving the 512-bit FIFO entries across the
east region through long buffered wires, which no ECO round has repaired, and the counters lose to hold
buffers of the first round.

``make final`` then filled and wrote 10_final.odb and streamed the GDS (73 s and 37 s). That database has 526
router markers, so its routing, DRC and LVS would fail, and it is not a hand-off.

Sign-off's timing reading
-------------------------

``signoff run signoff/pfb.toml --only parasitics,slack,clocks,electrical -j 12``, run from the checkout of
093f456 on this final database (its own extraction of the routed wires, both modes, SS, TT and FF)::

   PASS  parasitics   3 of 3 items
   OPEN  slack        33 of 36 items: setup -55.1 ps at SS in func (95 of 51,561 endpoints, -0.958 ns in all,
                      u_regs.count_tlp_out[0] into u_regs.tlp_out_count[27]); hold -1.9 ps at FF in func and
                      shift (2 endpoints, u_ingress.wr_data_vc0[198] into u_q_np0.hold_data[198])
   OPEN  electrical   7 of 13 items: slew over 320 ps at 14 pins at SS, 7 at TT and 5 at FF in both modes
                      (worst 349.5 ps at load_slew14689/A); the other 7 items pass

The sign-off's figures match the flow's report on the stage's own extraction to 0.1 ps. The 526 router markers
are not part of these checks. The clocks check had not ended after 1 h 30 min and was stopped, so the routed port
register skew of run L was not read.

What this decides
-----------------

- Routing only the changed nets of a round does not converge on this block: a second round has to route the
  whole block again (about 2 h 20 min at 12 threads), or remove more than the changed nets' wires. The second
  round's two DRT-1231 stops came on scan enable pins, as run K's did.
- The first round's setup repair on placement estimates does not hold through the route (-13.0 ps estimated,
  -55.3 ps routed), as in run K; the worst endpoint read -8.1 ps on the estimates and -55.3 ps routed, on a path
  that holds two hold buffers (98 ps together) and a wire buffer
  (``wire21709``, 52 ps). Setup needs a repair on routed parasitics whose changes the route keeps, and a
  hold repair that stays off paths within reach of their setup limit on the routed figures.

ECO stage, second round again, on the whole block
-------------------------------------------------

The second round was run again on the first round's route (9_eco) with the stage's changes of 47b7700 (the
repair session) and a route of the whole block: every signal wire removed, setup repaired at every endpoint to a
margin of 10 ps on the routed SPEF, hold to 10 ps with a setup margin of 20 ps, and the slow loads split off.
``make eco`` at 8 threads, the router at 12. The stage's new check of slow loads found, at SS on the routed
parasitics, nine nets with loads over 290 ps and one clock gate::

   net14690   4 loads   memory read data behind wire14690 (BUFx12f), 45 fF of routed wire
   net17602, net17486, net17462, net22516, _017139_, net16125, net16064, net16067   1 to 8 loads each
   u_q_cpl0.u_hold_gate.u_icg_copy3   ICGx1 to ICGx2 (its clock buffer 38 um away)

Its repair session (651 s, peak 8.4 GB)::

   repair_design    13 nets, 4 buffers, 2 cells resized
   setup            -55.3 ps (217 endpoints under the 10 ps margin) to +1.8 ps: 104 cells resized (42 up,
                    62 Vt), 13 buffers, 27 pin swaps
   hold             -24.3 ps (1,153 endpoints under the 10 ps margin) to +10.0 ps; the tool reports 197 hold
                    buffers, and 1,087 cells named hold* were added (counted in the name maps of the two SPEFs)
   1,113 cells added, 94 resized, 4,976 nets changed; the wires of all 164,100 routed signal nets removed

   9_eco2_repaired, changed nets on placement estimates:
   slow  setup +1.8 ps, hold +10.8 ps, slew over 320 ps at 0 pins (worst 284 ps)
   fast  setup +235.3 ps, hold +10.0 ps, slew over 320 ps at 0 pins (worst 270 ps)

Its route session routed the whole block in 20 iterations to 0 markers (router 2 h 8 min, peak 43.6 GB)::

   iterations   markers
   0 to 4       79,884; 25,957; 23,949; 2,723; 1,194
   5 to 9       679; 561; 383; 286; 153
   10 to 14     99; 67; 63; 62; 24
   15 to 19     24; 2; 2; 1; 0

   2,380,583 um of wire, 2,177,629 vias

The session saved 9_eco2.odb, extracted and wrote 9_eco2.spef, and then stopped in its annotation check: 32 loads
of 8 drivers had no parasitics. The buffers of the split had been named ``slow_load<n>`` and their output nets
``slow_load<n>`` as well, with the numbers shifted by one, so eight nets carried the names of instances, and the
SPEF reader took each such net's nodes (``slow_load28449:343``) for pins of the instance of that name. Because the
recipe failed, make deleted 9_eco2.odb (``.DELETE_ON_ERROR``), so the routed database of this round is lost and no
final stage, picture of the route or sign-off check was run on it. The split's nets are now named
``slow_load_net<n>``, and the extraction and report after a route run in a session of their own
(flow/eco_extract.tcl), so that a failure there keeps the routed database. That session, run by
``make build/pfb/9_eco.spef`` on the first round's route (361 s), wrote a SPEF equal byte for byte to the one
that the first round's route session had written (its date line fixed in both), and the same report.

The written SPEF was read against the repair session's database, which holds the same netlist, with the eight
nets renamed in both (``slow_load<n>`` to ``slow_load_net<n>``, by sed in the SPEF's name map and ``dbNet rename``),
and the same report as the stage's (``9_eco2_spef``)::

   slow  setup -41.6 ps (31 endpoints, TNS -0.149 ns), hold +8.2 ps, slew over 320 ps at 0 pins (worst 282 ps),
         0 pins over capacitance
   fast  setup +233.8 ps, hold -3.4 ps (2 endpoints), slew over 320 ps at 0 pins (worst 273 ps)

   setup   u_sched.g_pool[0].g_head[2].holds       -41.6 ps (from the credit limits, -48.9 ps before)
           u_fdi_tx.fifo_data[2115], [3163], ...    -7.2 ps and less, 19 FIFO entries and output register bits
           u_q_p0.g_bank1.u_bank1_hi.u_ram/wd_in    -6.3 ps and less, 7 write data pins of one P VC0 memory
           u_sched.data_check[1]                    -5.5 ps
           u_regs.tlp_in_count[30]                  -4.8 ps
           u_sched.grant[17]                        -0.2 ps
   hold    u_ingress.in_beat[58] (scan input)       -3.4 ps at FF
           u_q_p0.hold_data[21]                     -1.1 ps at FF

The worst path, read on the same SPEF: ``u_credit.limit_data[1]`` (clocked at 789.8 ps) through a BUFx3, two
wire buffers and an INVx3 that drives 19.8 fF (36 ps of wire and 129 ps of slew at the next buffer), then nine
RVT MAJx2 in a chain (45 to 48 ps each, 414 ps in all) and six gates into the pool head's ``holds`` (clocked at
720.9 ps, so the clock takes 68.9 ps from the path), arriving at 1,914.9 ps against 1,873.3 ps required.
The repair on estimates had read this path as met, so it swapped none of the chain's cells to LVT; a third
round reads it on the routed SPEF.
The next path, ``u_packer.fill_select[13]`` into ``u_fdi_tx.fifo_data[2115]``, misses by 7.2 ps. The hold
misses are ``u_q_np1.hold_data[115]`` into the scan input of ``u_ingress.in_beat[58]`` (-3.4 ps) and
``u_ingress.wr_data_vc0[21]`` into ``u_q_p0.hold_data[21]`` (-1.1 ps).

The picture is the repair session's database (9_eco2_placed, the route's placement without its wires and fill),
cells coloured by unit as in run K's pictures:

.. image:: img/run_l_eco2_whole_placed.png

What the whole second round decides
-----------------------------------

- A repair on the routed parasitics holds through a whole route far better than the first round's: setup went
  from -55.3 ps to -41.6 ps with one path below -7.2 ps; of the counters' carries only ``tlp_in_count[30]``
  (-4.8 ps) misses, the packer's fill-select paths are within 7.2 ps, and the misses fell from 92 endpoints to 31. The repair's own figure (+1.8 ps) was still 43 ps too
  good on the one path from the credit limits into the pool head, whose changed nets it read on estimates.
- Splitting the slow loads on the routed parasitics cleared every pin over 320 ps (worst 282 ps at SS), which
  repair_design had left in every round of runs K and L.
- Hold repaired to 10 ps reads -3.4 ps at FF after the route, 13.4 ps lost, against 29.3 ps lost with the
  first round's 5 ps margin.
- The whole route converges as the first round's did (0 markers in 20 iterations, 2 h 8 min).
- What is left for a third round (``make eco`` now runs it, 9_eco3): one setup path of -41.6 ps, about 30
  endpoints within 7.2 ps, and two hold endpoints within 3.4 ps. The second round has to be routed again first,
  since its database was lost.

ECO stage, second round routed again, and the third round
---------------------------------------------------------

``make eco`` at 9334697 on this machine's build cache, where the second round's repair session had been run again
at that commit (9_eco2_placed, the same figures as above). The router at 12 threads took the whole block from the
same start to the same markers in every iteration as before (79,884 at the first, 0 after 20), in 2 h 7 min
(7,636 s for the session, peak 44.2 GB), 2,380,583 um of wire and 2,177,629 vias. Its extraction session
(flow/eco_extract.tcl, 340 s) passed its annotation check, and its report (``9_eco2_after``) equals the one read
above with the nets renamed::

   slow  setup -41.6 ps (31 endpoints, TNS -0.149 ns), hold +8.2 ps, slew over 320 ps at 0 pins (worst 282 ps)
   fast  setup +233.8 ps, hold -3.4 ps (2 endpoints), slew over 320 ps at 0 pins (worst 273 ps)

The third round (``9_eco3_placed``, 468 s, peak 8.4 GB) read that route's SPEF::

   slow loads       0 nets over 290 ps
   repair_design    8 nets, 2 buffers
   setup            -41.6 ps (76 endpoints under the 10 ps margin) to +5.5 ps: 42 cells resized (10 up,
                    32 Vt: the nine MAJx2 of the worst path's chain among them), 6 buffers, 23 pin swaps;
                    u_sched.g_queue[2].piece_later stays under the margin
   hold             205 endpoints under the 10 ps margin, to +10.0 ps at FF: 170 hold buffers
   196 cells added, 42 resized, 1,020 nets changed; the wires of all 165,213 routed signal nets removed

   9_eco3_repaired, changed nets on placement estimates:
   slow  setup +5.5 ps, hold +11.3 ps, slew over 320 ps at 0 pins (worst 282 ps)
   fast  setup +233.8 ps, hold +10.0 ps

Its route session routed the whole block in 26 iterations (2 h 8 min for the router, 8,043 s for the session,
peak 44.4 GB) and ended with one marker::

   iterations   markers
   0 to 4       78,811; 25,567; 24,268; 3,260; 1,310
   5 to 9       732; 514; 449; 243; 214
   10 to 14     92; 68; 55; 50; 43
   15 to 19     32; 32; 32; 26; 17
   20 to 25     17; 1; 1; 1; 1; 1

   2,380,693 um of wire, 2,181,693 vias
   left: Metal Spacing on M4 between VSS and net13615 at (331.81, 115.57) um

Its extraction session (281 s) passed the annotation check and reports (``9_eco3_after``)::

   slow  setup -9.2 ps (4 endpoints, TNS -11.9 ps), hold +12.0 ps, slew over 320 ps at 0 pins (worst 283 ps),
         0 pins over capacitance
   fast  setup +233.9 ps, hold +5.3 ps, slew over 320 ps at 0 pins (worst 274 ps)

   setup   u_read_engine.select_data[290]     -9.2 ps (+14.4 ps on the repair's estimates)
           u_fdi_tx.fifo_data[4049], [2001]   -1.5 and -0.7 ps
           u_fdi_tx.fdi_lp_data[465]          -0.5 ps

The worst path starts at the NP VC1 queue's ``select_ram`` register and runs through 13 buffers and six gates
to the read engine's ``select_data[290]``, with a NAND2x2 that drives 22.1 fF at 169 ps of slew. No cell of it
was resized in the third round and none of its nets changed pins, but ``net7820`` (``wire7820`` into an INVx1)
carries 13.5 fF of routed capacitance against 7.2 fF on the second round's route, so its 23.6 ps from estimate to
route came with the whole route.

``make final`` then filled and wrote 10_final.odb and streamed the GDS (65 s for the final session, 58 s for
the stream). The final database holds the route's one marker, so the sign-off's routing and DRC checks would fail
on it; they were not run on it.

.. image:: img/run_l_eco3_final.png

The picture is that final database, cells coloured by unit as in run K's pictures.

``signoff run signoff/pfb.toml --only parasitics,slack,electrical -j 12`` on that final database (the flow of
9334697, run from the checkout of fb38b97's parent; its own extraction of the routed wires, both modes, SS, TT and
FF, 29 min)::

   PASS  parasitics   3 of 3 items
   OPEN  slack        35 of 36 items: setup -9.2 ps at SS in func (4 of 51,561 endpoints, -11.9 ps in all,
                      u_q_np1.select_ram into u_read_engine.select_data[290]); hold +5.3 ps at worst
   FAIL  electrical   13 of 14 items: every slew, capacitance and fanout item passes in both modes at every
                      corner, and the check fails only on its pending row, which is now removed

The sign-off's figures match the flow's report to 0.1 ps. Its routing, DRC and LVS checks were not run on this
database, which holds the route's one marker.

Where the second round's estimate went wrong
--------------------------------------------

The second round's repair read the pool head's ``holds`` at +14.0 ps, and its route at -41.6 ps: the arrival
grew by 57 ps while the required time stayed within 2 ps. None of the path's nets changed pins in that round,
and their routed capacitance changed little between the two rounds' SPEFs (the INVx3's net 19.4 and 18.2 fF,
``wire14179``'s output 6.4 and 5.0 fF). The round had resized one cell on the path, ``wire14179`` (BUFx3 to
BUFx4f, LVT), which the INVx3 drives. A resize marks the cell's nets as changed, and with an estimate source set
the repair then times them on placement estimates. The INVx3's routed wire gives 36 ps of wire delay and 129 ps of
slew at the buffer; timed as a short wire, that stage would account for about the 57 ps. This is reasoned from
the routed figures: the repair's own timing of that net was not read.

Two probes on the second round's route (9_eco2 with its SPEF, OpenROAD at 4 threads beside the third round's
repair; scripts not kept in the flow) showed what keeps a resized net's parasitics:

- ``replace_cell`` on ``wire14179`` (BUFx4f to BUFx6f) with no estimate source set: the path gained 5.0 ps, and
  the count of drivers without parasitics stayed at 1,368 (the clock tree's dummy loads and unused inputs), so
  the INVx3's net kept its routed wire.
- ``repair_timing -setup`` by sizing alone (``-skip_buffering -skip_buffer_removal -skip_gate_cloning
  -skip_pin_swap``, margin 10 ps), after ``global_route -start_incremental`` and with no estimate source set:
  setup from -41.6 to -4.2 ps at SS (3 endpoints), 61 cells resized (24 up, 37 Vt), the same 1,368 drivers
  without parasitics, and the INVx3's net still 19.9 fF with 66 ps of slew. Without the incremental global
  route started, the same command crashed (signal 11 in ``GlobalRouter::addDirtyNet``).

Between the first and the second round's whole routes, the nets whose pins did not change kept their routed
capacitance in the middle half of them within 0.95 to 1.05 times the first, but one net in twenty gained more
than 24% and one in a hundred more than 57% (162,949 nets compared by their SPEFs' total capacitance), so a
whole route moves some paths by itself, whatever the repair before it.

What the third round decides
----------------------------

- A round of repair on the routed parasitics with the whole block routed again converges: setup went from
  -55.3 ps (first round) to -41.6 ps (second) to -9.2 ps (third, 4 endpoints, TNS -11.9 ps), hold at FF from
  -24.3 to -3.4 to +5.3 ps, and no pin is over 320 ps of slew after the second and third rounds.
- The third round's misses are small, and its worst came with the route rather than with the repair. A further
  round should resize first on the routed parasitics, before any estimate source is set, so that the nets it
  resizes keep their routed wires, then repair what is left on estimates; the sizing's margin should cover the
  whole route's spread (23.6 ps on this round's worst endpoint). The fourth round below does so.
- The whole route ended with one marker (an M4 spacing to VSS) where the second round's ended with none; a
  metal-only repair of that net on the routed database, or the next round's route, has to clear it.

ECO stage, fourth round: repair session only
--------------------------------------------

``make eco`` now runs a fourth round on the third round's route (9_eco4), with ``ECO_SIZE_FIRST=1``: before any
estimate source is set, flow/eco.tcl repairs setup by sizing alone on the routed parasitics to a margin of
25 ps, the whole route's spread seen on the third round's worst endpoint, and only then splits slow loads,
repairs slew, repairs the rest of setup on estimates to 10 ps and hold to 10 ps. Its repair session
(``make build/pfb/9_eco4_placed.odb`` at the flow of this record's commit, 440 s, peak 8.5 GB) read::

   sizing on the routed SPEF   -9.2 ps (4 endpoints) to +6.9 ps at SS: 158 cells resized (80 up, 78 Vt),
                               13 endpoints left under the 25 ps margin; hold at FF from +5.3 to -14.3 ps
                               (8 endpoints), paths made faster by the resizes
   repair_design               7 nets, 1 buffer
   setup on estimates          +6.9 to +10.6 ps, one pin swap
   hold                        56 hold buffers, to +10.0 ps at FF
   65 cells added, 146 resized, 647 nets changed; the wires of all 165,042 routed signal nets removed

   9_eco4_repaired:
   slow  setup +10.6 ps, hold +12.0 ps, slew over 320 ps at 0 pins (worst 283 ps)
   fast  setup +229.8 ps, hold +10.0 ps

Its route (about 2 h 10 min at 12 threads) has not been run. Since 7caeaa5 ``make final`` reads the closing stages
below, and this round runs only with ``CLOSE_IN=9_eco4``.

Closing stages
--------------

``make close`` (7caeaa5) follows the round that ``CLOSE_IN`` names, the third by default, without routing the block
again:

- flow/eco_metal.tcl (9_metal) reads the router's marker report of that round, removes the wires of each signal
  net that a marker names, and lets the router take those nets again with every other wire and cell kept; a round
  without markers goes through unchanged.
- flow/eco_vt.tcl (9_vt) swaps cells from RVT to LVT for setup at SS on the routed parasitics, to a margin of 2 ps.
  An RVT cell and its LVT twin differ in the kit's LEF only in the threshold layers of their blockages, so a swap
  moves no cell and no wire, the routed parasitics stay valid, and the spread of a whole route does not apply. The
  stage stops unless every change is such a swap, and takes a swap back to RVT where a hold miss at SS or FF runs
  through it.
- Each is read on an extraction of its own (flow/eco_extract.tcl), and ``make final`` reads 9_vt.

A probe of the swap alone on run L's placed database (5_place, placement estimates, OpenROAD at 4 threads, margin
40 ps) moved setup at SS from +0.8 to +9.7 ps with 450 swaps and no other change, and stopped there. With the
resizer's last gasp phase left on, the same command also sized 74 cells up and 6 to cells of the same footprint
beside its 1,421 swaps (that first probe timed the unbuilt tree as propagated, so its slacks are not read), so the
stage skips that phase. Neither stage has run on a routed database yet.

Rebuild on a new machine
------------------------

Run L's build folder, with every database named above, was lost with the machine that held it. ``make route`` at
7caeaa5, whose RTL and stages up to the route equal 9334697's, rebuilt it from the committed files on a new machine
of the same kind (15 cores, 47 GB), at 8 threads and the router at 12::

   stage      run L                                         rebuild
   1_synth    128,345 cells                                 the same (249 s)
   4_gpl      -454.3 ps                                     the same (649 s)
   5_place    +0.8 ps, 146,371 cells                        the same (181 s)
   6_cts      -4.0 ps (TNS -26.8 ps), 157,767 cells,        the same (3,803 s, against 2,375 s)
              3,117 hold cells, memory hold +135.8 and
              +35.3 ps at SS and FF
   7_grt      -5.6 ps (TNS -11.1 ps), 157,842 cells         the same (2,089 s, against 1,160 s; a CI run shared
                                                            the machine for 30 minutes of it)
   8_route    markers after iterations 0 to 10:             77,525; 26,152; 24,319; 3,428; 1,075; 539; 396;
              77,825; 25,869; 23,964; 3,076; 1,273; 651;    329; 247; 225; 143, after 3 h 35 min; stopped
              564; 504; 339; 212; 152, and 1 after 26       with the session that ran it

Every stage up to the global route repeats run L exactly, on a machine that took 1.6 times as long for the tree
stage. The router at the same thread count does not: its first iteration ends with 300 markers fewer than run L's,
so the route and every ECO round after it are new, and run L's figures after the global route (the route, the
three ECO rounds and their sign-off reading) stand as the record of the earlier machine's build, not of one that
exists. The first eleven iterations took 3 h 35 min here, against 2 h 3 min for run L's whole route of 26, so a whole
route on this machine takes over 3 h 35 min, and the ECO stage's three rounds would take about three such routes.

Not run
-------

The views and the whole sign-off were not run on run L. The final database of the partial second round had 526
router markers, and the third round's final database held one marker and missed setup by 9.2 ps at SS; neither
exists any more. The probes' scripts are not part of the flow.
