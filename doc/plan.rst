Esashi-PFB transmit bridge specification
========================================

Esashi-PFB is the transmit bridge between the switch core of the I/O die and
one UCIe module. TLPs arrive from the switch core on the west edge, 64 bytes a
cycle, and each is sorted by class and virtual channel into one of six SRAM
queues. A scheduler picks the next TLP under the PCIe ordering rules and the
flow-control credits of the link partner, completions are split or merged on
the way out, and a packer places the TLPs, DW-aligned, into 256-byte flits that
leave on FDI at the east edge, 64 bytes a cycle.

The block is one flat level, ``pfb``, closed on ASAP7 with RVT and LVT cells
only. The core clock ``clk`` runs at 850 MHz (1.176 ns) and is shared by the
TLP side and FDI. The block holds about 146,000 standard cells once the clock
tree and hold repair are in (146,308 in the third pass, run record Third
pass) and 20 ``fakeram7_64x256`` macros. What is seen at the ports and registers is
specified in the Esashi-PFB interface specification, and the boundary
requirements on the chip are in the Esashi-PFB integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 20 44 20

   * - Unit
     - Module
     - Function
     - Region
   * - Ingress
     - ``pfb_ingress``
     - Registers the inputs at the west pins (``tlp_end_dw`` is not used,
       because the header gives the length), decodes the header, maps TC to
       VC, sorts the TLP into P, NP or CPL, admits it when its queue has room
       for all its beats and a descriptor, builds the descriptor, steers the
       write to the north or south write register, drives ``tlp_ready`` from a
       flop through a two-beat skid, and drives ``tlp_room``
     - west strip, ingress
   * - Queue data path (6)
     - ``pfb_queue``
     - SRAM banks, write holding register, head data register that keeps the
       next beat prefetched, bank read select, read output forced to zero
       unless selected
     - queue channels
   * - Read engine
     - ``pfb_read_engine``
     - Two-entry grant queue, beat address sequencing, count of the output
       path's free places, spine select register
     - spine, east
   * - Descriptors (6)
     - ``pfb_desc_fifo``
     - One entry a TLP, ``DESC_DEPTH`` entries in flops, head and next
       presented from flops, posted-wait countdown in every NP and CPL entry
     - east
   * - Credits
     - ``pfb_credit``
     - Credit link register at the north pins, header and data counters of
       each VC, reload at entry into Active
     - east, under the north pins
   * - Scheduler
     - ``pfb_sched``
     - Ordering eligibility, credit check, oldest eligible head within a VC,
       weighted round robin between VCs, data-pool reservation, one pick a
       cycle
     - east
   * - Completion shaping
     - ``pfb_cpl_shape``
     - Splits completions into pieces, merges pairs, rewrites Length, Byte
       Count and Lower Address, keeps each completion queue's split header
       and places it in front of each later piece's payload
     - east
   * - Flit packer
     - ``pfb_packer``
     - DW rotate with the cut of a merged pair, residue merge, NOP fill, zero
       trailer
     - east
   * - FDI transmit
     - ``pfb_fdi_tx``
     - Output register with one skid entry, link state, stall request and
       acknowledge, link-error hold, flush
     - east edge
   * - Registers
     - ``pfb_regs``, ``pfb_axi_slave``
     - Configuration, credit limits, VC weights, counters and status in
       ``clk`` flops, AXI4-Lite slave on ``aclk``
     - east, under the north pins
   * - Wrappers
     - ``pfb_sram_64x256``, ``pfb_clock_gate``, ``pfb_reset_sync``
     - Kit macro, ICG cell with ``scan_en`` as test enable, two-flop reset
       synchronizer
     - with their users

The top module ``pfb`` has one parameter, ``DESC_DEPTH``, the depth of every
descriptor FIFO. It may be set from 6 to 16 and is 6 by default, the value
chosen from the cell counts under Main sizes and margins.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which the start beat of a TLP is accepted at the west
pins. With empty queues, credits available, the link sending and
``fdi_pl_trdy`` high, the first beat that carries the TLP is offered on FDI in
cycle 9.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Stage
     - Region
   * - 0
     - start beat accepted at the pins, class, traffic class, header check,
       beat count and last DW decoded on the way to the input register
     - west edge
   * - 1
     - input register, VC, admission
     - west strip
   * - 2
     - write register of the north or south branch, descriptor built and
       loaded
     - ingress
   * - 3
     - SRAM write, head data register loaded when the queue was empty, pick
       from the registered head state to a registered grant
     - queue channel, east
   * - 4
     - grant registered in the read engine, read address and select flops
       of the queues loaded
     - east, channels
   * - 5
     - read decided on the count of free places, head data or SRAM read
       data ANDed with the registered select, OR-merged along the spine,
       select register
     - channel, spine, east
   * - 6
     - completion shaping
     - east
   * - 7
     - DW rotate
     - east
   * - 8
     - residue merge, NOP fill of an incomplete beat, trailer
     - east
   * - 9
     - output register, first beat on FDI
     - east edge

That is 9 cycles against the limit of 11. The decode before the input register
sits in the ``tlp_`` input path, and the grant register of cycle 4
was added when placement showed the pick and the read selects could not share
one cycle. The remaining two cycles are kept for registers that the clock tree
and routing may show to be needed.

A partly filled beat waits for a later TLP only while beats packed before it
wait in the output FIFO or skid, so every TLP of a burst into an empty bridge
also takes 9 cycles. A P in cycle 0 and an NP of the
same VC in cycle 1 reach FDI in cycles 9 and 10, because the P grant that
releases the NP makes it eligible at the same edge. An NP write with data that
enters an empty NP queue passes through the head data register in step with
its writes, so it keeps the 9 cycles too. The latency run of the testbench
prints the largest latency it measures as ``FIGURE latency_cycles``.

Queues and memories
-------------------

Every queue memory is built from ``fakeram7_64x256`` (64 words of 256 bits,
one port, 33.25 by 46.8 um). All its signal pins lie on one 46.8 um edge on M4.
Its view is typical only, with read data 218 ps after the clock and 50 ps of
setup and hold, so every figure below that rests on it is an estimate. A beat
of 64 bytes is one word in each of the two macros of a bank (``lo`` holds DW 0
to 7, bits 255:0, and ``hi`` holds bits 511:256).

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 22 10 16 16

   * - Index
     - Queue
     - Instance
     - Banks
     - Macros
     - Capacity
     - Largest TLP
   * - 0
     - P VC0
     - ``u_q_p0``
     - 2, even and odd beats
     - 4
     - 128 beats, 8 KB
     - 9 beats
   * - 1
     - NP VC0
     - ``u_q_np0``
     - 1
     - 2
     - 64 beats, 4 KB
     - 9 beats
   * - 2
     - CPL VC0
     - ``u_q_cpl0``
     - 2, even and odd beats
     - 4
     - 128 beats, 8 KB
     - 65 beats
   * - 3
     - P VC1
     - ``u_q_p1``
     - 2, even and odd beats
     - 4
     - 128 beats, 8 KB
     - 9 beats
   * - 4
     - NP VC1
     - ``u_q_np1``
     - 1
     - 2
     - 64 beats, 4 KB
     - 9 beats
   * - 5
     - CPL VC1
     - ``u_q_cpl1``
     - 2, even and odd beats
     - 4
     - 128 beats, 8 KB
     - 65 beats

The queue index is also the bit order of ``tlp_room`` and of the queue status
bits, and the VC of queue ``q`` is ``q / 3``. Each macro is the instance
``u_bank<b>_<lo|hi>/u_ram`` of its queue. The largest P or NP TLP is an 8-DW
header with 128 DW of payload (MPS is at most 512 bytes), and the largest
completion is an 8-DW header with 1,024 DW.

