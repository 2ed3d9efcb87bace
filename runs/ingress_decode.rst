Ingress header decode selected late
===================================

After the repairs of run G's ECO stage the worst setup endpoint at SS was ``u_ingress.in_beat[10]``, bit 6 of
the input register's beat count, from ``tlp_data[30]`` (run_g_route run record, ``9_eco_repaired`` on placement
estimates). Four more bits of the count followed it::

   u_ingress.in_beat[10]$_DFFE_PP_/D  -77.3
   u_ingress.in_beat[9]$_DFFE_PP_/D   -56.6
   u_ingress.in_beat[8]$_DFFE_PP_/D   -53.2
   u_ingress.in_beat[7]$_DFFE_PP_/D   -43.7
   u_ingress.in_beat[5]$_DFFE_PP_/D   -38.7

The probe that put the register on the ungated tree read -67.5 ps after the tree, from ``tlp_data[0]`` to
``u_ingress.in_beat[9]``. The decode gated the low DWs of the length with the payload bit, added the header DWs
and 15 to them, and then added the carry of that sum to the length's 16-DW part. Each carry chain waited for the
one before it, behind four buffers on run G's worst path::

   1292.0 v tlp_data[30] (in)
   1442.7 v _137006_/Y (AO21x2_ASAP7_75t_L)     first gate after four buffers
   1576.2 v _137016_/Y (MAJx2_ASAP7_75t_L)
   1720.9 v _137027_/Y (AND2x2_ASAP7_75t_L)
   1780.7 v u_ingress.in_beat[10]$_DFFE_PP_/D, slack -77.3

The ``tlp_`` pins arrive 530 ps into the cycle, so none of this can lean on an early input.

Change
------

The carry of the low DWs, the header DWs and the rounding is 0, 1 or 2. It is at least 1 when any low DW or
header DW bit is set, and 2 when their sum is over 16. Commit e2c40ca forms the 16-DW part plus 0, plus 1 and
plus 2 beside these two carry bits, selects one with them, and then selects between that count and the count of
a TLP without data (1 for a non-zero header length) with the payload bit. The last DW keeps its former sum, whose
path is short. The bad-header flag takes the type test of the length check apart from the length compare, which
is the same function. Its worst path moved from +300.5 to +291.9 ps in the synthesis below.

Results
-------

The unchanged flow/synth.tcl synthesized the whole block twice, once with 7b11157's ``pfb_ingress.sv`` and once
with e2c40ca's, on the run-time platform, with ``TOP=pfb`` and the files of design.json (107 to 121 s each, at most 1.6 GB). OpenSTA then read each netlist with every SS
Liberty file of the platform and flow/pfb.sdc, with ideal clocks and no wire parasitics, and reported the worst
path into each bit of ``in_beat`` (``find_timing_paths -to <flop>/D``). Cells are the cell outputs on the path
from the pin to the D pin.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Endpoint or figure (SS, synthesis, no wires)
     - 7b11157
     - e2c40ca
   * - ``in_beat[10]`` (beat count bit 6)
     - -2.4 ps, 14 cells
     - +200.3 ps, 11 cells
   * - ``in_beat[9]`` (bit 5)
     - -18.1 ps, 15 cells
     - +184.9 ps, 10 cells
   * - ``in_beat[8]`` (bit 4)
     - +7.6 ps, 15 cells
     - +187.5 ps, 10 cells
   * - ``in_beat[7]`` (bit 3)
     - +49.6 ps, 13 cells
     - +219.1 ps, 9 cells
   * - ``in_beat[5]`` (bit 1)
     - +146.5 ps, 11 cells
     - +255.2 ps, 8 cells
   * - ``in_beat[3]`` (last DW bit 3)
     - +316.9 ps, 6 cells
     - +313.2 ps, 7 cells
   * - ``in_beat[21]`` (bad header)
     - +300.5 ps, 8 cells
     - +291.9 ps, 8 cells
   * - worst slack of ``clk``
     - -18.1 ps (``in_beat[9]``)
     - +157.8 ps (``u_regs.drop_count[31]``)
   * - TNS of ``clk``
     - -0.02 ns
     - 0
   * - cell area of the block
     - 45,701.1 um2
     - 45,564.0 um2
   * - ``pfb_ingress`` alone, worst ``in_beat`` bit
     - +58.3 ps (``in_beat[8]``), 14 cells
     - +175.1 ps (``in_beat[9]``), 10 cells
   * - ``pfb_ingress`` alone, generic gates, ``ltp`` to ``in_beat[10]`` and ``in_beat[9]``
     - 18 and 18
     - 15 and 14

The worst decode path of e2c40ca's netlist, 396 ps from the pin against 593 ps before::

   530.0 v input external delay
   565.3 v _182090_/Y (BUFx2_ASAP7_75t_L)     tlp_hdr_dw[1]
   628.8 v _182120_/Y (OA211x2_ASAP7_75t_R)
   790.1 v _182128_/Y (AO21x1_ASAP7_75t_R)    carry into length bit 5
   862.3 v _182130_/Y (AND3x1_ASAP7_75t_R)
   906.1 v _182131_/Y (XNOR2x2_ASAP7_75t_R)
   926.3 ^ _182133_/Y (OAI22x1_ASAP7_75t_R)
   926.3 ^ u_ingress.in_beat[9]$_SDFFCE_PN0P_/D, slack 184.9

