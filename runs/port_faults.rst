Faults at the ports of 335f58e
==============================

Seven faults were seen at the ports of commit 335f58e, each against a rule of the interface specification or of
AMBA AXI4-Lite. Each was mended at its cause, and each has a bench case that fails on 335f58e and passes on this
commit (DR-44 to DR-50 of the design review). The figures below come from the bench runs of the sign-off and
from directed simulations of the whole block in Verilator on both RTLs.

Causes and fixes
----------------

- Stall start (DR-44). ``pfb_fdi_tx`` started a flit from the registered copy of ``fdi_pl_stallreq``, so the
  request acted one cycle after the pin. The pin now reaches the present flag and the 16 slice flags through one
  stall select each, ahead of their select on ``fdi_pl_trdy``, and stops a flit start at a flit boundary in the
  cycle in which it is first high. Synthesis maps the stall selects in an abc run of their own, because in one
  run abc folded them into the ``fdi_pl_trdy`` gates and `make check-late-select` then found 16 of 32 flags.
- Split-completion supply (DR-45). A split completion gave its queue beats back only after its last piece, and
  the CPL queue of 128 beats holds one 65-beat completion, so the next completion was admitted only once the
  previous one had left. A later piece also spent a read cycle on its header copy. Pieces now give their beats
  back one by one, and the shaping stage keeps the header of a split completion and lays it below the payload of
  the piece's first payload beat (the queues' header copy registers are gone). A merged pair had two short read
  cycles inside the TLP, which no relayout without one or two beats of storage can remove for every shape, so
  pairs merge only when C2 with its header fits one queue beat and C1 fits one or ends on a beat boundary. The
  read engine's output throttle stopped reads inside a unit while the FIFO held two or three beats; reads inside
  a unit now go on while FDI took a beat in the cycle before.
- ``tlp_end_dw`` (DR-46). ``pfb_ingress`` zeroed every DW past ``tlp_end_dw`` of an end beat and flagged an early
  end from it. Every accepted beat is now written whole, and the port is unused.
- Lone NP reservation (DR-47). ``pfb_sched`` counted a loss only when the other NP or CPL head was picked with a
  data need. An NP head that cannot fit the limit without the reservation now also loses in each cycle after one
  in which it waited on data credits alone, and a head reserves only when the reservation lets it fit the limit.
- Configuration drain (DR-48). ``pfb_ingress`` held every start beat while a change was pending. While an NP is
  queued, CPL start beats and one queued P at a time are now admitted with the old values, and the NP bits of
  ``tlp_room`` are low. A review of the mend found that a beat held through one drain kept its mark into the
  next, which brought the deadlock back for two writes about one ``aclk`` edge apart; the mark is now cleared
  when the drain's values apply, and a write in the cycle of an apply starts the next drain.
- Short ``aresetn`` pulse (DR-49). The ``clk``-domain copies of the slave's access toggles had no reset, and after
  a pulse seen by one ``aclk`` edge the reset toggles looked like a new access. The copies now load 0 while the
  AXI reset is seen.
- AXI valids on a core reset (DR-50). ``axi_bvalid`` and ``axi_rvalid`` were gated by both resets and are now
  gated by the AXI reset alone.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - 335f58e
     - this commit
   * - Stall request as beat 3 moves (fdi_link)
     - new flit offered in the next cycle
     - no beat offered, acknowledge in the second cycle
   * - 4,000 random stall requests (unit simulation)
     - 1,124 flits started after the request
     - 0
   * - 40 CplD of 1,024 DW, ``fdi_lp_valid`` high of 1,500 cycles, CTRL 0x2 and 0x0
     - 1,381 and 1,423
     - 1,500 and 1,500
   * - Merged pair shapes with a gap inside the TLP (sweep of 9,666 shapes)
     - 7,662 of 9,636 that merge
     - 0 of 1,501 that merge
   * - Random mixes, reads stopped inside a unit with ``fdi_pl_trdy`` high (8 seeds)
     - 44 to 64, and 0 to 4 gaps in a flit
     - 0 to 2, and no gap
   * - One-beat DMWr of 15 DW, ``tlp_end_dw`` 0 (malformed)
     - DW 1 to 14 zero, ``ERROR[0]`` set
     - 15 DW as accepted, no error
   * - Lone DMWr, ``CRD_LIMIT_DATA0`` 16 at MPS 128 (credits)
     - not sent after 3,000 cycles
     - sent 15 cycles after it is queued
   * - Six CAS, ``CTRL`` write, MWr (registers)
     - nothing moves for 4,000 cycles
     - MWr, then the CAS, then the change
   * - One-edge ``aresetn`` pulse after an ``ERROR_COUNT`` clear (reset_axi)
     - ``ERROR_COUNT`` reads 0
     - reads 3
   * - B and R pending through a 1 to 6-cycle core reset (reset_core)
     - valids fall
     - valids and responses held

On the sign-off checks (``signoff run --only lock,design,bench,coverage,mutants`` on commit 746efa2, and
``--only design,equiv,rtl -D stage=5_place`` on run K's placement of c0f43f2): the bench passes 16 of 16 items
with the same workload figures (54.42 GB/s on FDI, 44.01 GB/s of TLP data, latency 9 cycles), coverage reads
99.79% of the lines and 99.27% of the branches, the mutants check passes with 28 of 30 and 14 of 20 (one control
mutant proved equivalent), and the placed netlist is proved equal to the synthesis and the RTL with ``scan_en``
0. Synthesis gives 123,472 cells against 117,742 on 335f58e. The twelve bench runs pass on c0f43f2 as well.

What is left
------------

- The read room inside a unit allows one beat more than a unit start. With ``fdi_pl_trdy`` high two chunks within
  four that each complete two beats can still stop a read inside a unit (0 to 2 times a run); no such stop left
  a cycle without a beat in the runs made, but nothing bounds it. One more FIFO entry or a room loop one cycle
  shorter would.
- A stream of posted writes that keeps the queued NP short of data credits delays the end of a drain for as long
  as it lasts, as it would delay those NP without a drain.
- The NP bits of ``tlp_room`` now take the drain term through a few gates; on the probe's global route
  (runs/run_k.rst) ``tlp_room[1]`` was the worst path before repair.
- ``tlp_end_dw`` stays a port that drives nothing.
- Four mutants that came with the mends survived the first mutants check (94, 105, 106 and 109). Bench cases
  now kill 94 and 106 (credits run) and 109 (fdi_link run), each shown first on a copy of the RTL with the mutant
  applied by hand; the mutants check of the CI trial of 6943fdc reads 28 of 30 and 17 of 20. Mutant 105 only
  changes when the shaping unit's gate is open, and its reason is in signoff/pending.
