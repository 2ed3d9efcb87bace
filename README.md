# Esashi-PFB

Esashi-PFB is the PCIe flit-mode transmit bridge of a chiplet I/O die. It takes TLPs from the switch core on a
512-bit valid/ready stream, sorts them into six SRAM queues (posted, non-posted and completion, in two virtual
channels), picks the next TLP under PCIe ordering rules and flit-mode credits, splits and merges completions, and
packs the TLPs into 256-byte flits that leave on a UCIe FDI at 64 bytes a cycle. The block is one flat level, `pfb`,
on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 20 `fakeram7_64x256` macros.

![global route of pfb](runs/img/third_pass_groute.png)

The picture is the global route of the third pass, built by `make signoff` from a clean checkout of commit
7b79f1b (runs/third_pass.rst): queue macros framed, NP pairs at the west corners, P and CPL blocks in the middle
of each half, the east region with the scheduler, packer and FDI output. Cells are faded by unit, and the route's
overflow (643) is summed over 5 um tiles from yellow to dark red; it lies in the south channel of P VC1 and at the
east edge of the CPL VC1 column.

## Status

Not signed off. `make signoff` has run to its end from a clean checkout of commit 7b79f1b (the third pass,
runs/third_pass.rst): synthesis to GDS with the route capped at two router iterations (`ROUTE_ITERATIONS=1`), then
`signoff run signoff/pfb.toml -j 8` with every check in both modes, then the own scripts. The sign-off ends
SIGNOFF FAIL with 22 checks passing. Routing, DRC, LVS, slack, clocks and electrical are open with their figures
in signoff/pending. The record check fails because setup, hold, power and the count of timed endpoints moved from
the first pass's figures that runs/signoff.csv holds; that run was made without `RECORD=1`, so the item now stands
as a pending row until a whole run renews the file. Scan shift (16 of 16 chains), four-state, SLVT (0) and gated
share (92.3%) pass on the final views. Two own checks miss: utilization of the final database (53.7% against the
floorplan rules' 52%, as before) and, new, idle standard-cell power at 17.5% of full load against 15% (11.8% on
the first pass): the idle clock power has nearly doubled with the gate copies of the new clock tree. Both stand in
signoff/pending.

The third pass confirms what the second showed and adds two findings. Setup at sign-off (-415.6 ps at SS) comes
from nets that cross a memory column between the queue's cells and the read engine's merge: placed at 7 fF, they
route round the column's crowded edge at 25 to 39 fF behind weak drivers. The flow's own routed figure had hidden
this, since its ECO stage extracted the wires but timed without them (+113.1 ps); it reads the SPEF back since
commit ed2bad2 and then gives the sign-off's -415.6 ps exactly.

Changes since the third pass, each judged at the stage it changes and not yet in a routed layout:
- global route repairs setup on its own parasitics in the router's incremental mode (commit b3676c7): on the
  third pass's global route, setup goes from -308.4 ps (TNS -74.5 ns) to -45.6 ps (TNS -0.37 ns) in two
  rounds (runs/third_pass.rst);
- the clock tree brings the port registers within 30 ps of the register mean where the gates allow it (commit
  c400be2): 515 to 513 over 58.8 ps at SS and 47 to 12 at FF; the 513 are the FDI output registers, whose
  gate must stay whole for its enable from `fdi_pl_trdy` (runs/cts_structure.rst, runs y3 and y4);
- `make views` writes the hand-off views: LEF abstract, Liberty and SPEF at SS, TT and FF (each corner in a
  session of its own), and the SDC of both modes (runs/handoff_views.rst).

RTL freeze is declared at commit 396c02a, the last commit that changed rtl/. From here on an RTL change needs a
reason from a report, a review or a failing test. The FDI output stage is the candidate: its 512-bit register
banks are gated by enables that depend on the `fdi_pl_trdy` port within the cycle, so with the gates copied by
place their enables miss setup by up to 188 ps (run y3 of runs/cts_structure.rst), and with the gates whole the
output registers stand late. With placement estimates that is 66 to 104 ps after the clock mean (run y4); on the
routed third pass it is 39 to 63 ps at SS, 83 of them over the 58.8 ps that sign-off allows at a port, while the
worst port registers there are the queues' input registers, up to 197 ps late in the routed clock wiring. The
registered gate enables of runs/gate_enables.rst, which cost 25,000 cells, are not taken.