A P or CPL queue takes a write and a read every cycle. A read wins a bank
conflict, and the write then waits one cycle in the holding register, after
which the reads and writes of a stream fall on opposite banks. An NP queue
takes one access a cycle and alternates between reads and writes under
contention, except that the read of an NP TLP with data keeps the bank to its
last beat. A write that an NP queue cannot take holds the ingress, so
``tlp_ready`` can fall under NP contention.

A TLP occupies consecutive beats from a beat boundary, addressed modulo the
queue size. Admission reserves all its beats and one descriptor at its start
beat, and the beats return to the free count when the last beat of the
descriptor has been read. A split completion returns them piece by piece:
each piece returns the beats it has read, less the one it shares with the next
piece, so the completion behind it can be admitted and written while it is
still being sent. Every TLP except an NP TLP with data is cut through:
it can be picked once its start beat is written, and a beat is never read
before it is written. When a queue is empty the head data register follows the
write stream, so a TLP read one beat behind its write never waits for the
SRAM. An NP TLP with data that enters an empty NP queue passes through the head
data register in step with its writes. Otherwise it is picked only when all its
beats are written.

A descriptor holds the beat address, beat count, DW lengths, header length, RO
and IDO, source ID, the posted-wait count, the data credit need of the whole
TLP or of its first, middle and last pieces, the piece count, the merge flag
and merged increment, and an 8-bit enqueue sequence of its VC (113 bits, the
``desc_t`` type of ``pfb_pkg``).

Ordering
--------

Ordering holds within a VC only, and within a class each queue is a FIFO. The
source ID is the requester ID of a request and the completer ID of a
completion.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Head
     - Waits for
   * - P
     - nothing but credits
   * - NP
     - every older P of its VC, or with IDO set only the older P with the same
       source ID
   * - CPL
     - every older P of its VC, with RO set nothing, or with IDO set (and RO
       clear) only the older P with the same source ID

NP and CPL never wait for each other, and P never waits for NP or CPL. Older
means that the start beat was accepted earlier. At enqueue each NP and CPL
descriptor records how many of the P of its VC that are admitted and not yet
granted it must wait for: all of them, none for a completion with RO, or all up
to the youngest with the same source ID under IDO. Each P grant of the VC
counts every such entry down, head and next included, and the count stops at
zero. The P grant that brings a count to zero makes its head eligible at the
same edge. A wrapping sequence compare is not used, because a credit-blocked
head can see more P grants than half of any sequence range.

A change of MPS, RCB, merge enable or the TC-to-VC map applies only to an
empty bridge, because shaping and the reserves use MPS and RCB after admission
and the map decides which P a TLP waits for. Start beats accepted after the
write wait for the drain, except that while an NP is queued CPL and, one queued
at a time, P are admitted with the old values and the NP room bits are low. A
receiver that frees NP data credits only after a later posted write then still
lets the drain end, and the one-P limit leaves the data credits mostly to the
queued NP.

Credits
-------

Each VC has three header counters (PH, NPH, CPLH, 8 bits) and one shared data
counter (12 bits, in 16-byte credits). A pick needs one header credit of its
class and the data credits of what it sends. A limit of zero means infinite, so
that counter never blocks and is not used.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Pick
     - Header credits
     - Data credits
   * - P or NP with payload of ``L`` DW
     - 1
     - ``ceil(L / 4)``
   * - P or NP without payload
     - 1
     - 0
   * - Completion, unsplit
     - 1
     - ``ceil(L / 4)``, 0 without payload
   * - Piece of a split completion of ``D`` DW
     - 1
     - ``ceil(D / 4)``
   * - Merged pair of ``L1`` and ``L2`` DW
     - 1
     - ``ceil(L1 / 4)`` plus the increment
       ``ceil((L1 + L2) / 4) - ceil(L1 / 4)``

In every cycle a counter becomes ``min(limit, counter + return - debit)``,
where the return comes from the credit link register and the debit from the
registered grant. A pick sees the debit of the pick before it, because the
scheduler computes available minus need for every head beside the compare and
the counters load through the one-hot grant. Every counter reloads from its
register limit at the first entry into Active after a link loss, once no
link-error hold is on, and the limits then in force stay in force to the next
reload. The counters are
kept from that reload until a link loss (a core reset, the state seen at
Reset, LinkError or Disabled, or a flush), and returns are counted in every
state while they are kept, Retrain and the power states included. Returns that
the receive block decoded before a Retrain still reach the bridge after the
state has left Active, and dropping them would lose those credits for good.
From a link loss to the next reload returns are ignored, because the reload
sets every counter to its limit.

Each VC keeps part of its shared data pool for posted writes and for
completions, so that neither waits behind another class. With MPS ``M``
bytes, the posted reserve is ``RP = M / 16`` data credits and the completion
reserve is ``RC = M / 16``. A P head needs only its own data credits. A CPL
head with data needs its data credits plus ``RP`` available, and an NP head
with data needs its data credits plus ``RP + RC``, or plus ``RP`` alone while
it holds the pool reservation. Heads without data and counters with an
infinite limit are not affected. The switch core sends P and NP payloads of at
most MPS, so a P head's need never exceeds ``RP`` and a P head is never kept
waiting by NP or CPL. A finite limit below the data credits of an NP or CPL
head plus ``RP`` never lets that head be picked, with or without the
reservation, and such a head does not reserve the pool, so it holds up no
other head. A limit of at least ``3 * M / 16`` lets every NP head with data be
picked without first reserving the pool. Without the reserves,
sixteen 2-credit atomics can fill a 32-credit pool that the receiver frees only
after a posted write that the pool no longer admits. The credit link and its timing are in
the Esashi-PFB interface specification, section Credit link.

An NP or CPL head whose data need exceeds what it may take while another NP or
CPL head of its VC takes data credits counts a loss. An NP head whose data need
plus ``RP + RC`` exceeds the limit in force (also after a ``CTRL`` write that
raises MPS, since the limit stays until the next reload) can leave only by the
reservation, so it also counts a loss in each cycle after one in which only
its data credits held it, with or without a competitor. At ``LOSS_LIMIT`` losses
(0 counts as 1) it reserves the pool, and no other NP or CPL head of that VC
with a data need is picked until it is picked. A reservation never excludes a
P head and never takes the posted reserve. A reserving NP head may take the
completion reserve, because with ``RP + RC`` on top of a large need it could
hold the reservation for good and block every completion with data. A VC holds one reservation at a
time, taken by the first head to reach the limit, the lower queue index first
on a tie.

Scheduler
---------

The pick runs in one cycle from registered head state (head and next
descriptor, eligibility, need) and registered counters to a registered grant.
A head is eligible when it is ready (written far enough, as under Queues and
memories), its posted-wait count is zero, its credits suffice, no reservation
of another head excludes it, the read engine has room for a grant, and the
link is sending. Within a VC the oldest eligible head wins by its 8-bit enqueue
sequence, compared modulo 256, which only affects fairness. Between the VCs a
weighted round robin gives each VC ``VC_WEIGHT`` picks in a row (0 counts as
1), and a VC with no eligible head yields at once. In the cycle after a grant
the queue's next descriptor is its head, so one queue can be picked in
back-to-back cycles. After a merged grant the queue is skipped for one cycle.

Completion split and merge
--------------------------

``M`` is the MPS in bytes (128, 256 or 512), ``R`` the RCB in bytes (64 or
128), ``LA`` the Lower Address, ``BC`` the Byte Count and ``L`` the Length in
DW of a completion with data. A completion with ``L <= M / 4`` passes unsplit.
A longer one is cut into pieces that end at RCB-aligned addresses, numbered
from ``k = 0``:

* The first piece has ``F = (M - (LA & (R - 1) & ~3)) / 4`` DW. Its Length is
  ``F``, and its Byte Count and Lower Address are the original ones.
