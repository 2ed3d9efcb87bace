# Esashi-PFB

Esashi-PFB is the PCIe flit-mode transmit bridge of a chiplet I/O die. It takes TLPs from the switch core on a
512-bit valid/ready stream, sorts them into six SRAM queues (posted, non-posted and completion, in two virtual
channels), picks the next TLP under PCIe ordering rules and flit-mode credits, splits and merges completions, and
packs the TLPs into 256-byte flits that leave on a UCIe FDI at 64 bytes a cycle. The block is one flat level, `pfb`,
on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 20 `fakeram7_64x256` macros.

![placed pfb](runs/img/place_fixes.png)

The picture is the detailed placement of commit 0d6e3f9 (runs/place_fixes.rst): queue macros in grey, NP pairs at
the west corners, P and CPL blocks in the middle of each half, the east region with the scheduler, packer and FDI
output. Registers, which keep their unit in their names, are coloured by unit; other cells are grey.

## Status

Not signed off. The design is in its trial-netlist stage: RTL, bench, models, constraints and the flow through
detailed placement are complete, and first clock-tree and global-route stages exist. Routing, GDS and the full
sign-off run are not built yet. Figures below come from commit 0d6e3f9 unless the row says otherwise, and the RTL and
flow of the commit that adds this text are the same.

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| FDI throughput, sustained workload | 54.4 GB/s | 54.42 GB/s (TLP 44.01 GB/s) | bench, workload run | 0d6e3f9 |
| Latency, first TLP beat west to first beat on FDI | 11 cycles or fewer | 9 cycles | bench, latency run | 0d6e3f9 |
| Every bench run passes | 12 of 12 | 12 of 12 | `signoff --only lock,design,bench` | 0d6e3f9 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | `signoff --only mutants` | 0d6e3f9 |
| RTL coverage of the bench runs (lines, branches) | 90%, 90% | 99.61%, 99.06% | `signoff --only coverage` | b5379b2 |
| Bench runs on netlists, 4 starts each (synthesized, placed, clock tree) | 48 of 48 each | 48 of 48 each | `signoff --only gatesim`, final netlist from an earlier stage | b5379b2, clock tree c202dd3 |
| Setup at SS, `func`, after placement (trial target) | WNS no worse than -59 ps | -14.9 ps (TNS -0.06 ns, 5 endpoints) | 5_place | 0d6e3f9 |
| Placed cells (planned size) | about 51,000 | 130,952 | 5_place | 0d6e3f9 |
| Synthesized cells | at most 153,000 (1.5 x 102,000) | 111,273 | 1_synth | 0d6e3f9 |
| SLVT instances in the netlist | 0 | 0 (synthesized and placed) | check-slvt | 0d6e3f9 |
| Utilization at the floorplan | 46% starting figure | 48% (50% placed) | 2_floorplan | 0d6e3f9 |
| Flops behind clock gates (synthesized netlist, own count) | at least 90% | 92.4% (19,866 of 21,496) | check-gating on 1_synth | 0d6e3f9 |
| Global route overflow | 0 | 69,717 (trial placement) | 7_grt | ba593d7 |
| Setup and hold at SS and FF, routed | met | not run | | |
| Idle-to-full-load power | at most 15% | not run | | |
| Static IR drop | 3% per rail | not run | | |
| DRC and LVS | clean | not run | | |

## What is closed and what is open

Closed in this stage:
- the specification (doc/plan.rst), interface and integration notes, and the review table (doc/design_review.rst)
  with the cases of both reviews, DR-01 to DR-28;
- Murphi models of the message rules and the pick pipeline, with their findings (doc/model_findings.rst); the
  data-pool reserves, the credits kept through Retrain and the link-error hold were added later and are not in
  the models;
- the full RTL of every unit, with `DESC_DEPTH` 6, reset assertion synchronized as well as release, and the
  second review's fixes;
- the self-checking bench with twelve runs, all passing, built in about 20 s; mutants pass both bars, coverage
  reaches 99.61% of the lines and 99.06% of the branches (runs/coverage.rst), and both run in CI;
- the SLVT-free run-time platform, the constraints for `func` and `shift`, and the flow through detailed placement
  with scan chains stitched by location, placed at SS within the trial target (WNS -14.9 ps, 5 endpoints), with
  `DESC_DEPTH` chosen from the measured counts;
- the own checks (SLVT count, share of gated flops, floorplan and scan rules, four-state reset check, scan shift
  simulation), each seen to fail on a bad input (`make test-checks`, `make test-own`).

Open (each miss with a figure also stands in signoff/pending):
- the placed cell count is over twice the planned 51,000 at the least descriptor depth, so the planned size is to
  be corrected from the count after the clock tree;
- the trial global route overflows in the band over and beside the P blocks (DR-11), and the route of the current
  RTL has not been run; a taller die took the overflow from 69,717 to 30,723 but cost about 180 ps on every long
  path, so the die stays at 390 by 260 um;
- the memory clock lead of the trial clock tree is not controlled (DR-12);
- three mutants survive that no run reaches (listed with their places in signoff/pending);
- the `tlp_room` margin covers well-formed TLPs only: a padded TLP that ended early, followed at once by a
  largest TLP into the same queue, can wait with `tlp_ready` low (doc/interface.rst, Room and admission);
- routing, GDS, the full sign-off and the power figures are not run yet; gate-level simulation has passed on the
  synthesized, placed and clock-tree netlists (runs/gatesim_probe.rst), not yet on the routed one.

## Use

The sign-off is the installed `signoff` command (signoff 1.6d), which this project needs and configures in
signoff/pfb.toml; only its SIGNOFF PASS counts as signed off. The own scripts stand beside it for what it does not
measure.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants beside the flow through global placement, the early sign-off and the own checks |
| `make place` | run-time platform, synthesis, floorplan, power grid, global and detailed placement, scan, under build/pfb |
| `make cts`, `make groute` | trial clock tree with hold repair, and global route with its congestion report |
| `make check-slvt`, `make check-gating`, `make check-floorplan` | own checks on the synthesized and placed design |
| `make four-state`, `make scan-sim` | four-state reset check of the RTL in Icarus, and scan shift simulation of the placed netlist |
| `make test-checks`, `make test-own` | each own check and each stop of the flow seen to fail on a bad input |
| `make early` | `signoff run signoff/pfb.toml --early` on the placed database |
| `make model` | the Murphi models (needs the Debian package rumur, `make -C model tools`), outside CI |
| `make picture` | the layout picture of a stage (`PICTURE=7_grt` adds the overflow) |

`signoff run signoff/pfb.toml --only lock,design,bench` runs the bench alone (about 40 s with its build). The tools
are those installed on the machine (OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, the ASAP7 platform
of the flow scripts); .ci/run installs nothing else. A run of .ci/run from a clean checkout of commit
8111b17 passed in 17.0 minutes: synthesis 3.1, floorplan and power grid 0.9, global placement 6.5, then the
floorplan rules, the early sign-off (about 2.7) and the bad-input tests. The bench and the mutants (5.3 minutes)
run beside the flow and end well before it, so the serial path is the flow. Coverage joined the same run later
and adds no time to it, because it runs while the mutants do (runs/coverage.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of every unit, one module per file; rtl/sim/ holds the simulation model of the macro |
| tb/ | the testbench and its reference model |
| model/ | Murphi models and their Makefile |
| flow/ | constraints and the flow's Tcl library |
| scripts/ | own checks, CI and the layout picture |
| tests/cases/ | bad inputs for the own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, model findings, review table |
| runs/ | the run table and a record of each run that decided something |
