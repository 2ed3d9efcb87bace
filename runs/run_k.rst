Run K: the RTL of the port fault mends through the route and the ECO stage
==========================================================================

Run K takes commit c0f43f2's RTL, with the mends of DR-44 to DR-50 (runs/port_faults.rst), through the stages
of 8e5c5f5, unchanged, by ``make groute`` at 8 threads from an empty build on a new machine. A probe before it
took commit 336fdcf, which had the split-piece supply but not yet the merge fit, the read room inside a unit or
the drain mark fix, through the same stages; the probe was not routed.

Run K was built twice from an empty build. The figures below come from the first; the second, on another machine
from commit dfd7be8 (the same RTL and stages) by ``make groute`` at 8 threads, gave the same figures to the last
digit (123,472 synthesized cells, 5_place +3.3 ps with 138,137 cells, 6_cts -0.4 ps with
150,290 cells, 7_grt -3.2 ps with 150,312 cells and overflow 0; tree 2,149 s and global route 885 s). The
second build was then routed by ``make route`` and taken through the ECO stage by ``make eco``, with the
router at 12 threads (``ROUTE_THREADS``, commit 05dce2c).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Run J (RTL 60c1cd4)
     - Probe (336fdcf)
     - Run K (c0f43f2)
   * - Synthesized cells
     - 117,742 (335f58e)
     - 123,830
     - 123,472
   * - 5_place setup at SS, cells
     - (runs/run_j.rst)
     - -0.3 ps, 138,313
     - +3.3 ps, 138,137
   * - Register skew after the tree, SS and FF
     - 140.7 ps, 108.9 ps
     - 229.6 ps, 113.6 ps
     - 173.3 ps, 105.5 ps
   * - Memory lead at FF
     - 83.6 to 98.7 ps
     - 72.5 to 98.5 ps
     - 71.9 to 98.8 ps
   * - Port registers off the ``clk`` mean at SS
     - -23.8 to +29.9 ps, 0 over
     - 0 over
     - -27.2 to +28.3 ps, 0 over
   * - Hold cells at the tree
     - 3,550
     - 2,658
     - 4,479
   * - 6_cts setup at SS
     - -0.7 ps (TNS -1.1 ps)
     - -27.8 ps (TNS -0.20 ns)
     - -0.4 ps (TNS -0.5 ps)
   * - Global route overflow
     - 0
     - 0
     - 0
   * - 7_grt setup at SS before and after the stage's repair
     - -129.2 ps, -0.4 ps
     - -64.6 ps, -40.3 ps (TNS -0.50 ns)
     - -89.2 ps, -3.2 ps (TNS -7.0 ps)
   * - Cells at 7_grt
     - 143,492
     - 148,807
     - 150,312

The tree stage took 2,417 s and the global route 926 s. Run K's global route keeps overflow at 0 and its setup
within 3.2 ps of the period after the stage's repair (10 endpoints), well inside the 5% that the stage is judged
by. Before the repair its worst path ends at a CPL VC0 memory's write data (``u_q_cpl0`` bank 1, ``wd_in[18]``),
and after it at ``u_ingress.room[3]``, whose free-beat count now adds the beats that each split piece gives back.

.. image:: img/run_k_grt.png

What the probe showed
---------------------

- The NP bits of ``tlp_room`` now take the drain term through a few gates, and on the probe's global route
  ``tlp_room[1]`` was the worst path before repair (-64.6 ps). The repair closed it there, and run K's worst
  paths before repair lie elsewhere, but the path has less room than the other ``tlp_room`` bits.
- The probe's tree ended 27.8 ps short and its global route 40.3 ps short, from ``u_credit.added_data`` clocked
  at 923.9 ps at SS on global-route parasitics, behind a chain of four delay buffers and the credit unit's gate,
  whose clock output ran at 132.7 ps of slew. Run K's tree ends at -0.4 ps and its global route at -3.2 ps;
  whether that gate and chain are still late there was not read.
- The skew after the tree rose by 53 ps in the probe (169.4 to 222.3 ps at SS) in the step that hangs the
  memories on the tree, where 85 taps moved up a level and 30 delay buffers went in front of memories. Run K
  shows the same step (170.9 to 222.9 ps) and the launch step brings it back to 173.3 ps.

Route
-----

``make route`` at 12 threads on run K's global route ended with 0 router markers after 14 iterations (5,510 s,
1 h 32 min, peak 42.6 GB; run J took 2 h 28 min at 8 threads at 39.2 GB and ended with one marker after 25)::

   iterations   markers
   0 to 4       72,375; 22,250; 20,807; 1,999; 560
   5 to 9       200; 99; 42; 25; 25
   10 to 13     17; 16; 16; 0

   2,305,335 um of wire, 2,039,813 vias; antenna check 0 nets, 0 pins

The picture is 8_route.odb, cells coloured by unit.

.. image:: img/run_k_route.png

ECO stage, repair session
-------------------------

``make eco`` (extraction 93 s, repair session 522 s, peak 6.8 GB) read the route before any repair
(``9_eco_before``) and after the repairs, with the changed nets on placement estimates (``9_eco_repaired``)::

   before  slow  setup -78.1 ps (850 endpoints, TNS -20.6 ns), hold -75.3 ps (244 endpoints),
                 slew over 320 ps at 74 pins (worst 1,058 ps)
           fast  setup +249.4 ps, hold -105.4 ps (1,005 endpoints), slew over 320 ps at 47 pins (worst 1,100 ps)
   repairs       39 tie cells; 49 slew buffers in 96 nets, 31 resized; setup: 417 cells resized (370 of them
                 RVT to LVT, 47 upsized), 23 pin swaps, 9 buffers; 1,131 hold buffers (1,375 endpoints within the
                 5 ps margin); in all 1,787 cells added, 430 resized, 1 removed; 6,875 nets changed, every signal
                 wire removed (154,836 nets)
   after   slow  setup -32.5 ps (37 endpoints, TNS -0.24 ns), hold +6.8 ps, slew over 320 ps at 8 pins
                 (worst 407 ps)
           fast  setup +246.5 ps, hold +5.0 ps, slew over 320 ps at 8 pins (worst 401 ps)