* Every later piece has ``M / 4`` DW, except the last, which takes the rest.
* Piece ``k >= 1`` has Length equal to its DW count, Byte Count ``BC - B(k)``
  and Lower Address ``(LA + B(k)) mod 128``, where
  ``B(k) = 4 * F - LA[1:0] + (k - 1) * M`` is the number of bytes before it.

Every piece carries the original header's other DWs, OHC included, unchanged.
A split completion is picked piece by piece, each pick checked and debited for
that piece alone, and the descriptor stays at the head until its last piece is
granted. P of the VC can pass between pieces.

Completion shaping keeps the header from the first beat of the first piece, one
header for each completion queue. A later piece is read from the beat that
holds its first payload DW, in lane ``s`` (``grant.start_dw[3:0]``), and
shaping places the rewritten header in the lanes just below ``s``, turned so
that it ends in lane ``s - 1``. That beat then carries 16 DW, or
``16 - s + hdr_dw`` DW when ``s`` exceeds the header length. Only when ``s``
is below the header length (Lower Address bits 5:2 from 1 to ``hdr_dw - 1``)
does the front of the header take a read cycle of its own, and the payload beat
after it is full.

With merging enabled (``CTRL.merge_en``), a completion C2 merges into the
completion C1 just ahead of it in the same queue when all of these hold at the
time C2's descriptor is built:

* C1 is still queued and not granted, is unsplit, and is not itself marked to
  merge into the completion ahead of it.
* Both have data, both have Successful Completion status, neither is
  poisoned (EP clear), and they share Requester ID, Tag, Completer ID, TC and
  attributes. A merged header carries C1's EP bit and status, so a merge with
  a poisoned or failed completion would hide it.
* The addresses are contiguous: ``C1.LA[1:0] = 0``,
  ``C2.BC = C1.BC - 4 * L1`` and ``C2.LA = (C1.LA + 4 * L1) mod 128``.
* The pair fits: ``L1 + L2 <= M / 4`` and ``hdr_dw(C1) + L1 + L2 <= 59``.
* No P of the VC was enqueued between them.

Only pairs merge. The merged TLP is C1's header with Length ``L1 + L2``,
followed by C1's payload and then C2's, and C2's header is dropped. BC and LA
are C1's. C2's descriptor stores the merged increment of data credits and no
header credit, and when C1 is the head with C2 behind it the pick checks and
debits the pair's need. If C1 is granted alone before the merged pick can
happen, C2 goes out later as an ordinary completion with its own header and
need. Merging never waits for a completion.

Flit format and packing
-----------------------

A flit is four beats. Flit DW 0 to 58 (bytes 0 to 235) carry TLPs, packed
DW-aligned and allowed to span flits. Flit DW 59 to 63 (bytes 236 to 255, DW
11 to 15 of beat 3) are the data link and CRC bytes that the adapter fills, and
the bridge drives them as zero. An all-zero DW is a NOP TLP.

The packer rotates the select stream to the next free DW (cycle 7) and merges
it with the residue of the previous beat (cycle 8).

The packer writes at most two beats a cycle: the beat in progress, and beat 3
with it when the beat in progress is beat 2 and the chunk reaches past it (a
beat-2 double). DWs past the beats written, 15 at most, stay in the residue for
the next cycle.

A merged pair is read as C1's beats and then C2's beats from its payload, so
C2's first beat, and C1's last unless C1 ends on a beat boundary, carry fewer
than 16 DW. The DW rotate cuts the pair again into chunks of 16 DW. With ``e``
the DWs of C1 in its last beat (16 when C1 ends on a beat boundary) and ``h``
the header length of C2, C1 is cut at lane ``k`` of each beat, so that C1's
last ``h`` DWs fill the lanes of C2's header in front of C2's payload (the
splice):

* When ``e > h``, ``k = e - h``. The first chunk is lanes 0 to ``k - 1`` of
  C1's first beat, and each later chunk of C1 joins the beat before with the
  beat in the shape register.
* When ``e <= h``, ``k = e - h + 16``, from 9 to 16. C1's first beat passes
  the shape register without a chunk, and each chunk joins lanes ``k`` to 15
  of the beat two back with the beat before. At ``k = 16`` (``e = h``, as in
  two 16-DW halves of one read with 3-DW headers) that is the beat before
  alone, so C1's beats pass uncut, one read late.

A C1 of one such beat is laid below C2's payload by completion shaping, with
the turn that places a later piece's header. The rotate keeps the beat before
(512 flops) and the upper half of the one before that (256 flops) for this.
They load only with the pair's own beats, so they hold while the count of free
places stops the reads inside the pair. A pair thus yields a chunk in each of
its read cycles, or in all but its first, and only its first and last chunks
are short.

A flit never starts without a TLP, and once it has started a beat leaves every
cycle that the adapter takes it. A beat that cannot be completed from the data
present is NOP-filled from a TLP boundary once the output FIFO and skid are
empty (``out_hungry``), and NOPs never split a TLP. While they hold a beat, the
residue waits for the next chunk. When a TLP's next beat is not yet written,
``fdi_lp_valid`` stays low, mid-flit if need be. The exact placement rules are
in the Esashi-PFB interface specification, section Flit layout and packing.

FDI transmit and link states
----------------------------

``fdi_pl_trdy`` arrives 590 ps into the cycle, so no clock gate enable depends
on it, because a gate sees the clock 150 to 250 ps before its registers. In
that cycle it acts only on the output register, the skid valid and the flags
and counts that follow a sent beat (present, flit position, the hungry and
taken flags and the sent-TLP events). The output register sits behind its own
gate (``u_out_gate``), whose enable is a flop set while a beat is in the skid,
the output FIFO, the packer or the shape register. Each of its 16 DWs holds by
multiplexer under a load select of its own, made from ``fdi_pl_trdy`` and the
slice's own copies of the output valid and present flops (its empty and present
flags).

The two flags of a slice each take ``fdi_pl_trdy`` through exactly one gate
(``pfb_late_select``), which is placed with the slice at the east pins. The
gate's other inputs are worked out from flops and the packer alone: the value
that applies when the adapter takes the beat in this cycle, and the value that
applies when it holds it, with the reset folded into the latter. A taken beat
can only set the empty flag or clear the present flag, so the gate is an
AND-OR of the held value with ``fdi_pl_trdy`` and the taken value, inverting
for the present flag, and needs no inverse of ``fdi_pl_trdy``. Synthesis maps
these 32 gates in a pass of their own, so that none of them moves deeper into
the logic. Synthesis stops when fewer than 32 cells come from
``pfb_late_select``, and ``make check-late-select`` fails unless the D pin of
every slice flag in the synthesized netlist is driven by a gate of its own with
``fdi_pl_trdy`` on an input, through port buffers only. The load selects and
the central flags are left to synthesis.

Because the flags load from their own values, they rely on the reset. A flag
that comes up wrong at power-up is not corrected by the next ``path_clk`` edge,
and its slice can load out of step with the other DWs of the beat until
``rst_core_n`` is asserted or a flush sets the held values. The block must
always be reset before use.

The skid takes every beat while it is empty, so its gate enable is the skid
valid flop. An output FIFO entry's gate opens a cycle ahead when the entry will be
free at the write pointer, or at the pointer after it, while the packer holds
data. It also opens in a cycle that pops the entry into the skid, because a pop
at a count of 7 or 8 frees the entry that the write of that cycle takes. The
pop term comes from the count, pointer and skid valid flops.

The read engine counts the free places of the output path: 8 FIFO entries, the
skid and the output register, 10 in all. Every chunk read takes a place in its
read cycle (cycle 5 of the latency table), and its first beat is in the output
register 4 cycles later. A read cycle without a chunk (the first of some merged
pairs) takes none. From flops, ``pfb_fdi_tx`` reports each cycle what the
output path and the packer did in the cycle before:

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Report
     - Set for
     - Count
   * - ``out_taken``
     - a beat taken by FDI
     - one more
   * - ``out_short``
     - a chunk packed without a beat
     - one more
   * - ``out_extra``
     - every beat written beyond one for the chunk packed, so a beat-2
       double, and every beat written without a chunk (a NOP-filled residue,
       an all-NOP beat, or a TLP start moved from beat 2 into beat 3), 0 to 2
     - that many less

