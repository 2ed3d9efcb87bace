Start rule of the switch core
=============================

``tlp_room[q]`` promises room for the largest TLP of queue ``q`` plus one beat. It is registered, so it cannot
count a start beat accepted in the cycle before, and the extra beat covers that start when it is a one-beat TLP.
Admission reserves the beats that the header asks for, though, not the beats that arrive. A TLP ended on its
start beat (by ``tlp_eop`` or by the next start beat) whose header asks for 65 beats, followed at once by a
65-beat TLP into the same CPL queue, asks for 130 beats against a promise of 66. The interface specification
now states the rule that keeps the promise (section Room and admission): two starts into one queue in
consecutive cycles ask together for at most the largest TLP and one beat.

Probe
-----

A copy of the bench of commit 8194599, with the start rule check printing instead of failing, ran the case on
``DESC_DEPTH`` 6 with the header credits of the queue held, so that nothing the queue holds can leave, and sent
a TLP of another class 200 cycles later: a 16-DW posted write behind the completions, a 4-DW completion behind
the posted writes. The copy is not committed.

.. list-table::
   :header-rows: 1

   * - Case
     - Header beats of the two starts
     - TLP behind
   * - CPL VC0, first completion 1,024 DW ended on its start beat
     - 65 and 65
     - still waiting after 2,000 cycles, ``tlp_ready`` low
   * - CPL VC0, first completion 4 DW
     - 1 and 65
     - sent after 11 cycles
   * - P VC0 holding three 9-beat MWr, the first of two more ended on its start beat
     - 9 and 9
     - ``tlp_ready`` high after 2,000 cycles

The first case stops every class behind the second completion until the held credits return. A P or NP queue at
``DESC_DEPTH`` 6 cannot wait this way, although the rule holds for every queue. While its ``tlp_room`` bit is
high at most four descriptors are in use, so at least 92 of a P queue's 128 beats and 28 of an NP queue's 64
are free, more than the 18 that two 9-beat starts ask for. The completion
of the P case stays behind the held posted writes by the ordering rules, which is not a wait for room.

Check
-----

The bench checks the rule at the ports in every run, from the start beats it sees accepted (queue from the type
and TC, beats from the header's length and ``tlp_hdr_dw``, discarded headers left out). The run ``start_rule``
sends the first case without holding credits and is not in design.json. ``make test-bench`` builds the bench
with Verilator apart from the sign-off and expects::

   PASS bench_malformed: the early ends of the malformed run keep the start rule
   PASS bench_start_rule: refused with 'BENCH FAIL start rule: starts of 65 and 65 beats into queue 2 in
        consecutive cycles, over 66 (cycle 47, test start_rule)'

On commit 8194599, ``signoff run signoff/pfb.toml --only design,bench --out build/signoff/fn -j 2`` passes
design (14 of 14) and bench (16 of 16). On commit c54c6c5, with the same check, ``--only
design,bench,coverage,mutants`` passes coverage at 99.61% of lines and 99.06% of branches and mutants at 28 of 30
and 19 of 20 in control logic, with the survivors 10, 22 and 103 as before.

Not run: gate-level simulation of the bench with the new check, and the rule with ``DESC_DEPTH`` above 6.
