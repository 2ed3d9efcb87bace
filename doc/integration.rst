Esashi-PFB integration notes
============================

Esashi-PFB is the TLP-to-flit bridge between the switch core and one UCIe
module of the I/O die, and the die carries four of them. It is delivered as one
routed flat block, ``pfb``, with 20 ``fakeram7_64x256`` macros inside. Its
ports and registers are specified in the Esashi-PFB interface specification,
and its internal plan in the Esashi-PFB transmit bridge specification.

The block is not signed off, and its figures come from two layouts. The third
pass is ``make signoff`` on a clean checkout of commit 7b79f1b
(runs/third_pass.rst). It has the earlier floorplan of 390 by 260 um with
``clk`` at the mouth of the P VC1 channel, a route capped at two router
iterations, and a whole sign-off run. Run B has the current floorplan and the
RTL with one clock gate for each unit (commit 7ea58d1, clock-tree stage of
719c4df) and stops at global route (runs/unit_gate_tree.rst). No layout of the
current floorplan has been routed, so every routed figure below is the third
pass's.

Pins
----

The block is 402 by 264.32 um, and its core lies 2.16 um inside each edge
(flow/floorplan.tcl). Each signal pin reaches 0.2 um in from the block edge and
is 24 nm wide. Pins are on M4 along the west and east edges and on M5 along the
north and south edges. The positions are those of run D's floorplan database
(commit e2626ba), which the script derives from the outline and the memory
blocks alone.

.. list-table::
   :header-rows: 1
   :widths: 8 18 22 7 7 22 16

   * - Edge
     - Neighbour
     - Ports
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
   * - West
     - switch core
     - ``tlp_``
     - 530
     - M4
     - y 99.0 to 164.6, beside the spine
     - 0.096 or 0.144
   * - East
     - UCIe adapter, FDI
     - ``fdi_``
     - 522
     - M4
     - y 3.4 to 260.1, the whole core
     - 0.48 or 0.528
   * - North
     - receive block, register fabric
     - ``crd_``, ``aclk``, ``aresetn``, ``axi_``
     - 146
     - M5
     - x 312.3 to 398.5, over the east region
     - 0.576 or 0.624
   * - South
     - clock and reset, test
     - ``rst_n``, ``clk``, ``scan_en``
     - 3
     - M5
     - x 209.2, 210.2, 211.2
     - 1.0
   * - South
     - test
     - ``scan_in``, ``scan_out``
     - 32
     - M5
     - x 14.9 to 396.3, one pair for each chain
     - 1.0 within a pair

Each interface is spread evenly over its span. Bits rise from south to north on
the west and east edges and from west to east on the north and south edges. The
order along each edge is:

* West, from the south: ``tlp_data[0]`` to ``[255]``, the control pins
  ``tlp_valid``, ``tlp_sop``, ``tlp_eop``, ``tlp_end_dw[3:0]``,
  ``tlp_hdr_dw[3:0]``, ``tlp_ready`` and ``tlp_room[5:0]`` (y 130.7 to 132.8),
  and ``tlp_data[256]`` to ``[511]``.
* East, from the south: ``fdi_lp_data[0]`` to ``[255]``, the control pins
  ``fdi_lp_valid``, ``fdi_lp_irdy``, ``fdi_lp_stallack``,
  ``fdi_lp_linkerror``, ``fdi_pl_trdy``, ``fdi_pl_stallreq`` and
  ``fdi_pl_state_sts[3:0]`` (y 129.6 to 134.0), and ``fdi_lp_data[256]`` to
  ``[511]``.
* North, from the west: ``crd_cplh``, ``crd_data``, ``crd_nph``, ``crd_ph``,
  ``crd_valid``, ``crd_vc``, ``aclk`` (x 334.9), ``aresetn``, and the
  ``axi_`` ports in the order of their names, from ``axi_araddr`` to
  ``axi_wvalid``.
