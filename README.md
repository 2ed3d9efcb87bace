# Esashi-PFB

Esashi-PFB is the PCIe flit-mode transmit bridge of a chiplet I/O die. It takes TLPs from the switch core on a
512-bit valid/ready stream, sorts them into six SRAM queues (posted, non-posted and completion, in two virtual
channels), picks the next TLP under PCIe ordering rules and flit-mode credits, splits and merges completions, and
packs the TLPs into 256-byte flits that leave on a UCIe FDI at 64 bytes a cycle. The block is one flat level, `pfb`,
on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 20 `fakeram7_64x256` macros.

![global route of pfb](runs/img/unit_gates_groute.png)

The picture is the global route of run B (runs/unit_gate_tree.rst): the floorplan with 26 um P and CPL channels
and the RTL with one clock gate per unit, synthesized and laid out to global route at commit 7ea58d1 with the
clock-tree stage of 719c4df (without its last port-step check). Queue macros are framed, NP pairs stand at the
west corners, P and CPL blocks in the middle of each half, and the east region holds the scheduler, packer and FDI
output. Cells are faded by unit, and the route's overflow (14) is summed over 5 um tiles in yellow.

## Status

Not signed off. The last whole sign-off run is the third pass, `make signoff` from a clean checkout of commit
7b79f1b (runs/third_pass.rst), with the route capped at two router iterations: 22 checks pass, and routing, DRC,
LVS, slack, clocks and electrical are open, record fails, and the own idle-power and utilization checks miss.
Since then each finding of that pass has been taken to its cause and judged at the stage it changes (DR-29 to
DR-40 of doc/design_review.rst); no layout has yet been routed and signed off with all of them.

- Floorplan (runs/channels.rst): the P and CPL channels are 26 um wide, sized from the 891 to 1,010 nets that
  cross each at its bank boundary against about 1,020 usable tracks at 20 um; `clk`, `rst_n` and `scan_en`
  enter in the gap between the P VC1 and CPL VC1 blocks; the M6 straps stop at the memories. The die is 402 by
  260 um (104,520 um2, within the goal of 113,000 um2). On the third pass's netlist (run A) the global route
  overflow falls from 643 to 5, TNS at global route from -74.5 to -6.3 ns, and port registers over the 58.8 ps
  window from 511 to 9 at SS on global-route parasitics.
- RTL (runs/clock_gating.rst, after the freeze at 396c02a, for the idle ratio and the FDI gate enables): one
  gate for each unit, enabled by a registered activity flag a cycle ahead of the unit's first load, above the
  unit's fine gates; the FDI output register behind its own gate with an enable from a flop and a hold
  multiplexer on `fdi_pl_trdy`. 99.6% of the flops are gated (21,723 of 21,820). Every bench run passes with an
  assertion in each unit that a shut gate loses no load; coverage 99.63% of lines and 99.09% of branches;
  mutants 28 of 30 and 18 of 20. A review of the change found an output FIFO entry that lost its write when the
  FIFO was popped in the same cycle; it is fixed (5921aee) and `make test-fdi-fifo` shows the case fail on the
  old RTL.
- Clock tree (runs/unit_gate_tree.rst, run B on 7ea58d1): unit gates kept whole, insertion delay counted
  (register skew 141 ps at SS against 353 ps without), every port register within 30 ps of the mean on placement
  estimates; global route overflow 14 and setup -100.1 ps (TNS -1.70 ns) on global-route parasitics, from
  `fdi_pl_trdy` into the FDI output slices. Run B's full route was stopped after its second iteration (18,880
  router markers, as in the third pass's 19,312).