The count of cycle ``t`` is thus 10 less the chunks read in cycles ``t - 4`` to
``t - 1`` and less the beats in the path at the end of cycle ``t - 2``. It is
10 after reset, and a flush loads it with 10 at the edge that clears the
output path, the packer and the report flops, so the report seen in the flush
cycle is dropped with the beats it describes and the next cycle has none. The
job being read is dropped in the flush cycle, so no chunk is read then.

A chunk is read in cycle ``t`` when the count plus that cycle's ``out_taken``
and ``out_short`` is at least 3. The ``out_extra`` of cycle ``t`` is not
counted. While the FIFO or the skid holds a beat, the packer writes two beats
only at a beat-2 double and none without a chunk, and two doubles are at least
three chunks apart, because a chunk moves the packer by at most one beat from
beat 0 or 1. The five cycles ``t - 1`` to ``t + 3``, which pack the chunks read
from ``t - 4`` to ``t``, therefore write at most two beats beyond one a chunk,
and at the end of cycle ``t + 3`` the path holds at most 8 beats plus those
two, less the beats taken and the chunks packed short from cycle ``t`` on. A
beat without a chunk is written only after a cycle that ended with the FIFO
and skid empty, when the path held one beat at most, and then the five cycles
leave at most 8. The path therefore never holds more than 10 beats, and never
more than 9 in the cycle after a beat was taken, when the skid is empty, so
the FIFO never overflows. Two assertions check this: ``fifo_no_overflow``
and ``places_range`` (the next count, with the cycle's reports and read,
within 0 to 10).

A unit stops between its reads when, in cycle ``c``, the count plus
``out_taken`` and ``out_short`` is ``q``, from 0 to 2. The beats held, in the
path after cycle ``c - 1`` and still to be written by the chunks read in
cycles ``c - 4`` to ``c - 1``, then number ``10 - q``, less the chunks among
them packed short in cycles ``c`` to ``c + 2``, plus their beats beyond one a
chunk. That is at least ``7 - q``. When FDI takes a beat in every cycle from
``c`` on, each take counts a cycle later, so the read goes in cycle
``c + 3 - q`` at the latest (one cycle later for each beat beyond one a chunk
reported meanwhile, which also adds a beat held), and its beat is in the output
register 4 cycles after it. The takes of cycles ``c`` to ``c + 6 - q`` need
``7 - q`` beats, 5 at the shallowest stop, so the bound holds with no margin
when three chunks packed short are in flight, and with 3 beats to spare once
every report has arrived. A stop by ``fdi_pl_trdy`` low or by a stall
request therefore never leaves ``fdi_lp_valid`` low inside a unit whose data
is written. While FDI takes every beat, a read follows each beat taken, and a
read is left out only after a beat written beyond one a chunk.

The link state and the stall request are registered at the east pins, and
``pfb_fdi_tx`` derives four controls from them:

* Sending (Active entered after reset, no link-error hold, no stall
  acknowledged) gates the picks.
* The first entry into Active after a link loss, with no link-error hold on,
  reloads the credits.
* Credits kept, from that reload to the next link loss, admits credit
  returns in every state.
* Flush, a one-cycle pulse when the state leaves Active without the stall
  handshake or first shows Reset, LinkError or Disabled, drops every grant in
  flight and clears the shaping and packing stages.

The stall request pin also stops a flit start at a flit boundary in the cycle
in which it is first high, through one stall select ahead of the
``fdi_pl_trdy`` select of the present flag and of each slice flag.
On a stall request the flit in progress is completed, and then the acknowledge
is held until the request falls, with the data in flight kept unless the link
reaches Reset, LinkError or Disabled first.

A link loss is a core reset, the state seen at Reset, LinkError or Disabled, or
a flush. From a core reset or a change out of Active without the stall
acknowledge the bridge raises ``fdi_lp_linkerror`` and holds it until the
state is seen at LinkError, Reset or Disabled, because
the adapter and the receive block still count flits and credits that the
bridge has dropped. An entry into Active while the hold is on neither reloads
nor sends. Once the hold has ended, the next entry into Active reloads the
credits, whatever state it comes from, and sending resumes. A
change straight from Active to Reset, LinkError or Disabled without the stall
acknowledge ends the hold as it starts, so ``fdi_lp_linkerror`` does not rise
for it. The exact
port behaviour of each state change is in the Esashi-PFB interface
specification, section Link states.

Resets
------

Each reset is synchronized on assertion as well as on release, by two plain
flops on its own clock (``u_rst_sync_clk`` and ``u_rst_sync_aclk``, not
scanned). An asynchronous assertion would reach the pin gates and the
synchronous resets of running logic in the middle of a cycle, which no timing
check bounds, so every change that the logic or a neighbour sees comes from a
clock edge instead.

Every flop other than the synchronizers has a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. In the ``clk`` domain two register
stages follow the synchronizer. The second stage is the logic reset, and two
copies of it sit at the west and east pins, where they gate every ready and
valid output. The copies load from the same first stage, so each equals the
logic reset in every cycle and a port closes in exactly the cycle before the
logic loads its reset values, and opens in the cycle in which it leaves reset.
Every unit clock gate is open from the cycle in which the logic loads its reset
values to the first cycle after the release (see Unit clock gates), so gated
flops are reset too.

The AXI readies are gated by the ``aclk`` synchronizer output and by one
``aclk`` flop that samples the ``clk`` synchronizer output. Because the logic
reset lies two ``clk`` stages behind that output, the ``aclk`` flop is low in
exactly the ``aclk`` cycles that end on an edge at which the ``clk`` logic
loads its reset. The response valids are gated by the ``aclk`` synchronizer
output alone, so a raised ``axi_bvalid`` or ``axi_rvalid`` stays high through
a core reset until its transfer, as the AXI4-Lite protocol requires. A ``clk`` flop could not drive the AXI pins, whose 1,180 ps
output budget leaves no room for a launch on a ``clk`` edge between two
``aclk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Reset
     - Keeps running
   * - ``rst_n``
     - queues, descriptors, credit counters (to zero), scheduler, read engine,
       shaping, packer, FDI output, registers (to their reset values) and
       counters, while the credit link is ignored and ``fdi_lp_linkerror`` is
       set
     - the AXI slave, which keeps its readies low while ``rst_n`` is
       asserted, keeps a transfer that is half done and keeps a raised
       response valid until its transfer
   * - ``aresetn``
     - the AXI slave, which abandons a half-done transfer
     - the registers, the counters and all traffic

The outcome at each port, and of an access in the first cycle after each reset
ends, is in the Esashi-PFB interface specification, section Resets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - 1.176 ns
     - 10 ns (100 MHz)
     - every flop but the AXI slave, the SRAMs
   * - ``aclk``
     - 2.352 ns
     - 10 ns (100 MHz)
     - the AXI slave and its synchronizer, scan chain 15

Mode ``func`` has ``scan_en`` at 0 and mode ``shift`` has it at 1. ``aclk`` is
``clk`` divided by two outside the block and enters on its own port, with its
rising edges on every other rising edge of ``clk``. The SDC creates both clocks
from one time origin and times them together as synchronous clocks, never as
asynchronous or exclusive groups. A path between the two clocks therefore has
one ``clk`` period, and the ``aclk`` tree is matched to the ``clk`` latency at
the registers. The AXI4-Lite ports are timed against ``aclk``. The registers
are ``clk`` flops, and the AXI slave passes each write to them as one event in
the ``clk`` cycle that begins on an ``aclk`` edge and samples read data that is
stable in that cycle, so no path between the clocks is a multicycle or false
path. The reset inputs are bounded to one cycle of their own clock and have no
hold check, because their edges keep no relation to a clock.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 35 ps of setup
and 8 ps of hold uncertainty and 5% OCV derates. The macros, which have only a
typical view, get 10% derates. There are no asynchronous clocks, and the two
reset inputs are the only asynchronous inputs.

