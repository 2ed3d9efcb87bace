Unit clock gates and the FDI output enable
==========================================

An RTL change after freeze (commit 396c02a), made for two findings. The third pass (``make signoff`` on a clean
checkout of 7b79f1b, run record Third pass) measured idle standard-cell power at 17.5% of full load (10.28 of
58.74 mW) against the requirements' 15%, with the clock network at 8.46 mW of it: the clock tree copies each bank
gate for every 24 registers (1,213 gate cells for 156 in the RTL), and those copies and 1,674 ungated flops were
clocked with no traffic. And the FDI output register and skid loaded through gates whose enables followed
``fdi_pl_trdy`` within the cycle: split, they missed their enable setup by 188 ps (run y3 of the run record Clock
tree structure), and whole, they left 83 FDI output registers up to 63 ps after the ``clk`` mean at SS on the
routed third pass, against the sign-off bound of 58.8 ps.

Change
------

Every unit now has a gate near the clock root, a ``pfb_clock_gate`` whose enable is a flop of the unit on the
free-running clock (the unit's open flag). The gate drives the unit's bank gates and every register of the unit
that has no gate of its own. The flag loads, at each edge, the conditions in the cycle that can cause a load in the
next one, and the two reset terms. The specification, section Scan and clock gating, gives each unit's conditions
and the argument that no load finds its gate shut, and each flag in the RTL carries the argument for its unit. The register
block's gate is also open in the cycle of an AXI access, from the toggle compare, since the slave announces an
access only in the cycle in which it applies.

The FDI output register now has its own gate, ``u_fdi_tx.u_out_gate``, opened by a flop (``out_open``) while a
beat is in the skid, FIFO, packer or shape register, and each of its 16 DWs holds by multiplexer from
``fdi_pl_trdy`` and its own copies of the output valid and present flops, as in commit 343352e. The skid takes
every beat while empty (gate enable: the skid valid flop), and each FIFO entry's gate opens a cycle ahead from
``fifo_open``. flow/synth.tcl unmaps the enables of the flops behind ``u_out_gate`` before ``clockgate``, so the
load select stays a multiplexer and no second gate takes ``fdi_pl_trdy``.

Each unit has an assertion, ``<unit>_clock_open``, that fails when any register behind the unit gate would load
(a bank gate enable, a next value that differs from the present one, or a reset) while the gate is shut. It was
seen to fail on bad inputs:

- with ``write_coming`` taken out of the queue flag, the bench failed at
  ``pfb_queue.sv:438: Assertion failed in pfb_tb.dut.u_q_p0.queue_clock_open`` (and at the other queues);
- with the flush just taken out of the packer flag, the completions, FDI link, registers and core reset runs
  stopped at ``pfb_packer.sv:358: Assertion failed in pfb_tb.dut.u_packer.pack_clock_open`` before any check of
  the bench failed; only the packer's start flag, which settles in the cycle after a flush, loads late there;
- the register block's first flag lacked the cycle after an access, and the bench failed at
  ``pfb_regs.sv:388: Assertion failed in pfb_tb.dut.u_regs.regs_clock_open`` (the malformed and backpressure runs
  among others): a configuration change can apply in the cycle after its write when the bridge is empty. The
  flag takes that cycle now.

Ungated flops
-------------

``scripts/gated_share.py`` on 1_synth.v, by unit; before is the third pass (7b79f1b), after this change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - On the free-running clock after
   * - Ingress
     - 371
     - 2
     - input register valid, flag
   * - Queues (6)
     - 276
     - 6
     - flags
   * - Descriptor FIFOs (6)
     - 72
     - 6
     - flags
   * - Scheduler
     - 186
     - 1
     - flag
   * - Credits
     - 155
     - 2
     - credit link register valid, flag
   * - Read engine
     - 189
     - 2
     - copy of the output room, flag
   * - Completion shaping
     - 1
     - 1
     - flag
   * - Flit packer
     - 44
     - 1
     - flag
   * - FDI transmit
     - 56
     - 35
     - link state, stall, flush, reload, sending, outstanding count, events (34), flag
   * - Registers
     - 305
     - 22
     - event stage (21), flag
   * - AXI4-Lite slave (``aclk``)
     - 11
     - 11
     - all
   * - Reset synchronizers
     - 4
     - 4
     - all
   * - Logic reset and pin copies
     - 4
     - 4
     - all
   * - Total
     - 1,674
     - 97
     -

::

   before  PASS 1_synth.v: 20085 of 21759 flops behind clock gates, 92.3% (limit 90%)
   after   PASS build/pfb/1_synth.v: 21723 of 21820 flops behind clock gates, 99.6% (limit 90%)
                ungated on clk: 84
                ungated on aclk: 13

The flops that remain load from the pins or from logic that no flag sees a cycle ahead: the TLP and credit input
valids, the FDI link state, and the register block's event stage, which takes the units' events every cycle.

Synthesis
---------

``make synth BUILD=build/pfb THREADS=3`` (125 s), against the third pass's 1_synth.v:

.. list-table::
   :header-rows: 1

   * - Figure
     - 7b79f1b
     - This change
   * - Cells (``stat``)
     - 115,560
     - 116,870
   * - Cell area (um2)
     - 45,374.8
     - 45,498.5
   * - Flops
     - 21,759
     - 21,820
   * - Clock gates
     - 156
     - 176
   * - Gate enables that reach ``fdi_pl_trdy``
     - 2 (``_192815_``, ``_192816_``)
     - 0

The 61 flops added are the 20 open flags, the 32 per-DW copies of the output valid and present, the 8 FIFO entry
flags and ``out_open``; the 20 gates added are the unit gates. Most of the 1,310 cells added are the 512 hold
multiplexers of the output register. In the netlist each unit gate is ``<unit>.u_<name>_gate.u_icg`` with its clock
pin on ``clk`` and its enable on the flag's flop alone, and the bank gates below it take its output as their clock:
the queues' holding, head data and header copy gates, the descriptor entry gates, the select gate, the output
register gate, and the inferred gates of each unit.

Function
--------

``signoff run signoff/pfb.toml --only design,bench,coverage,mutants --out build/signoff/fn -j 3``::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed

Not run here
------------

The clock tree, route and sign-off were not run on this change, so the idle power ratio, the port-register
latencies and the setup at the unit gates' enables are not measured. flow/cts.tcl still splits every gate with
more than 24 registers, unit gates included, and needs to take the two levels into account.