* South: ``rst_n``, ``clk`` and ``scan_en`` (x 209.2, 210.2 and 211.2) in the
  16.6 um gap between the P VC1 block, whose east column ends at x 201.8, and
  the CPL VC1 block, whose west column starts at x 218.5. Chain ``i`` has ``scan_in[i]`` and
  ``scan_out[i]`` side by side, centred at x = 2.16 + 26.51 (i + 0.5) um for
  chains 0 to 14 and at x 395.8 um for chain 15.

The LEF in views/ is still the third pass's. Its outline is 390 um wide, and
its ``rst_n``, ``clk`` and ``scan_en`` pins stand at x 147.6 to 149.6 um, at
the mouth of the P VC1 channel.

New boundary signals
--------------------

``tlp_room[5:0]`` is new at the switch core boundary. Bit ``q`` is high when
queue ``q`` (0 P VC0, 1 NP VC0, 2 CPL VC0, 3 P VC1, 4 NP VC1, 5 CPL VC1) has
room for the largest TLP it takes, with one beat and one descriptor of margin.
The switch core must start a TLP into queue ``q`` only in a cycle in which
``tlp_room[q]`` is high, and must otherwise hold that TLP in its own per-class
queue while it sends TLPs of other queues. This is what lets posted requests
and completions pass a blocked non-posted queue at the shared ingress, as the
PCI Express Base Specification, section Transaction Ordering, requires to avoid
deadlock. Without it, one read at the head of the shared ingress, waiting for
room in an NP queue full of reads that wait for NPH credits, would stop every
class of both VCs. A TLP started without room is not lost, but it waits in the
bridge with ``tlp_ready`` low and blocks every class until its queue drains.
Two TLPs started into one queue in consecutive cycles must also ask together
for no more beats than the largest TLP of that queue plus one, which only a
TLP ended on its start beat can break (Esashi-PFB interface specification,
section Room and admission).

To find ``q`` the switch core applies the same class decode and the same
TC-to-VC map as the bridge. Software must program the switch core's map and
``TC_VC_MAP`` alike, and should change them only while no TLP of the TCs
concerned is in flight. A core reset also clears ``TC_VC_MAP``, so the switch
core's map must be cleared with it, or no TLP must be sent until software has
written both again. Malformed TLPs, which the bridge discards, need no room.

``fdi_lp_linkerror`` goes to the adapter's link-error input. The bridge raises
it from a core reset and from a change out of Active without the stall
acknowledge, because both drop flits and credits that the adapter and the
receive block still count. The adapter is expected to take the link to
LinkError. The bridge lowers the signal once it sees LinkError, Reset or
Disabled, and sends again only after the next entry into Active, at which it
reloads its credits from the limit registers. The receive block must then
return credits counted from the same limits. Credit returns that arrive while
the link is in Retrain or a power state are counted, so the receive block may
send them as soon as it has decoded them.

Configuration
-------------

The credit limit registers must hold the credits that the link partner
advertises for each VC (PH, NPH, CPLH and the shared data pool in 16-byte
units), with 0 for an infinite class. Limits take effect at the next entry into
Active that reloads the credits (after a link loss), so they are written before the link
first enters Active. A core reset clears them, so they are written again after
it, before the link enters Active. MPS, RCB, merge enable and the TC-to-VC map
take effect only after the bridge has drained. While they are pending the
ingress admits only P and CPL that pass a queued NP, and the NP bits of
``tlp_room`` are low meanwhile (Esashi-PFB interface specification, section
Registers).

Clocks
------

``clk`` is the 850 MHz core clock (1.176 ns), shared by the switch core side
and FDI. ``aclk`` is ``clk`` divided by two outside the block and enters on its
own pin, with its rising edges on every other rising edge of ``clk``. The
block's SDC creates both clocks from one time origin with no source latency and
times them as synchronous clocks. Paths between ``aclk`` and ``clk`` registers
inside the block are single-cycle paths of one ``clk`` period, and the
``aclk`` tree is matched to the ``clk`` latency at the registers. The chip must
therefore deliver the two clocks with their rising edges aligned at the pins.
An offset between them adds directly to those paths, and the hold margin that
it can take is the one reported by sign-off for them. The chip's own timing
should time the divider output and the ``clk`` pin together, never as
asynchronous or exclusive clocks.

