Esashi-PFB interface specification
==================================

Esashi-PFB takes TLPs from the switch core on a 512-bit valid/ready stream at
the west edge and sends them in 256-byte flits on FDI at the east edge. Credit
returns from the receive block arrive on the north edge, beside a 32-bit
AXI4-Lite register port. Every port is on ``clk`` except the AXI4-Lite port,
which is on ``aclk``. This document gives what is seen at the ports and
registers. The internal structure, the ordering and credit rules and the
completion split and merge rules are in the Esashi-PFB transmit bridge
specification.

DW ``n`` of a 512-bit bus is bits ``32n+31`` to ``32n``, and within a DW byte
0 is bits 31:24. A cycle is a ``clk`` cycle unless stated otherwise. A transfer
on a valid/ready pair happens at a rising edge at which both are high. Queue
index ``q`` is 0 P VC0, 1 NP VC0, 2 CPL VC0, 3 P VC1, 4 NP VC1 and 5 CPL VC1.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 9 48

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.176 ns, in the gap between the P VC1 and CPL VC1 blocks
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``aclk``
     - in
     - 1
     -
     - north
     - ``clk`` divided by two outside the block, rising edges on every other
       rising edge of ``clk``
   * - ``aresetn``
     - in
     - 1
     - async
     - north
     - AXI4-Lite reset, active low
   * - ``tlp_valid``
     - in
     - 1
     - ``clk``
     - west
     - a beat is presented
   * - ``tlp_data``
     - in
     - 512
     - ``clk``
     - west
     - beat data
   * - ``tlp_sop``
     - in
     - 1
     - ``clk``
     - west
     - start beat of a TLP
   * - ``tlp_eop``
     - in
     - 1
     - ``clk``
     - west
     - end beat of a TLP
   * - ``tlp_end_dw``
     - in
     - 4
     - ``clk``
     - west
     - last valid DW of the end beat
   * - ``tlp_hdr_dw``
     - in
     - 4
     - ``clk``
     - west
     - header length in DW, OHC included, on the start beat
   * - ``tlp_ready``
     - out
     - 1
     - ``clk``
     - west
     - the bridge accepts the beat presented
   * - ``tlp_room``
     - out
     - 6
     - ``clk``
     - west
     - bit ``q``: queue ``q`` has room for its largest TLP
   * - ``fdi_lp_data``
     - out
     - 512
     - ``clk``
     - east
     - flit beat
   * - ``fdi_lp_valid``
     - out
     - 1
     - ``clk``
     - east
     - a beat is offered
   * - ``fdi_lp_irdy``
     - out
     - 1
     - ``clk``
     - east
     - equal to ``fdi_lp_valid``
   * - ``fdi_lp_stallack``
     - out
     - 1
     - ``clk``
     - east
     - stall acknowledge
   * - ``fdi_lp_linkerror``
     - out
     - 1
     - ``clk``
     - east
     - request to take the link to LinkError, raised by a core reset
   * - ``fdi_pl_trdy``
     - in
     - 1
     - ``clk``
     - east
     - the adapter takes the beat offered
   * - ``fdi_pl_stallreq``
     - in
     - 1
     - ``clk``
     - east
     - stall request
   * - ``fdi_pl_state_sts``
     - in
     - 4
     - ``clk``
     - east
     - link state, UCIe encoding
   * - ``crd_valid``
     - in
     - 1
     - ``clk``
     - north
     - a credit return this cycle
   * - ``crd_vc``
     - in
     - 1
     - ``clk``
     - north
     - VC of the return
   * - ``crd_ph``
     - in
     - 8
     - ``clk``
     - north
     - PH credits returned
   * - ``crd_nph``
     - in
     - 8
     - ``clk``
     - north
     - NPH credits returned
   * - ``crd_cplh``
     - in
     - 8
     - ``clk``
     - north
     - CPLH credits returned
   * - ``crd_data``
     - in
     - 12
     - ``clk``
     - north
     - shared data credits returned, 16 bytes each
   * - ``axi_awvalid``
     - in
     - 1
     - ``aclk``
     - north
     - write address valid
   * - ``axi_awready``
     - out
     - 1
     - ``aclk``
     - north
     - write address ready
   * - ``axi_awaddr``
     - in
     - 12
     - ``aclk``
     - north
     - write byte address
   * - ``axi_wvalid``
     - in
     - 1
     - ``aclk``
     - north
     - write data valid
   * - ``axi_wready``
     - out
     - 1
     - ``aclk``
     - north
     - write data ready
   * - ``axi_wdata``
     - in
     - 32
     - ``aclk``
     - north
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``aclk``
     - north
     - byte strobes, bit ``i`` for ``axi_wdata[8i+7:8i]``
   * - ``axi_bvalid``
     - out
     - 1
     - ``aclk``
     - north
     - write response valid
   * - ``axi_bready``
     - in
     - 1
     - ``aclk``
     - north
     - write response ready
   * - ``axi_bresp``
     - out
     - 2
     - ``aclk``
     - north
     - always OKAY (2'b00)
   * - ``axi_arvalid``
     - in
     - 1
     - ``aclk``
     - north
     - read address valid
   * - ``axi_arready``
     - out
     - 1
     - ``aclk``
     - north
     - read address ready
   * - ``axi_araddr``
     - in
     - 12
     - ``aclk``
     - north
     - read byte address
   * - ``axi_rvalid``
     - out
     - 1
     - ``aclk``
     - north
     - read data valid
   * - ``axi_rready``
     - in
     - 1
     - ``aclk``
     - north
     - read data ready
   * - ``axi_rdata``
     - out
     - 32
     - ``aclk``
     - north
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``aclk``
     - north
     - always OKAY (2'b00)
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - scan chain inputs, chain 15 on ``aclk``
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - scan chain outputs, tied to 0 in the RTL and driven after stitching

In mode ``func`` the scan inputs are ignored and ``scan_out`` carries no
meaning. Every input is timed against its clock with the budgets in the
Esashi-PFB integration notes, section Port budgets.

TLP ingress
-----------

Handshake and framing
~~~~~~~~~~~~~~~~~~~~~

A beat is accepted at a rising edge at which ``tlp_valid`` and ``tlp_ready``
are both high. A TLP starts at DW 0 of its start beat (``tlp_sop``), its header
lies wholly in the start beat, and ``tlp_hdr_dw`` on the start beat gives the
header length in DW. ``tlp_eop`` marks the end beat, and a beat may be both.
``tlp_valid`` may fall between the beats of a TLP, which only delays it. The
bridge reads the inputs only at an accepting edge.

The length of a TLP comes from its header alone. It has
``tlp_hdr_dw + (Type[6] ? Length : 0)`` DW and ``ceil(DW / 16)`` beats. DWs of
the end beat past that length are ignored, and ``tlp_end_dw`` does not change
what is written (a value that disagrees with the header is not flagged).

``tlp_ready`` comes from a flop and a two-beat skid, so the switch core never
loses a beat by presenting it. It is low while the skid holds a beat, which
happens when a start beat waits for room in its queue, when an NP queue cannot
take a write in that cycle, while a configuration change is pending, while
the ingress writes the zero padding of a TLP that ended early, and for up to
two cycles after a start beat that ends a discard. It is also low during a core
reset, as given under Resets.

The ingress writes the missing beats of a TLP that ended early one a cycle
from the cycle after the end beat. Beats that arrive meanwhile wait in the
skid.

Header fields
~~~~~~~~~~~~~

The bridge reads these fields of the start beat and passes every other bit
through unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Field
     - Place
     - Use
   * - Type
     - DW0[31:24]
     - class, payload present when Type[6] is set, 8'h00 is malformed
   * - TC
     - DW0[22:20]
     - VC = ``TC_VC_MAP[TC]``
   * - IDO (Attr[2])
     - DW0[18]
     - ordering
   * - RO (Attr[1])
     - DW0[13]
     - ordering of completions
   * - EP
     - DW0[14]
     - merge
   * - NS (Attr[0])
     - DW0[12]
     - merge
   * - Length
     - DW0[9:0]
     - payload DW, 0 means 1024
   * - Requester ID
     - DW1[31:16] of a request
     - source ID of a P or NP
   * - Completer ID
     - DW1[31:16] of a completion
     - source ID of a completion, merge
   * - Status
     - DW1[15:13] of a completion
     - merge
   * - Byte Count
     - DW1[11:0] of a completion
     - split and merge, 0 means 4096, rewritten in later pieces
   * - Requester ID, Tag
     - DW2[31:16], DW2[15:8] of a completion
     - merge
   * - Lower Address
     - DW2[6:0] of a completion
     - split and merge, rewritten in later pieces

Classes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Class
     - Type
   * - CPL
     - 8'h0A Cpl, 8'h4A CplD, 8'h0B CplLk, 8'h4B CplDLk
   * - P
     - 8'h40 and 8'h60 MWr, 8'h30 to 8'h37 Msg, 8'h70 to 8'h77 MsgD
   * - NP
     - every other non-zero Type (MRd, IORd, IOWr, CfgRd, CfgWr, AtomicOps,
       DMWr and others)

The queue of a TLP is ``3 * VC + class``, with P, NP and CPL as 0, 1 and 2.

Room and admission
~~~~~~~~~~~~~~~~~~

``tlp_room[q]`` comes from flops through a few gates. It is high when queue ``q`` has room for its
largest TLP plus one beat, and two free descriptors, counting every TLP
admitted or in the input register. The beats that the pieces of a split
completion have already sent are free again, except the one that the next
piece still reads. The largest TLP is 9 beats for P and NP and
65 beats for CPL, so the bit asks for 10 or 66 free beats. The extra beat and
descriptor cover a one-beat TLP accepted in the previous cycle, which the bit
cannot yet count. A TLP started in the previous cycle can be followed by a
start in this cycle only if it had one beat, so one beat and one descriptor of
margin are enough. Every ``tlp_room`` bit is also low in each cycle in which
``tlp_ready`` is low, because a start beat that waits in the skid is not yet
counted, and the NP bits are low during a configuration drain as given under
Registers.

Admission reserves at the start beat one descriptor and every beat that the
header asks for, which is (``tlp_hdr_dw`` + payload DW) / 16 rounded up,
whichever beat carries ``tlp_eop``. The switch core must keep two rules for
each queue ``q``:

- it starts a TLP into ``q`` only in a cycle in which ``tlp_room[q]`` is high;
- when it starts TLPs into ``q`` in two consecutive cycles, the beats that
  their headers ask for add up to at most the largest TLP of ``q`` plus one
  beat, 10 for P and NP and 66 for CPL.

Well-formed TLPs always keep the second rule, because a start can follow a
start in the next cycle only when the first TLP has one beat. A TLP that the
switch core ends on its start beat can break it, since that beat may carry
``tlp_eop``, or be followed at once by another start beat, while the header
asks for up to 9 or 65 beats, which the padding still takes. With
``DESC_DEPTH`` 6 only a CPL queue can then run short of beats, because a P or
NP queue runs out of descriptors first, but the rule holds for every queue.
A TLP started under both rules never waits for room. A TLP started without
room waits in the ingress with ``tlp_ready`` low until the room appears, and
this blocks every class behind it. A TLP started against the second rule can
wait in the same way. All bits follow the core reset as given under Resets. A TLP that is
discarded at its start beat needs no room and does not count in the second
rule. The payload of a P or NP TLP must not exceed the MPS in force, which the
bridge does not check.

Malformed input
~~~~~~~~~~~~~~~

The header's length governs. Each case sets its bit in ``ERROR`` and adds one
to ``ERROR_COUNT``, and every beat of a discarded TLP is still accepted.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Input
     - Outcome
     - ``ERROR`` bit
   * - ``tlp_eop`` before the header's last beat
     - the missing DWs are written as zero, and the TLP goes on with the
       header's length
     - 0, early_end
   * - no ``tlp_eop`` on the header's last beat
     - the TLP goes on as written, the beats after it are discarded up to
       and including the next ``tlp_eop``, and the error is counted when the
       next beat is accepted
     - 1, late_end
   * - a beat without ``tlp_sop`` and no TLP open or being discarded
     - the beat is discarded (one count for each such beat)
     - 1, late_end
   * - ``tlp_sop`` inside an open TLP
     - the open TLP is padded as for an early end, and the new TLP starts
       normally
     - 2, start_in_tlp
   * - Type 8'h00, ``tlp_hdr_dw`` outside 3 to 8, or an NP with more than
       128 DW of payload
     - the TLP is discarded up to and including its end beat and is not
       counted in ``TLP_IN_COUNT``
     - 3, bad_header

A ``tlp_sop`` that arrives while the beats of a late-ended or bad-header TLP
are being discarded ends the discard without a further error and starts its
TLP one cycle later. A padded TLP is admitted and counted in ``TLP_IN_COUNT``
like any other.

FDI
---

Handshake
~~~~~~~~~

A beat moves at a rising edge at which ``fdi_lp_valid`` and ``fdi_pl_trdy``
are both high. ``fdi_lp_irdy`` always equals ``fdi_lp_valid``. While
``fdi_lp_valid`` is high and ``fdi_pl_trdy`` low, ``fdi_lp_data`` holds, and an
offered beat stays offered until it moves, unless the link leaves Active
without the stall handshake or ``rst_n`` is asserted. ``fdi_lp_data`` carries
no meaning while ``fdi_lp_valid`` is low. The bridge sends only in the Active
state (``fdi_pl_state_sts`` = 4'h1) and only after the conditions of Link
states are met.

Flit layout and packing
~~~~~~~~~~~~~~~~~~~~~~~

A flit is four consecutive beats, and flit DW ``d`` is DW ``d mod 16`` of beat
``d / 16``. Bits move from ``tlp_data`` to ``fdi_lp_data`` DW for DW, so the
byte order within a DW is the switch core's.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Beat
     - Flit DW
     - Flit bytes
     - Content
   * - 0
     - 0 to 15
     - 0 to 63
     - TLP DWs and NOPs
   * - 1
     - 16 to 31
     - 64 to 127
     - TLP DWs and NOPs
   * - 2
     - 32 to 47
     - 128 to 191
     - TLP DWs and NOPs
   * - 3
     - 48 to 58
     - 192 to 235
     - TLP DWs and NOPs (beat DW 0 to 10)
   * - 3
     - 59 to 63
     - 236 to 255
     - zero, filled by the adapter (beat DW 11 to 15)

The packing rules are these:

* TLPs follow one another DW-aligned with no gap, in the order of their picks,
  and a TLP may span flits.
* A NOP is an all-zero DW. NOPs never split a TLP.
* A flit starts only with TLP data to send. Once it has started, a beat is
  offered every cycle until its four beats have moved, except while the next
  beat of a TLP being sent is not yet written in its queue, when
  ``fdi_lp_valid`` is low, mid-flit if need be.
* While beats packed before it wait in the output FIFO, a partly filled beat
  waits too, and a later TLP may complete it. Once they have gone, a beat that
  cannot be completed from the data present is filled with NOPs from the last
  TLP boundary in it.
* When no TLP follows, the flit in progress is completed with NOPs.

Every TLP appears with the DWs it was accepted with, with these exceptions: a
padded TLP carries its zero DWs, a split completion appears as pieces and a
merged pair as one completion, both with the headers given in the Esashi-PFB
transmit bridge specification, section Completion split and merge.

Stall
~~~~~

When ``fdi_pl_stallreq`` rises, the flit in progress is completed (continued
with TLPs, or NOP-filled from a TLP boundary when none follows). Then
``fdi_lp_stallack`` rises within two cycles after the last beat of that flit
moves, or within two cycles after the request is first high when no flit is in
progress. A flit whose first beat is already offered counts as in progress.
``fdi_lp_stallack`` stays high until the request falls and falls within two
cycles after it. ``fdi_lp_valid`` and ``fdi_lp_stallack`` are never high in the
same cycle. Data in flight is kept and resumes where it stopped, at the next
flit boundary, unless the link reaches Reset, LinkError or Disabled first (see
Link states). A request that falls before it is acknowledged may still get an
acknowledge of up to two cycles, and sending then carries on.

Link states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - State
     - Bridge
   * - 4'h0
     - Reset
     - no sending, a link loss
   * - 4'h1
     - Active
     - sends
   * - 4'h3
     - Active.PMNAK
     - as any state other than Active
   * - 4'h4, 4'h8
     - L1, L2
     - as any state other than Active
   * - 4'h9
     - LinkReset
     - as any state other than Active
   * - 4'hA
     - LinkError
     - no sending, a link loss
   * - 4'hB
     - Retrain
     - as any state other than Active
   * - 4'hC
     - Disabled
     - no sending, a link loss
   * - others
     - reserved
     - as any state other than Active, and never a source of a reload

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change
     - Outcome
   * - entry into Active from Reset, LinkError or Disabled (the last state
       seen before Active)
     - every credit counter reloads from its limit register before the first
       pick, and the next flit starts at a flit boundary
   * - entry into Active from any other state
     - credits kept and sending resumes where it stopped, except that after a
       link-error hold that has ended, or after the state was seen at Reset,
       LinkError or Disabled since the last reload, the credits reload as from
       Reset, and while the hold is on nothing is sent and nothing reloads
   * - Active to any state other than Reset, LinkError or Disabled with
       ``fdi_lp_stallack`` high
     - nothing dropped, flit framing and credits kept
   * - Active to any other state without the stall acknowledge
     - every TLP, piece or merged pair already picked and not completely sent
       is dropped, the partial flit is abandoned, ``DROP_COUNT`` adds the
       number dropped and ``ERROR[4]`` is set when that number is not zero,
       queued TLPs stay queued, credit returns are ignored, the link-error
       hold starts unless the new state is Reset, LinkError or Disabled, and
       the next flit starts at a flit boundary after the next entry into
       Active that reloads the credits
   * - first cycle at Reset, LinkError or Disabled after any other state,
       with or without the stall acknowledge
     - every TLP, piece or merged pair already picked and not completely sent
       is dropped and counted as at a flush, queued TLPs stay queued, no
       link-error hold
   * - a ``fdi_pl_stallreq`` that rises outside Active
     - acknowledged as with no flit in progress

``fdi_lp_valid`` is low from the second cycle after the first cycle in which
the state is not Active. The rest of a split completion whose earlier pieces
were sent or dropped stays queued and goes out piece by piece as usual.

The link-error hold starts at a core reset (as given under Resets) or within
two cycles after the first cycle of a change out of Active without the stall
acknowledge. While it is on, ``fdi_lp_linkerror`` is high, nothing is sent and
credit returns are ignored. It ends once ``rst_n`` is released and the state
has been seen at LinkError, Reset or Disabled, and ``fdi_lp_linkerror`` falls
within two cycles after the first such cycle, counted from R5 when the state
already showed one of them during the reset. A hold that starts while the
state already is one of those ends the same way. Once the hold has ended, the
next entry into Active reloads the credits, whatever state it comes from, and
sending resumes. The adapter is expected to take the link down on
``fdi_lp_linkerror``, because the bridge has dropped flits or credits that the
adapter and the receive block still count.

Credit link
-----------

The credit link is valid-only and has no back-pressure. In a cycle with
``crd_valid`` high, ``crd_ph``, ``crd_nph``, ``crd_cplh`` and ``crd_data`` are
increments of the counters of VC ``crd_vc`` (0 to 255 header credits, 0 to
4,095 data credits of 16 bytes). The credits are kept from a reload at an
entry into Active (see Link states) until the next link loss:
a core reset, a change out of Active without the stall acknowledge, or the
state seen at Reset, LinkError or Disabled. A return in cycle ``n`` is counted
when the credits were kept in cycle ``n - 1``, in any link state, Retrain
included, and is ignored otherwise, because the bridge sees the state one
cycle later than the credit link. The return is registered at the north
pins, so a counted return is added at the end of cycle ``n + 2`` and can serve
a pick in cycle ``n + 3``. A counter whose limit in force is 0 is
infinite, ignores returns and reads 0. Every other counter saturates at its
limit, as given under Simultaneous requests. The need of each pick is in the
Esashi-PFB transmit bridge specification, section Credits.

Order on FDI
------------

The order of TLPs on FDI follows these rules, and any order that they allow may
occur:

* Within a queue, TLPs leave in the order their start beats were accepted, and
  the pieces of a split completion leave in address order.
* An NP or CPL TLP never leaves before a P of its VC that was accepted before
  it and that it waits for under the ordering rules of the Esashi-PFB transmit
  bridge specification, section Ordering.
* There is no order between the VCs, between NP and CPL, or of P against NP
  and CPL.

Oldest-first within a VC, the VC weights and the data-pool reservation shape
the order for fairness only, and no exact interleave is specified.

AXI4-Lite
---------

The slave takes a 12-bit byte address and 32-bit data. Address bits 1:0 are
ignored. A write needs an AW and a W transfer, in either order or together,
and its B response follows within two ``aclk`` cycles after the later of them.
A read needs an AR transfer, and its R response follows within two ``aclk``
cycles. One write and one read may be outstanding at a time, so
``axi_awready`` and ``axi_wready`` stay low from their own transfer until the
B transfer of that write, and ``axi_arready`` stays low from the AR transfer
until the R transfer. In an idle slave the three readies are high. Every
response is OKAY. An unmapped address reads 0 and ignores writes, and a write
to a read-only register is ignored.

A write takes effect at the end of the ``clk`` cycle that begins with the
``aclk`` edge of its last address or data transfer. Byte lanes whose strobe is
low keep their value, and a write with every strobe low changes nothing. A read
returns the value the register held in the ``clk`` cycle that begins with the
edge of its AR transfer.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 46 8 20

   * - Address
     - Name
     - Fields
     - Access
     - Reset
   * - 0x000
     - ``CTRL``
     - [1:0] MPS (0 128 bytes, 1 256 bytes, 2 and 3 512 bytes), [4] RCB (0 64
       bytes, 1 128 bytes), [8] merge_en
     - RW, pending
     - 0x0000_0000
   * - 0x004
     - ``TC_VC_MAP``
     - [7:0] bit ``t`` is the VC of TC ``t``
     - RW, pending
     - 0x0000_0000
   * - 0x008
     - ``VC_WEIGHT``
     - [7:0] VC0 picks in a row, [15:8] VC1 picks in a row, 0 counts as 1
     - RW
     - 0x0000_0101
   * - 0x00C
     - ``LOSS_LIMIT``
     - [3:0] losses before a head reserves the data pool, 0 counts as 1
     - RW
     - 0x0000_0004
   * - 0x010
     - ``STATUS``
     - [0] configuration pending, [1] bridge empty, [2] link sending, [3]
       ``fdi_lp_linkerror``, [13:8] bit ``8 + q`` queue ``q`` not empty
     - RO
     - 0x0000_000A, bit 3 falls with ``fdi_lp_linkerror``
   * - 0x014
     - ``ERROR``
     - [0] early_end, [1] late_end, [2] start_in_tlp, [3] bad_header, [4]
       flit_dropped
     - W1C
     - 0x0000_0000
   * - 0x020
     - ``CRD_LIMIT_HDR0``
     - VC0 [7:0] PH, [15:8] NPH, [23:16] CPLH, 0 is infinite
     - RW, at reload
     - 0x0000_0000
   * - 0x024
     - ``CRD_LIMIT_DATA0``
     - VC0 [11:0] data, 0 is infinite. An NP or CPL head with ``D`` data
       credits is picked only from a limit of at least ``D + MPS / 16``,
       because it never takes the posted reserve. Below ``D + 2 * MPS / 16``
       (its need with both reserves) an NP head first reserves the pool.
     - RW, at reload
     - 0x0000_0000
   * - 0x028
     - ``CRD_LIMIT_HDR1``
     - VC1, as ``CRD_LIMIT_HDR0``
     - RW, at reload
     - 0x0000_0000
   * - 0x02C
     - ``CRD_LIMIT_DATA1``
     - VC1, as ``CRD_LIMIT_DATA0``
     - RW, at reload
     - 0x0000_0000
   * - 0x030
     - ``CRD_AVAIL_HDR0``
     - VC0 counters, fields as ``CRD_LIMIT_HDR0``
     - RO
     - 0x0000_0000
   * - 0x034
     - ``CRD_AVAIL_DATA0``
     - VC0 data counter [11:0]
     - RO
     - 0x0000_0000
   * - 0x038
     - ``CRD_AVAIL_HDR1``
     - VC1 counters
     - RO
     - 0x0000_0000
   * - 0x03C
     - ``CRD_AVAIL_DATA1``
     - VC1 data counter
     - RO
     - 0x0000_0000
   * - 0x040
     - ``TLP_IN_COUNT``
     - [31:0] TLPs admitted
     - read, write clears
     - 0x0000_0000
   * - 0x044
     - ``TLP_OUT_COUNT``
     - [31:0] TLPs, pieces and merged pairs sent
     - read, write clears
     - 0x0000_0000
   * - 0x048
     - ``FLIT_COUNT``
     - [31:0] flits sent
     - read, write clears
     - 0x0000_0000
   * - 0x04C
     - ``ERROR_COUNT``
     - [31:0] malformed inputs
     - read, write clears
     - 0x0000_0000
   * - 0x050
     - ``DROP_COUNT``
     - [31:0] TLPs, pieces and merged pairs dropped on a state change
     - read, write clears
     - 0x0000_0000

Bits not listed read 0 and ignore writes.

The pending fields (``CTRL`` and ``TC_VC_MAP``) read back the last value
written. A write to either sets ``STATUS[0]`` at the edge at which it takes
effect, and a start beat accepted after that edge then waits in the ingress
until the bridge is empty, except as given below. The bridge is empty when
every queue, the read engine, the shaping and packing stages and the output
register are empty (the last flit has moved), no admitted TLP is in the
ingress and no start beat accepted up to that edge waits there. A start beat
held for the drain does not count. The pending values then apply at the end
of the first cycle in which the bridge is empty (the cycle that begins with the
edge at which beat 3 of the last flit moves), ``STATUS[0]`` clears and
admission resumes. A write to an empty bridge applies at once, in any link
state. A second write that takes effect while a change is pending replaces the
pending value, and one that takes effect at the edge at which the values apply
starts the next drain, with the earlier values applied. A TLP admitted before the values apply uses the old values, and one
admitted later the new values. A start beat accepted up to the edge at which
the write takes effect, the edge of the write's last transfer included, is
admitted before the values apply, also when it waits in the skid. The drain
lasts as long as the link needs to send what is queued. A drain with TLPs
queued does not end while the link is not sending.

Posted requests and completions must be able to pass the non-posted requests
that the drain waits for. While ``STATUS[0]`` is set and an NP TLP is queued
(admitted and not yet picked), a CPL start beat accepted after the write is
admitted, a P start beat too when no P TLP is queued, and the NP bits of
``tlp_room`` are low. They are also low while a start beat accepted up to the
edge at which the write takes effect waits in the ingress. No NP is added, so
the drain still ends. A stream of P that keeps the queued NP short of data
credits delays it, as it would delay those NP without a drain.

``VC_WEIGHT`` and ``LOSS_LIMIT`` apply from the cycle after the write takes
effect. The credit limits apply at the next reload, and a written limit reads
back at once.

``ERROR`` bits are set by their events and cleared by writing 1. The counters
are 32 bits and wrap. A write to a counter with any strobe set clears it,
whatever the data. ``TLP_IN_COUNT`` counts at admission. ``TLP_OUT_COUNT``
counts when the beat with the last DW of a TLP, piece or merged pair moves.
``FLIT_COUNT`` counts when beat 3 of a flit moves. ``ERROR_COUNT`` adds one for
each malformed case, two in a cycle when a start beat closes an open TLP and is
itself malformed. ``DROP_COUNT`` adds the number dropped by a flush. Each
event is registered before it is counted, so a counter and an ``ERROR`` bit
change at the end of the cycle after their event. A beat that moves on FDI at
edge E is shown by a read whose AR transfer is at edge E + 2 or later, and a
start beat or malformed beat accepted at edge E is shown in ``TLP_IN_COUNT``
and ``ERROR_COUNT`` from an AR transfer at edge E + 3.

Resets
------

Each reset input may change at any time. It is sampled by a two-flop
synchronizer on its own clock, on assertion as well as on release, so every
output changes only after a clock edge. No port accepts a transfer while the
logic behind it is in reset.

For ``rst_n``, let E1 be the first ``clk`` edge that samples it low. The ready
and valid outputs of the ``clk`` domain (``tlp_ready``, every ``tlp_room``
bit, ``fdi_lp_valid`` and ``fdi_lp_irdy``) fall after E4, and
``fdi_lp_linkerror`` rises after E4. The logic loads its reset values at E5,
so a transfer can complete at E1 to E4, and is then lost in the reset, and
none completes at E5 or later while ``rst_n`` stays low. On release, let R1 be
the first edge that samples ``rst_n`` high. The outputs rise after R4, and a
beat offered in that cycle is accepted at R5, the first edge at which the
logic runs. No AW, W or AR transfer completes at an ``aclk`` edge from E5 on,
and the first one can complete at the first ``aclk`` edge from R5 on. A B or R
transfer can complete at any edge while ``rst_n`` is asserted.

For ``aresetn``, let A1 be the first ``aclk`` edge that samples it low. Every
AXI ready and valid falls after A2 and the slave loads its reset at A3. On
release, with AR1 the first ``aclk`` edge that samples it high, the readies
rise after AR2 and an access offered in that ``aclk`` cycle is accepted at
AR3.

A change of either reset close to an edge can be taken one edge later.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` alone
     - ``tlp_ready``, ``tlp_room``, ``fdi_lp_valid`` and ``fdi_lp_irdy`` are
       low, every AXI ready is low, a raised ``axi_bvalid`` or ``axi_rvalid``
       stays high with its response until its transfer, the slave keeps any
       transfer in progress, the credit link is ignored, ``fdi_lp_linkerror``
       is high,
       and queues, descriptors, credits, pipeline, registers and counters are
       reset
     - from the cycle after R4, ``tlp_ready`` and every ``tlp_room`` bit are
       high and a beat offered then is accepted, the AXI slave completes any
       transfer it held, the registers read their reset values, and sending
       waits for the end of the link-error hold and the next reloading entry
       into Active, as given under Link states
   * - ``aresetn`` alone
     - every AXI ready and valid is low, a half-done transfer is abandoned
       without effect or response, and the registers, counters and traffic
       carry on
     - from the ``aclk`` cycle after AR2, the three readies are high and an
       access offered then is accepted
   * - both
     - as both rows above
     - the AXI slave accepts from the first ``aclk`` cycle in which neither
       reset holds it, as in the rows above

A write whose last AW or W transfer completes at or before A1 takes effect,
and one whose last transfer completes at A2 is abandoned without effect. A B
response is given only if the B transfer completes at or
before A2.
While ``rst_n`` is asserted the AXI
slave accepts no address or data, and a B or R response that only becomes due
then may be given after the release.

Simultaneous requests
---------------------

Where two requests meet on one address or resource in the same cycle, the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two TLPs into one queue in consecutive cycles, both started under the
       rules of Room and admission
     - both admitted, the margin covers the second
   * - a start into a queue whose ``tlp_room`` bit is low
     - admitted if the room is there, else it waits with ``tlp_ready`` low and
       blocks every class until room appears
   * - admission and release of beats or a descriptor on one queue in one
       cycle
     - both counted, and ``tlp_room`` shows the result one cycle later
   * - a credit return and a pick debit on one counter in one cycle
     - the counter becomes ``min(limit, counter + return - debit)``
   * - a credit return in the cycle of a reload
     - the counter becomes its limit and the return is dropped, and no pick
       is made before the reload
   * - two picks in consecutive cycles on one counter
     - the second sees the debit of the first
   * - heads of one VC competing for the data pool
     - oldest eligible head first, with the reservation after ``LOSS_LIMIT``
       losses, and the order is otherwise free within the rules of Order on
       FDI
   * - ``fdi_pl_stallreq`` rising in the cycle the last beat of a flit moves
     - no further flit starts, and the acknowledge follows
   * - ``fdi_pl_stallreq`` and a change of state out of Active in one cycle
     - the change is without the stall acknowledge, so the flush applies
   * - a change out of Active while ``fdi_lp_stallack`` is high
     - nothing dropped unless the state is Reset, LinkError or Disabled (see
       Link states), and the stall holds until the request falls
   * - a flush or ``rst_n`` withdrawing an offered beat
     - the beat never moves, and after a flush its TLP counts as dropped
   * - ``fdi_pl_trdy`` high outside Active while ``fdi_lp_valid`` is still
       high
     - the beat moves and counts as sent (the adapter is expected to take no
       beat outside Active)
   * - a start beat inside an open TLP that is itself malformed
     - the open TLP is padded (start_in_tlp) and the new one discarded
       (bad_header), ``ERROR_COUNT`` adds two
   * - a pending-field write while admitted TLPs remain
     - the write is pending until the bridge is empty, as given under
       Registers
   * - a write to ``VC_WEIGHT``, ``LOSS_LIMIT`` or a credit limit in
       mid-traffic
     - applies from the next cycle, or from the next reload for a limit
   * - a counter write and a counted event in one cycle
     - the counter is cleared and then counts the event, so it reads the
       count of that cycle's events (usually 1)
   * - an ``ERROR`` clear and a new event of that bit in one cycle
     - the bit stays set
   * - a read and a write of one register on one ``aclk`` edge
     - the read returns the value from before the write
   * - a read on the edge after a write's last transfer
     - the read returns the written value
   * - a write with AW and W on one edge
     - accepted together, B within two ``aclk`` cycles
   * - ``rst_n`` falling while a beat is offered on a port
     - transfers complete up to E4 and none from E5 except B and R, see
       Resets
   * - the first access after a reset
     - accepted, see Resets
