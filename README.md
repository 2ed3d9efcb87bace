# Esashi-PFB

Esashi-PFB is the PCIe flit-mode transmit bridge of a chiplet I/O die. It takes TLPs from the switch core on a
512-bit valid/ready stream, sorts them into six SRAM queues (posted, non-posted and completion, in two virtual
channels), picks the next TLP under PCIe ordering rules and flit-mode credits, splits and merges completions, and
packs the TLPs into 256-byte flits that leave on a UCIe FDI at 64 bytes a cycle. The block is one flat level, `pfb`,
on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 20 `fakeram7_64x256` macros.

![routed layout of run K](runs/img/run_k_route.png)

The picture is run K's routed database before the ECO stage (runs/run_k.rst): commit c0f43f2's RTL with the
stages of 8e5c5f5, routed by make with the router at 12 threads (commit 05dce2c) to 0 router markers after 14
iterations. Queue macros are framed, NP pairs stand at the west corners, P and CPL blocks in the middle of each
half, and the east region holds the scheduler, packer and FDI output. Cells are coloured by unit, the ingress
cells (magenta) fill their region at the west end of the spine, and grey cells are the register block and the
cells that carry no unit name (buffers, tree and repair cells).

## Status

Not signed off.

The RTL, unchanged since 53cb459, mends the faults DR-44 to DR-54 of doc/design_review.rst (runs/port_faults.rst,
runs/flit_gaps.rst): two link deadlocks around a configuration write in mid-traffic (DR-48, DR-51), a lone NP
request with data that never left under a data limit below 3*MPS/16 (DR-47), a flit started in the cycle after
`fdi_pl_stallreq` rose (DR-44), `fdi_lp_valid` falling inside a flit after backpressure (DR-45, DR-53), DWs past
`tlp_end_dw` written as zero (DR-46), a register write replayed or applied across an `aresetn` pulse (DR-49),
AXI4-Lite valids dropped by a core reset (DR-50) and 64-byte completions of one request no longer merged (DR-54).
The bench has a case for each that fails before its mend, and reads the flush at the ports on both of its causes
(runs/flush_test.rst). With the bench of d529a5e the sign-off's function checks pass on this RTL, and its netlist
bench passes on run M's synthesized and placed netlists.

Run M (runs/run_m.rst) lays this RTL out again from the committed files. Every stage through the global route
repeats the figures of run L, this RTL's earlier layout, whose databases were lost with their machine: 128,345
synthesized cells, setup at SS of +0.8 ps placed, -4.0 ps after the tree and -5.6 ps after the global route's
repair, and no overflow. Its route ended after 26 iterations with 4 router markers at one place. On the route's
extraction setup at SS read -44.5 ps, hold -106.7 ps at SS and -83.1 ps at FF, and 89 pins were over 320 ps of
slew; the ECO stage's repair on those parasitics reached +10.6 ps of setup and +10.0 ps of hold on its estimates
(2,989 cells added). Its whole route of the block ended with 1 router marker (an M2 short), and on that route's
extraction setup at SS reads -104.8 ps over 6 endpoints (the worst from the port `rst_n` into the `clk` reset
synchronizer), hold -7.7 ps at SS and -19.0 ps at FF (8 endpoints), with 8 pins over 320 ps of slew. The closing
stages, the final database, the GDS, the views and the whole
`make signoff RECORD=1` have not run on run M, so no layout of this RTL is finished yet.

The last layout taken through a whole `make signoff` is the third pass (runs/third_pass.rst, a clean checkout of
7b79f1b, route capped at two router iterations). Its RTL has none of the mends DR-44 to DR-54, and the committed
views (views/) and runs/signoff.csv are of it or of earlier runs.

Each target below is given with the latest run that measured it: run M (this RTL) where it has, an earlier
layout of an earlier RTL where it has not, with that run's commit.