Clock entry and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the south edge at x 210.2 um, between the P VC1 and CPL VC1
blocks, and its trunk runs north to the spine through rows that no memory pins
crowd. ``aclk`` enters on the north edge at x 334.9 um, among the north
pins. The clock tree keeps each unit clock gate whole and balances the
registers with the delay of the gates above them counted.

The insertion delay of a register is its clock arrival from the pin, midway
between early and late, as the sign-off counts it. The table gives the mean
over the ``clk`` registers wherever a run has measured it.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 10 10 20

   * - Layout
     - Parasitics
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - current floorplan
     - routed
     - not measured
     - not measured
     - not measured
     -
   * - current floorplan
     - global route
     - 932.3
     - not measured
     - 542.1
     - run B, probe on ``7_grt``
   * - current floorplan
     - placement estimates, after the tree
     - 736.8
     - not measured
     - 403.8
     - run B, ``6_cts``
   * - third pass floorplan
     - sign-off extraction of the capped route
     - 592.1
     - 425.7
     - 332.7
     - third pass sign-off

The ``aclk`` registers stand 7.3 ps before the ``clk`` mean at SS and 15.7 ps
before it at FF after run B's tree, and 22.4, 24.6 and 27.4 ps before it at SS,
TT and FF in the third pass's sign-off. The third pass's timing models put the
``clk`` tree between 301.3 and 826.9 ps at SS, 223.1 and 648.3 ps at TT and
176.9 and 541.4 ps at FF (rise, without the input driver and derates), from the
memories' clock pins, the earliest sinks, to the latest register.

Run B's mean after the tree is 153 ps longer than the third pass's at the same
stage (583.4 ps at SS), which is the cost of counting the unit gates' insertion
delay. Its latencies on global-route parasitics are 160.5 ps longer than the
tree stage estimated, almost evenly (standard deviation 15.2 ps), and the cause
is not yet found. The routed
insertion delay of the current floorplan is not yet measured at any corner, and
the Liberty models of the closing run will give it.

Port budgets
------------

The block is closed to the outside delays below, which are the specification's
limits (flow/pfb.sdc, signoff/pfb.toml). Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load. The minimum
delays are 0 ps each way. The clock uncertainty is 35 ps for setup and 8 ps for
hold, with 5% OCV derates and 10% on the memories. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 16 28 10 14 14 18

   * - Interface
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - In ``shift`` (ps)
   * - TLP ingress
     - ``tlp_`` inputs, ``tlp_ready``, ``tlp_room``
     - ``clk``
     - 530
     - 470
     - as in ``func``
   * - FDI
     - ``fdi_pl_`` inputs, ``fdi_lp_`` outputs
     - ``clk``
     - 590
     - 470
     - as in ``func``
   * - Credit link
     - ``crd_``
     - ``clk``
     - 640
     -
     - as in ``func``
   * - AXI4-Lite
     - ``axi_``
     - ``aclk``
     - 1,180
     - 1,180
     - as in ``func``
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``clk``, chain 15 ``aclk``
     - 530
     - 470
     - 2,500 each way

The two reset inputs are bounded to one period of their own clock from the pin
and have no hold check, because they are synchronized on both edges.
``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis.

Each outside delay counts from the clock arrival at one reference register of
the block, the register whose arrival lies nearest the mean of all registers of
that clock at every corner. The sign-off's SDC procedure ``at_mean_arrival``
picks it and the SDC names it with ``-reference_pin``. The budget therefore
starts at the block's insertion delay, not at the clock pin. On the third pass,
for instance, the ``clk`` mean is 592 ps at SS, so a ``tlp_`` input must be
settled at its pin no later than 530 + 592 = 1,122 ps after the clock edge at
the ``clk`` pin, and must hold its previous value until 592 ps after that
edge. On run B's global route the mean is 932 ps.

For the chip this means that the registers which drive and capture the block's
ports must be clocked at the block's insertion delay for the budgets to hold as
written. A chip register clocked earlier than the block's mean gives an input
path that much more setup margin and that much less hold margin, and an output
path the reverse. The Liberty models carry the insertion delay in every arc
(see Timing models), so chip-level timing with the models counts it directly.