| Target (specification) | Required | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| FDI throughput, sustained workload | 54.4 GB/s | 54.42 GB/s (TLP 44.01 GB/s) | bench, workload run | 396c02a |
| Latency, first TLP beat west to first beat on FDI | 11 cycles or fewer | 9 cycles | bench, latency run | 396c02a |
| Every bench run passes | 12 of 12 | 12 of 12 | third pass sign-off | 7b79f1b (clean checkout) |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | third pass sign-off | 7b79f1b (clean checkout) |
| RTL coverage of the bench runs (lines, branches) | 90%, 90% | 99.61%, 99.06% | third pass sign-off | 7b79f1b (clean checkout) |
| Bench runs on the synthesized and final netlists | 24 of 24 | 24 of 24 | third pass sign-off | 7b79f1b (clean checkout) |
| Final netlist equal to the synthesized one | proved | proved (scan_en 0) | third pass sign-off | 7b79f1b (clean checkout) |
| Netlist equal to the RTL, register for register | proved | proved, 6 of 6 items, on the final netlist | third pass sign-off | 7b79f1b (clean checkout) |
| Setup at SS, `func`, after placement | met | +1.2 ps | 5_place | 7b79f1b (clean checkout) |
| Setup at SS, `func`, after the clock tree | met | -47.1 ps (TNS -0.18 ns) | 6_cts | 7b79f1b (clean checkout) |
| Setup at SS, `func`, after global route | met | -308.4 ps (TNS -74.5 ns); -45.6 ps (TNS -0.37 ns) with the setup repair of b3676c7 on the same clock tree | 7_grt | 7b79f1b (clean checkout); b3676c7 on its 6_cts |
| Hold at the 5,280 memory inputs (DR-12) | met | +129.4 ps at SS and +38.7 ps at FF after the tree, no delay cell on a memory input; +6.6 ps at FF routed | 6_cts; third pass sign-off | 7b79f1b (clean checkout) |
| Memory clock lead on the registers at FF (DR-12) | at least 60 ps | 61.9 to 121.1 ps | 6_cts | 7b79f1b (clean checkout) |
| Placed cells (planned size) | about 51,000 | 133,776 placed and 146,308 after the clock tree | 5_place, 6_cts | 7b79f1b (clean checkout) |
| Synthesized cells | at most 153,000 (1.5 x 102,000) | 115,560 | 1_synth | 7b79f1b (clean checkout) |
| SLVT instances in the netlists and the GDS | 0 | 0 (synthesized, final netlist and GDS) | check_slvt.py | 7b79f1b (clean checkout) |
| Utilization, placed | 46% starting figure, 40 to 52% by the floorplan rules | 51.5% | check-floorplan on 5_place | 982cacf (same floorplan) |
| Flops behind clock gates (own count) | at least 90% | 92.3% (20,085 of 21,759) | gated_share.py on the final netlist | 7b79f1b (clean checkout) |
| Global route overflow | 0 | 643 | 7_grt | 7b79f1b (clean checkout) |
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
- `make signoff` from a clean checkout, run to its end (third pass, runs/third_pass.rst), with the route capped
  as described under Open;
- power, drop, parasitics, corners and the constraint checks on a routed layout, and idle standard-cell power at
  11.8% of full load on the first pass (runs/signoff_routed.rst), which the third pass no
  longer meets (Open);
- hold at the 5,280 memory inputs on a routed layout (DR-12): met at FF, +6.6 ps at the least (third pass);
- the stages after placement as scripts: clock tree (gate copies and register groups, memory taps, the `aclk`
  chain, port registers, scan chains in clock order, setup and hold repair), global route with setup repair on
  its own parasitics, detailed route, an ECO stage that times the routed wires read back as SPEF and applies
  flow/eco_fixes.tcl (empty so far), fill and final views, and the GDS, with `make signoff` running the whole
  sign-off and the own scripts;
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
- the route is capped at two router iterations to fit the whole sign-off beside it, and a full route has not
  been run: the third pass leaves 19,312 router markers, and on its GDS DRC (corner and line spacing on M2 to
  M7) and LVS (1,307 shorts) fail, and the sign-off's own routing check counts 2,892 shorts and rule misses
  on every layer;
- timing on the routed layout (third pass): setup -415.6 ps at SS, from read-engine merge nets that cross the CPL
  VC1 memory column round its crowded edge, and hold -143.2 ps at SS and -147.6 ps at FF on scan shift paths;
  slew over 320 ps at 615 pins at SS; the setup repair on global-route parasitics (commit b3676c7) and an ECO
  stage that repairs on the routed parasitics, which it now reads, are the next steps;
- the clock tree: 111 port registers lie more than 58.8 ps from the `clk` mean at SS on the routed layout, and
  175 register clock pins see more than 60 ps of slew at TT; the tree stage estimates each register's latency
  within 34.5 ps (standard deviation) of the routed one, and up to 90 ps early for the P queues' registers in the
  crowded channels, so the port-register step (commit c400be2) cannot yet aim at the routed figure; the FDI
  output stage needs an RTL change for its gate enables (Status);
- utilization of the final database is 53.7% (third pass), over the floorplan rules' 52%;
- runs/signoff.csv still holds the first pass's figures, so the record check fails on the third pass's moved
  setup, hold, power and endpoint count until a whole run with `RECORD=1` renews it;
- idle standard-cell power is 17.5% of full load on the third pass against 15%: the clock network takes 8.46 mW
  in the idle window against 4.64 mW on the first pass, since the gate copies and register groups of the new
  clock tree put some 1,200 gate clock pins and their wires on the always-running part of the tree;
- the global route overflows by 643 (third pass; 516 and 547 before) in the south channel of P VC1 and at the
  east edge of the CPL VC1 column (DR-11), and those are also where nets detour and clock wires arrive late;
- the routing-layer rule reads neither special wiring on signal nets nor the `-bottom_routing_layer` and
  `-top_routing_layer` options of `detailed_route`, which the flow does not use today;
- the cell count after the clock tree (146,308 in the third pass) is nearly three times the planned 51,000;
- three mutants survive that no test at the ports can catch (places and reasons in signoff/pending): the test pin
  of one descriptor entry's clock gate held high, which changes only power, a first-slot bit of the CPL VC1
  descriptor FIFO, which matters only if MPS changed while that queue held descriptors, and the top-byte constant
  of `TLP_OUT_COUNT`, which only a run of 16,777,216 TLPs reaches (about 220 s against 40 s for all bench runs);
- the static drop is judged with each rail's supply taken on its 18 pin shapes on M9, not on the die's bumps,
  which the integration has not given;
- the ECO stage's extraction leaves 1,645 drivers without parasitics on the third pass's route, not yet looked
  at;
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
| `make signoff` | the layout to GDS, then `signoff run signoff/pfb.toml` with every check in both modes and the own scripts, each to a verdict (`RECORD=1` renews runs/signoff.csv; `ROUTE_ITERATIONS=1` caps the route as in the third pass, about 4.6 hours at 8 threads in all) |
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
1f4ccef passed in 15.6 minutes (4 passed, 0 failed), with the flow through global placement, the floorplan rules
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
