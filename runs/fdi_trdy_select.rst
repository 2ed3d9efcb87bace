Per-slice select on fdi_pl_trdy
===============================

Run B of the run record Clock tree of the unit gates (section The ``fdi_pl_trdy`` path, taken apart) ended
global route with -100.1 ps of setup slack at SS, against the 58.8 ps window, on the path from ``fdi_pl_trdy`` to
the present flag of an FDI output slice. The port reached the 16 slice load gates and five gates of the central
output logic, about 100 um west of the pin, and the path ran from there through the stall and present logic
(OR3, OR2, AO21, AND4) back east to each slice, about 390 um in all. An emulation on the database with one select
gate per slice flag gave +195.6 ps on that side. In the netlist of caa5c80 the 16 present copies load one AND4
output and the 16 empty copies one inverter output, both made in the central logic.

Change
------

Each slice's empty and present flags now load from ``pfb_late_select``, the held value or'ed with
``fdi_pl_trdy`` and the taken value (inverted for the present flag). The taken values are made once in the
central logic from flops and the packer (``empty_taken``, ``present_taken``). The held values are made in each
slice from its own copies (``slice_empty``, ``slice_present``), with the reset folded in. The central present
flag selects between the same taken and held values.

The kit has no 2:1 multiplexer cell, so a true select would need ``fdi_pl_trdy`` inverted. A taken beat can only
set the empty flag or clear the present flag, so each select is an AND-OR gate with ``fdi_pl_trdy`` uninverted.
The held values come from the slice's own copies because with shared inputs the 16 selects are one function,
which ``opt_merge`` and abc's structural hashing turn into one gate.

``(* keep *)`` on the taken and held nets does not hold the selects. abc keeps a kept net as an output but still
maps through it. A trial synthesis of ``pfb_fdi_tx`` alone with kept nets and one abc run gave an AOI21 of
``fdi_pl_trdy`` and the taken value shared by all empty flags, and an inverter of ``fdi_pl_trdy`` before an OA211
at each present flag::

   flags one gate from the port: 0 of 32 (16 of 32 counting inverters of the port as buffers)

flow/synth.tcl now maps the cells from rtl/pfb_late_select.sv (selected by their source attribute) in a second
abc run after the rest, so that their inputs are fixed nets. The inversion of the present flag's select lies
inside the module, so that the second run maps it into the same gate (AOI21).

As first committed, nothing held this structure. A selection that matched no cell (a renamed file, a lost source
attribute) would have left both abc runs to map everything as before, and the result of the second run is abc's
choice. Before it, ``opt_merge`` leaves the AND term of ``fdi_pl_trdy`` and each taken value shared by all 16
slices, and only the mapping turned them into 32 gates. flow/synth.tcl now stops unless the selection holds at
least 32 cells, one for each flag (50 on 5c0498a, reports/late_select.txt of the build), and
``make check-late-select`` reads the synthesized netlist and fails unless the D pin of every slice flag is driven
by a gate of its own with ``fdi_pl_trdy`` on an input, through port buffers only. Continuous integration runs the
check on the netlist it has already built, and ``make test-checks`` sees it fail on a copy in which slice 5's
present select takes the port through an extra AND2. Synthesis of f5a87ef's RTL with the assertion gives a
netlist identical to the one without it (125 s, 1.5 GB). A copy of flow/synth.tcl whose selection names
``pfb_late_selector.sv`` stops after 58 s, before either abc run, and the check refuses the mutated netlist::

   ERROR: Assertion failed: selection contains 0 elements, less than the minimum number 32: a:src=*pfb_late_selector.sv* t:* %i
   PASS late_select_deep: refused with 'slice 5 present: D pin driven by .* which has no input on fdi_pl_trdy'
   PASS late_select_missing: refused with 'no cell loads the port fdi_pl_trdy'

The first version (9ca2fb4) gave the DW load selects the same gate. abc then took the load for an early input
and put the last gate of the hold multiplexers away from the flops, six buffers away on the worst one, and the
worst DW register path through the port fell to +1.6 ps at ``5_place``. Commit 5c0498a leaves the load selects to
synthesis as before.

Results
-------