Scan and clock gating
---------------------

The block has full scan in 16 chains. Chains 0 to 14 hold the ``clk`` flops,
stitched by location, and chain 15 holds the ``aclk`` flops. The reset
synchronizer flops are not scanned, and no chain ends on a synchronizer's
first stage. The scan flop (``SDFH``) has only ``QN``, so each chain inverts
once per flop. Every clock gate takes ``scan_en`` as its test enable, and the
SRAM chip enables are held off while ``scan_en`` is high.

Clock gating has two levels. A unit gate near the clock root takes ``clk`` and
drives the bank gates of its unit and every register of the unit that has no
gate of its own. The bank gates sit below it: each queue's holding and head data
registers, the select register, the two header registers of completion
shaping, each descriptor entry, the FDI
output register, and the gates that synthesis puts on the remaining enabled
flops, with the same ICG cell. A bank gate takes its enable from the unit's
logic in the cycle of the load, except in the FDI output path, where the FIFO
entry gates and the output register gate take theirs from flops set a cycle
ahead (see FDI transmit and link states). A unit gate takes its enable straight from a
flop, because it sits nearer the root and sees the clock earlier, up to 250 ps
before the registers that launch its enable. The clock tree stage balances each
unit gate on the median clock latency of its registers, to within 30 ps of the
register mean at SS, by feeding it from further up the tree or delaying it (run
J: register skew 140.7 ps at SS, against 245.5 ps without it in run H). At least 90% of the flops are
behind gates. The idle target (standard-cell power with clocks running and no
traffic at most 15% of full load) is measured on two windows of the workload
run, and because the SRAMs are abstract the ratio is an estimate. With no
traffic every unit gate is shut, and the clock toggles only the unit gates, the
gates of the TLP and credit input registers, the flops listed under Flops on the
free-running clock, and the clock pins of the 20 SRAM macros, which stay on
``clk``.

Unit clock gates
~~~~~~~~~~~~~~~~

A unit gate keeps the clock tree's copies of the bank gates and the unit's
ungated registers still while the unit has no work.

Each unit gate is a ``pfb_clock_gate`` whose enable is a flop of its own unit
on the free-running ``clk``, the unit's open flag. The flag loads, at every
edge, the OR of the conditions in the table below, and of two reset terms: the
logic reset of the next cycle (``rst_delay_n``, one stage before the logic
reset) and the logic reset itself. So the gate is open while the logic loads
its reset values and in the first cycle after the release, in which the queue
write ready and the packer's start flag leave their reset values.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Unit
     - Gate
     - Behind it
     - Open for the cycle after
   * - Ingress
     - ``u_ingress.u_ingress_gate``
     - skid, stage control, space counters, write registers, descriptor build,
       merge state, events
     - a beat accepted at the pins, a beat in the input register or skid,
       padding, a write presented, a valid descriptor head, a queue owed
       beats
   * - Queue (6)
     - ``u_q_<queue>.u_queue_gate``
     - pointers, head location, read selects, write ready, and the holding
       and head data gates
     - a write that the ingress may present (its branch loads or it is
       presented), a write taken, beats between head and write pointer, a
       read select set
   * - Descriptors (6)
     - ``g_desc[q].u_desc_fifo.u_fifo_gate``
     - valid and ready bits, posted-wait counts, needs, and the entry gates
     - a write that the ingress may present to the queue, a valid entry
   * - Scheduler
     - ``u_sched.u_sched_gate``
     - every register
     - a valid descriptor head, a write that may push one, a credit return
       counted, a reload to come
   * - Credits
     - ``u_credit.u_credit_gate``
     - counters, limits, staged returns
     - a return at the pins or in the link register, a return counted, a
       reload to come, a valid descriptor head or a write that may push one
   * - Read engine
     - ``u_read_engine.u_engine_gate``
     - grant queue, job, queue controls, releases, and the select register
       gate
     - a valid descriptor head, a grant, a job or a waiting grant, a beat
       freed or owed, a valid select register, a flush to come
   * - Completion shaping
     - ``u_cpl_shape.u_shape_gate``
     - shape register, the header registers' gates
     - a job in the read engine, a valid select register
   * - Flit packer
     - ``u_packer.u_pack_gate``
     - align and merge stages, the gate of a merged pair's beats
     - a beat in the select or shape register, an aligned chunk, a residue or
       an open flit, a flush to come or just taken
   * - FDI output
     - ``u_fdi_tx.u_path_gate``
     - output FIFO and its entry gates, skid, the output register gate, output
       valid and present, flit position, the hungry flag and the reports of the
       beats taken and packed
     - a beat in the select, shape or packer stages, the FIFO, skid or output
       register, a beat presented or just taken, a report or hunger not back
       at its idle value, a flush to come or just taken
   * - Registers
     - ``u_regs.u_regs_gate``
     - configuration, limits, counters, error bits, read data
     - an event staged from the units, a configuration change pending, an
       access, and open during an access too (see below)

No load is lost to a shut unit gate. A register behind the gate loads at the
edge that ends cycle ``c + 1`` only for a cause present in that cycle: a write
presented to the queue, beats in the queue, a job in the read engine, and so
on. Each such cause in cycle ``c + 1`` follows from a condition in cycle ``c``
that is a term of the flag: a write presented in ``c + 1`` was presented in
``c`` or loaded by its ingress branch in ``c``, a grant in ``c + 1`` was picked
in ``c`` from a valid descriptor head, a release in ``c + 1`` was picked from a
queue owed beats, a flush in ``c + 1`` is the flush flop's input in ``c``, and
so on. The flag loads that condition at the edge that starts ``c + 1``, so the
enable comes straight from a flop and is settled a whole cycle before the edge
that it lets through, and it rises at least one full cycle before the first load
after idle. The flag falls only after a cycle in which none of its terms holds,
and then no register of the unit can load in the next cycle:

* Ingress: the stage control, the space counters and every data register hold.
* Queue: nothing moves a register of an empty queue with no write coming.
* Descriptors: a push comes only with the write of a start beat, only a valid
  head is granted and popped, and only valid entries count down.
* Scheduler: without a head there is no pick, debit or pop, the sequence
  compares load what they hold, and the data counters stay below their limit.
* Credits: every counter loads its own value, since none exceeds its limit.
* Read engine: an idle engine holds every register. The dropped flags are set
  only by a flush, which is a term.
* Completion shaping: the shape register loads only from the select register.
* Flit packer: with no chunk, no residue and beat 0 every register holds.
* FDI output: an empty path with settled counts loads nothing, since the link
  state and ``fdi_pl_trdy`` act only on flops that stay on ``clk``.
* Registers: besides the accesses, the registers load only from an event that
  the units registered a cycle before, or while a configuration change waits
  for an empty bridge, which it can find in the cycle after its write. The
  flag therefore also holds for the cycle after an access.

The register block is the one exception. The AXI4-Lite slave announces an
access by a toggle flop in the ``clk`` cycle in which it applies, so its gate
opens on the flag or on a toggle that differs from the block's copy of it. That
term comes from four flops through one compare and an OR, in the same cycle.

Each unit checks its gate in the RTL simulation. An assertion
(``<unit>_clock_open``, for example ``queue_clock_open``) fails in any cycle
after the first reset in which one of its load terms (``would_load``) meets a
shut unit gate. The terms are the reset, the enable of each bank gate
instantiated in the unit's RTL, and, for the other registers of the unit, the
condition that loads them or a next value that differs from the present one.
They are written by hand from the RTL and are not derived from the netlist, so
a register that no term names is not covered. A bank gate whose enable is the
load condition of its registers in the same cycle cannot miss a load of its
own, and its enable term covers them. The FDI output path has the two gates
whose enables are set a cycle ahead, and each has its own assertion, which
fails when a load meets that gate or the path gate shut:

