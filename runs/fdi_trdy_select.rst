Per-slice select on fdi_pl_trdy
===============================

Run B of the run record Clock tree of the unit gates (section The ``fdi_pl_trdy`` path, taken apart) ended
global route with -100.1 ps of setup slack at SS, against the 58.8 ps window, on the path from ``fdi_pl_trdy`` to
the present flag of an FDI output slice. The port reached the 16 slice load gates and five gates of the central
output logic, about 100 um west of the pin, and the path ran from there through the stall and present logic
(OR3, OR2, AO21, AND4) back east to each slice, about 390 um in all. An emulation on the database with one select
gate per slice flag gave +195.6 ps on that side. In main's netlist (caa5c80) the 16 present copies load one AND4
output and the 16 empty copies one inverter output, both made in the central logic.

Change
------

Commit 9ca2fb4. Each slice's empty and present flags and its load select now come from ``pfb_late_select``, the
held value or'ed with ``fdi_pl_trdy`` and the taken value (inverted for the present flag). The taken values are
made once in the central logic from flops and the packer (``empty_taken``, ``present_taken``). The held values
are made in each slice from its own copies (``slice_empty``, ``slice_present``), with the reset folded in. The
central present flag selects between the same taken and held values.

The kit has no 2:1 multiplexer cell, so a true select would need ``fdi_pl_trdy`` inverted. A taken beat can only
set the empty flag, clear the present flag or open the load, so each select is an AND-OR gate with
``fdi_pl_trdy`` uninverted. The held values come from the slice's own copies because with shared inputs the 16
selects are one function, which ``opt_merge`` and abc's structural hashing turn into one gate.

``(* keep *)`` on the taken and held nets does not hold the selects. abc keeps a kept net as an output but still
maps through it. A trial synthesis of ``pfb_fdi_tx`` alone with kept nets and one abc run gave an AOI21 of
``fdi_pl_trdy`` and the taken value shared by all empty flags, and an inverter of ``fdi_pl_trdy`` before an OA211
at each present flag::

   flags one gate from the port: 0 of 32 (16 of 32 counting inverters of the port as buffers)

flow/synth.tcl now maps the cells from rtl/pfb_late_select.sv (selected by their source attribute) in a second
abc run after the rest, so that their inputs are fixed nets. The inversion of the present flag's select lies
inside the module, so that the second run maps it into the same gate (AOI21).

Results
-------

Netlist structure of build/pfb/1_synth.v (``make synth``, 130 s, 1.5 GB), traced from the port and from the
flags' D pins by a script that is not kept in the repository::

   fdi_pl_trdy drives 52 gates, no buffer: 16 AO21 (empty), 16 AOI21 (present), 16 AO21 (load), 4 central
   flags one gate from the port: 32 of 32 (caa5c80: 0 of 32)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - caa5c80
     - 9ca2fb4
   * - gates from ``fdi_pl_trdy`` to a slice empty flag (netlist)
     - 3
     - 1
   * - gates to a slice present flag (netlist)
     - 3 to 5
     - 1
   * - gates to an ``fdi_lp_data`` flop (netlist)
     - 4 to 5
     - 2 to 4
   * - cells, flops, clock gates (``make synth``)
     - 115,814, 21,820, 176
     - 117,845, 21,820, 176
   * - synthesized area (um2)
     - 45,430.4
     - 45,654.5
   * - bench runs (``signoff --only lock,design,bench``)
     - 12 of 12
     - 12 of 12 (FDI 54.42 GB/s, latency 9 cycles)
   * - coverage, lines and branches (``signoff --only coverage``)
     - 99.63%, 99.09%
     - 99.63%, 99.09% (1,349 of 1,354, 657 of 663)
   * - mutants caught, all and control (``signoff --only mutants -j 4``)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - ``5_place`` slow corner WNS, TNS (``make place THREADS=4``)
     - not run
     - +0.9 ps, 0.0 ps, 136,344 cells
   * - worst path through ``fdi_pl_trdy`` to a slice flag, ``5_place``
     - not run
     - +315.6 ps (empty), +320.6 ps (present)
   * - worst path through ``fdi_pl_trdy``, ``5_place``
     - not run
     - +1.6 ps (``fdi_lp_data[10]``)

The caa5c80 column's bench, coverage and mutant figures are the README's, from 5921aee, whose RTL equals
caa5c80's (the testbench has gained the start rule check since). The mutant draw now holds two mutants in the new logic (10, a load select stuck at 1, and 100, ``present_waits`` inverted),
both caught. The four survivors are main's, renumbered by the draw: 11 (10 before), 23 (22), 91 and 107.

On ``5_place`` at SS (placement parasitics, ideal clocks) the worst slice flag path is the port, four buffers
(163.8 ps from the pin) and its select gate::

   592.6  fdi_pl_trdy (in)
   756.4  wire17378/Y (BUFx12f_ASAP7_75t_R)      fanout 10
   778.2  _197050_/Y (AOI21x1_ASAP7_75t_L)       slice_present of slice 1, slack 320.6

Every flag's select gate drives its D pin directly after placement repair, 0.3 to 0.9 um from the flop, and the
flags lie 45 to 67 um from the pin. The worst path through the port now ends at the DW registers: the load
select, the load's fan-out to the hold multiplexers and a chain of six buffers to the flop, +1.6 ps.

Function
--------

Every output and register of ``pfb_fdi_tx`` was proved equal to caa5c80's, cycle by cycle from matching
register states, with Yosys (``equiv_make`` on both copies flattened, ``equiv_simple -seq 5``,
``equiv_induct -seq 5``, ``equiv_status -assert``). All 6,400 points were proved, in 46 s. The clock gate cell was read as a plain wire on
both sides, which is sound here because both copies gate the same registers with the same enable flops. The same
script on a copy whose ``empty_taken`` drops the ``present`` term leaves 16 points unproven and exits 1. The
script is not kept in the repository, since its reference copy is one commit.

``signoff run signoff/pfb.toml --only design,equiv,rtl -D stage=5_place -j 4`` passes on the placed netlist:
equiv proves all 564 outputs and 21,820 registers equal to the synthesized netlist (42 s), and rtl proves 564
outputs and 21,819 registers equal to the RTL (110 s), both with ``scan_en`` held at 0.

``make test-bench``, ``make test-fdi-fifo``, ``make four-state`` and ``make test-four-state`` pass (four-state:
16 control output bits known in 110 cycles after reset).

Not run, and left open
----------------------

- The clock tree, global route and route were not run, so the slack of the path that failed in run B, which was
  measured after the tree on global-route parasitics, is not known after this change.
- caa5c80's netlist was not placed with the same scripts, so the table has no before figure at ``5_place``.
- The central flags (present, output valid, skid valid, flit position, occupancy, hungry flag and sent-TLP
  events) keep their own logic on ``fdi_pl_trdy``, two to five gates in the netlist. They stand with that logic,
  so their paths make no return trip, and at ``5_place`` their worst slack through the port is +68.2 ps
  (occupancy).
- The DW registers are now the worst endpoints through the port (+1.6 ps at ``5_place``). On the worst one the
  gate that takes the load stands six buffers from its flop.
- Synthesis gives 2,031 cells more than caa5c80 (1,380 of them in ``u_fdi_tx``), with the same flops and clock
  gates.