Netlist structure of build/pfb/1_synth.v (``make synth``, 121 s, 1.5 GB). The first line comes from a trace of
the port's loads by a script that is not kept in the repository, the others from
``python3 scripts/check_late_select.py NETLIST`` on the netlists of 5c0498a and caa5c80::

   fdi_pl_trdy drives 36 gates, no buffer: 16 AO21 (empty), 16 AOI21 (present), 4 central
   PASS build/pfb/1_synth.v: 32 of 32 slice flags load through one gate on fdi_pl_trdy (16 AO21x1, 16 AOI21x1)
   FAIL build/base/1_synth.v: 0 of 32 slice flags load through one gate on fdi_pl_trdy (none)
        slice 0 empty: D pin driven by _190790_ (INVx1_ASAP7_75t_R), which has no input on fdi_pl_trdy
        slice 0 present: D pin driven by _190804_ (AND4x1_ASAP7_75t_L), which has no input on fdi_pl_trdy

The cell counts below are the totals of ``stat`` over the whole flat netlist (build/pfb/reports/synth_stat.txt).
abc names the logic cells anew, so the netlist does not say which unit a cell belongs to, and no count per unit is
given here.

Placement is ``make place THREADS=4`` of each commit with the same scripts, and the paths come from
``report_checks -through [get_ports fdi_pl_trdy]`` at the slow corner on ``5_place`` (placement parasitics,
ideal clocks).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - caa5c80
     - 9ca2fb4
     - 5c0498a
   * - gates from ``fdi_pl_trdy`` to a slice flag (netlist)
     - 3 to 5
     - 1
     - 1
   * - gates to an ``fdi_lp_data`` flop (netlist)
     - 4 to 5
     - 2 to 4
     - 4 to 5
   * - cells (flops 21,820, clock gates 176 in each)
     - 115,814
     - 117,845
     - 116,255
   * - synthesized area (um2)
     - 45,430.4
     - 45,654.5
     - 45,485.8
   * - ``5_place`` WNS, TNS at SS
     - +0.7 ps, 0.0 ns
     - +0.9 ps, 0.0 ns
     - -0.0 ps, -0.0 ns
   * - ``5_place`` cells, area (um2)
     - 134,678, 50,780
     - 136,344, 50,990
     - 136,983, 50,869
   * - through the port to slice present flags
     - +8.4 ps
     - +320.6 ps
     - +341.0 ps
   * - to slice empty flags
     - +62.4 ps
     - +315.6 ps
     - +338.0 ps
   * - to ``fdi_lp_data``
     - +22.2 ps
     - +1.6 ps
     - +8.4 ps
   * - to the central flags (worst)
     - +100.5 ps (occupancy)
     - +68.2 ps (occupancy)
     - +7.6 ps (sent_beats)

On 5c0498a the worst slice flag path is the port, three buffers and its select gate. Every select gate drives
its flag's D pin directly, 0.3 to 1.0 um from the flop, with the flags 6.5 to 21.7 um from the pin::

   591.9  fdi_pl_trdy (in)
   740.4  load_slew19558/Y (BUFx12_ASAP7_75t_R)   fanout 17
   757.7  _193913_/Y (AOI21x1_ASAP7_75t_L)        slice_present of slice 5, slack 341.0

The port now has 32 more loads at the east pins, and its buffer tree reaches the central logic later. The
flit position flops (``sent_beats``) also stand further west, 157 um from the pin against 104 um on caa5c80,
and their worst path through the port passes that tree, three more buffers of wire, an OR3, an XOR2 and an AND2::

   caa5c80   659.5  _179574_/Y (INVx2)    783.7  _183331_/Y (OR3x1)    869.4  sent_beats[1]/D, slack 230.0
   5c0498a   755.0  _177694_/Y (INVx3)   1005.3  _185781_/Y (OR3x1)   1093.1  sent_beats[1]/D, slack 7.6

Function
--------

