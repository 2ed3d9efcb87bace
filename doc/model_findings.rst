Ordering and credit models
==========================

The ordering and credit rules of the scheduler are model-checked in two Murphi
models before the scheduler RTL is written. The message model holds the TLPs
of one virtual channel from the switch core to the receiver and the credit
returns that come back, and checks order, payload, credits and deadlock at the
level of whole picks. The pick model takes the same channel one clock edge at a
time, with the registered head state, the posted-wait counts, the credit
counters and the pool reservation of the Esashi-PFB transmit bridge
specification, sections Ordering, Credits and Scheduler, and checks that the
registers agree with the rules at every edge. Both are checked with rumur.

Message model
-------------

``model/pfb_messages.m`` has the P, NP and CPL queues of one VC, per-class
header credits, one shared data pool and a receiver that holds what it is sent
until it returns the credits. Requests carry a source ID (two values) and, for
NP, IDO. Completions come from one completer stream, in address order within
a request of three data credits, and carry RO or IDO or neither. A completion
longer than MPS (two credits) is picked piece by piece, one header credit and
the piece's data credits each. A short completion that continues the request
of the youngest queued completion is merged into it under the merge rules of
section Completion split and merge, and then carries no header credit and its
data as the increment.

Any message that its receiver does not expect stops the run with an error. A
piece is unexpected when the receiver has no room for its header or data, when
it passes an older P that it must wait for, or when its Lower Address, Byte
Count or length does not continue the request's data exactly. A credit return
is unexpected when it would take a counter above its limit. The credit
invariants state that counter plus held credits equals the limit for every
class and for the pool.

Deadlock freedom is checked twice. The liveness property requires that from
every state, once the switch core stops and the receiver returns its credits,
every queue drains except that of a class whose header credits the receiver
holds back for good. Holding back NP or CPL headers is how the model checks
that P never waits for NP or CPL and that NP and CPL never wait for each other.
An invariant gives the same check without the drain states: with every credit
home but the held-back headers, some pick must be possible.

Pick model
----------

``model/pfb_pick.m`` is cycle accurate. Each rule is one edge, and its
parameters are the inputs of that cycle: a descriptor written by ingress or a
credit unit arriving in the credit link register, and the arbiter's choice
among the ready heads or no pick. No pick while a head is ready stands for a
cycle given to the other VC by the weighted round robin, or stalled by the
read engine or the link. One VC is therefore enough, since the VCs share
nothing else. The arbiter may choose any ready head, which covers oldest-first
and any other order.

The model holds the descriptor FIFOs (P and CPL two deep, NP one deep), the
registered eligibility and need of each head, the credit counters and the
credit link register, the loss counters and the reservation, the merge flag
logic and the skipped cycle after a merged grant. NP may carry 0, 1 or 2 data
credits, P one, and a completion one (mergeable) or three (two pieces). The
grant is checked at the edge that registers it, against the rules of the
message model, and the registers are checked against the queue contents:
eligibility equals a zero posted-wait count, and the need equals the head's
piece plus a merged tail. A head that is eligible, holds its header credit and
lacks data credits must not lose the pool more than ``LOSS_LIMIT + 2`` times.
The deadlock invariants are those of the message model.

Running the models
------------------

``make model`` (``make -C model model``) translates each model with rumur,
compiles the verifier with ``cc -O2 -mcx16 -lpthread`` and runs it with four
threads. A run fails on any error, on a cover that is never reached and on a
run longer than 300 s. ``make model-faults`` builds each model with one
deliberately wrong rule, selected by the ``FAULT`` constant, and fails unless
that run stops with the expected error. The checker comes from the Debian
package ``rumur``, which ``make -C model tools`` installs.

The figures below come from ``make -C model model`` started 2026-12-20 01:57
UTC and ``make -C model model-faults`` started 02:02 UTC, with rumur
2025.02.02, on a machine shared with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 20 36 14 14 16

   * - Run
     - Sizes
     - States
     - Rules fired
     - Time
   * - ``pfb_messages``
     - queues P 2, NP 1, CPL 2, limits PH 1, NPH 1, CPLH 1, data 3
     - 7,251,712
     - 23,003,178
     - 161 s (34 s search, the rest the liveness proof)
   * - ``pfb_pick``
     - queues P 2, NP 1, CPL 2, limits PH 2, NPH 1, CPLH 1, data 2,
       ``LOSS_LIMIT`` 2
     - 2,797,672
     - 19,471,958
     - 81 s
   * - ``pfb_pick_loss1``
     - as ``pfb_pick`` with ``LOSS_LIMIT`` 1
     - 2,466,319
     - 17,280,446
     - 71 s

