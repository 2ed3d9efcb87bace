# Esashi-PFB

Esashi-PFB is the PCIe flit-mode transmit bridge of a chiplet I/O die. It takes TLPs from the switch core on a
512-bit valid/ready stream, sorts them into six SRAM queues (posted, non-posted and completion, in two virtual
channels), picks the next TLP under PCIe ordering rules and flit-mode credits, splits and merges completions, and
packs the TLPs into 256-byte flits that leave on a UCIe FDI at 64 bytes a cycle. The block is one flat level, `pfb`,
on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 20 `fakeram7_64x256` macros.

![global route of pfb](runs/img/first_pass_groute2.png)

The picture is the global route of the first full pass on commit 982cacf (runs/first_pass.rst): queue macros
framed, NP pairs at the west corners, P and CPL blocks in the middle of each half, the east region with the
scheduler, packer and FDI output. Cells are faded by unit, and the route's overflow is summed over 5 um tiles
from yellow to dark red; what remains lies along the P blocks' channel edges.

## Status

Not signed off. The first full pass of the layout is under way on the read-chain RTL of commit 396c02a. The clock
tree and global route exist; the first detailed route stopped on memory pins that lay off the M4 tracks, and the
floorplan now puts every memory row on the track grid (commit 982cacf). On that floorplan the detailed route,
capped at two iterations only to reach the later stages, ran with no pin-access error and left 20,390 router
markers; the ECO stage (empty), the final views and the GDS followed, and the own scripts ran on them
(runs/first_pass.rst). The whole sign-off run on the routed layout has not run yet. The sign-off has run every check on the global-route database of the first
build (runs/signoff_groute.rst): 13 checks pass, and the rtl check fails. Each figure names the commit it comes
from.

RTL freeze is not declared. The clock tree calls for clock-gate enables taken straight from flops, as the plan has
them; the change that does so passes every function check but adds 25,000 cells and is not taken yet
(runs/gate_enables.rst). The rtl check failed because Yosys merged registers that load the same value and widened
register arrays. Synthesis now keeps every register of the RTL, and on the placed design of 21e1464 the check
proves every register and memory input (runs/rtl_register_pairing.rst). No routed layout has been built from
that synthesis yet.

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| FDI throughput, sustained workload | 54.4 GB/s | 54.42 GB/s (TLP 44.01 GB/s) | bench, workload run | 396c02a |
| Latency, first TLP beat west to first beat on FDI | 11 cycles or fewer | 9 cycles | bench, latency run | 396c02a |
| Every bench run passes | 12 of 12 | 12 of 12 | `signoff --only lock,design,bench` | 396c02a |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off on the global route | 6b4a6b0 |
| RTL coverage of the bench runs (lines, branches) | 90%, 90% | 99.61%, 99.06% | `signoff --only coverage` | b5379b2 |
| Bench runs on the synthesized and global-route netlists, 4 starts each | 48 of 48 each | 48 of 48 each | sign-off on the global route | 6b4a6b0 |
| Final netlist equal to the synthesized one | proved | proved (scan_en 0) | sign-off on the global route | 6b4a6b0 |
| Setup at SS, `func`, after placement | met | -5.9 ps (1 endpoint) | 5_place | 982cacf |
| Setup at SS, `func`, after the clock tree | met | -342.0 ps (TNS -376 ns) | 6_cts | 982cacf |
| Hold at the 5,280 memory inputs, after the clock tree (SS, FF) | met | +100.7 ps, +7.7 ps, no delay cell | 6_cts | 982cacf |
| Memory clock lead on the registers at FF (DR-12) | at least 60 ps | 56.9 to 90.5 ps | 6_cts | 982cacf |
| Placed cells (planned size) | about 51,000 | 134,447 placed, 155,341 after the clock tree | 5_place, 6_cts | 982cacf |
| Synthesized cells | at most 153,000 (1.5 x 102,000) | 115,683 | 1_synth | 396c02a |
| SLVT instances in the netlists and the GDS | 0 | 0 (synthesized, final netlist and GDS) | check_slvt.py | 982cacf |
| Utilization, placed | 46% starting figure, 40 to 52% by the floorplan rules | 51.5% | check-floorplan on 5_place | 982cacf |
| Flops behind clock gates (own count) | at least 90% | 92.4% (19,866 of 21,496) | check-gating on 1_synth | 396c02a |
| Global route overflow | 0 | 516 | 7_grt | 982cacf |
| Detailed route markers | 0 | 20,390 after two router iterations (capped) | 8_route | 982cacf |
| Idle-to-full-load power, standard cells | at most 15% | 15.4% (estimate without wire parasitics) | runs/trial_power.rst | 65e33a2 |
| Setup at SS, `func`, routed, flow's own extraction (not a sign-off figure) | met | -16.5 ps (TNS -0.04 ns) | 9_eco | 982cacf |
| Setup and hold at SS and FF, routed, sign-off | met | not run | | |
| Scan shift through the 16 chains of the final netlist | every chain | 16 of 16 | scan_shift.py on 10_final.v | 982cacf |
| Utilization of the final database (floorplan rules) | 40 to 52% | 53.7% | check-floorplan on 10_final | 982cacf |
| Static IR drop | 3% per rail | not run | | |
| DRC and LVS | clean | not run | | |

