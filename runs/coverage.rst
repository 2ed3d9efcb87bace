Coverage of the bench runs
==========================

Run: ``signoff run signoff/pfb.toml --only lock,design,coverage --out build/signoff/cov -j 4`` on commit b5379b2,
the twelve runs of design.json on the RTL built by Verilator with coverage. The bar is 90% of the RTL's lines and
90% of its branches, counted by the command. The check passed at the first attempt, so the bench was not changed
for it.

::

   PASS  coverage     3 of 3 items passed, 25 s
           note: 3 points in constant functions, or in code that constants switch off, are not counted
   lines     99.61 % (at least 90), 1277 of 1282 covered
   branches  99.061 % (at least 90), 633 of 639 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Commit b5379b2
   * - Lines
     - 90%
     - 99.61% (1,277 of 1,282)
   * - Branches
     - 90%
     - 99.06% (633 of 639)
   * - Coverage pragmas or exclusions
     - none needed
     - none

No run reaches the points below (coverage/uncovered.txt). Five are in the ingress and belong to malformed or
unusual traffic, two are saturations.

.. list-table::
   :header-rows: 1

   * - Place
     - What is not reached
   * - pfb_ingress.sv:370
     - an ID-ordered request decoded while a posted write of the same requester waits as a start beat in the
       write register of its VC
   * - pfb_ingress.sv:496
     - the padding of a TLP that ended early while the write register is held
   * - pfb_ingress.sv:547 to 549
     - a later beat of a multi-beat TLP that reaches its length without its end marker (the malformed run has
       this only on one-beat TLPs)
   * - pfb_ingress.sv:697
     - the posted countdown of a start beat that waits for its write while a posted TLP is granted
   * - pfb_read_engine.sv:379
     - more than 127 beats owed to one queue at once
   * - pfb_sched.sv:535
     - a loss count that saturates at 15

CI runs the check in the same ``signoff run`` as the bench and the mutants (scripts/ci.sh). With ``-j 4`` on this
machine, while another flow ran beside it, ``lock,design,bench,mutants`` took 6 min 30 s and
``lock,design,bench,coverage,mutants`` 6 min 23 s. The coverage build and its runs (about 50 s) overlap the
mutants, so the difference is within the spread between runs, and the function checks still end well before the
flow. A separate ``signoff run`` for coverage was not tried, because it would rebuild the design check for no gain.

Not checked here: toggle coverage, which the command applies only to emitted Verilog and to RTL without
procedures or branches and of which its report lists no item for this design, and any coverage of the netlists.