| Target (specification) | Required | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| FDI throughput, sustained workload | 54.4 GB/s | 54.42 GB/s (TLP 44.01 GB/s) | bench, workload run (signoff --only lock,design,bench,coverage,mutants) | d529a5e |
| Latency, first TLP beat west to first beat on FDI | 11 cycles or fewer | 9 cycles | bench, latency run | d529a5e |
| Every bench run passes | 12 of 12 | 12 of 12, with the start rule, the stall start rule, the flit rule, the unit gates' assertions and the flush read at the ports (runs/flush_test.rst) | signoff --only lock,design,bench,coverage,mutants | d529a5e |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20, one control mutant proved equivalent (survivors 11, 25, 91, 105, 108; 25 killed by `make test-count-wrap` outside the check) | signoff --only lock,design,bench,coverage,mutants | d529a5e |
| RTL coverage of the bench runs (lines, branches) | 90%, 90% | 99.79%, 99.44% | signoff --only lock,design,bench,coverage,mutants | d529a5e |
| Bench runs on the synthesized and final netlists | 24 of 24 | 24 of 24 on run M's synthesized and placed netlists (the final netlist not yet built); 24 of 24 on the synthesized and final netlists of the third pass (earlier RTL) | signoff --only lock,design,gatesim -D stage=5_place, run M; third pass sign-off | 0cfbe73 (RTL 53cb459); 7b79f1b (clean checkout) |
| Final netlist equal to the synthesized one | proved | not run on run M; proved (scan_en 0) on the third pass (earlier RTL) | third pass sign-off | 7b79f1b (clean checkout) |
| Setup at SS, `func`, after placement | met | +0.8 ps | 5_place, run M | 0cfbe73 (RTL 53cb459) |
| Setup at SS, `func`, after the clock tree | met | -4.0 ps (TNS -26.8 ps) | 6_cts, run M | 0cfbe73 (RTL 53cb459) |
| Setup at SS, `func`, after global route | within 5% of the period | -5.6 ps (TNS -11.1 ps) after the stage's repair (0.5% of the period) | 7_grt, run M | 0cfbe73 (RTL 53cb459) |
| Setup and hold on the routed parasitics, by the flow's extraction and report | met | setup -44.5 ps at SS (145 endpoints, TNS -1.73 ns), hold -106.7 ps at SS and -83.1 ps at FF on the route before the ECO stage; +10.6 ps of setup and +10.0 ps of hold after the ECO stage's repair, on placement estimates for the changed nets; after the ECO stage's whole route, setup -104.8 ps at SS (6 endpoints, TNS -0.153 ns, the worst from `rst_n` into the `clk` reset synchronizer), hold -7.7 ps at SS and -19.0 ps at FF (1 and 7 endpoints) | 8_route (9_eco_before), 9_eco_placed (9_eco_repaired) and 9_eco (9_eco_after), run M | 0cfbe73 (RTL 53cb459) |
| Hold at the 5,280 memory inputs (DR-12) | met | +135.8 ps at SS and +35.3 ps at FF after the tree | 6_cts, run M | 0cfbe73 (RTL 53cb459) |
| Memory clock lead on the registers at FF (DR-12) | at least 60 ps | 71.5 to 99.1 ps after the tree | 6_cts, run M | 0cfbe73 (RTL 53cb459) |
| Port registers within 58.8 ps of the `clk` mean, placement estimates | every register | 0 over at SS (-29.2 to +28.7 ps) and at FF after the tree | 6_cts, run M | 0cfbe73 (RTL 53cb459) |
| Standard cells (planned size) | about 51,000 placed | missed: 146,371 placed, 157,767 after the clock tree, 160,829 after the ECO stage's repair | 5_place, 6_cts, 9_eco_placed, run M | 0cfbe73 (RTL 53cb459) |
| Synthesized cells | at most 153,000 (1.5 x 102,000) | 128,345 | 1_synth, run M | 0cfbe73 (RTL 53cb459) |
| Die area (goal) | at most 113,000 um2 | 106,257 um2 (402 by 264.32 um) | floorplan | e2626ba |
| SLVT instances in the netlists and the GDS | 0 | 0 in run M's synthesized netlist; 0 in the synthesized and final netlists and the GDS of the third pass | check_slvt.py | 0cfbe73 (RTL 53cb459); 7b79f1b (clean checkout) |
| Flops behind clock gates (own count) | at least 90% | 97.2% (21,872 of 22,512) on the synthesized netlist | gated_share.py, run M | 0cfbe73 (RTL 53cb459) |
| Global route overflow | 0 | 0 | 7_grt, run M | 0cfbe73 (RTL 53cb459) |
| Detailed route markers | 0 | 4 after 26 iterations of run M's route (one place on M2, between `_092173_` and `net13741`); 1 after the 26 iterations of its ECO stage's whole route (an M2 short between `_081825_` and `_086552_`) | 8_route; 9_eco, run M | 0cfbe73 (RTL 53cb459) |
| Setup and hold, routed, sign-off (`func`, `shift`, SS, TT, FF) | met | not read on run M; on run L (this RTL, a database since lost) after its third ECO round: setup -9.2 ps at SS in `func` (4 of 51,561 endpoints), hold +5.3 ps at worst | signoff --only parasitics,slack,electrical on run L's 10_final | 9334697 (RTL 53cb459) |
| Port registers within 5% of the cycle of the `clk` mean, routed | every corner | not read on run M; 111 of 1,151 over at SS on the third pass (earlier RTL and tree) | third pass sign-off | 7b79f1b (clean checkout) |
| Slew and capacitance (kit limits) | 320 ps, Liberty's | 89 pins over 320 ps at SS (1,214 ps at worst) on run M's route before the ECO stage, 0 (283 ps at worst) after its repair on estimates, and 8 at SS (629 ps at worst) and 2 at FF on the ECO route's extraction; every electrical item passed in the sign-off on run L's final database (this RTL, since lost) | 8_route (9_eco_before), 9_eco_placed and 9_eco (9_eco_after), run M; signoff --only on run L's 10_final | 0cfbe73 (RTL 53cb459); 9334697 (RTL 53cb459) |
| Static IR drop | 3% per rail | not read on run M; 0.93% VDD, 0.83% VSS on the third pass, with each rail's supply on its M9 pin shapes | third pass sign-off | 7b79f1b (clean checkout) |
| Power, standard cells and macros by Liberty | within the limits | not read on run M; 167.4 mW, within the limits, on the third pass | third pass sign-off | 7b79f1b (clean checkout) |
| Idle-to-full-load power, standard cells | at most 15% | not read on run M; 3.0% (1.90 of 63.18 mW) on run B's route, summed from the power check's instance tables of both windows; 17.5% on the third pass | power check on run B's final database; power_ratio.py, third pass | 7ea58d1; 7b79f1b (clean checkout) |
| Scan shift through the 16 chains of the final netlist | every chain | not run on run M; 16 of 16 on the third pass | scan_shift.py on 10_final.v | 7b79f1b (clean checkout) |
| Four-state control outputs after reset | known | 16 control output bits known 110 cycles after reset | four_state.py | 5c0498a |
| Utilization of the placed database (floorplan rules) | 40 to 52% | 50.7% on run M's 5_place, with every one of the 13 floorplan rules passing; on the final database the figure is reported, not judged | check_floorplan.tcl on 5_place, run M | 0cfbe73 (RTL 53cb459) |
| Routing, DRC, LVS (sign-off) | clean | not read on run M; on the third pass (route capped at two iterations) routing 4 of 50 items, DRC 2 of 23, LVS 1,307 shorts; on run B (12 router markers) DRC 3 of 4 items on 214 of 1,066 windows, LVS clean | third pass sign-off; signoff --only on run B | 7b79f1b (clean checkout); 7ea58d1 |