The budgets also assume that every port register lies within 58.8 ps (5% of
the period) of the mean, which the sign-off checks at every corner. On the
third pass 111 of 1,151 ``clk`` port registers lay outside that window at SS
(196.8 ps at worst), 23 at TT and 22 at FF. On run B's global route 1 of 1,180
lies outside it at SS (-35.1 to +61.4 ps) and none at FF. There the paths
from ``fdi_pl_trdy`` have -100.1 ps of setup slack at SS, because the input
fans out to the hold multiplexers of the whole FDI output register
(runs/unit_gate_tree.rst). The share of each budget left inside the block is
derived in the Esashi-PFB transmit bridge specification, section Port budgets.

Latency and throughput
----------------------

Cycle 0 is the cycle in which the start beat of a TLP is accepted on the west
edge. With empty queues, credits available, the link in Active and
``fdi_pl_trdy`` high, the first beat that carries the TLP is offered on FDI in
cycle 9. While TLPs are queued and the adapter takes every beat, FDI carries
one 64-byte beat a cycle, which is one flit every four cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Figure
     - Specification
     - Measured
     - Run
   * - FDI throughput, sustained workload
     - at least 54.4 GB/s
     - 54.42 GB/s
     - workload run of the testbench, RTL of 396c02a; the same in the third
       pass's sign-off
   * - TLP throughput, same run
     -
     - 44.01 GB/s
     - as above
   * - Latency, first TLP beat on the west edge to first beat on FDI
     - at most 11 cycles
     - 9 cycles (10.6 ns)
     - latency run of the testbench, RTL of 396c02a; the same in the third
       pass's sign-off

The workload run sends, in each VC by turns, two 256-byte MWr, one MRd and one
256-byte CplD, with credits unlimited, MPS 256 and merging off. Its TLP figure
holds for that mix only (Esashi-PFB transmit bridge specification, section Flit
arithmetic and throughput).

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the AXI slave on ``aclk``.
Each may change at any time, and each is sampled inside the block by a
two-flop synchronizer on its own clock, on assertion as well as on release, so
neither edge needs a timing relation to the clock and every change at a port
comes from a clock edge. Either may be asserted alone, and no order between
them is required. The clocks must run for either edge to take effect. No port
accepts a transfer while the logic behind it is in reset.

E1 is the first ``clk`` edge that samples ``rst_n`` low and R1 the first that
samples it high. A1 and AR1 are the same edges of ``aclk`` for ``aresetn``. A
change close to an edge can be taken one edge later. The cycle-exact outcome,
and that of an access in the first cycle after each reset ends, is in the
Esashi-PFB interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``tlp_ready``, ``tlp_room``, ``fdi_lp_valid`` and ``fdi_lp_irdy`` fall
       and ``fdi_lp_linkerror`` rises after E4. Transfers complete at E1 to E4
       and are then lost, and none completes from E5 on, when the logic loads
       its reset values. Every AXI ready is low and no AW, W or AR transfer
       completes from E5 on, while the slave keeps a transfer that is half
       done and a raised B or R valid stays high until its transfer. The
       credit link is ignored.
     - ``tlp_ready`` and ``tlp_room`` rise after R4, and a beat offered then
       is accepted at R5. AXI transfers can complete again from the first
       ``aclk`` edge from R5 on, and the held one completes. The registers
       hold their reset values. Sending waits for the end of the link-error
       hold and the next entry into Active, which reloads the credits.
   * - ``aresetn``
     - Every AXI ready and valid falls after A2 and the slave loads its reset
       at A3. A half-done transfer is abandoned without effect or response.
       Registers, counters and traffic carry on.
     - The AXI readies rise after AR2, and an access offered then is accepted
       at AR3.