All three runs printed ``No error found``, and every cover was reached: among
them a merged pick, a split completion picked piece by piece, an RO completion
and an IDO request passing an older P, a P grant while an eligible NP head
lacks its header credit, a descriptor written at the edge of a P grant, a
flagged completion picked alone after the completion ahead left, a head ready
in the cycle after the grant of the head ahead of it, a head released by a P
grant and ready in the next cycle, and heads of two classes at the loss limit
in one cycle. The whole ``make model`` took 5 min 33 s and ``make
model-faults`` 2 min 18 s.

An earlier version of the pick model used rumur's liveness property. It spent
233 s of a 286 s run in the liveness proof, so the pick model checks deadlock
with the invariants alone. They rest on an argument given in the model. A
cycle that only returns credits changes nothing else, so every state reaches
the one with its credits home, and a pick possible there removes work or spends
a held-back header credit that never returns. The message model runs both
checks, and they agree.

Rules fixed by the models
-------------------------

Each rule below had to be decided to write the models, and the RTL must follow
it. The last column names the fault run that shows what breaks without it.

.. list-table::
   :header-rows: 1
   :widths: 6 74 20

   * - Rule
     - Statement
     - Shown by
   * - R1
     - The posted-wait count written into a descriptor counts the P queued
       after that edge's grant, so a P granted at the edge of the write is not
       counted.
     - pick fault 4
   * - R2
     - Each P grant counts every NP and CPL descriptor of the VC down and stops
       at zero. No sequence compare decides eligibility.
     - pick faults 1, 2
   * - R3
     - The eligibility and need registers load from the values after the edge:
       after that edge's P grant, after a pop that moves the next descriptor
       up, and after a descriptor written at that edge, including a merged
       tail written behind the head.
     - pick faults 5, 9
   * - R4
     - A counter is debited at the edge that registers the grant, by the need
       that the compare used in that cycle. The output of the grant register
       is never the debit.
     - pick fault 3
   * - R5
     - A split completion takes one header credit and its piece's data credits
       per pick. A merged pair takes one header credit and the data of both.
     - message faults 3, 4
   * - R6
     - A merge needs equal RO and IDO as well as the other conditions of the
       specification, because the pair goes out under one header and one
       posted-wait count.
     - message faults 1, 2
   * - R7
     - A completion whose merge flag is set but whose partner has already left
       is picked as an ordinary completion, with one header credit and its own
       data need.
     - pick fault 8
   * - R8
     - A head counts a loss only when its posted-wait count is zero, it holds
       its header credit and its data need exceeds the available data credits,
       in a cycle in which another head of the VC is granted data credits.
     - pick faults 6, 7, 10
   * - R9
     - While a reservation is held, a head of another class is picked only if
       its data need is zero. The reservation ends at the grant of the
       reserving head (of its piece, for a split completion), and at that edge
       the lowest queue index at the limit takes it.
     - pick fault 6
   * - R10
     - The receive block frees shared data credits when it stores the data,
       whatever it does with the header credits of the class. Both models
       assume this, and without it a class whose headers are held back can
       keep P from the pool.
     - assumption, see Limits

R8 changes section Credits of the specification, which counts a loss for any
head whose data need exceeds the available credits. A head still waiting for
an older P can then reserve the pool and keep that P from it (pick fault 7),
and a head without its header credit can hold the pool while the receiver
holds that class's headers, so that P or the other class waits for it (pick
fault 10).

R1, R3 and R4 make exact what section Ordering says about admitted and not yet
granted P and what section Credits calls the debit from the registered grant.
The other rules are the specification's own, and the models confirm them.

A draft of R8 also counted picks lost while the head had enough data credits.
With ``LOSS_LIMIT`` 1 that let a P head and an NP head take the reservation in
turn, each winning the lowest-index tie, while a completion was passed by four
data grants, one more than the bound. With the losses of R8 the runs reach ties
and never pass the bound, so the tie order of the specification stands.
Because ``LOSS_LIMIT`` can be written in mid-traffic, the RTL tests a loss
count with greater-or-equal against the limit.

The data-pool reserves of section Credits, the counting of credit returns in
every state while credits are kept, and the link-error hold were added to the
specification after these runs and are not in either model, nor is the loss
that an NP head short of the limit counts while it waits. The reserves
cover a receive block that frees NP data credits only after a later posted
write, the case that assumption R10 rules out, so the models say nothing about
it and the testbench's credits run carries the case instead. The pick model's
data limit of two credits is too small to hold a posted reserve beside an NP
need, and a larger limit was not tried.

Deliberately wrong rules
------------------------

Each run of ``make model-faults`` stops on the first error that its search
reaches. With four threads the trace, and for a deadlock the invariant that
fires first, can differ from one run to the next, so the expected error of a
deadlock fault is any of the deadlock invariants. The traces below are those
of the run of 2026-12-20 02:02 UTC.