## What is closed and what is open

Closed:
- the specification (doc/plan.rst) with the unit gates, the channel sizes, the gap between banks, the per-slice
  select and the measured cell counts, the interface and integration notes, and the review table
  (doc/design_review.rst) with DR-01 to DR-60;
- Murphi models of the message rules and the pick pipeline, with their findings (doc/model_findings.rst); the
  data-pool reserves, the credits kept through Retrain and the link-error hold were added later and are not in
  the models;
- the full RTL of every unit, with the mends of DR-44 to DR-54;
- the self-checking bench with twelve runs, all passing, with the start rule of the switch core, the stall start
  rule, the flit rule and the unit gates' assertions checked in every run, a case for each port fault that fails
  before its mend, and the flush read at the ports (`DROP_COUNT`, `ERROR[4]` and the TLPs that never leave FDI) on a
  change out of Active without the stall acknowledge and at the first cycle at Reset, LinkError or Disabled after
  the acknowledge; mutants pass both bars, coverage reaches 99.79% of the lines and 99.44% of the branches, and all
  three run in CI, with the flush test, the FDI FIFO testbench and the counter wrap test;
- the SLVT-free run-time platform, read back by `make check-platform` before synthesis, the constraints for
  `func` and `shift`, and the flow as scripts from synthesis to GDS: scan chains stitched by location, the clock
  tree (unit gates kept whole, copies and register groups, memory taps with a lead window, the `aclk` chain, port
  registers moved into their window), global route with setup repair on its own parasitics, detailed route, the
  ECO stage on the routed SPEF with a whole route of the block, the closing stages (hold buffers and the marker
  nets routed with every other wire kept, threshold swaps that move no wire), fill, final views and the GDS, and
  `make signoff` running the whole sign-off and the own scripts;
