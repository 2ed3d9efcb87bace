# Esashi-PFB

Esashi-PFB is the PCIe flit-mode transmit bridge of a chiplet I/O die. It takes TLPs from the switch core on a
512-bit valid/ready stream, sorts them into six SRAM queues (posted, non-posted and completion, in two virtual
channels), picks the next TLP under PCIe ordering rules and flit-mode credits, splits and merges completions, and
packs the TLPs into 256-byte flits that leave on a UCIe FDI at 64 bytes a cycle. The block is one flat level, `pfb`,
on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 20 `fakeram7_64x256` macros.

![global route of pfb](runs/img/second_pass_groute.png)

The picture is the global route of the second pass, built from a clean checkout of commit d3cd200
(runs/second_pass.rst): queue macros framed, NP pairs at the west corners, P and CPL blocks in the middle of each
half, the east region with the scheduler, packer and FDI output. Cells are faded by unit, and the route's overflow
(547) is summed over 5 um tiles from yellow to dark red; nearly all of it lies in the south channel of P VC1.

## Status

Not signed off. Every check of the sign-off has now run on a routed layout: the whole run on the final database,
GDS and netlist of the first full pass (build of commit 982cacf, run at c16078c, detailed route capped at two
router iterations) is in runs/signoff_routed.rst. Lock, size, bench, structure, design, coverage, equivalence,
gate-level runs, mutants, goals, placement, crossings, grid, macros, parasitics, corners, power, drop and the
constraint checks pass; timing, clocks, slew, routing, DRC and LVS are open with their figures in signoff/pending;
rtl was open too and is fixed since (below).

Changes since, each judged first at the stage it changes:
- synthesis keeps every register of the RTL (-keepdc, no widened arrays): the rtl check had failed because Yosys
  merged registers that load the same value; on the placed design of 21e1464 it proves all 21,759 registers and
  5,300 memory inputs (runs/rtl_register_pairing.rst);
- the clock tree is built without the tree builder's latency padding, large clock gates are copied beside each
  group of 24 registers, and setup is repaired after the tree (commit d3cd200): on the placement of 982cacf,
  setup after the tree goes from -342.0 ps (TNS -376 ns) to -90.2 ps (TNS -0.59 ns) and the least memory lead
  from 56.9 to 67.5 ps (runs/cts_structure.rst); later (commit 5b3ff88) the scan chains are reordered by clock
  arrival after the tree, which halves the hold cells.

A build of both from a clean checkout of d3cd200 (runs/second_pass.rst) places at +1.2 ps and, after the tree,
reads -47.0 ps and -0.19 ns of setup with 9,921 hold cells (151,907 cells) and a least memory lead of 61.9 ps at
FF. Its route, capped at two router iterations as in the first pass, leaves 20,633 router markers; the final views
and GDS follow, the rtl check proves the final netlist equal to the RTL, and scan shift (16 of 16 chains), SLVT
(0), gated share (92.3%) and four-state pass on them, while utilization reads 54.1%. The sign-off's slack check on this
layout gives setup -312.9 ps at SS (2,637 endpoints; first pass -557.2 ps and 8,444) and met at TT, and hold
-183.9 ps at SS (485 endpoints; first pass -457.0 ps and 1,927) and -189.5 ps at FF (1,308), the worst on scan
shift paths in the P VC1 queue.

`make signoff` from a clean checkout has not run to its end: the whole sign-off takes over two hours after a
route of more than one, and this pass stops short of it. The verdicts above come from the sign-off run on the
first pass's layout, which was built stage by stage from committed files.

RTL freeze is declared at commit 396c02a, the last commit that changed rtl/. From here on an RTL change needs a
reason from a report, a review or a failing test. Candidates that the runs show: the FDI output stage, whose
gates take their enables from the `fdi_pl_trdy` port through logic (-63.1 ps at TT in the sign-off run, and the
reason four gates stay whole in the clock tree) while its output registers must stand within 58.8 ps of the clock
mean (103 to 131 ps after it on the new tree, runs/cts_structure.rst); and the registered gate enables of
runs/gate_enables.rst, which cost 25,000 cells and are not taken.