- ECO stage (runs/eco_stage.rst): slew, setup and hold repair on the routed SPEF, then the changed nets routed
  again. On the third pass's route, before routing those nets again: setup -415.6 to -80.1 ps at SS, hold to
  +5.8 ps at SS and +5.0 ps at FF, pins over 320 ps from 666 to 145. The extraction used to rewrite the routed
  wires (the third pass's final database and GDS came from such wires); it now runs in a session of its own.
- GDS (runs/gds_stream.rst): the 22 shapes missing from the third pass's GDS were M2 wire ends that the stream's
  DEF reader joined; the stream now splits them and stops on any joined path. The VDD to VSS short of its LVS ran
  through signal nets that the capped route left shorted to the grid.
- Hand-off views (runs/handoff_views.rst): the LEF opens a channel in front of every pin on M4 and M5, and
  `make check-abstract` routes to all 1,233 pins in a session that reads only the abstract and the kit (0 of
  1,233 clear of the old whole-block obstructions); the Liberty models no longer count the output load twice
  (33 ps at SS), and `make check-models` compares them with flat timing at every port and corner. The committed
  views in views/ are the third pass's.
- Start rule of the switch core (runs/start_rule.rst): two starts into one queue in consecutive cycles ask
  together for at most the largest TLP and one beat, checked at the ports in every bench run.

Each target is given with the latest run that measured it. Routed figures are still the third pass's; runs A and
B stop at global route.

| Target (specification) | Required | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| FDI throughput, sustained workload | 54.4 GB/s | 54.42 GB/s (TLP 44.01 GB/s) | bench, workload run | 396c02a |
| Latency, first TLP beat west to first beat on FDI | 11 cycles or fewer | 9 cycles | bench, latency run | 396c02a |
| Every bench run passes | 12 of 12 | 12 of 12, with the start rule and the unit gates' assertions | signoff --only design,bench,coverage,mutants | 5921aee |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors 10, 22, 91, 107) | signoff --only design,bench,coverage,mutants | 5921aee |
| RTL coverage of the bench runs (lines, branches) | 90%, 90% | 99.63%, 99.09% | signoff --only design,bench,coverage,mutants | 5921aee |
| Bench runs on the synthesized and final netlists | 24 of 24 | 24 of 24 | third pass sign-off | 7b79f1b (clean checkout) |
| Final netlist equal to the synthesized one | proved | proved (scan_en 0) | third pass sign-off | 7b79f1b (clean checkout) |
| Netlist equal to the RTL, register for register | proved | proved, 6 of 6 items, on the final netlist | third pass sign-off | 7b79f1b (clean checkout) |
| Setup at SS, `func`, after placement | met | -0.5 ps (one endpoint) | 5_place, run B | 7ea58d1 |
| Setup at SS, `func`, after the clock tree | met | -87.6 ps (TNS -1.94 ns), `fdi_pl_trdy` into the FDI output slices | 6_cts, run B | 7ea58d1 with the tree of 719c4df |
| Setup at SS, `func`, after global route | within 5% of the period | -100.1 ps (TNS -1.70 ns), the same paths | 7_grt, run B | 7ea58d1 with the tree of 719c4df |
| Hold at the 5,280 memory inputs (DR-12) | met | +57.0 ps at SS and +5.3 ps at FF after the tree (run B); +6.6 ps at FF routed (third pass) | 6_cts; third pass sign-off | 7ea58d1; 7b79f1b (clean checkout) |
| Memory clock lead on the registers at FF (DR-12) | at least 60 ps | 52.4 to 128.1 ps, one memory under | 6_cts, run B | 7ea58d1 |
| Standard cells (planned size, corrected to the measured counts) | the specification's measured count | 135,168 placed and 149,264 after the clock tree (run B); 146,308 routed (third pass) | 5_place, 6_cts; 10_final | 7ea58d1; 7b79f1b (clean checkout) |
| Synthesized cells | at most 153,000 (1.5 x 102,000) | 115,814 | 1_synth | 5921aee |
| Die area (goal) | at most 113,000 um2 | 104,520 um2 (402 by 260 um) | floorplan | 7154832 |
| SLVT instances in the netlists and the GDS | 0 | 0 (synthesized, final netlist and GDS) | check_slvt.py | 7b79f1b (clean checkout) |
| Utilization, placed | 46% starting figure, 40 to 52% by the floorplan rules | 51.5% | check-floorplan on 5_place | 982cacf (same floorplan) |
| Flops behind clock gates (own count) | at least 90% | 99.6% (21,723 of 21,820) on the synthesized netlist; 92.3% on the third pass's final netlist | gated_share.py | 5921aee; 7b79f1b (clean checkout) |
| Global route overflow | 0 | 14 (run B), 5 (run A); 643 on the third pass | 7_grt | 7ea58d1; 0924a69 on the netlist of 7b79f1b |
| Detailed route markers | 0 | 19,312 after two router iterations (capped) | 8_route | 7b79f1b (clean checkout) |
| Setup, routed, sign-off (`func`) | met | -415.6 ps at SS (2,505 endpoints, TNS -172.7 ns) | third pass sign-off | 7b79f1b (clean checkout) |
| Hold, routed, sign-off (`func`, `shift`) | met | -143.2 ps at SS, -142.6 ps at TT, -147.6 ps at FF | third pass sign-off | 7b79f1b (clean checkout) |
| Port registers within 5% of the cycle of the `clk` mean | every corner | 111 of 1,151 over at SS (196.8 ps at worst), 23 at TT, 22 at FF | third pass sign-off | 7b79f1b (clean checkout) |
| Clock slew at register pins, TT | 60 ps | 367.6 ps at worst, 175 pins over | third pass sign-off | 7b79f1b (clean checkout) |
| Slew and capacitance (kit limits) | 320 ps, Liberty's | 615 pins over 320 ps at SS (962 ps at worst), 2 over capacitance | third pass sign-off | 7b79f1b (clean checkout) |
| Static IR drop | 3% per rail | 0.93% VDD, 0.83% VSS (supplies taken on the 18 M9 pin shapes of each rail) | third pass sign-off | 7b79f1b (clean checkout) |
| Power, standard cells and macros by Liberty | within the limits | pass, 167 mW total in the drop analysis | third pass sign-off | 7b79f1b (clean checkout) |
| Idle-to-full-load power, standard cells | at most 15% | 17.5% (10.28 of 58.74 mW), over the limit; 11.8% on the first pass | power_ratio.py on the full and idle power runs | 7b79f1b (clean checkout) |
| Scan shift through the 16 chains of the final netlist | every chain | 16 of 16 | scan_shift.py on 10_final.v | 7b79f1b (clean checkout) |
| Four-state control outputs after reset | known | 16 control output bits known 110 cycles after reset | four_state.py | 7b79f1b (clean checkout) |
| Utilization of the final database (floorplan rules) | 40 to 52% | 53.7% | check_floorplan.tcl on 10_final | 7b79f1b (clean checkout) |
| Routing (sign-off's own check) | clean | 4 of 50 items pass; 2,892 shorts and spacing and area rules where the route is unfinished | third pass sign-off | 7b79f1b (clean checkout) |
| DRC | clean | 2 of 23 items pass; corner and line spacing on M2 to M7 where the route is unfinished | third pass sign-off | 7b79f1b (clean checkout) |
| LVS | clean | 1,307 shorts, 22 shapes missing from the GDS | third pass sign-off | 7b79f1b (clean checkout) |

## What is closed and what is open

Closed:
- the specification (doc/plan.rst) with the unit gates, the channel sizes and the measured cell counts, the
  interface and integration notes, and the review table (doc/design_review.rst) with DR-01 to DR-40;
- Murphi models of the message rules and the pick pipeline, with their findings (doc/model_findings.rst); the
  data-pool reserves, the credits kept through Retrain and the link-error hold were added later and are not in
  the models;
- the full RTL of every unit, with `DESC_DEPTH` 6, resets synchronized on both edges, the second review's fixes,
  each VC's read data merged along its half of the die, one clock gate per unit with early enables, and the FDI
  output register's gate with an enable that does not depend on `fdi_pl_trdy`;
- the self-checking bench with twelve runs, all passing, with the start rule of the switch core and the unit
  gates' assertions checked in every run; mutants pass both bars, coverage reaches 99.63% of the lines and 99.09%
  of the branches, and all three run in CI;
- the SLVT-free run-time platform, read back by `make check-platform` before synthesis, the constraints for
  `func` and `shift`, and the flow through detailed placement with scan chains stitched by location;
- the floorplan sized from the track counts: global route overflow 5 (run A) and 14 (run B) against 643;
- the 22 shapes missing from the third pass's GDS (split wire ends in the stream), and the ECO extraction's
  1,645 unannotated drivers (none with a load);
- the stages after placement as scripts: clock tree (unit gates kept whole, copies and register groups, memory
  taps with a lead limit, the `aclk` chain, port registers, scan chains in clock order, setup and hold repair),
  global route with setup repair on its own parasitics, detailed route, an ECO stage that repairs slew, setup and
  hold on the routed SPEF and routes the changed nets again, fill and final views, the GDS, and `make signoff`
  running the whole sign-off and the own scripts;
- the hand-off views (`make views`) with pin openings in the LEF, models checked against flat timing at every port
  (`make check-abstract`, `make check-models`, `make test-views`), committed in views/ from the third pass with
  `[[rebuilt]]` entries; no shift model, because a shift model has no scan arc and the func models' scan arcs
  match the flat shift timing (doc/integration.rst);
- the own checks (SLVT count in netlists, GDS and set-up, share of gated flops, idle-to-full power ratio,
  floorplan and scan rules, four-state reset check, scan shift simulation, the bench's start rule, the FDI FIFO
  testbench, the abstract's pin access and the models' timing), each seen to fail on a bad input.

Open (each miss with a figure also stands in signoff/pending):
- no layout with the new floorplan, the unit gates and the new tree has been routed to its end and signed off;
  run B's full route was stopped after its second iteration. The routed figures in the table are the third
  pass's, whose route was capped at two iterations;
- setup on global-route parasitics misses by 100.1 ps (run B) on paths from `fdi_pl_trdy` into the FDI output
  slices: the input reaches the 515 hold multiplexers spread along the east edge in 469 ps against the 384 ps
  that its budget leaves once the derate on the 670 ps of shared clock path is counted, which the timing does
  not give back for a port path; the path runs from the pin to the output stage's central logic and back to
  the slice, and an emulated per-slice select on `fdi_pl_trdy` gave +195.6 ps on that side (runs/unit_gate_tree.rst),
  an RTL change not yet made;
- the memory clock lead at FF is 52.4 ps for one memory in run B, under DR-12's 60 ps, with its input hold met
  on placement estimates (+5.3 ps);
- the idle-to-full power ratio has not been measured with the unit gates (17.5% on the third pass); it needs a
  routed layout;
- utilization of the final database was 53.7% on the third pass, over the floorplan rules' 52%; the wider die
  lowers it, not yet measured on a final database;
- runs/signoff.csv still holds the first pass's figures, so the record check fails until a whole run with
  `RECORD=1` renews it; the committed views are the third pass's and are renewed from the closing run;
- four mutants survive that no test at the ports can catch (places and reasons in signoff/pending): the test pin
  of one descriptor entry's clock gate held high and the ingress unit gate's flag held high, which change only
  power, a first-slot bit of the CPL VC1 descriptor FIFO, which matters only if MPS changed while that queue held
  descriptors, and the top-byte constant of `TLP_OUT_COUNT`, which only a run of 16,777,216 TLPs reaches;
- the FDI output FIFO case that the review found (a pop in the cycle of a write at count 7 or 8) is reached only by
  `make test-fdi-fifo`, not by the top-level bench, so a mutant of that term would survive the bench;
- the unit gates' assertions name their load terms by hand; for the units other than FDI they were not checked
  register by register against the netlist;
- repair of slew on global-route parasitics did not finish its first pass in 25 minutes and is left to the ECO
  stage;
- the static drop is judged with each rail's supply taken on its 18 pin shapes on M9, not on the die's bumps,
  which the integration has not given;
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
| `make route`, `make eco`, `make final` | detailed route (`ROUTE_ITERATIONS` caps the router), extraction of the route in a session of its own, the ECO stage (tie cells, slew, setup and hold repair on the routed SPEF, the changed nets routed again, and the hand edits of flow/eco_fixes.tcl), fill and the final database, netlist, DEF and GDS |
| `make views` | hand-off views of the final database under build/pfb/views: LEF abstract, Liberty and SPEF at SS, TT and FF (one session a corner), SDC of `func` and `shift`, and copies of the GDS and netlist; outside CI |
| `make signoff` | the layout to GDS, then `signoff run signoff/pfb.toml` with every check in both modes and the own scripts, each to a verdict (`RECORD=1` renews runs/signoff.csv; `ROUTE_ITERATIONS=1` caps the route as in the third pass, about 4.6 hours at 8 threads in all) |
| `make check-slvt-layout`, `make check-power` | SLVT count in the GDS; the idle-window power run and the idle-to-full ratio |
| `make check-slvt`, `make check-gating`, `make check-floorplan` | own checks on the synthesized and placed design (`JUDGED=10_final` for the final one) |
| `make four-state`, `make scan-sim` | four-state reset check of the RTL in Icarus, and scan shift simulation of the placed netlist |
| `make test-checks`, `make test-own` | each own check and each stop of the flow seen to fail on a bad input |
| `make early` | `signoff run signoff/pfb.toml --early` on the placed database |
| `make model` | the Murphi models (needs the Debian package rumur, `make -C model tools`), outside CI |
| `make picture` | the layout picture of a stage (`PICTURE=7_grt` adds the overflow) |
| `make check-platform` | the SLVT check of the run-time set-up (also run by `make platform`) |
| `make test-bench`, `make test-fdi-fifo` | the bench's start rule seen to fail on a stimulus that breaks it; the FDI output FIFO testbench, and its failure on the RTL without the popped-entry load |
| `make check-abstract`, `make check-models`, `make test-views`, `make check-slvt-views`, `make commit-views` | pin access of the LEF abstract, the Liberty models against flat timing, both seen to fail on bad views, SLVT in the views, and the copy of the built views into views/ |
| `make cell-count` | cell counts by kind, origin and unit of the netlist and the placed, clock-tree and final databases |

`signoff run signoff/pfb.toml --only lock,design,bench` runs the bench alone (about 40 s with its build). The tools
are those installed on the machine (OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, the ASAP7 platform
of the flow scripts); .ci/run installs nothing else. A run of .ci/run from a clean checkout of commit
719c4df passed in about 18 minutes (6 passed, 0 failed), with the flow through global placement, the floorplan
rules, the early sign-off and the own checks' bad inputs on the serial path, the bench's start rule and the FDI
FIFO testbench after them, and the bench, coverage and mutants beside them.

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