From -3.2 ps at global route, setup fell by 75 ps with the route, about as in run J (82 ps). The worst routed
path before the repair runs from the CPL VC0 hold register ``u_q_cpl0.hold_addr[0]``, clocked at 787 ps at SS
behind the queue and hold gates, through a NOR2 select and eight repeaters to the write data of a CPL VC0 memory
(``wd_in[18]``), whose clock arrives at 465 ps. The setup repair, which works on the worst tenth of the
endpoints (``-repair_tns 10``), stopped at -32.5 ps (RSZ-0062). Its worst path after repair runs from
``u_fdi_tx.out_taken``, the read room inside a unit, through the read engine's selects and six repeaters across
the die to a read address of an NP VC0 memory (``addr_in[5]``); the next ones end at that memory, at the top bits
of the register block's 32-bit counters (``drop_count[31]`` -19.1 ps, ``flit_count[30]`` -13.2 ps,
``error_count[30]`` -13.0 ps) and at ``u_ingress.room[3]`` (-12.5 ps). The hold misses at FF before the repair
start at ``u_regs.limit_hdr1[16]`` (-105.4 ps); 1,131 hold buffers is three times run J's 366.

ECO stage, route session
------------------------

The stage's route session (``9_eco``) routed the whole block again on the guides at 12 threads: 0 router
markers after 10 iterations (72,604; 22,346; 21,002; 1,942; 452; 160; 40; 37; 37; 0), 5,548 s with fill and
extraction, peak 42.3 GB, 2,310,908 um of wire and 2,052,556 vias. On its extracted parasitics (``9_eco_after``)::

   slow  setup -74.7 ps (603 endpoints, TNS -14.3 ns), hold -3.2 ps (1 endpoint),
         slew over 320 ps at 6 pins (worst 398 ps)
   fast  setup +253.0 ps, hold -11.4 ps (21 endpoints), slew over 320 ps at 4 pins (worst 392 ps)

The setup repair did not hold through the new route: the stage's own figure went from -32.5 ps on estimates
back to -74.7 ps. Eighteen of the twenty worst paths now start at one register-block flop, ``u_regs.map_applied[7]``
(the applied VC map), and end in the ingress unit's room, free-beat, tail and last-completion registers
(``u_ingress.room[3]`` -74.7 ps, ``free_beats[21]`` -61.0 ps, ``tail[15]`` -60.5 ps); the same path read -63.1 ps
on the first route and about -12.5 ps after the repair on estimates. Its launch flop is clocked at 832.5 ps at SS,
behind four delay buffers ahead of the register block's unit gate, two after it and a register-group buffer,
while the ingress registers are clocked at about 530 ps after the edge: 300 ps of the path's 1,176 ps go to the
skew between the two. The other two of the twenty are the CPL VC0 write-data path (-68.9 ps) and
``u_fdi_tx.fdi_lp_data[7]`` from ``u_packer.fill_select[7]`` (-56.0 ps). Why the repaired path lost 62 ps with
the new route, whether from the changed nets' estimates or from the whole block's new wires, was not read.

ECO stage, second round
-----------------------

The second round's repair session (``9_eco2_placed``, 342 s, peak 8.1 GB) on the first round's route found 34
slew misses against its 260 ps target (4 buffers) and 299 hold endpoints within its 5 ps margin (253 hold
buffers); 257 cells added, 863 nets changed and the wires of 606 nets removed, the rest kept. On estimates for
the changed nets (``9_eco2_repaired``)::

   slow  setup -74.7 ps (597 endpoints, TNS -14.0 ns), hold +6.8 ps, slew over 320 ps at 6 pins (worst 398 ps)
   fast  setup +253.2 ps, hold +5.0 ps, slew over 320 ps at 4 pins (worst 392 ps)

The six pins over 320 ps at SS were not repaired by the round; which pins they are was not read.

Its route session (``make eco``, 12 threads) stopped with DRT-1231 six minutes into the router's first iteration
(493 markers at 30% of the die, peak 41.6 GB): the scan enable pin of ``u_ingress.last_cpl[66]``, whose net had
kept its wires, had no access point in its work area, although pin access had found one for every pin
(``#stdCellPinNoAp = 0``). flow/eco_route.tcl now removes the wires of such a pin's net and starts the route
again, up to five times, as the sign-off tool's notes advise for this stop.

A trial of that change, flow/eco_route.tcl run by hand on ``9_eco2_placed`` at 12 threads, met the same stop at
the same pin, removed the wires of its net ``scan_enable_173`` and started the route again in the same session;
the second route passed 40% of the first iteration without a stop and was then ended, to land this commit, so
whether it converges is not known. The second route's marker count started from the first one's 493 (493, 888,
988 at 10, 20 and 30%), so the router keeps markers across the two calls in one session; whether that changes
the result was not examined. Since flow/eco_route.tcl has changed, ``make eco`` will also route the first
round again (about 1 h 30 min).

Not run
-------

The second round's route, the final stage, the views and the whole sign-off were not run on run K.
