Clock gate enables from flops
=============================

Runs: ``make place`` (4 threads) on commits c43ad1a and 343352e, and ``signoff run signoff/pfb.toml --only
lock,design,bench,coverage,mutants`` on commits c43ad1a, 0905726 and 343352e. The port values of the RTL were
also written in every cycle of the twelve bench runs and of twelve more backpressure seeds (3 to 14), once with
the RTL of 0e9c970 and once with the new RTL under the same bench, and compared.

Cause
-----

The first clock tree (6_cts of 396c02a, SS) put the clock gates about 390 ps down the tree and the registers that
launch their enables at about 870 ps. Every gate whose enable came through logic failed setup at its ``ENA`` pin:

::

   -396 ps  u_q_cpl1.wr_ready -> u_q_p1.u_hold_gate.u_icg/ENA
   -259 ps  u_read_engine.room -> u_q_p0.u_hdr_gate.u_icg/ENA
   -148 ps  u_q_cpl1.wr_ready -> g_desc[*].u_desc_fifo.g_entry_store[*].u_gate.u_icg/ENA
   -236 ps  fdi_pl_trdy -> an inferred gate of the FDI output register and skid
   -198 ps  u_packer.fill -> inferred gates of the FDI output FIFO entries

The holding and head data loads of a queue wait for the read engine's advance, the descriptor slot waits for
the pop and the push, and the output path waits for the packer and ``fdi_pl_trdy``.

Fix
---

Each bank gate now takes a flop that is loaded a cycle ahead with a condition covering every load of the bank,
and the exact load stays in the data path (doc/plan.rst, Scan and clock gating, has the table of gates). Yosys
unmaps the enables of the registers behind a gate of the RTL before ``clockgate``, so that no second gate with a
logic enable is put behind them. In the synthesized netlist of 343352e, 24 gates take their flop through the
inverter after ``QN`` alone: the 12 queue gates, the two header copy gates, the select and output gates and the 8
output FIFO entry gates. The 36 descriptor entry gates and 4 need gates take one AO21 or OAI21 cell and an
inverter, which combine the scheduler's pop, the ingress start flag and the entry's valid, because the first two
come from opposite ends of the die.

The first placement (c43ad1a) then failed at the output register, whose 512 hold multiplexers took one select
made from ``fdi_pl_trdy``. The select was made at x 307 um beside the output valid flop, 83 um west of the pin,
and buffered in a chain along the east edge:

::

   5_place: slow corner wns -104.7 ps, tns -51281.5 ps; 158134 cells (21521 flops, 43074 buffers, 119 clock gates)
   fdi_pl_trdy (in) 595.5 ... 14 buffers ... u_fdi_tx.fdi_lp_data[511]$_DFFE_PP_/D 1215.0, required 1110.3

In 343352e each DW of the output register has its own select and its own copies of the output valid and present
flops, so the pin drives 16 selects beside their flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - 396c02a
     - c43ad1a
     - 343352e
   * - Synthesized cells (``stat``)
     - 115,683
     - 128,942
     - 130,007
   * - Flops behind gates
     - 92.4% (19,866 of 21,496)
     - 92.3% (19,866 of 21,521)
     - 92.2% (19,866 of 21,552)
   * - Clock gates
     - 156
     - 119
     - 119
   * - WNS, TNS at 5_place
     - +2.2 ps, 0
     - -104.7 ps, -51.3 ns
     - +0.9 ps, 0
   * - Placed cells (buffers)
     - 134,623 (30,219)
     - 158,134 (43,074)
     - 159,600 (43,160)
   * - Design area at 5_place
     - 50,646 um2 (52%)
     - not read
     - 53,029 um2 (53%)

The hold multiplexers of the queue holding, head data and header copy registers, about 6,700 bits at about two
cells each, make most of the 14,300 synthesized cells added. Placement added 12,900 buffers, most of them
repeaters on long nets. The function checks of 343352e pass: bench 12 of 12, lines 99.63% and branches 98.95%, and
mutants 29 of 30 and 20 of 20 in control. The only survivor is the increment constant of an upper byte of
``TLP_OUT_COUNT``, which no run reaches. A second survivor on c43ad1a, a bit of the reserving need of the NP VC1
descriptor FIFO, is caught since 0905726 by a new case of the credits run. The port values were equal in every
cycle of all 24 compared runs, and a bound check in the same runs found every exact load with its gate open.

Not checked
-----------

The clock tree was not rebuilt, so the setup at the gate enables is not yet measured. The idle and full-load
power were not run. In the idle window of the workload run every gate of the RTL stays shut, as on 0e9c970, by
a bound check that is not kept. The remaining inferred gates with logic enables were not changed, among them the ingress
write address and stage registers (15 to 19 levels), the scheduler's grant register (14 levels) and the read
engine's job registers (7 to 9 levels); none of them was among the failures of 396c02a. The branch that holds
the completion pieces' needs (pfb_desc_fifo.sv, g_pieces) is not reached, because a two-bank queue's write ready
is high after reset, so its need gate opens only for a load.

Decision
--------

The change is not taken into main. It passes every function check and places without a setup miss, but it adds
about 25,000 cells (18.6%) and two points of utilization to a placement that stands at 51.5% against the
floorplan rules' bound of 52%, and it has not been through a clock tree, so its gain at the gate enables is not
measured. The commits stay in the history of main through a merge that keeps main's files, and the next pass
takes them up with a wider die or a smaller hold-multiplexer scheme (for example one enable flop for each bank
of a queue's holding register, whose loads the ingress knows a cycle ahead).