Every output and register of ``pfb_fdi_tx`` at 5c0498a was proved equal to caa5c80's, cycle by cycle from
matching register states, with Yosys (``equiv_make`` on both copies flattened, ``equiv_simple -seq 5``,
``equiv_induct -seq 5``, ``equiv_status -assert``). All 6,400 points were proved, in 35 s. The clock gate cell was
read as a plain wire on both sides, which is sound here because both copies gate the same registers with the same
enable flops. The same script on a copy whose ``empty_taken`` drops the ``present`` term leaves 16 points
unproven and exits 1. The script is not kept in the repository, since its reference copy is one commit. It was
run from a folder holding caa5c80's rtl/pfb_fdi_tx.sv as main_fdi_tx.sv and a clock gate module read as a wire
(icg_pass.v), with ``GATE=<copy under test> yosys -c fdi_equiv.tcl``::

   read_verilog icg_pass.v
   read_slang --top pfb_fdi_tx --ignore-assertions -D SYNTHESIS rtl/pfb_clock_gate.sv main_fdi_tx.sv
   hierarchy -top pfb_fdi_tx; proc; flatten; opt_clean; rename pfb_fdi_tx gold; design -stash gold
   read_verilog icg_pass.v
   read_slang --top pfb_fdi_tx --ignore-assertions -D SYNTHESIS rtl/pfb_clock_gate.sv rtl/pfb_late_select.sv $GATE
   hierarchy -top pfb_fdi_tx; proc; flatten; opt_clean; rename pfb_fdi_tx gate; design -stash gate
   design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
   equiv_make gold gate equiv; hierarchy -top equiv
   equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Check (command)
     - caa5c80 (README, 5921aee)
     - 5c0498a
   * - bench runs (``signoff --only lock,design,bench``)
     - 12 of 12
     - 12 of 12, FDI 54.42 GB/s, latency 9 cycles
   * - lines and branches covered (``signoff --only coverage``)
     - 99.63%, 99.09%
     - 99.63%, 99.09%
   * - mutants caught, all and control (``signoff --only mutants -j 3``)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - ``make test-bench``, ``make test-fdi-fifo``, ``make four-state``, ``make test-four-state``
     - pass
     - pass

The README's figures come from 5921aee, whose RTL equals caa5c80's (the testbench has gained the start rule check
since). The mutant draw of 5c0498a holds two mutants in the new logic (11, a present select stuck at 1, and 100,
``present_waits`` inverted), both caught. The survivors are main's four, 10, 23 (22 before, renumbered by the
draw), 91 and 107.

On 5c0498a's placed netlist ``signoff run signoff/pfb.toml --only design,equiv -D stage=5_place`` proves all 564
outputs and 21,820 registers equal to the synthesized netlist (45 s), and ``--only rtl -D stage=5_place`` proves
564 outputs and 21,819 registers equal to the RTL (133 s, 2.7 GB), both with ``scan_en`` held at 0. Two earlier
attempts at these runs were ended by the host's memory limit, not by the checks.

Weaknesses
----------

The slice flags now load from their own values, where on caa5c80 they were copies of central flags and took the
central value at every ``path_clk`` edge. A copy that comes up wrong at power-up is therefore not corrected by
the next edge, and the slice's DWs can load out of step with the rest of the beat until ``rst_core_n`` or a flush
loads the held values. Every use of the block applies the reset first, so this shows only where the reset is left
out, for example in a netlist simulation or a formal check that starts from an arbitrary state without it.

At FF the shortest path from the pin to a slice flag is now one buffer and the AOI21, 34.3 ps, with +26.8 ps of
hold slack on 5c0498a's ``5_place`` with ideal clocks. After the clock tree, a slice flop whose clock arrives more
than about 27 ps after the mean will need hold repair on exactly this path, which must be watched in the next clock
tree run. A delay cell there adds to the setup path of the same flag, which has +341.0 ps at placement.

Not run, and left open
----------------------

- The clock tree, global route and route were not run, so the slack of the path that failed in run B, which was
  measured after the tree on global-route parasitics, is not known after this change.
- At ``5_place`` the worst paths through the port no longer end at the slice flags but at the flit position
  (+7.6 ps), the DW registers (+8.4 ps) and ``ev_flit`` (+13.2 ps), so the worst slack through the port is
  about what it was (+8.4 ps on caa5c80). The slice present flag, at +8.4 ps on caa5c80's placement, read
  -96.1 ps after run B's tree, so endpoints this near zero at placement are likely to miss after the tree
  unless they shorten too. ``ev_flit`` and
  the sent-TLP events load ``fdi_pl_trdy`` and'ed with flops, the output valid, skid valid and hungry flags are
  also one-sided in ``fdi_pl_trdy``, and all of them could take the same single gate. The flit position adds
  ``fdi_pl_trdy`` and the present flag, which needs the port in both polarities.
- The DW registers' paths differ by 14 ps between caa5c80 and 5c0498a with the same logic depth, which is the
  placement and buffering of the load net.