- parasitic estimates calibrated to a routed extraction (signal wire capacitance at 1.15 times the kit's,
  runs/estimates.rst);
- the hand-off views (`make views`) with pin openings in the LEF, models checked against flat timing at every port
  (`make check-abstract`, `make check-models`, `make test-views`), committed in views/ from the third pass with
  `[[rebuilt]]` entries; no shift model, because a shift model has no scan arc and the func models' scan arcs
  match the flat shift timing (doc/integration.rst);
- the own checks (SLVT count in netlists, GDS and set-up, share of gated flops, one gate on `fdi_pl_trdy` for each
  slice flag, idle-to-full power ratio, floorplan and scan rules, four-state reset check, scan shift simulation,
  the bench's start rule, the flit rule, the flush, the FDI FIFO testbench, the counter wrap test, the abstract's
  pin access and the models' timing, the stream's wire-end split, the threshold swap stage's check), each seen to
  fail on a bad input.

Open (each miss with a figure also stands in signoff/pending):
- no layout of this RTL is finished: after run M's ECO round the route holds 1 marker and misses setup by
  104.8 ps at SS on 6 endpoints (the worst from `rst_n`, which the threshold swaps cannot make up), hold by 19.0 ps
  at FF, and the slew limit at 8 pins; its closing stages, final database, GDS, views and the whole sign-off (setup and hold, routing,
  DRC, LVS, the port register window, IR drop, power and the idle ratio, equivalence and the netlist bench on the
  final netlist) have not run on it; every routed sign-off figure in the table is of an earlier layout;
- the closing stages have run on a routed database only in the threshold swap check's test (run M's route, where
  the swaps alone moved setup at SS from -44.5 to -15.4 ps); the hold buffers and the route of the changed nets in
  flow/eco_metal.tcl have never run, and on run L a route of 252 changed nets with every other wire kept stalled at
  526 markers;
- the planned size of about 51,000 placed cells is missed (146,371 placed in run M), because synthesis made
  93,625 cells of logic in the third pass (an earlier RTL) where the specification estimated 25,000, and the estimate left out the 512-bit FDI
  output FIFO and the inverters at the scan flops, whose only output is inverting (doc/plan.rst, section Measured
  cell count);