A core reset loses every TLP that the bridge has accepted and not sent, so the
switch core must treat every TLP that it sent before the reset as lost. It also
clears the credit limits, which must be written again before the link enters
Active (see Configuration). ``fdi_lp_linkerror`` stays high after the release
until the state has been seen at LinkError, Reset or Disabled, and falls within
two cycles after the first such cycle, counted from R5 when the state already
showed one of them during the reset. The four-state simulation of the RTL
(scripts/four_state.py, third pass) finds all 16 control output bits known 110
cycles after reset.

Scan
----

The block has two modes, ``func`` with ``scan_en`` at 0 and ``shift`` with
``scan_en`` at 1. It has 16 scan chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``clk`` flops, stitched by location
from west to east, and chain 15 holds the ``aclk`` flops. The reset
synchronizers are not scanned. In ``shift`` both clocks run at up to 100 MHz
(10 ns), and ``aclk`` may also be ``clk`` divided by two, since each chain
holds flops of one clock only. The SRAMs are disabled while ``scan_en`` is
high, and every clock gate is open. The SDC of ``shift`` allows a quarter of
the 10 ns period (2.5 ns) outside the block on each scan input and output.

``scan_en`` is static in each mode. The sign-off holds it by case analysis, and
the flow bounds its paths to one shift cycle (10 ns) from the pin, so the test
program must let one shift cycle pass after each change of ``scan_en`` before
the next clock edge.

The chain lengths below were counted by tracing each chain from its
``scan_in`` to its ``scan_out`` with the netlist reader of
scripts/scan_shift.py, in the third pass's final netlist (``10_final.v``) and
in run B's placed netlist (``5_place.v``). Stitching changes with the layout,
so the closing run's netlist gives the final lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - Chains
     - Clock
     - Flops, third pass (``10_final.v``)
     - Flops, run B (``5_place.v``)
   * - 0 to 14
     - ``clk``
     - 1,444, and 1,445 in chains 3, 7, 11 and 14
     - 1,448, and 1,449 in chains 2, 5, 8, 11 and 14
   * - 15
     - ``aclk``
     - 91
     - 91
   * - all
     -
     - 21,755
     - 21,816

The scan flop has only an inverting output. In both netlists the chains of odd
length invert the data that passes through them and the others do not. At
10 ns a load of the longest chain takes 1,445 cycles (14.45 us) on the third
pass and 1,449 cycles on run B. The scan shift simulation of the third pass's
final netlist (scripts/scan_shift.py) shifts data through all 16 chains with
no error.