* ``fifo_entry_open``: a write of a FIFO entry;
* ``out_clock_open``: a load of any DW of the output register (``fdi_lp_data``)
  or of ``out_ends``.

An empty skid loads whatever is pushed, and its content counts only from the
push that fills it, so ``path_clock_open`` counts that load alone. The checks
start after the first reset because flops come up in any state before it. The
flop that marks the first reset has a start value for simulation only, and the
assertions and the flops that only they read are removed in synthesis.

Flops on the free-running clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These flops stay on ``clk`` (or ``aclk``), because they load from the pins or
from logic that no flag sees a cycle ahead:

* the reset synchronizers, the logic reset and its two pin copies;
* the open flag of each unit gate;
* the TLP input register's valid (``in_valid``) and the credit link
  register's valid (``return_valid``), which load from the pins; the input
  data registers keep their gates with enables from the pins;
* the read engine's count of the output path's free places, which follows
  the output path's reports and reloads at a flush;
* the FDI link state, stall request and acknowledge, link-error hold, flush,
  reload, sending, the outstanding count and the output events;
* the register block's event stage, which loads the units' events every cycle;
* the AXI4-Lite slave on ``aclk``.

Flops and clock buffers are RVT, and logic is RVT or LVT as timing needs. No
SLVT cell is in any library list of the flow.

Floorplan
---------

The die is a rectangle of 360 by 245 um, wider east to west, derived under Main
sizes and margins. VC0 lives in the north half and VC1 in the south half, each
with its queue blocks from west to east in the order NP, P, CPL. NP blocks are
west and CPL blocks east because completions feed the shaping stage. Between
the halves runs the spine, which carries the two read chains east to the select
register.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Region
     - Place (um)
     - Contents
   * - West strip
     - x 0 to 20
     - input registers beside the ``tlp_`` pins
   * - Ingress
     - x 20 to 105, y 65 to 180
     - decode, admission, skid, north and south write registers, descriptor
       build
   * - NP overflow rows
     - x 20 to 106.5, y 180 to 198.2 and y 46.8 to 65
     - NP queue data path beyond its channel, kept clear of ingress logic
   * - North half (VC0)
     - y 151.4 to 245
     - NP0, P0 and CPL0 blocks
   * - South half (VC1)
     - y 0 to 93.6
     - NP1, P1 and CPL1 blocks
   * - Spine
     - x 20 to 295, y 95 to 150
     - the two read OR chains, grants and control
   * - East
     - x 295 to 360
     - descriptors, scheduler, credits, select register, shaping, packer,
       FDI output at the ``fdi_`` pins, credit link and AXI registers under
       the north pins

A P or CPL block is two columns of two macros facing a 26 um channel that holds
the queue data path (see Channel tracks). The west column is mirrored (``MY``) and the east column
is not (``R0``), so both pin edges face the channel. The west column holds
``lo`` (bits 255:0) and bank 0 is the lower row, in both halves. An NP block is
one pair against the die edge with its channel between the two macros, and its
data path overflows into the rows just inside it. Macros stand flush with the
north or south core edge, and the westmost column stands 20 um from the west
edge, so no row is left too short to take a tap. No placement halo is kept
beside the macros, because it would close the channels.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - Block
     - West column x
     - Channel x
     - East column x
     - Rows y, north and south
   * - NP
     - 2.16 to 35.41
     - 35.41 to 55.40
     - 55.40 to 88.65
     - 214.56 to 261.36, 2.16 to 48.96
   * - P
     - 105.35 to 138.60
     - 138.60 to 168.59
     - 168.59 to 201.84
     - 165.60 to 261.36, 2.16 to 97.92
   * - CPL
     - 218.48 to 251.73
     - 251.73 to 277.78
     - 277.78 to 311.03
     - 165.60 to 261.36, 2.16 to 97.92

Positions are snapped to the placement grid. Neighbouring blocks stand 16.7 um
apart, and the rows between them take repeaters and taps. The east region runs
from x 311 um to the core's east edge. The write bus splits
at the ingress into a north and a south branch, each registered for its half
and routed on M6 over its own row of macros, dropping into the channels. The
spine alone could not carry it beside the two read chains (see Spine tracks).
The read data of each queue leaves its channel on M5 and M7 to the spine, where
the OR chain of its VC takes it. Signal routing is on M1 to M7, and routes may
cross the macros on M5 to M7, since the macros obstruct M1 to M4 only.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Count
     - Placement
   * - West
     - ``tlp_``
     - 530
     - spread over the edge on M4
   * - East
     - ``fdi_``
     - 522
     - spread over the edge on M4
   * - North
     - ``crd_``, ``axi_``, ``aclk``, ``aresetn``
     - 146
     - above the East region, from its west edge to the core's east edge, on M5
   * - South
     - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - in the gap between the P VC1 and CPL VC1 blocks, x about 210
   * - South
     - ``scan_in``, ``scan_out``
     - 32
     - on M5, each chain's ``scan_in`` and ``scan_out`` together, chains 0 to 14
       spread over the core from west to east and chain 15 at the east end

``clk`` enters on the south edge in the gap between the P VC1 and CPL VC1
blocks, so that the clock trunk reaches the spine through rows that no memory
pins crowd. The clock root is then central in x. In the first three passes it
entered at the mouth of the P VC1 channel, the most crowded channel of the die,
where the trunk shared the channel's tracks with the memory pins.

Power grid
----------

Standard cells take their supply from M1 and M2 rails along the rows. Narrow
M5 straps run over the whole core and reach the macros' M4 supply stripes. The
M6 straps run between the macros and stop at their edges, because M6 is the
only horizontal layer over a macro and the straps took 14% of its tracks
there. Above them an M8 and M9 mesh carries the current, and its
M9 straps are the block's supply pins. M7 carries 0.544 um straps every
21.6 um between M6 and M8, and signals between them. The static IR drop is limited to 3% of the supply on
each rail, with 3 mW for each macro at full rate. At the typical corner (0.7 V)
that is 21 mV, and the macros alone draw 60 mW (about 86 mA). The standard-cell
share comes from the power run of sign-off and is not estimated here.

Main sizes and margins
----------------------

The estimates here are derived from the plan and the kit's views. Where a run
has replaced one, the measured figure names its run.

Die area
~~~~~~~~

Twenty macros take 20 x 33.25 x 46.8 = 31,122 um2. The cells are estimated
below at about 9,500 um2. At 46% utilization the core needs
(31,122 + 9,500) / 0.46 = 88,300 um2, or 364 by 243 um at exactly 3:2. The die
is taken as 360 by 245 um (88,200 um2), because two rows of macros (93.6 um) in
each half then leave 57.8 um for the spine. With about 400 um2 of taps the
first placement is at about 46.5%. The outline is fixed at RTL freeze from the
measured area.

The trial synthesis measured 13,870 um2 of cells (run record Trial synthesis),
so the trial floorplan uses a die of 390 by 260 um (101,400 um2, 3:2), which
puts the floorplan at 47% with taps. The region coordinates below keep the
planned 360 by 245 um frame. In the trial floorplan the queue blocks keep their
x range up to 295 um, the east region takes the extra width (295 to 390 um)
and the spine the extra height, and the figures are redrawn at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Cells at ``DESC_DEPTH`` 8
     - Count
     - Area each (um2)
     - Area (um2)
   * - Flops (``SDFHx1``)
     - 18,000
     - 0.365
     - 6,570
   * - Logic
     - 25,000
     - 0.080
     - 2,000
   * - Repair buffers
     - 8,000
     - 0.070
     - 560
   * - Hold buffers on scan-shift paths
     - 5,000
     - 0.058
     - 290
   * - Clock gates and tree
     - 900
     - 0.15
     - 135
   * - Total
     - 56,900
     -
     - 9,555