- the idle-to-full power ratio has been read on run B's route only (3.0%, summed from the power check's instance
  tables, not by `make check-power`), and not on this RTL's layout;
- runs/signoff.csv holds the first pass's figures, so the record check fails until a whole run with `RECORD=1`
  renews it, and the committed views are the third pass's until `make commit-views` renews them from a closing run;
- the read engine's count of free places rests on the specification's argument and the simulation assertions,
  with no proof, and a count started one place too high (11) passes the bench; the flit rule check's branch at a
  TLP boundary is seen to fail only by `make test-flit-wait`; a merged pair whose C1 ends within C2's header length
  takes one read cycle more than its reads (runs/flit_gaps.rst);
- a stream of posted writes that keeps queued NP short of data credits delays the end of a configuration drain
  for as long as it lasts; `tlp_end_dw` is a port that drives nothing;
- four mutants survive that no test at the ports can catch (places and reasons in signoff/pending): the test pin
  of one descriptor entry's clock gate held high, the ingress unit gate's flag held high and the shaping unit
  gate's reset term inverted, which change only power, and a first-slot bit of the CPL VC1 descriptor FIFO, which
  matters only if MPS changed while that queue held descriptors; a fifth, the top-byte constant of
  `TLP_OUT_COUNT`, is killed at the ports by `make test-count-wrap` but survives the sign-off's mutants check,
  whose bench does not include that run;
- the bench model accepts each queued TLP as sent or dropped at the link changes other than the two flush causes
  (a state change in mid flit, flushes with grants waiting), and checks only `DROP_COUNT` there
  (runs/flush_test.rst);
- the slice flags of the per-slice select need a reset after power-up to agree with the central flags;
- the FDI output FIFO case that the review found (a pop in the cycle of a write at count 7 or 8) is reached only by
  `make test-fdi-fifo`, not by the top-level bench, so a mutant of that term would survive the bench;
- the unit gates' assertions name their load terms by hand; for the units other than FDI they were not checked
  register by register against the netlist;
- the tree stage's hold repair ends short of its margin (RSZ-0064, -38.5 ps left in run M), and hold is repaired
  on the routed parasitics by the ECO stage;
- the static drop is judged with each rail's supply taken on its pin shapes on M9, not on the die's bumps, which
  the integration has not given;
- the routing-layer rule reads neither special wiring on signal nets nor the `-bottom_routing_layer` and
  `-top_routing_layer` options of `detailed_route`, which the flow does not use today.

## Use

