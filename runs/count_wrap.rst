TLP_OUT_COUNT past the wrap of its low 24 bits
===============================================

Each byte of an event counter above the lowest is incremented from its own flops and selected by the carry out
of the bytes below it (``count_up`` in ``pfb_regs``). The mutants check draws the increment constant of the top
byte of ``TLP_OUT_COUNT`` (survivor 23 of the draw on 5c0498a, 22 in the draw before). With the mutant selected, the
top byte of the counter adds 0 in place of 1 in the mutated netlist, so the byte never counts up. The counter
differs only from the 16,777,216th counted TLP, piece or merged pair after a reset or clear, which no run of the
sign-off bench reaches. The Esashi-PFB interface specification, section Registers, gives no preload or writable
count (a write clears the counter), and every TLP needs at least one ingress beat, so a test at the ports must
send at least 16,777,216 TLPs.

Test
----

``tests/cases/count_wrap_tb.sv`` drives ``pfb`` at its ports alone, as the interface specification gives them.
After both resets the link is held at Reset until ``fdi_lp_linkerror`` falls and is then Active for the rest of
the run, ``fdi_pl_trdy`` stays high and no credit is returned (every limit is 0, so every counter is infinite).
The switch core offers a Cpl without data (Type 8'h0A, TC 0, 3 DW, one beat with ``tlp_sop`` and ``tlp_eop``)
into CPL VC0 in every cycle in which ``tlp_room[2]`` is high. Every DW of these TLPs is non-zero, so the adapter
side can count the TLP DWs on FDI apart from the NOPs.

The run sends 16,777,211 TLPs, waits until ``STATUS`` shows the bridge empty and reads the counters, then sends 8
more and reads them again. At each stop these must hold:

.. list-table::
   :header-rows: 1

   * - Register or count
     - Expected
     - Below the wrap
     - Past the wrap
   * - ``TLP_OUT_COUNT``
     - TLPs accepted at the ingress
     - 0x00FF_FFFB
     - 0x0100_0003, top byte 0x01
   * - ``TLP_IN_COUNT``
     - TLPs accepted at the ingress
     - 0x00FF_FFFB
     - 0x0100_0003
   * - ``FLIT_COUNT``
     - beats moved on FDI / 4, a whole number of flits
     - 0x003F_FFFF
     - 0x0040_0001
   * - ``ERROR_COUNT``, ``DROP_COUNT``
     - 0
     - 0
     - 0
   * - non-NOP DWs on FDI
     - 3 for each TLP accepted
     - 50,331,633
     - 50,331,657

A stop of the ingress for 10,000 cycles, an AXI4-Lite transfer that does not complete within 200 ``aclk``
cycles, a bridge that does not drain, or a run longer than 900 s (``COUNT_WRAP_SECONDS``) fails the test, and so
does a log without ``COUNT WRAP PASS``. With ``COUNT_WRAP_SECONDS=5`` the run on the RTL is stopped (``exit
124`` in its log) and the target ends with ``FAIL count_wrap: no COUNT WRAP PASS``.

``make test-count-wrap`` builds the testbench with Verilator (``-O3``, ``--assert``, no trace) on the RTL and on a
copy of ``pfb_regs.sv`` in which a sed keeps bits 31:24 of ``TLP_OUT_COUNT`` on every count, which is the mutant
for either value of the carry. Both builds and both runs go side by side, one job each. The copy must fail with
``TLP_OUT_COUNT`` at 0x0000_0003 past the wrap, after passing the stop below it, while ``TLP_IN_COUNT`` stays
right.

Results
-------

``make test-count-wrap THREADS=2`` on commit 7065f26 (peak memory 390 MB)::

   count_wrap_design: build 29 s, run 67 s
   below_wrap: 16777211 TLPs sent in 16777212 cycles
   TLP_OUT_COUNT reads 00fffffb as expected
   PASS below_wrap
   past_wrap: 16777219 TLPs sent in 9 cycles
   TLP_OUT_COUNT reads 01000003 as expected
   PASS past_wrap
   PASS top_byte: TLP_OUT_COUNT[31:24] reads 01
   count_wrap_mutant: build 28 s, run 68 s
   PASS count_wrap_mutant: refused with 'COUNT WRAP FAIL TLP_OUT_COUNT reads 00000003, expected 01000003
        (cycle 16777393)', TLP_IN_COUNT right

.. list-table::
   :header-rows: 1

   * - Copy
     - Build
     - Run
     - Outcome
   * - RTL
     - 29 s
     - 67 s (16,777,463 cycles, about 250,000 a second)
     - ``COUNT WRAP PASS``
   * - top byte of ``TLP_OUT_COUNT`` held
     - 28 s
     - 68 s
     - ``TLP_OUT_COUNT reads 00000003, expected 01000003``

The whole target took 96 s, and 97 s on a second run. The ingress takes one TLP in every cycle and each FDI beat
carries the end of one TLP, so the run needs as many cycles as TLPs.

The test kills the mutant outside the sign-off mutants check. That check runs only the twelve runs of the
sign-off bench on each mutant, and this run would add more than a minute to every mutant, so the check still
lists the mutant as a survivor. CI runs ``make test-count-wrap`` after the FDI output FIFO testbench, which adds
about 96 s to ``make ci``. That figure comes from the runs above, not from a whole CI run.

Not checked
-----------

Only the top bytes of ``TLP_OUT_COUNT`` and ``TLP_IN_COUNT`` are reached. ``FLIT_COUNT`` ends at 0x0040_0001,
and ``ERROR_COUNT`` and ``DROP_COUNT`` stay 0, so their top bytes are not exercised, and no counter wraps its
full 32 bits (about 4.8 hours at this speed). Each beat here counts exactly one TLP, so a wrap on a beat that ends
several TLPs, a clear in mid-count and the gate-level netlist are not covered.