| Target (specification) | Required | Measured | Run | Commit |
|---|---|---|---|---|
| FDI throughput, sustained workload | 54.4 GB/s | 54.42 GB/s (TLP 44.01 GB/s) | bench, workload run | 396c02a |
| Latency, first TLP beat west to first beat on FDI | 11 cycles or fewer | 9 cycles | bench, latency run | 396c02a |
| Every bench run passes | 12 of 12 | 12 of 12 | sign-off on the routed layout | c16078c |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off on the routed layout | c16078c |
| RTL coverage of the bench runs (lines, branches) | 90%, 90% | 99.61%, 99.06% | sign-off on the routed layout | c16078c |
| Bench runs on the synthesized and final netlists | 24 of 24 | 24 of 24 | sign-off on the routed layout | c16078c |
| Final netlist equal to the synthesized one | proved | proved (scan_en 0) | sign-off on the routed layout | c16078c |
| Netlist equal to the RTL, register for register | proved | 16,425 of 21,417 registers differ (first pass, old synthesis); proved, 6 of 6 items, on the final netlist of the second pass | sign-off on the routed layout; `--only rtl,equiv,...` on the second pass's final views | c16078c; d3cd200 (clean checkout) |
| Setup at SS, `func`, after placement | met | -5.9 ps (1 endpoint) first pass; +1.2 ps with the fixed synthesis | 5_place | 982cacf; 21e1464 and d3cd200 |
| Setup at SS, `func`, after the clock tree | met | -342.0 ps (TNS -376 ns) first pass; -47.0 ps (TNS -0.19 ns) second pass | 6_cts | 982cacf; d3cd200 (clean checkout) |
| Hold at the 5,280 memory inputs, after the clock tree (SS, FF) | met | +100.7, +7.7 ps first pass; +131.5, +39.5 ps second pass; no delay cell on a memory input | 6_cts | 982cacf; d3cd200 (clean checkout) |
| Memory clock lead on the registers at FF (DR-12) | at least 60 ps | 56.9 to 90.5 ps first pass; 61.9 to 121.1 ps second pass | 6_cts | 982cacf; d3cd200 (clean checkout) |
| Placed cells (planned size) | about 51,000 | 134,447 placed and 155,341 after the clock tree (first pass); 133,776 and 151,907 (second pass) | 5_place, 6_cts | 982cacf; d3cd200 (clean checkout) |
| Synthesized cells | at most 153,000 (1.5 x 102,000) | 115,683; 115,560 with the fixed synthesis | 1_synth | 396c02a; 21e1464 |
| SLVT instances in the netlists and the GDS | 0 | 0 (synthesized, final netlist and GDS, both passes) | check_slvt.py | 982cacf; d3cd200 (clean checkout) |
| Utilization, placed | 46% starting figure, 40 to 52% by the floorplan rules | 51.5% | check-floorplan on 5_place | 982cacf |
| Flops behind clock gates (own count) | at least 90% | 92.4% (19,866 of 21,496) first pass; 92.3% (20,085 of 21,759) second pass, final netlists | gated_share.py | 982cacf; d3cd200 (clean checkout) |
| Global route overflow | 0 | 516 first pass; 547 second pass | 7_grt | 982cacf; d3cd200 (clean checkout) |
| Detailed route markers | 0 | 20,390 first pass, 20,633 second pass, each after two router iterations (capped) | 8_route | 982cacf; d3cd200 (clean checkout) |
| Setup, routed, sign-off (`func`) | met | -557.2 ps at SS (8,444 endpoints, TNS -984.7 ns), -63.1 ps at TT | sign-off on the routed layout | c16078c (build 982cacf) |
| Hold, routed, sign-off (`func`, `shift`) | met | -457.0 ps at SS, -341.5 ps at TT, -279.2 ps at FF | sign-off on the routed layout | c16078c (build 982cacf) |
| Port registers within 5% of the cycle of the `clk` mean | every corner | 504 of 1,150 over at SS (235.7 ps at worst), 9 at FF | sign-off on the routed layout | c16078c (build 982cacf) |
| Clock slew at register pins, TT | 60 ps | 286.2 ps at 34 pins behind the register port's gates | sign-off on the routed layout | c16078c (build 982cacf) |
| Static IR drop | 3% per rail | 0.91% VDD, 0.90% VSS (supplies taken on the 18 M9 pin shapes of each rail) | sign-off on the routed layout | c16078c (build 982cacf) |
| Power, standard cells and macros by Liberty | within the limits | pass, 163 mW total in the drop analysis | sign-off on the routed layout | c16078c (build 982cacf) |
| Idle-to-full-load power, standard cells | at most 15% | 11.8% (6.39 of 54.31 mW) | power_ratio.py on two `--only power` runs of the routed layout | c16078c (build 982cacf) |
| Scan shift through the 16 chains of the final netlist | every chain | 16 of 16, both passes | scan_shift.py on 10_final.v | 982cacf; d3cd200 (clean checkout) |
| Utilization of the final database (floorplan rules) | 40 to 52% | 53.7% first pass; 54.1% second pass | check_floorplan.tcl on 10_final | 982cacf; d3cd200 (clean checkout) |
| DRC | clean | 2 of 21 items pass; corner and line spacing on M2 to M7 where the route is unfinished | sign-off on the routed layout | c16078c (build 982cacf) |
| LVS | clean | 1,393 shorts, 15 shapes missing from the GDS | sign-off on the routed layout | c16078c (build 982cacf) |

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
- the rtl check's failure: synthesis keeps every register of the RTL and the check proves them on the placed
  design (runs/rtl_register_pairing.rst);
- power, drop, parasitics, corners and the constraint checks on a routed layout, and idle standard-cell power at
  11.8% of full load (runs/signoff_routed.rst);
- the stages after placement as scripts: clock tree (gate copies and register groups, memory taps, the `aclk`
  chain, setup and hold repair), global route, detailed
  route, an ECO stage driven by flow/eco_fixes.tcl (empty so far), fill and final views, and the GDS, with
  `make signoff` running the whole sign-off and the own scripts;