The sign-off is the installed `signoff` command (signoff 1.6d), which this project needs and configures in
signoff/pfb.toml; only its SIGNOFF PASS counts as signed off. The own scripts stand beside it for what it does not
measure.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, coverage and mutants beside the flow through global placement, the early sign-off and the own checks |
| `make place` | run-time platform, synthesis, floorplan, power grid, global and detailed placement, scan, under build/pfb |
| `make cts`, `make groute` | clock tree (unit gates whole, other gates copied and registers grouped by place, memory taps, the `aclk` chain, port registers, setup and hold repair); global route with its congestion report and setup repair |
| `make route`, `make eco`, `make close`, `make final` | detailed route (`ROUTE_ITERATIONS` caps the router), extraction of the route in a session of its own, the ECO stage on the routed SPEF (tie cells in the first round, setup by sizing alone to 25 ps before any estimate is set, loads that detoured wires slow split off, slew, setup to 10 ps and hold to 10 ps, the hand edits of flow/eco_fixes.tcl and a global route of the changed nets, then in a session of its own the whole block routed again on those guides, and in a third its extraction and report; `make eco` stops at the round that `CLOSE_IN` names, the first by default, and a second, third and fourth round on the round before stay for `CLOSE_IN=9_eco2`, `9_eco3` or `9_eco4`), the closing stages on that round without a new route of the block (hold buffers for the hold misses on the routed parasitics, and the nets at the router's markers or changed by the buffers routed again with every other wire kept, then threshold swaps for setup at SS, each read on its own extraction), fill and the final database, netlist, DEF and GDS |
| `make views` | hand-off views of the final database under build/pfb/views: LEF abstract, Liberty and SPEF at SS, TT and FF (one session a corner), SDC of `func` and `shift`, and copies of the GDS and netlist; outside CI |
| `make signoff` | the layout to GDS, then `signoff run signoff/pfb.toml` with every check in both modes and the own scripts, each to a verdict (`RECORD=1` renews runs/signoff.csv; `ROUTE_ITERATIONS=1` caps the route as in the third pass, about 4.6 hours at 8 threads in all) |
| `make check-slvt-layout`, `make check-power` | SLVT count in the GDS; the idle-window power run and the idle-to-full ratio |
| `make check-slvt`, `make check-gating`, `make check-late-select`, `make check-floorplan` | own checks on the synthesized and placed design: SLVT count, gated share, one gate on `fdi_pl_trdy` before each FDI slice flag, floorplan rules (`JUDGED=10_final UTILIZATION=report` for the final one, whose utilization is printed and not judged) |
| `make four-state`, `make scan-sim` | four-state reset check of the RTL in Icarus, and scan shift simulation of the placed netlist |
| `make test-checks`, `make test-own` | each own check and each stop of the flow seen to fail on a bad input |
| `make early` | `signoff run signoff/pfb.toml --early` on the placed database |
| `make model` | the Murphi models (needs the Debian package rumur, `make -C model tools`), outside CI |
| `make picture` | the layout picture of a stage (`PICTURE=7_grt` adds the overflow; `MARKS=REPORT` draws a detailed route's markers instead) |
| `make check-platform` | the SLVT check of the run-time set-up (also run by `make platform`) |
| `make test-bench`, `make test-flit-wait`, `make test-flush`, `make test-fdi-fifo`, `make test-count-wrap` | the bench's start rule seen to fail on a stimulus that breaks it; the flit rule at a TLP boundary seen to fail on a copy of the packer that sends no beat of NOPs alone; the flush seen to fail on a copy of the transmit path that flushes only when the state goes straight from Active to Reset, LinkError or Disabled without the stall acknowledge, and on one that does not flush at the first cycle at one of those states after the stall acknowledge; the FDI output FIFO testbench, and its failure on the RTL without the popped-entry load; 16,777,219 TLPs through the block and `TLP_OUT_COUNT` read past the wrap of its low 24 bits, and the failure of a copy with the top byte held |
| `make test-vt-check` | the threshold swap stage's check seen to stop on a copy of flow/eco_vt.tcl that sizes one buffer up, on a routed round with its SPEF (`VT_TEST_IN`, 8_route unless given); outside CI, which has no routed database |
| `make check-abstract`, `make check-models`, `make test-views`, `make check-slvt-views`, `make commit-views` | pin access of the LEF abstract, the Liberty models against flat timing, both seen to fail on bad views, SLVT in the views, and the copy of the built views into views/ |
| `make cell-count` | cell counts by kind, origin and unit of the netlist and the placed, clock-tree and final databases |

`signoff run signoff/pfb.toml --only lock,design,bench` runs the bench alone (about 40 s with its build). The tools
are those installed on the machine (OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, the ASAP7 platform
of the flow scripts); .ci/run installs nothing else. A run of .ci/run from a clean checkout of commit
d529a5e, with an empty HOME and nothing else running, passed in about 19 minutes (9 passed, 0 failed), with the
flow through global placement, the floorplan rules, the early sign-off and the own checks' bad inputs on the serial
path, the bench's start rule, the flit rule test, the flush test, the FDI FIFO testbench and the counter wrap test
after them, and the bench, coverage and mutants beside them.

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