Cell count and descriptor depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count that matters is after the clock tree and hold repair. The estimate
above gives about 56,900 at ``DESC_DEPTH`` 8, against the planned 51,000.
One entry more in every queue adds 678 flops (113 bits in each of six queues)
and about 700 cells of multiplexer and enable logic.

A header-only TLP holds its descriptor from admission (end of cycle 1) until
the grant that frees it is counted in cycle 3. ``tlp_room`` counts the grants
of the cycle in which it is computed, so two entries are held, one is being
admitted and two are kept as margin, and a depth of 5 sustains one such TLP a
cycle into one queue. A simulation of 2,000 back-to-back starts into one queue
took every start at depths 5 to 9 and 1,334 at depth 4. The plan allows 6 to
16, so 6 is the least depth in range, with one entry to spare.

The measured counts are far above the estimate, and one descriptor entry is
about 1% of them, so no depth in range comes near the plan's figure and
``DESC_DEPTH`` is 6, the nearest.

Measured cell count
~~~~~~~~~~~~~~~~~~~

The planned size is about 51,000 placed standard cells, and the block misses
it by a factor of about 2.9 once routed. The counts below are those of the
third pass (run record Third pass, a clean checkout of 7b79f1b at
``DESC_DEPTH`` 6), as ``make cell-count`` gives them from that run's netlist
and databases. Standard cells are counted without taps, fillers and the 20
memories.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Stage
     - Cells
     - Database
   * - Synthesized
     - 115,540
     - ``1_synth.v``
   * - Placed, with setup and slew repair
     - 133,776
     - ``5_place``
   * - After the clock tree and hold repair
     - 146,308
     - ``6_cts``
   * - Routed and final
     - 146,308
     - ``10_final``

Yosys reports 115,560 synthesized cells, which include the memories. The
final database adds 11,830 taps and 1,430,576 fillers, which the count
leaves out. The routed count equals the count after the clock tree, because
neither route of the third pass added a cell and its ECO stage was empty.

The estimate and the count after the clock tree compare as follows. The
synthesized cells are split by kind and the later ones by the step that
added them, which the instance names show.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cells
     - Estimate
     - Third pass
   * - Flops
     - 18,000
     - 21,759
   * - Logic from synthesis, with its inverters and buffers
     - 25,000
     - 93,625
   * - Clock gates and tree
     - 900
     - 7,820
   * - Setup and slew repair, port and scan buffers
     - 8,000
     - 18,769
   * - Hold repair
     - 5,000
     - 4,351
   * - Synthesized cells removed in placement
     -
     - -16
   * - Total
     - 56,900
     - 146,308

The logic is where the estimate failed. It was taken as about 1.4 cells a
flop, while the synthesized netlist has 70,384 gates besides 12,256 inverters
and 10,985 buffers. Four things make up most of the difference:

- The 512-bit output FIFO of ``pfb_fdi_tx`` was left out. It holds 4,096 of
  the unit's 5,206 flops, and every entry selects its data bit by bit. The
  FIFO loads straight from the packer's unregistered beats, so the unit's
  28,727 cells below also hold the packer's last stage, and the two units
  are best taken together (45,585 cells).
- The scan flop has only an inverting output. Synthesis maps every register
  onto ``DFFHQNx1``, and 6,585 inverters sit at flop outputs and 156 at
  flop inputs.
- The 512-bit datapaths are copied and multiplexed more often than the
  estimate allowed: the packer's DW rotate, the read engine's merge of the
  six queue read buses, and the ingress skid with its per-DW head select
  copies. Their units hold 16,858, 13,750 and 10,268 cells.
- Setup and slew repair added 16,584 cells by the clock tree stage against
  the 8,000 estimated, and the clock tree copies each large gate beside every
  group of registers (1,213 gates where synthesis made 156).

Hold repair came in below its estimate (4,351 cells against 5,000). The
synthesized cells by unit follow, with the logic counted in the unit of the
nearest register, memory or output port that it feeds, so logic between two
units counts with the later one.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Unit
     - Cells
     - Flops
     - Largest registers
   * - ``pfb_fdi_tx``
     - 28,727
     - 5,206
     - FIFO 4,096, skid 512, output 512
   * - ``pfb_packer``
     - 16,858
     - 1,089
     - aligned DWs 512, residue 512
   * - ``pfb_read_engine``
     - 13,750
     - 915
     - select data 512
   * - ``pfb_ingress``
     - 10,268
     - 3,186
     - skid 1,088, input 544, write data 1,024
   * - CPL queues (2)
     - 10,840
     - 2,670
     - header and hold data 1,024 each, copy 256 each
   * - Descriptor FIFOs (6)
     - 12,223
     - 2,938
     - entries
   * - P queues (2)
     - 7,501
     - 2,158
     - header and hold data 1,024 each
   * - NP queues (2)
     - 5,058
     - 2,144
     - header and hold data 1,024 each
   * - ``pfb_sched``
     - 4,737
     - 255
     - grant 58
   * - ``pfb_regs``, ``pfb_credit``, ``pfb_cpl_shape``
     - 4,278
     - 1,099
     - shaped data 512
   * - Output ports, AXI slave, resets
     - 1,300
     - 99
     -
   * - Total
     - 115,540
     - 21,759
     -

Channel tracks
~~~~~~~~~~~~~~

A channel of a two-bank block carries north and south, past its bank boundary,
the outer bank's read data and the write data, address and controls that both
banks share. In the global route of the third pass that was 891 to 1,010 nets
at the bank boundary of each P and CPL channel, and 334 and 608 at the middle
of the NP channels. At 20 um a channel has 555 M3, 416 M5 and 312 M7 tracks.
The router keeps a quarter of M3 and a tenth of M5 and M7, and the M5 and M7
straps take about 8%, which leaves about 1,020, so the P VC1 channel was full.
The P and CPL channels are 26 um wide, where the same nets take about 76% of
the tracks, and the NP channels stay at 20 um. The die grows by 12 um to 402 um.

The P channels are then widened to 30 um, taking 4 um from the east region. At
26 um a global route of the placed design overflowed by 120, nearly all of it in
the gcells just inside the P columns' pin edges, where write data driven from
beyond a column reaches its pins over it on M6; at 30 um the same probe reads 68
(runs/clock_root.rst). Holding the write side in the channels or closing the
gaps between blocks made it worse, and narrowing the gaps instead of the east
region moved the overflow to the CPL VC1 block.

The two banks of a P or CPL column stand 2.16 um apart (eight rows, 45 M4
tracks), so that the lowest read-data pin of the upper bank keeps its M4
spacing to the lower bank's obstruction. Stacked flush, each such pin left a
router marker after 25 iterations (runs/full_route.rst). The die is 402 by
264.32 um (106,257 um2).

Spine tracks
~~~~~~~~~~~~

Where it passes between the P and CPL blocks the spine is 55 um high, and its
east-west nets run on M4 (48 nm pitch) and M6 (64 nm pitch). That is 1,145 plus
859, or 2,004 tracks. The M6 straps and the M4 share that the cells below need
for their own wiring leave about 1,500 usable. With the write bus in the spine
it would carry 512 write nets, two read chains of 512 and about 235 control
nets, about 1,770 nets or 118% of the usable tracks. With the write bus split
over the macro rows it carries about 1,260 nets, 84%. Each write branch takes
about 530 of the 1,480 M6 tracks over the 95 um of its half.

Channel density
~~~~~~~~~~~~~~~

An NP channel is 20 by 46.8 um, about 750 um2 of rows after pin access at the
macro edges. Its data path is the holding and head data registers (1,024 scan
flops, 374 um2) and about 1,500 gates (225 um2), 80% of the channel. The
overflow rows add about 1,570 um2 beside each NP pair, which brings the NP data
path to about 26% of its rows. A P or CPL channel (20 by 93.6 um) holds the
same registers at about half that density.

