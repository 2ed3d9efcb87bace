Gate-level simulation before routing
====================================

The sign-off's ``gatesim`` check runs every bench run on the synthesized netlist and on the final one, each from
three random starts and from all ones, with the cells from Liberty and no delays. No final database exists yet,
so the check was run on the synthesized netlist as configured and, through a copy of signoff/pfb.toml kept outside
the repository whose ``files.odb`` named an earlier stage, on the netlists of global placement and of the clock
tree. The RTL and flow are those of commit b5379b2, built with ``make synth``, ``make gpl`` and ``make cts`` at 4
threads, and the clock tree was built again with the fix below.

::

   signoff run signoff/pfb.toml --only lock,design,gatesim --out build/signoff/gatesim -j 4
   ERROR gatesim      12 of 13 items passed, 139 s
           error final/build: files.odb: there is no file build/pfb/6_final.odb

   signoff run COPY --only lock,design,gatesim --out build/signoff/gatesim-gpl -j 4     (files.odb 4_gpl.odb)
   PASS  gatesim      24 of 24 items passed, 362 s

   signoff run COPY --only lock,design,gatesim --out build/signoff/gatesim-cts -j 4     (files.odb 6_cts.odb)
   ERROR gatesim      12 of 13 items passed, 142 s
           error final/build: yosys exited with 1: .../layout/final.v:468418: ERROR: Cannot add cell `\aclk_delay_1'
           because a signal with the same name was already created at .../layout/final.v:139631.7-139631.19!

The bench passes on the synthesized netlist and on the placed one from every start. The placed netlist holds
the scan flops swapped in after the floorplan (21,492 SDFH cells with QN only, and the inverters beside them),
stitched into chains, with ``scan_en`` and ``scan_in`` held at 0 as the ``[[inserted]]`` table states.

Cause
-----

The clock-tree netlist could not be read. The clock tree script inserts its own buffers for the memory clocks
and for the ``aclk`` delay chain through one procedure, which gave the new output net the buffer's own name::

   wire aclk_delay_1;
   BUFx4_ASAP7_75t_R aclk_delay_1 (.A(aclk),
       .Y(aclk_delay_1));

Verilog keeps nets and instances of a module in one name space, so the netlist that OpenROAD writes is not legal,
and every later stage inherits the 41 clashing names (20 ``memory_clock_N`` and 21 ``aclk_delay_N``). Any reader
of the final netlist would stop on it, not only this check.

Fix
---

flow/cts.tcl now names the output net ``NAME_out``. The check first passed on a copy of the old clock-tree
database with its nets renamed that way, and then on the clock tree rebuilt with the fix, which ends with the same
figures as before (``6_cts: slow corner wns -541.8 ps``, 155,223 cells)::

   signoff run COPY --only lock,design,gatesim --out build/signoff/gatesim-cts3 -j 4    (files.odb 6_cts.odb)
   PASS  gatesim      24 of 24 items passed, 258 s

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Runs passing (12 runs, 4 starts each)
     - Check time, ``-j 4``
     - Simulation time of the 48 runs
   * - 1_synth
     - 111,273
     - 48 of 48
     - 139 s (alone)
     - 15 s
   * - 4_gpl
     - 130,871
     - 48 of 48
     - 362 s (with 1_synth)
     - 296 s
   * - 6_cts as built
     - 155,223
     - not read
     - 142 s (with 1_synth)
     -
   * - 6_cts, nets renamed in a copy
     - 155,223
     - 48 of 48
     - 307 s (with 1_synth)
     - 285 s
   * - 6_cts rebuilt with the fix
     - 155,223
     - 48 of 48
     - 258 s (with 1_synth)
     - 252 s

The check times were taken while another flow used 8 cores of the machine. On the placed netlists most of the
time goes to exporting the database, flattening it and compiling it with Verilator, and each run takes up to
18 s against under 1 s on the synthesized netlist.

The clock tree of this probe was built for its netlist only, and its timing (``slow corner wns -541.8 ps``, worst
hold at the memory inputs -36.8 ps at FF) was not studied here.

Not run: the routed netlist, which will add the cells of routing repair, and any simulation with delays, which the
check does not make. The verdict of the full sign-off still needs ``build/pfb/6_final.odb``.