.. list-table::
   :header-rows: 1
   :widths: 12 20 28 40

   * - Fault
     - Wrong rule
     - Printed
     - Trace
   * - message 1
     - merge across a P (design review, DR-04)
     - ``NP or CPL passed an older P``, 11,439 states
     - A read, then C1 of one credit with no older P, then a P, then C2
       continuing C1's request. C2 is merged although the P came between, and
       the pick sends C2's data past the P.
   * - message 2
     - merge with different RO or IDO
     - ``NP or CPL passed an older P``, 1,310 states
     - Two P, then C1 with RO, then C2 of the same request without RO. C1 may
       pass the P, and merged C2 goes with it.
   * - message 3
     - merged pair charged two CPLH (DR-03)
     - ``invariant "a pick is possible once every credit is home" failed``,
       194 states
     - C1 and C2 merge. The pair needs two CPLH against a limit of one and is
       never picked.
   * - message 4
     - whole completion charged before its first piece (DR-02)
     - the same invariant, 9 states
     - One completion of two pieces needs two CPLH against a limit of one.
   * - pick 1
     - posted-wait count wraps below zero
     - ``invariant "a head is ready once every credit is home" failed``,
       101,052 states
     - An eligible NP write of one credit and a younger P are queued, and the
       P is granted first. The NP's count wraps from 0 to 2, and with every
       credit home no head is ready.
   * - pick 2
     - 2-bit wrapping sequence compare (DR-08)
     - ``invariant "eligibility register follows the countdown" failed``,
       335,538 states
     - A completion waits for P0. P0 issues and the completion becomes
       eligible, but P1 and P2 are granted ahead of it while data credits are
       short. After P2 the issue pointer is two past P0, and the compare reads
       P0 as not issued while the countdown is at zero. The design run reaches
       the same with an NP head held by NPH while P are granted, and its count
       stays at zero.
   * - pick 3
     - debit from the grant register output (DR-13)
     - ``receiver got data beyond its limit``, 378 states
     - An NP write of one credit is granted, and its debit waits a cycle. The
       next cycle the first piece of a split completion still sees two credits
       and is granted, and the receiver holds three against a limit of two.
   * - pick 4
     - posted-wait count taken before the same edge's P grant
     - ``invariant "a head is ready once every credit is home" failed``,
       49,314 states
     - An NP is written at the edge that grants the only queued P. It records
       one P, none follows, and it is never eligible.
   * - pick 5
     - eligibility loaded a cycle after the count reaches zero (DR-14)
     - ``invariant "eligibility register follows the countdown" failed``,
       958 states
     - An NP is granted, a P is written, and a second NP waits for it. The P
       grant brings the count to zero, but the eligibility stays low for a
       cycle.
   * - pick 6
     - no reservation (DR-18)
     - ``a head short of data credits was passed too often``, 2,735,876
       states, 71 s
     - An RO split completion needs two data credits for its first piece,
       while single-credit P take each data credit as it returns. The fifth P
       granted ahead of it passes the bound of four.
   * - pick 7
     - loss counted while the posted-wait count is not zero
     - ``invariant "a P or CPL head is ready once every credit but the NP
       headers is home" failed``, 1,332,404 states
     - An NP write waits for P0, with P1 behind it, and a merged pair C1 and
       C2 of two credits waits for both. The grants of P0 and of the NP each
       cost the pair a loss, and it reserves the pool while it still waits
       for P1, which then cannot get a data credit.
   * - pick 8
     - flagged completion charged as an increment after its partner left
     - ``receiver got a header beyond its limit``, 1,990 states
     - C2, mergeable, is written at the edge that grants C1 alone. C2 reaches
       the head with its flag, its pick takes no CPLH, and the receiver gets a
       second completion header against a limit of one.
   * - pick 9
     - need register misses a tail written at the edge
     - ``debit differs from the payload granted``, 2,584 states
     - C2 is written with its flag behind the head C1 in a cycle without a
       pick. The need stays at C1's, and the merged pick sends two credits of
       data against a debit of one.
   * - pick 10
     - loss counted without the header credit
     - ``invariant "a P or CPL head is ready once every credit but the NP
       headers is home" failed``, 1,812,470 states
     - The receiver holds the only NPH credit. An IDO NP write of two credits
       at the head and an RO merged pair beside it lose the pool to two P
       grants, and the NP, the lower index, reserves it without an NPH credit.
       The pair then waits for an NP header that the receiver never returns.

Bench cases required
--------------------