- the hand-off views (`make views`, 15 minutes at 4 threads), written from the second pass's final database and
  read back: 1,233 signal pins in the LEF as in the netlist, on the edges and layers of the floorplan, with
  `VDD` and `VSS` on their M9 straps; models with 638 setup and 576 clock-to-output arcs at each corner
  (`fdi_lp_data[0]` 978.3 ps at SS, 540.0 ps at FF); SPEF of every loaded net, with which the SS cross-check
  reads the sign-off's slack (runs/handoff_views.rst). The memories have a typical view only, so the models'
  clock-tree values and every SS or FF figure of a path at a memory are estimates;
- the own checks (SLVT count in netlists and GDS, share of gated flops, idle-to-full power ratio, floorplan and
  scan rules, four-state reset check, scan shift simulation), each seen to fail on a bad input (`make
  test-checks`, `make test-own`). Each floorplan bad input is refused by its own rule alone. The routing-layer
  rule is refused on a pin moved to M8, on an M8 segment and on a via from M7 to M8 added to `fdi_lp_valid`
  with its pin in place, and on a copy of the flow scripts that routes signals on M2 to M8.

Open (each miss with a figure also stands in signoff/pending):
- the route is not clean: 20,390 router markers after a capped route, and on its GDS DRC (corner and line
  spacing on M2 to M7) and LVS (1,393 shorts) fail, and signoff's own routing check counts 2,932 shorts and
  rule misses on every layer; slew is over the kit's 320 ps at 566 pins at SS on the routed wires (at the tree
  stage only 82 pins exceed the flow's 150 ps);
- timing on the routed layout: setup -557.2 ps and hold -457.0 ps at SS; the worst hold paths run through clock
  gates whose output wires are heavy in the routed layout (runs/signoff_routed.rst);
- the clock tree: port registers must stand within 58.8 ps of the `clk` mean and spread over 236 ps on the first
  pass; on the new tree the 512 FDI output registers stand 103 to 131 ps after the mean at SS, behind the gates
  kept whole for their late enables, and the stage has no step for port registers yet; clock slew of 286 ps at
  the register port's pins; register skew of 205 ps at SS in the second pass (the descriptor entries sit behind
  two gates);
- the second pass's layout (new synthesis and clock tree) has been judged by the sign-off for rtl and equiv
  (pass) and slack (setup -312.9 ps, hold -183.9 ps at SS, -189.5 ps at FF); clocks, DRC, LVS,
  routing, power and drop have not run on it, and the reordered scan chains (commit 5b3ff88) have no routed
  layout yet;
- utilization of the final database is 53.7% (first pass) and 54.1% (second pass), over the floorplan rules'
  52%; ordering the scan chains by clock arrival (commit 5b3ff88) halves the hold cells (9,921 to 4,351 at the
  tree stage) but leaves 53.7% there, since the area lies in the logic;
- the global route overflows by 516 (first pass) and 547 (second pass) at the P blocks' channel edges, nearly
  all in the south channel of P VC1 (DR-11);
- `make signoff` has not run to its end from a clean checkout: the second pass stopped after the rtl, equiv and
  timing runs, and the whole sign-off has run only on the first pass's layout;
- the routing-layer rule reads neither special wiring on signal nets nor the `-bottom_routing_layer` and
  `-top_routing_layer` options of `detailed_route`, which the flow does not use today;
- the cell count after the clock tree (155,341 in the first pass, 151,907 in the second) is three times the
  planned 51,000;
- three mutants survive that no test at the ports can catch (places and reasons in signoff/pending): the test pin
  of one descriptor entry's clock gate held high, which changes only power, a first-slot bit of the CPL VC1
  descriptor FIFO, which matters only if MPS changed while that queue held descriptors, and the top-byte constant
  of `TLP_OUT_COUNT`, which only a run of 16,777,216 TLPs reaches (about 220 s against 40 s for all bench runs);
- the static drop is judged with each rail's supply taken on its 18 pin shapes on M9, not on the die's bumps,
  which the integration has not given;
- the ECO stage reports timing after `extract_parasitics` without reading the parasitics back, so its
  `9_eco_before` slack (+101.1 ps on the second pass) is not that of the routed wires (-312.9 ps with the SPEF
  read back, runs/handoff_views.rst);
- the hand-off views have not been tried at a chip level: the LEF's whole-block obstructions on M4 and M5 also
  cover the signal pins, and no model of mode `shift` is written;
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
| `make cts`, `make groute` | clock tree (gates copied and registers grouped by place, memory taps, the `aclk` chain, setup and hold repair); global route with its congestion report |
| `make route`, `make eco`, `make final` | detailed route (`ROUTE_ITERATIONS` caps the router), the ECO stage of flow/eco_fixes.tcl, fill and the final database, netlist, DEF and GDS |
| `make views` | hand-off views of the final database under build/pfb/views: LEF abstract, Liberty and SPEF at SS, TT and FF (one session a corner), SDC of `func` and `shift`, and copies of the GDS and netlist; outside CI |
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
90766fc passed in 14.5 minutes (4 passed, 0 failed), with the flow through global placement, the floorplan rules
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
