Esashi-PFB integration notes
============================

Esashi-PFB is the TLP-to-flit bridge between the switch core and one UCIe
module of the I/O die, and the die carries four of them. It is delivered as one
routed flat block, ``pfb``, with 20 ``fakeram7_64x256`` macros inside. Its
ports and registers are specified in the Esashi-PFB interface specification,
and its internal plan in the Esashi-PFB transmit bridge specification.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Edge
     - Neighbour
     - Ports
   * - West
     - switch core
     - ``tlp_``
   * - East
     - UCIe adapter, FDI
     - ``fdi_``
   * - North
     - receive block, register fabric
     - ``crd_``, ``axi_``, ``aclk``, ``aresetn``
   * - South
     - clock, reset and test
     - ``clk``, ``rst_n``, ``scan_en`` (in the gap between the P VC1 and CPL VC1 blocks), ``scan_in``, ``scan_out``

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
concerned is in flight. Malformed TLPs, which the bridge discards, need no
room.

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
Active from Reset, LinkError or Disabled, so they are written before the link
first enters Active. A core reset clears them, so they are written again after
it, before the link enters Active. MPS, RCB, merge enable and the TC-to-VC map
take effect only after the bridge has drained, and admission stops while they
are pending.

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

Port budgets
------------

The outside delays are the specification's limits. Each counts from the mean
clock arrival at the block's port registers, which lie within the sign-off
bound of that mean, so the chip's clock at its own registers should be balanced
to the block's insertion delay as given by the Liberty model. Every input is
timed with a ``BUFx4_ASAP7_75t_R`` driver, and every output with a 10 fF load.
The minimum delays are 0 ps each way.

.. list-table::
   :header-rows: 1
   :widths: 26 28 10 14 22

   * - Interface
     - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - TLP ingress
     - ``tlp_`` inputs, ``tlp_ready``, ``tlp_room``
     - ``clk``
     - 530
     - 470
   * - FDI
     - ``fdi_lp_`` outputs, ``fdi_pl_`` inputs
     - ``clk``
     - 590
     - 470
   * - Credit link
     - ``crd_``
     - ``clk``
     - 640
     -
   * - AXI4-Lite
     - ``axi_``
     - ``aclk``
     - 1,180
     - 1,180

The clock uncertainty is 35 ps for setup and 8 ps for hold, with 5% OCV
derates. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the AXI slave on ``aclk``.
Each may change at any time, and each is sampled inside the block by a
two-flop synchronizer on its own clock, on assertion as well as on release, so
neither edge needs a timing relation to the clock. Either may be asserted
alone, and no order between them is required. The clocks must run for either
edge to take effect.

A core reset closes the ports four ``clk`` edges after ``rst_n`` is first
sampled low, and the logic loads its reset values at the fifth, so a transfer
can still complete at the first four edges and is then lost with the rest of
the bridge's contents. Every change at a port comes from a clock edge, so the
neighbours see timed signals only. A core reset loses every TLP that the
bridge has accepted and not sent, clears the registers and counters, keeps the
AXI port closed, and raises ``fdi_lp_linkerror`` until the adapter shows
LinkError, Reset or Disabled. The switch core must treat every TLP that it
sent before the reset as lost. An AXI reset alone closes the AXI port two
``aclk`` edges after it is sampled, abandons a half-done register access and
leaves the registers and traffic untouched. The cycle-exact outcome at every
port, and of an access in the first cycle after each reset ends, is in the
Esashi-PFB interface specification, section Resets.

Scan
----

The block has two modes, ``func`` with ``scan_en`` at 0 and ``shift`` with
``scan_en`` at 1. It has 16 scan chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``clk`` flops and chain 15 the
``aclk`` flops, and the reset synchronizers are not scanned. In ``shift`` both
clocks run at up to 100 MHz (10 ns), and ``aclk`` may also be ``clk`` divided
by two, since each chain holds flops of one clock only. The scan flop has only
an inverting output, so each flop of a chain inverts the data that passes
through it. The test program accounts for the inversion of each chain from its
length in the stitched netlist. The SRAMs are disabled while
``scan_en`` is high, and every clock gate is open. The SDC of mode ``shift``
allows a quarter of the 10 ns period (2.5 ns) outside the block on each scan
input and output.

Hand-off views
--------------

``make views`` writes every view from the final database into build/pfb/views.
The LEF abstract and the three timing models are also kept in views/, where
``make commit-views`` copies them. Each of these four files opens with a line
that names the make target and the database it was written from, and the
sign-off holds each of them equal to the one just built. The committed files
come from the final database of the third pass (a clean checkout of 7b79f1b)
and will be written again from the closing run.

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
spaces a wire from one as from wide metal. On M9 the obstruction is dropped, because M9
holds only the ``VDD`` and ``VSS`` straps, which are the supply pins.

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

IR-drop share
-------------

The block's grid is fed at its M9 straps, which are its supply pins, and the
chip must connect every one of them. Inside the block the static drop from the
M9 pins to any cell or macro is held to 3% of the supply on each rail, with
3 mW for each macro at full rate. At the typical corner (0.7 V) that is 21 mV.
The drop of the chip's grid up to the M9 pins adds to it, so the chip's IR
budget for the path to this block is its own total less these 3%. The macros
draw 60 mW at full rate, and the standard-cell power is the one measured by the
sign-off power run on the workload.