The ``pfb_ingress`` lines come from a copy of flow/synth.tcl whose register selection names ``in_beat*`` without
the instance path and which maps everything in one abc run (there is no late select in this module), read with
the same SDC lines for the ``tlp_`` ports (530 ps), 35 ps of uncertainty and the 1.05 late derate. The generic
lines come from ``synth -flatten``, ``dffunmap -ce-only`` and ``abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX``, with
``ltp -noff`` over the input cone of each register bit. The ingress input register stays on the ungated tree
(``CLK`` on ``clk``), and the block keeps 175 clock gates. Cell area falls by 0.3% for the block and rises by
3.3% for ``pfb_ingress`` alone (1,835.2 to 1,895.5 um2). abc maps the whole netlist anew in each run, so neither
difference belongs to the decode alone.

Function
--------

Every output and register of ``pfb_ingress`` at e2c40ca was proved equal to 7b11157's, cycle by cycle from
matching register states, with the recipe of the per-slice select on ``fdi_pl_trdy`` (run record
fdi_trdy_select, section Function). All 5,069 points were proved, by ``equiv_simple`` alone, in 36 s at 200 MB.
The old and new copies both hold a net named ``pin_high`` with different contents (the 16-DW part with and
without the payload bit), so a blacklist file given to ``equiv_make`` keeps that net out of the pairing. Every
port and register is still paired. The same script on a copy whose beat count adds 2 where it should add 1,
and on a copy whose second carry starts at a sum of 16 where it should start at 17, leaves the 7 beat count bits
unproven and exits 1::

   Found 5069 $equiv cells in equiv:
     Of those cells 5069 are proven and 0 are unproven.
     Equivalence successfully proven!

   Found 5069 $equiv cells in equiv:
     Of those cells 5062 are proven and 7 are unproven.
     Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$7061: \in_beat_gold [10] \in_beat_gate [10]
   ERROR: Found 7 unproven $equiv cells in 'equiv_status -assert'.

The script is not kept in the repository, since its reference copy is one commit. It reads 7b11157's
rtl/pfb_ingress.sv as main_ingress.sv, icg_pass.v, which models the clock gate cell as a wire from ``CLK`` to
``GCLK``, and blacklist.txt, which holds ``pin_high``, and it is run as ``GATE=<copy under test> yosys -c
ingress_equiv.tcl``::

   yosys -import
   set rtl rtl
   read_verilog icg_pass.v
   read_slang --top pfb_ingress --ignore-assertions -D SYNTHESIS $rtl/pfb_pkg.sv $rtl/pfb_clock_gate.sv main_ingress.sv
   hierarchy -top pfb_ingress; yosys proc; flatten; opt_clean; yosys rename pfb_ingress gold; design -stash gold
   read_verilog icg_pass.v
   read_slang --top pfb_ingress --ignore-assertions -D SYNTHESIS $rtl/pfb_pkg.sv $rtl/pfb_clock_gate.sv $::env(GATE)
   hierarchy -top pfb_ingress; yosys proc; flatten; opt_clean; yosys rename pfb_ingress gate; design -stash gate
   design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
   equiv_make -blacklist blacklist.txt gold gate equiv; hierarchy -top equiv
   equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert

A second proof took both copies with every register exposed as a port pair (``expose -dff -evert-dff``, 154
ports and 8,848 bits) into ``miter -equiv`` and ``sat -verify -prove trigger 0`` and found no difference, and an
exhaustive simulation in Verilator over all 2^22 values of the type, the length field and ``tlp_hdr_dw`` found
no difference between the copies and none against the beat count computed directly. Both failed on a copy whose
second carry starts at 16 and on a copy whose last DW ignores the payload bit.

``signoff run signoff/pfb.toml --only lock,design,bench,coverage,mutants -j 2`` on e2c40ca passed design (14 of
14), bench (16 of 16, FDI 54.42 GB/s, latency 9 cycles), coverage (99.63% of lines, 99.10% of branches) and
mutants (28 of 30, and 18 of 20 in control logic, with 2 more proved equivalent). The survivors are those of the
draw before the change, with the counter constant numbered 24 instead of 23.

Not run, and left open
----------------------

- Placement, the clock tree and routing were not run on e2c40ca, so the slack of the decode after the tree and
  after the ECO stage is not known. The gain above is read without wires, and the pins' buffers and the wire
  from the west edge to the input register will take part of it.
- abc sees the ``tlp_`` pins arriving at time 0, since its constraint file holds only a driving cell and a load,
  and its delay target is 800 ps. A decode path that is long only because of the 530 ps input budget therefore
  looks short to abc, which maps it for area. On e2c40ca's worst path abc has turned the select back into an
  increment by the low carry (an AO21 and two AND3 behind the carry, then an XNOR2 for the sum bit), where a
  select of the three prepared counts would take one gate. The synthesis script was left as it is.
- The lock check of that run did not run, because the checkout it ran in lacked the lock's folder, so the limits
  were not compared with the lock there.
- The netlist equivalence checks and the four-state check were not run on e2c40ca.