Supply pins and static drop
---------------------------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to south
over the height of the core (y 2.15 to 257.05 um). The straps are 1.6 um wide
and stand in pairs, ``VSS`` at x 3.36 + 21.6 k um and ``VDD`` 3.2 um east of
it, every 21.6 um (flow/pdn.tcl). The current floorplan has 19 straps of each
rail (run B's power grid, k from 0 to 18), and the third pass and the LEF in
views/ have 18. M8 and M7 straps at the same pitch complete the mesh below
them, and M8 and M9 carry no signals. The M6 straps stop at the memories,
which take their supply through the M5 straps onto their own M4 stripes. The
chip must connect every M9 strap.

The specification's limit of 3% per rail applies to the drop at the cells, to
which the chip's grid and the block's grid both add. The block's own share is
below. The analysis ran at TT (0.7 V) at the power of the workload run, with
each rail held at its ideal supply over its 18 M9 pin shapes.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 30 20

   * - Rail
     - Block's drop
     - Share of the 3%
     - Left for the chip's grid
     - Run
   * - ``VDD``
     - 0.93% (6.52 mV)
     - 31%
     - 2.07% (14.5 mV)
     - third pass sign-off
   * - ``VSS``
     - 0.83% (5.82 mV)
     - 28%
     - 2.17% (15.2 mV)
     - third pass sign-off

In the third pass both worst points lie at a clock buffer near x 141.2,
y 172.5 um. Because the
analysis held every point of each strap at the ideal supply, the chip's share
counts at the worst point of any strap. The drop of the current floorplan,
with its 19 straps of each rail, is not yet measured.

Power
-----

The power figures come from the workload run of the testbench, in the windows
that it prints for full load and for idle (clocks running, no traffic), at TT
in mode ``func``. They are of the third pass, whose clock tree copied each
large gate beside every group of 24 registers, so that 1,213 gate cells ran
while the bridge was idle. The current RTL (5921aee) puts one gate over each
unit instead, which stops those copies in idle, but the ratio with the unit
gates needs a routed layout and is not yet measured.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Figure
     - Value
     - Run
   * - Total in the drop analysis
     - 167.4 mW
     - third pass sign-off
   * - Memories, 20
     - 108.6 mW, of which 60 mW are the specification's 3 mW a macro and
       48.6 mW the typical view's Liberty power
     - third pass sign-off
   * - Standard cells, full-load window (2,352 ns)
     - 58.74 mW, clock network 15.52 mW
     - third pass, scripts/power_ratio.py
   * - Standard cells, idle window (1,176 ns)
     - 10.28 mW, clock network 8.46 mW
     - third pass, scripts/power_ratio.py
   * - Idle to full load, standard cells
     - 17.5%, over the specification's 15%
     - third pass, scripts/power_ratio.py
   * - Idle to full load with the unit gates
     - not measured
     -

The activity comes from a simulation without cell delays, so glitch power is
left out. The memories' power rests on the abstract SRAM view, so every power
figure is an estimate.

Hand-off views
--------------

``make views`` writes every view from the final database into build/pfb/views.
The LEF abstract and the three timing models are also kept in views/, where
``make commit-views`` copies them. Each of these four files opens with a line
that names the make target and the database it was written from, and the
sign-off holds each of them equal to the one just built. The committed files
come from the final database of the third pass (a clean checkout of 7b79f1b),
with its 390 by 260 um outline and 18 M9 straps of each rail, and will be
written again from the closing run.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Content
   * - GDS
     - ``pfb.gds``
     - routed block merged with the cell and macro layouts, with no SLVT cell
   * - Netlist
     - ``pfb.v``
     - final Verilog netlist with the scan chains stitched and the macros as
       ``fakeram7_64x256`` instances, without taps and fillers
   * - LEF
     - ``pfb.lef``, views/pfb.lef
     - abstract with the signal pins on M4 (west and east edges) and M5
       (north and south edges), ``VDD`` and ``VSS`` as pins on their M9
       straps, and obstructions on M1 to M8 that leave each signal pin open
       from the block edge
   * - Liberty
     - ``pfb_ss.lib``, ``pfb_tt.lib``, ``pfb_ff.lib``, views/pfb_*.lib
     - timing model of mode ``func`` at each corner, from the extracted
       parasitics of that corner
   * - SPEF
     - ``pfb_ss.spef``, ``pfb_tt.spef``, ``pfb_ff.spef``
     - extracted parasitics of every signal net with a load
   * - SDC
     - ``pfb_func.sdc``, ``pfb_shift.sdc``
     - the block's constraints of each mode as read with the SS parasitics
   * - Technology set-up
     - build/platform
     - the SLVT-free libraries and flow settings made by script from the
       installed kit
   * - Idle ratio
     -
     - idle-to-full-load standard-cell power from the two windows of the
       workload run, an estimate since the SRAMs are abstract

Abstract
~~~~~~~~

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which covers each layer in use with one obstruction over the whole block.
The stage then changes two things. On M4 and M5, the layers of the signal
pins, the obstruction leaves an opening in front of every pin that runs from
the block edge to the pin's inner end and is 72 nm wider than the pin on each
side. OpenROAD's router keeps that distance from an obstruction, since it
spaces a wire from one as from wide metal. On M9 the obstruction is dropped,
because M9 holds only the ``VDD`` and ``VSS`` straps, which are the supply
pins.

A chip router therefore reaches each signal pin from outside the block on the
pin's own layer, along the pin's track, with a wire of minimum width. The
layers above and below a pin stay obstructed, so a pin cannot be reached by a
via. Everything else on M1 to M8, and the threshold-voltage layers, is
obstructed over the whole block. ``make check-abstract`` checks this with the
kit's LEF files and the abstract alone. It places the block in a top die of
its own, routes a net from a top-level pin in front of each signal pin with
OpenROAD's global and detailed routers, and requires every route to end on
its pin with no router marker and with no shape within spacing of an
obstruction. The last condition is needed because OpenROAD's router does not
count an obstruction that lies over a pin.

Timing models
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Model
     - Corner
     - Operating point and cells
   * - ``pfb_ss.lib``
     - SS
     - 0.63 V, 100 C, the kit's SS RVT and LVT cells
   * - ``pfb_tt.lib``
     - TT
     - 0.70 V, 25 C, the kit's TT cells
   * - ``pfb_ff.lib``
     - FF
     - 0.77 V, 0 C, the kit's FF cells

Every model is of mode ``func`` and is written in a session that loads its
corner alone, because with several corners loaded a fast model can carry the
slow corner's clock-to-output. The models are written without a driving cell
on any input and without a load on any output. ``write_timing_model`` keeps
the SDC's driving cell and would count the ``BUFx4_ASAP7_75t_R`` delay on
``clk`` and ``aclk`` into every arc, while the chip's own timing has the real
clock drivers. It would also count the SDC's 10 fF output load twice in each
clock-to-output table. Input slews in the models are therefore ideal, and each
clock-to-output table holds the delay at the load that the chip puts on the
pin. The models leave out the SDC's 5% OCV derates,
which the chip should apply to the model's arcs as to its own cells.
``scan_en`` is held at 0, so it has no arc, while the scan inputs keep the
setup and hold arcs of the flops' scan pins. Clock-to-output and the setup
and hold values include the block's own clock insertion delay, whose range
the ``min_clock_tree_path`` and ``max_clock_tree_path`` values of ``clk`` and
``aclk`` give. The earliest ``clk`` sinks are the memories' clock pins. The
supplies are pins of the LEF only, and each model's area is that of the
outline.

No model of mode ``shift`` is written, because the chip's timing of scan
shift needs no arc that the ``func`` models lack. At the block's ports shift
uses ``scan_in`` and ``scan_out`` with ``clk`` and ``aclk``, and the ``func``
models carry the setup and hold of every ``scan_in`` and the clock-to-output
of every ``scan_out``. These arcs do not depend on the clock period, and the
clock insertion delay is the same in both modes because every clock gate
passes the clock in both. ``scan_en`` is static in both modes and has no arc
in either. On the third pass the ``func`` models' scan arcs give the same
difference from the flat ``shift`` timing as from the flat ``func`` timing at
every corner, to 0.1 ps, while a model written in ``shift`` holds no arc at
any scan port (runs/handoff_views.rst).

``make check-models`` compares each model with the flat timing of the final
database at the same corner, on the sign-off parasitics. For every port it
turns the model's setup or clock-to-output value into a slack under the SDC's
budgets and compares it with the flat setup slack at that port, once without
the input drivers and derates that the models leave out, where the two must
agree within 15 ps, and once as signed off. On the third pass the models give
the flat slack without drivers and derates exactly at the inputs and within
12.3 ps at the outputs. Against the slack as signed off they read 35 to 99 ps
more at the inputs and 3 to 32 ps more at the outputs over the three corners,
which is the share of the input drivers and the derates. The causes and
figures are in the run record of the hand-off views.

The kit's extraction rules hold one RC corner, so the three SPEF files hold
the same parasitics. The SDC files are in ps and fF, the units of the kit's
Liberty, and each names its port-budget reference register
(``-reference_pin``) as chosen from the SS clock arrivals, the corner at which
setup is signed off.

``fakeram7_64x256`` has a typical view only, which every corner reads. No arc
of the models passes through a memory, because no input reaches a memory input
and no memory output reaches an output without a register between them. The
memories still set the earliest ``clk`` insertion delay and load the clock
tree, so the models' clock-tree values are estimates at SS and FF, and so is
every SS and FF figure of a path inside the block that starts or ends at a
memory.

Technology set-up
-----------------

The flow takes its cell and technology views from a run-time set-up, not
from the installed kit. ``make platform`` runs flow/make_platform.tcl, which
copies the views that the block uses from the ASAP7 platform of the installed
flow (``$FLOW_HOME/platforms/asap7``) into the set-up, and every stage then
reads the set-up's ``platform.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Group
     - Kit files read
     - In the set-up
   * - Technology LEF
     - ``lef/asap7_tech_1x_201209.lef``
     - ``lef/``
   * - Cell LEFs
     - ``lef/asap7sc7p5t_28_R_1x_220121a.lef`` and the ``_L_`` file
     - ``lef/``
   * - Cell GDS
     - ``gds/asap7sc7p5t_28_R_220121a.gds`` and the ``_L_`` file
     - ``gds/``
   * - NLDM Liberty
     - ``lib/NLDM/asap7sc7p5t_GROUP_VT_CORNER_nldm_*.lib`` for the groups AO,
       INVBUF, OA, SIMPLE and SEQ, RVT and LVT, at SS, TT and FF (30 files)
     - ``lib/``, unpacked
   * - Memory views
     - ``lef/fakeram7_64x256.lef`` and ``lib/NLDM/fakeram7_64x256.lib``, a
       typical view that every corner reads
     - ``lef/``, ``lib/``
   * - RC and tracks
     - ``setRC.tcl`` and ``openRoad/make_tracks.tcl``
     - ``setRC.tcl`` with the M8 and M9 resistances added, ``make_tracks.tcl``

The kit keeps each threshold flavour in files of its own, so the set-up leaves
out every SLVT cell by never copying the ``_SL`` LEF and GDS or any ``SLVT``
Liberty file. No Liberty, LEF or GDS of the set-up then holds an SLVT cell, and
the cell lists of ``platform.tcl`` (cell LEFs, GDS, Liberty files by corner,
tap, tie and clock gate cells) name RVT and LVT views and cells only. The kit's
SRAM-flavour cells and its placeholder flop views are not read either. The
list of cells kept out of synthesis and repair (``platform(dont_use)``, also
written to ``dont_use.txt``) still names the SLVT pattern, which matches
nothing while no SLVT view is read, beside the flops without a scan twin, the
LVT registers, latches and clock gates, and the kit's congestion list.

The set-up is checked as soon as it is written. scripts/check_platform.py
reads every Liberty file (library and cell names), every LEF (macro names),
every GDS (cell names and shapes on the SLVT implant layer) and the lists of
``platform.tcl``, and fails on any SLVT cell, SLVT library or SLVT view, on a
listed file that is missing, and on a view that it cannot read. Synthesis does
not start until the check has passed, and ``make check-platform`` runs it on
its own.

``make platform`` writes the set-up to build/platform. ``make platform
PLATFORM_DIR=DIR`` writes it to ``DIR`` instead, and every later ``make``
call must then be given the same ``PLATFORM_DIR``. The set-up is rebuilt
whenever one of the kit files or the script changes, and it is never
committed.

Estimates
---------

These figures are estimates:

* the ``clk`` insertion delays of run B, on placement estimates (736.8 ps at
  SS, 403.8 ps at FF) and on global-route parasitics (932.3 ps at SS,
  542.1 ps at FF), and the port-register spread and the ``fdi_pl_trdy`` slack
  read with them, since the route of the current floorplan is not yet made;
* every SS and FF figure set by the memories' clock pins or by a path that
  starts or ends at a memory, among them the lower end of the ``clk`` tree
  (301.3 ps at SS, 176.9 ps at FF) and the models' ``min_clock_tree_path``,
  because ``fakeram7_64x256`` has a typical view only;
* the static drop (0.93% on ``VDD``, 0.83% on ``VSS``) and the chip's share
  derived from it (2.07% and 2.17%), which rest on the abstract SRAMs' power
  and on ideal supplies over the M9 straps;
* every power figure: 167.4 mW in all, 108.6 mW for the memories, 58.74 mW of
  standard cells at full load and 10.28 mW idle, and the ratio of 17.5%, which
  rest on the abstract SRAM view and leave out glitch power.

The routed figures of the third pass are measured, but on a route capped at two
router iterations that left 19,312 router markers, and on the earlier
floorplan. Throughput and latency are measured in the testbench on the RTL and
are not estimates.