Flit arithmetic and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flit of 64 DW carries 59 TLP DW in four cycles, so a full flit stream takes
14.75 TLP DW a cycle. One 64-byte beat every 1.176 ns is 54.4 GB/s on FDI, and
the TLP share of a full flit stream is at most 236 bytes in four cycles,
50.2 GB/s. The queues are beat-aligned, so a TLP of ``D`` DW supplies ``D``
DW in ``ceil(D / 16)`` read cycles. When that is below 14.75 a cycle the packer
NOP-fills at TLP boundaries, FDI still carries a beat every cycle, and the TLP
throughput equals the read supply.

This holds because every chunk of a unit (a TLP, a piece or a merged pair)
after its first and before its last carries 16 DW, and the packer takes at most
16 DW of a unit a cycle (11 in beat 3), so it completes a beat in every cycle
inside a unit and NOP-fills the beat in progress at the unit's end when nothing
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Unit
     - Read cycles
   * - TLP, first piece, NP TLP with data, header-only TLP
     - from its beat boundary, 16 DW each but the last
   * - Later piece, ``s >= hdr_dw``
     - first payload beat with the header below the payload (``16 - s +
       hdr_dw`` DW, 16 when ``s`` equals the header length), then 16 DW each
       but the last
   * - Later piece, ``s < hdr_dw``
     - front of the header (``hdr_dw - s`` DW), then 16 DW each but the last
   * - Merged pair
     - C1 from its beat boundary, then C2's payload from its header length,
       cut into chunks of 16 DW each but the first and the last (see Flit
       format and packing)

A short first cycle of a unit behaves as any TLP start: the packer NOP-fills
the beat in progress from the boundary, and only in beat 0 can it leave a
cycle between two flits empty. The read engine stops a unit only while the
output path holds the beats that its restart needs (see FDI transmit and link
states). With the queue
holding their beats, 40 CplD of 1,024 DW at MPS 512 or MPS 128 keep
``fdi_lp_valid`` high in every cycle. NP TLPs read in step with their writes
can still leave cycles without a beat.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 16 18

   * - TLP
     - DW
     - Beats
     - DW a cycle
     - TLP GB/s
   * - MRd, 4-DW header
     - 4
     - 1
     - 4.0
     - 13.6
   * - 64-byte MWr, 4-DW header
     - 20
     - 2
     - 10.0
     - 34.0
   * - 256-byte MWr, 4-DW header
     - 68
     - 5
     - 13.6
     - 46.2
   * - 256-byte CplD, 3-DW header
     - 67
     - 5
     - 13.4
     - 45.6
   * - 512-byte MWr, 4-DW header
     - 132
     - 9
     - 14.67
     - 49.9

The workload run of the testbench sends, in each VC by turns and with credits
unlimited, MPS 256 and merging off, the repeating sequence of two 256-byte MWr,
one MRd and one 256-byte CplD. That is 207 DW in 16 beats, 12.94 DW a cycle, so
the run prints ``FIGURE fdi_gbps``, which the specification's limit holds to at
least 54.4, and ``FIGURE tlp_gbps``, expected at 44.0. Both are measured over
whole cycles of the sustained phase with ``fdi_pl_trdy`` high. A read beat
arrives every cycle, so every output beat has TLP data to start or continue a
flit, FDI carries a beat every cycle and the TLP rate equals the read supply.
The run then stops the traffic, with the clocks running, for the idle window.

SRAM clock lead
~~~~~~~~~~~~~~~

The macros need 50 ps of hold on 5,280 inputs (20 macros of 256 data, 6
address, write and chip enable), and the hold uncertainty is 8 ps. The SRAM
clock pins are clocked before the registers that drive them by a lead ``T``.
With register clock latency ``Lr``, clock-to-Q ``Tcq`` and the 5% derates, the
hold slack at a macro input at FF is

``0.95 (Lr + Tcq) - 1.05 (Lr - T) - 50 - 8 = 1.05 T - 0.10 Lr + 0.95 Tcq -
58``.

With ``Lr`` about 135 ps at FF and ``Tcq`` about 40 ps (``SDFHx1``, RVT, FF)
the slack is ``1.05 T - 33.5`` ps. A lead of 27 ps, which is what 50 ps built
from tree cells at SS shrinks to at FF, leaves -5 ps. The plan asks for at
least 60 ps at FF, which leaves about +30 ps, and which is about 110 ps at SS
since tree delays scale with the corner. At SS the lead takes 110 ps from the
write path, which keeps about 980 ps from the write register to the macro
inputs, and gives it to the read path, where the read data arrives 240 ps after
the early macro clock and about 980 ps remain for the AND, the OR chain and the
wire to the select register. Hold at the macro pins is checked at every corner
after the first clock tree. These figures rest on the typical-only SRAM view
and are estimates. The clock tree stage holds the lead between 70 and 100 ps at
FF: a larger lead only takes more from the write path, and run H, which let it
reach 123 ps at FF (228 ps at SS), had its worst routed paths end at macro
address pins.

Latency budget
~~~~~~~~~~~~~~

The pipeline uses 9 of the 11 cycles that the limit allows. One spare cycle can
go to a register on the spine (cycle 5, the longest wire) and one to the
completion shaping or the DW rotate, should placement show either to be
needed, and the latency run then shows 10 or 11.

Port budgets
~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the registers, so the
part left inside the block is the period less the outside delay and the 35 ps
of setup uncertainty. It covers the clock-to-Q or setup of the port register,
the buffers and the wire to the pin, under the 5% derates at SS.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Ports
     - Outside (ps)
     - Inside (ps)
     - Inside path
   * - ``tlp_`` inputs
     - 530
     - 611
     - pin, class and length decode, input register in the west strip
   * - ``tlp_ready``, ``tlp_room``
     - 470
     - 671
     - flop, AND with the west copy of the core reset, pin; the NP bits of
       ``tlp_room`` also AND the drain term (``cfg_pending`` with the NP
       descriptor counts and the early start beats of the input register
       and skid)
   * - ``fdi_`` outputs
     - 470
     - 671
     - output register, AND for ``fdi_lp_valid`` and ``fdi_lp_irdy``, pin
   * - ``fdi_`` inputs
     - 590
     - 551
     - ``fdi_pl_trdy`` through one select gate to each output slice's flags,
       and through the slice's load select to the hold multiplexers of its 32
       output flops; ``fdi_pl_stallreq`` through one stall select into the
       ``fdi_pl_trdy`` select of the present flag and of each slice flag (two
       gates); the other inputs to their pin registers
   * - ``crd_`` inputs
     - 640
     - 501
     - pin to the credit link register under the north pins
   * - ``axi_`` inputs and outputs
     - 1,180
     - 1,137
     - on ``aclk`` (2.352 ns), pin to the slave's registers and back

Because of the ``tlp_`` input budget, the header decode forms the beat count
for each possible carry of the low DWs (the length's 16-DW part plus 0, 1 or 2)
in parallel with that carry, and the carry and the payload bit select one of
them just ahead of the input register.

Model-checking results
----------------------

The ordering and credit rules are checked in two Murphi models before the
scheduler RTL, one of the messages of a VC and one of the pick pipeline cycle
by cycle. Both pass, and each of their fourteen deliberately wrong rules makes
its model fail. Their sizes, run times, what each leaves out, the rules their
writer had to decide and the bench cases that their counterexamples require
are given in Ordering and credit models. One rule changes the credits above.
A head counts a loss of the shared data pool only while its posted-wait count
is zero and it holds its header credit, because a head that waits for an older
P, or for a header credit that the receiver holds back, would otherwise
reserve the pool against the very TLP it waits for and deadlock the VC.
