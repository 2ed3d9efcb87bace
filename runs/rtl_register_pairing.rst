Registers merged by synthesis and the rtl check
===============================================

Runs: ``make place THREADS=4`` and ``signoff run signoff/pfb.toml --only rtl,equiv -D stage=5_place -j 4``, once
with ``-keepdc`` alone and once with ``-keepdc`` and ``memory -nowiden``, both on the RTL of 396c02a. The figures
before the change come from the whole sign-off run on the final layout of c16078c.

Cause
-----

The whole run on the final layout of c16078c failed the rtl check::

   OPEN  rtl  4 of 6 items passed
     fail registers: 16425 of 21417 registers' next states differ from the RTL: u_regs.reg_rd_data[10],
       u_regs.reg_rd_data[11], u_regs.reg_rd_data[8], u_ingress.wr_valid, u_packer.fill_select and 16420 more
     fail macros: 40 of 5300 macro inputs differ

The layout was not older than the RTL: ``make synth`` on c16078c wrote a 1_synth.v identical to the one in the
layout. Most RTL registers without a partner had been merged by Yosys into another register. The netlist
after ``synth -run :fine`` holds, among others::

   assign \u_ingress.cur_queue  = \u_ingress.write_queue ;
   assign \u_ingress.skid_read  = \u_ingress.data_slot [15];
   assign \u_fdi_tx.room_before  = \u_read_engine.room ;
   assign \u_packer.residue_lanes [15] = 1'h0;

``opt_merge`` merges registers with the same data, enable, reset and clock. It also merged ``u_packer.fill[3]``
into ``residue_lanes[7]``, the scheduler's ``data_avail`` into its own copy ``data_check``, and the two-bank
queues' ``wr_ready`` and ``u_fdi_tx.state_seen``, which all load the synchronized reset, into one flop.
``opt_dff`` ties a register that only ever loads a constant to that constant. Both hold only once the register
has loaded, because ``setattr -unset init`` leaves every start value undefined and Yosys takes it as a
don't-care. The rtl check compares from any matching start state, so a merged register may start apart from its
partner. ``u_ingress.wr_valid`` reads ``cur_queue``, the queues' memory enables read ``wr_valid`` and
``wr_ready``, and ``fill_select`` reads ``fill[3]``, which spread the differences through the data path.

With ``-keepdc`` on every ``opt`` and ``wreduce``, 245 registers still differed: the descriptor wait counts and
the scheduler and credit registers after them, which all passed once the counts were kept apart.
``opt_mem_widen`` had stored the six 5-bit counts of each descriptor FIFO as three 10-bit words, so that
``wait_count[1]`` of the netlist held the RTL's elements 2 and 3.

Fix
---

flow/synth.tcl runs the steps of ``synth -run :check -noabc`` one by one, with ``-keepdc`` on every ``opt`` and
on ``wreduce`` and ``-nowiden`` on ``memory``, and ``opt -purge -keepdc`` after flattening.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c16078c)
     - ``-keepdc``
     - ``-keepdc``, ``-nowiden`` (21e1464)
   * - rtl items passed
     - 4 of 6 (10_final)
     - 5 of 6 (5_place)
     - 6 of 6 (5_place)
   * - Registers whose next state differs
     - 16,425 of 21,417
     - 245 of 21,617
     - 0 of 21,759
   * - Macro inputs that differ
     - 40 of 5,300
     - 0
     - 0
   * - RTL registers without a partner
     - 276
     - 132
     - 0
   * - Synthesized cells, flops
     - 115,683, 21,496
     - 116,578, 21,759
     - 115,560, 21,759
   * - Setup at SS after placement (WNS, TNS)
     - -5.9 ps, -5.9 ps
     - +1.2 ps, 0
     - +1.2 ps, 0
   * - Placed cells, buffers
     - 134,447, 30,043
     - 135,214, 29,804
     - 133,776, 29,221
   * - Flops behind clock gates
     - 92.4% (19,866 of 21,496)
     - not counted
     - 92.3% (20,085 of 21,759)

With both changes the check proves ``21759 of 21759 registers' next states``, ``564 of 564 outputs`` and ``5300
of 5300 macro inputs``, and equiv passes. The run then fails only on the pending row of the rtl check, which it
asks to remove. The 263 kept flops add 44 ungated flops on ``clk``.

Not run
-------

The clock tree, routing and final stages were not rebuilt from the new synthesis, so the rtl check has not
judged a routed layout, and no other check (bench, gatesim, mutants, timing after the clock tree, idle power)
has run on the new netlist. Both placements used the floorplan and scripts of c16078c.