Every counterexample above becomes a case of the self-checking testbench.
Sizes are the bench's, at MPS 128 unless stated.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Case
     - Run
     - Stimulus and check
   * - ``merge_past_posted``
     - ordering
     - Merge enabled. C1 (16 bytes of a read), then a P held by PH at zero,
       then C2 continuing C1. C2 must leave after the P and unmerged (DR-04).
   * - ``merge_attribute_mismatch``
     - ordering
     - Two P held by PH at zero, then C1 with RO, then C2 continuing the same
       request without RO. C1 may pass the P, and C2 must leave unmerged after
       them. The same with IDO on C1 from a completer other than the P's
       requester.
   * - ``merge_one_header``
     - completions
     - CPLH limit 1 and a long run of mergeable pairs. Every pair takes one
       CPLH, and the counter is back at its limit when the receiver has
       returned everything (DR-03).
   * - ``split_small_cplh``
     - credits
     - CPLH limit 1 and a 256-byte completion, two pieces. The pieces leave one
       per returned CPLH (DR-02).
   * - ``eligible_head_p_grant``
     - ordering
     - NPH at zero with an eligible NP write at the head, then P granted
       behind it. Returning NPH sends the NP with no further P.
   * - ``posted_wait_long``
     - ordering
     - An NP or completion head whose older P has been granted, held by its
       credits while 300 more P are granted, then released. It leaves at once
       (DR-08, more than half of the 8-bit enqueue sequence).
   * - ``debit_next_cycle``
     - credits
     - Two heads whose data needs together exceed the data limit become ready
       in consecutive cycles, and two NP reads with one NPH credit. The second
       of each pair waits for a return (DR-13).
   * - ``np_at_p_grant``
     - ordering
     - A P and then an NP of one VC, with the gap between their start beats
       swept so that the NP's descriptor is written in the cycle of the P's
       grant. The NP leaves with no further P.
   * - ``release_same_edge``
     - latency
     - A P in cycle 0 and an NP in cycle 1. The NP is picked in the cycle after
       the P's grant (DR-14).
   * - ``pool_starvation``
     - credits
     - MPS 512. A 512-byte completion piece at the head, 16-byte P writes
       every cycle and data credits returned four at a time. The completion is granted
       after at most ``LOSS_LIMIT`` + 2 losses (DR-18).
   * - ``blocked_head_no_loss``
     - credits
     - ``LOSS_LIMIT`` 2. A merged completion pair needing more data credits
       than are free waits for two older P, while the first P and then an NP
       write take the pool. The pair must not reserve the pool, and the second
       P leaves.
   * - ``merge_partner_left``
     - completions
     - CPLH limit 1. C2's descriptor is written in the cycle that grants C1
       alone. C2 leaves as its own TLP and takes its own CPLH.
   * - ``merge_tail_same_edge``
     - completions
     - C1 credit-blocked at the head, C2 written behind it in a cycle with no
       pick, credits then returned. The merged pick debits both payloads.
   * - ``header_blocked_no_loss``
     - credits
     - ``LOSS_LIMIT`` 2. The receiver holds the NPH credit while an NP write
       waits at the head, and two P take the pool ahead of it and of an RO
       completion pair. The NP must not reserve the pool, and the pair and
       later P keep leaving.
   * - ``reservation_tie``
     - credits
     - ``LOSS_LIMIT`` 1. Two heads of different classes reach the limit in one
       cycle behind a small P stream. The lower queue index reserves first and
       the other next, and a third waiting head is not passed again.

Limits
------

The models are cut to the sizes in the table above, and what they leave out is
checked, if at all, by the bench.

* One VC. The other VC appears only as cycles without a pick.
* Depths of two (NP one), one completer stream with requests of three data
  credits, and MPS of two credits. Merging across completers or tags is left to
  ingress, which the pick model receives as one input bit.
* No NP with RO, no completion with both RO and IDO and no P longer than one
  data credit. The message model has no NP with data, and the pick model no
  IDO completion.
* A cycle of the pick model carries a descriptor write or one returned credit
  unit, never both, and never two credit units.
* No link states, credit reload, reset, configuration change, flush or
  ``tlp_room``, and no data path (SRAM reads, cut-through, packing).
* No limit of zero (infinite), and no limit below the largest single pick. The
  specification must say what a data limit below the largest need does, since
  such a head is never picked.
* The arbiter is free within the rules, so the fairness of oldest-first and of
  the 8-bit enqueue sequence is not checked. The bound on losses covers only
  picks that a head loses for want of data credits.
* ``LOSS_LIMIT`` is run at 1 and 2 only (the reset value is 4). R10 is an
  assumption about the receive block, to be stated in the integration notes.
* The pick model's deadlock check rests on the argument in its source rather
  than on a liveness proof.