## What is closed and what is open

Closed:
- the specification (doc/plan.rst), interface and integration notes, and the review table (doc/design_review.rst)
  with the cases of both reviews, DR-01 to DR-28;
- Murphi models of the message rules and the pick pipeline, with their findings (doc/model_findings.rst); the
  data-pool reserves, the credits kept through Retrain and the link-error hold were added later and are not in
  the models;
- the full RTL of every unit, with `DESC_DEPTH` 6, reset assertion synchronized as well as release, the second
  review's fixes, and each VC's read data merged along its half of the die (runs/groute_chain.rst);
- the self-checking bench with twelve runs, all passing; mutants pass both bars, coverage reaches 99.61% of the
  lines and 99.06% of the branches (runs/coverage.rst), and all three run in CI;
- the SLVT-free run-time platform, the constraints for `func` and `shift`, and the flow through detailed
  placement with scan chains stitched by location;
- the stages after placement as scripts: clock tree with memory taps and the `aclk` chain, global route, detailed
  route, an ECO stage driven by flow/eco_fixes.tcl (empty so far), fill and final views, and the GDS, with
  `make signoff` running the whole sign-off and the own scripts;
- the own checks (SLVT count in netlists and GDS, share of gated flops, idle-to-full power ratio, floorplan and
  scan rules, four-state reset check, scan shift simulation), each seen to fail on a bad input (`make
  test-checks`, `make test-own`).

Open (each miss with a figure also stands in signoff/pending):
- the route is not clean (20,390 router markers after a capped route), and the sign-off has not judged the
  routed layout, so timing with extracted parasitics, routing, power, drop, DRC and LVS have no verdict;
- utilization of the final database is 53.7%, over the floorplan rules' 52%;
- the global route overflows by 516 at the P blocks' channel edges (DR-11);
- setup after the clock tree misses by 342.0 ps, mostly by register skew (241 ps at SS) and clock gates clocked
  about 485 ps before the flops that launch their enables (runs/first_pass.rst); registered gate enables pass
  every function check but cost 25,000 cells and are not taken yet (runs/gate_enables.rst);
- the memory clock lead is 56.9 ps at its least, under the 60 ps floor (DR-12);
- the idle-to-full power ratio estimate is 15.4%, over the 15% limit;
- the cell count after the clock tree (155,341) is three times the planned 51,000;
- three mutants survive that no run reaches (listed with their places in signoff/pending);
- the `tlp_room` margin covers well-formed TLPs only: a padded TLP that ended early, followed at once by a
  largest TLP into the same queue, can wait with `tlp_ready` low (doc/interface.rst, Room and admission).

## Use

The sign-off is the installed `signoff` command (signoff 1.6d), which this project needs and configures in
signoff/pfb.toml; only its SIGNOFF PASS counts as signed off. The own scripts stand beside it for what it does not
measure.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants beside the flow through global placement, the early sign-off and the own checks |
| `make place` | run-time platform, synthesis, floorplan, power grid, global and detailed placement, scan, under build/pfb |
| `make cts`, `make groute` | clock tree with memory taps, the `aclk` chain and hold repair; global route with its congestion report |
| `make route`, `make eco`, `make final` | detailed route (`ROUTE_ITERATIONS` caps the router), the ECO stage of flow/eco_fixes.tcl, fill and the final database, netlist, DEF and GDS |
| `make signoff` | the layout to GDS, then `signoff run signoff/pfb.toml` with every check in both modes and the own scripts, each to a verdict (`RECORD=1` renews runs/signoff.csv) |
| `make check-slvt-layout`, `make check-power` | SLVT count in the GDS; the idle-window power run and the idle-to-full ratio |
| `make check-slvt`, `make check-gating`, `make check-floorplan` | own checks on the synthesized and placed design (`JUDGED=10_final` for the final one) |
| `make four-state`, `make scan-sim` | four-state reset check of the RTL in Icarus, and scan shift simulation of the placed netlist |
| `make test-checks`, `make test-own` | each own check and each stop of the flow seen to fail on a bad input |
| `make early` | `signoff run signoff/pfb.toml --early` on the placed database |
| `make model` | the Murphi models (needs the Debian package rumur, `make -C model tools`), outside CI |
| `make picture` | the layout picture of a stage (`PICTURE=7_grt` adds the overflow) |

`signoff run signoff/pfb.toml --only lock,design,bench` runs the bench alone (about 40 s with its build). The tools
are those installed on the machine (OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, the ASAP7 platform
of the flow scripts); .ci/run installs nothing else. A run of .ci/run from a clean checkout of commit
7d5e334 passed in 17.9 minutes (4 passed, 0 failed), with the flow through global placement, the floorplan rules
and the early sign-off on the serial path, and the bench, coverage and mutants (about 5 minutes) beside it.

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
