Faults at the ports of 5a72abb
==============================

Two faults were seen at the ports of commit 5a72abb, both left by the mend of the split-completion supply
(DR-45). Each is mended at its cause and has bench cases that fail on 940078c, whose RTL is that of 5a72abb,
and pass after the mend (DR-53 and DR-54 of the design review). The figures come from the bench runs and from
directed simulations of the whole block in Verilator on both RTLs.

Causes and fixes
----------------

- Gaps inside a flit after a hold (DR-53). The output path of ``pfb_fdi_tx`` turned its read room off with
  three FIFO entries and the skid full (4 of its 10 places), counting the reads of the next cycles whether or
  not they happened, and the room reached the read engine through two registers. A unit stopped by
  ``fdi_pl_trdy`` low or by a stall read again 3 cycles after the first beat taken, and that read's beat reached
  the output register 7 cycles after it, while as few as 6 beats were held, so ``fdi_lp_valid`` fell inside the
  flit with the unit's data long written. The read engine now keeps the count of free places itself. Each chunk
  read takes one, and three registered reports of the output path give them back: a beat taken
  (``out_taken``), a chunk packed without a beat (``out_short``) and the beats packed beyond one a chunk
  (``out_extra``). A read needs three places, and the reports of the cycle before count at once, so a read
  follows each beat taken in the next cycle. The restart takes 5 cycles at the shallowest stop, with 5 beats
  held (doc/plan.rst, section FDI transmit and link states).
- Narrowed merge rule (DR-54). The mend of DR-45 merged a pair only when C2 with its header fitted one queue
  beat and C1 fitted one or ended on a beat boundary, which ruled out the two 64-byte halves of a read at RCB 64.
  That condition is gone. A merged pair is read as C1's beats and then C2's payload behind C2's header, so C1's
  last beat and C2's first carry fewer than 16 DW. The packer's DW rotate now cuts the pair at lane
  ``(e - hdr_dw(C2)) mod 16``, where ``e`` is the count of C1's DW in its last beat, so that C1's last DWs fill
  the lanes of C2's header in front of C2's payload. Every chunk inside the pair then carries 16 DW. Where C1
  ends within C2's header length the chunks run a beat behind and the cycle without a chunk falls before the
  TLP, where the packer may fill with NOPs. The cut holds the beat before (512 flops) and the upper half of the
  one before that (256 flops) behind a gate of its own.

The bench gained a check of the flit rule in every cycle of every run: with a flit started and its beat 3 not
yet moved, ``fdi_lp_valid`` low is a fault unless the next beat needs a DW of the TLP in progress that was
accepted at the west pins fewer than 9 cycles before (written at a + 3, read from a + 4 and offered at a + 9
into an empty bridge). At a TLP boundary a low ``fdi_lp_valid`` is always a fault.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Input
     - 940078c
     - This RTL
   * - Six CplD of 1,024 DW at CTRL 0x1, stall requests every 20 to 60 cycles (completions run)
     - 2 cycles low inside flits, first before beat 3 inside a 68-DW piece whose DW 17 was accepted 31 cycles
       before
     - 0
   * - 24 random cases of MPS, RCB, header length and Lower Address with stalls (fdi_link run)
     - 14 cycles in 5 cases
     - 0
   * - 12 such cases with ``fdi_pl_trdy`` low in about 15% of the cycles (backpressure runs, seeds 1 and 2)
     - 2 cycles in 2 cases, each seed
     - 0
   * - CTRL 0x102, CPLH limit 1, two CplD of 16 DW of one 128-byte read (completions run)
     - 2 TLPs
     - one CplD of 32 DW
   * - 32 pairs at MPS 512 (16 shapes across queue beats; 16 + 16, 16 + 8, 8 + 16, 24 + 8 DW at Lower Address 0,
       32, 64, 96)
     - 25 left unmerged
     - all merged, no cycle low inside a flit
   * - Synthesized cells (flow/synth.tcl)
     - 123,472
     - 128,345

A wider sweep outside the bench merged all 50,610 pair shapes at MPS 512 (headers of 3 to 8 DW, every L1 and
L2) with ``fdi_pl_trdy`` high, low in 15% of the cycles and under stalls, each with no cycle low inside a flit
and every DW checked by the model; with the rule restored and no cut, 487, 311 and 410 cycles were low over
1,009 shapes. All twelve bench runs pass, latency stays at 9 cycles and the workload at 54.42 GB/s on FDI.

Not checked
-----------

- The FIFO bound of the count rests on the argument in the specification and on the simulation assertions
  (``fifo_no_overflow``, ``places_range``). No proof was run. A count started at 12 fires the FIFO assertion in
  the ordering and fdi_link runs, and one started at 11 fires nothing in the bench.
- The flit rule check's branch at a TLP boundary has not been seen to fail, since no input on 940078c reaches
  it. Its bound of 9 cycles leaves two cycles of slack on this RTL, and a beat held in the ingress skid counts
  from its acceptance, not its write.
- A pair whose C1 ends within C2's header length takes one read cycle more than its reads.
- The interface specification (section Flit layout and packing) says a beat that cannot be completed from the
  data present in that cycle is filled with NOPs. The packer keeps such a residue while the output FIFO or skid
  holds a beat, so a later TLP can still fill it, and writes it NOP-filled once the path is empty. The bench
  accepts both forms, and the specification's text was left as it is in this run. Its rule has since been
  changed to what the packer does: a partly filled beat waits while beats packed before it wait in the output
  FIFO, and is NOP-filled from its last TLP boundary once they have gone. Nothing is delayed so, since the beat
  cannot move before the beats ahead of it, and NOPs still stand only at TLP boundaries.
