Clock tree of the unit gates
============================

The RTL of runs/clock_gating.rst puts one gate over each unit, with the unit's fine gates below it. The clock-tree
stage of the third pass copied every gate with more than 24 registers by place and built the tree without
insertion delay, on the premise that every sink of a clock was a gate copy or a group buffer of the same depth.
Run on the unit gates unchanged (probe of runs/clock_gating.rst), it copied the unit gates too, the mean
register latency rose from 583.4 to 643.7 ps at SS, the memories led the registers by up to 491 ps, and 160 port
registers stood over the 58.8 ps window at SS.

Run B takes the new floorplan (runs/channels.rst) and the unit gates at commit 7ea58d1 (before the FIFO fix of
5921aee, which changes one enable term) from synthesis to global route, at 8 threads but for placement (6).

Changes to the stage
--------------------

- A gate that clocks other gates is a unit gate and is kept whole, so that only its one clock pin runs in idle.
- The tree counts insertion delay. With it off, the registers behind a unit gate (its subtree, a gate copy and
  the copy's subtree) came later than those whose copy or group buffer hangs on the top tree.
- A memory that leads the register mean by more than 130 ps at FF gets delay buffers in front of its clock pin,
  so that its input paths do not pay for a lead far beyond its hold.
- The port step leaves a gate where it is when its enable slack is less than the advance it would need.
  Without that check, six copies of one gate were fed from further up and their enables missed by up to 94 ps.
- Global route keeps the tree builder's double spacing on the ``clk`` port net and the top three levels of the
  ``clk`` tree (8 nets), and takes it off the rest.

A first attempt balanced every sink against the register mean after the tree, with delay buffers in front of
early sinks and late sinks fed from further up. Late sinks moved up piled onto the same nets, whose loads then
grew without buffering, and the mean latency rose to 1,987 ps at SS (7,406 ps at worst) after five rounds. It was
stopped and taken out.

Results
-------

Stage times and figures (run B; the port-step check on gate enables was added after it)::

   synth 110 s, floorplan 19 s, pdn 19 s, gpl 292 s, place 99 s, cts 2,473 s
   5_place: slow corner wns -0.5 ps, tns -0.5 ps; 135168 cells (21820 flops, 176 clock gates)
   cts: 56 unit gates kept whole
   cts: 81 clock gates split into groups of at most 24 registers, 1115 copies added
   cts: 1939 registers beside gates in 100 groups behind a buffer each
   cts: 85 delay buffers in front of memories that led by more than 130.0 ps

   after clock tree synthesis        SS skew 140.8 ps (mean 736.8)   FF skew 72.3 ps (mean 403.8)
   without insertion delay (first)   SS skew 353.1 ps (mean 625.3)   FF skew 198.5 ps (mean 345.4)
   port registers over 58.8 ps       SS 349 before the port step, 0 after; FF 0 and 0
   aclk register mean less clk mean  SS -7.3 ps, FF -15.7 ps
   memory lead at FF                 52.4 to 128.1 ps (DR-12 asks for at least 60)
   worst hold at the memory inputs   SS +57.0 ps, FF +5.3 ps
   hold repair                       6,161 cells (run A 7,569, third pass 4,351)
   6_cts: slow corner wns -87.6 ps, tns -1936.8 ps; 149264 cells, 1291 clock gates

The 56 unit gates are the 20 of the RTL and 36 fine gates that clock other gates (the descriptor entry gates
below the descriptor FIFO gates, for instance). With the port step, no port register is off the mean by more
than 30 ps on placement estimates.

The worst setup path after the tree runs from ``fdi_pl_trdy`` to the present flag of an FDI output slice, 469 ps
from the port to the flop through the fan-out to the 515 hold multiplexers of the output register, against 384
ps left by the port budget. The budget counts from the SDC's reference register, whose late arrival is 828.5 ps
at SS; the capture register's early arrival is 704.4 ps. Midway between early and late, the reference stands
17 ps after the register mean and the capture register 31 ps before it, both inside the port window, and the
rest is the derate on the 670 ps of clock path that both share, which the timing gives back nowhere (clock
reconvergence pessimism 0.0 on this path). So the path itself must become shorter: the fan-out of
``fdi_pl_trdy`` runs the whole height of the east edge, where the output slices stand at their pins.

Global route
------------

::

   grt 1,851 s
   M4 1 / 0 / 8    M5 0 / 1 / 2    M6 1 / 0 / 3    M7 0 / 1 / 1
   Total overflow 14 (run A 5, third pass 643)
   7_grt: slow corner wns -100.1 ps, tns -1699.5 ps; 149336 cells

.. image:: img/unit_gates_groute.png

Clock latencies on global-route parasitics against placement estimates (probe on ``7_grt``)::

                                          run A            run B
   register mean latency, global route    602.3 / 335.2    932.3 / 542.1 ps (SS / FF)
   latency, global route less estimate    +4.3, sd 23.4    +160.5, sd 15.2 ps (SS)
   port registers over 58.8 ps, SS        9                1 (-35.1 to +61.4 ps)
   port registers over 58.8 ps, FF        5                0
   register clock pin slew, worse corner  233.4 ps, 122    145.3 ps, 150 over 60 ps

Run B's latencies on global-route parasitics are 160 ps longer than the tree stage estimated, almost evenly
(sd 15.2 ps), where run A's were 4.3 ps longer; the cause is not yet found. Being even, the error moves the mean
and not the port registers, of which one stands over the window.
The worst path on global-route parasitics is the ``fdi_pl_trdy`` path above; hold is -107.6 ps before the ECO
stage.

The ``fdi_pl_trdy`` path, taken apart
-------------------------------------

A probe on a copy of run B's ``7_grt`` traced the path cell by cell. The port reaches 21 gates through 15
buffers and an inverter: the 16 per-slice ``load`` gates at the east edge and five gates of the output stage's
central logic, about 100 um west of the pin. The path to a slice's present flag goes from the pin to that
centre, through the stall and present logic (OR3, OR2, AO21 and AND4), and back east to the slice, about 390 um
for a flop 39 um from the pin::

   buffers and inverter 254.4 ps, logic 139.2 ps, wire 74.7 ps (placement estimates, 6_cts)
   pin to centre 192 ps, logic 139 ps, centre to slice 137 ps

   option                                              slice present flag   other endpoints
   as built                                            -96.1 ps             empty flag -14.3, data +2.2
   repeater tree rebuilt (repair_design, flow only)    -54.3 ps             empty flag +9.4, data +5.3
   each slice selects on fdi_pl_trdy (emulated)        +195.6 ps            data +1.2, register side -58.0

The emulation copied the present logic with ``fdi_pl_trdy`` tied high and low and gave each slice flag one OA21
selecting between the two on the port, so that the port reaches every flop through one gate. Its register side
read -58.0 ps after a slew-only repair that built weak buffer chains, and was not repaired for timing. A
register stage on ``fdi_pl_trdy`` is ruled out by the FDI handshake, under which a beat moves at the edge where
valid and ready are both high and ``fdi_lp_data`` must load the next beat at that edge. The local select is an
RTL change of the output stage, not made here.

Route
-----

Run B's full route was started on its ``7_grt`` at 8 threads, outside make. The router's first two iterations::

   iteration 0   68,376 violations, 38 min, peak 39.4 GB   (third pass 70,288, 43 min, 40.5 GB)
   iteration 1   18,880 violations, 42 min, peak 40.3 GB   (third pass 19,312, 42 min, 41.7 GB)

The run was stopped after the second iteration to end the session's runs, so no routed database of run B
exists. The router's first two iterations match the third pass's, whose global route overflowed by 643: the
markers they leave are the router's own local conflicts, and the iterations that follow decide convergence.

Seen and left open
------------------

- The memory lead at FF is 52.4 ps for one memory, under DR-12's 60 ps; its hold at the inputs is met on
  placement estimates (+5.3 ps).
- The idle-to-full power ratio has not been estimated on this tree: the sign-off's power check needs extracted
  parasitics.
- The mean register latency is 737 ps at SS against 583 ps in the third pass on placement estimates, and 932 ps
  on global-route parasitics, the cost of counting the unit gates' insertion delay; its clock power is not
  measured, and every port path pays the derate on that latency.
- Run B's full route (25 iterations), its extraction, ECO stage and final stage were started at 07:07 outside
  make, since the tree stage's script had changed after run B's tree, and stopped after the router's second
  iteration.
