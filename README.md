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
(runs/flush_test.rst). On this RTL, with the bench of d529a5e, the sign-off's function checks pass (bench 12 of
12, lines 99.79%, branches 99.44%, mutants 28 of 30 and 17 of 20), and synthesis gives 128,345 cells.

No finished layout carries these mends. The last layout taken through a whole `make signoff` is the third pass
(runs/third_pass.rst, a clean checkout of 7b79f1b, route capped at two router iterations); its RTL has none of
the mends DR-44 to DR-54, and the committed views and runs/signoff.csv are of it or of earlier runs.

This RTL's layout is run L (runs/run_l.rst): the stages of b20a181, whose parasitic estimates are calibrated to run
K's routed extraction (runs/estimates.rst), and an ECO stage whose rounds repair the routed parasitics and route
the whole block again. After its third round (`make eco` at 9334697) the route holds one router marker (an M4
spacing between net13615 and VSS), and the sign-off's parasitics, slack and electrical checks on its final database
read setup 9.2 ps short at SS in `func` (4 of 51,561 endpoints, -11.9 ps in all), every hold item met (+5.3 ps at
worst) and every electrical item met; routing, DRC, LVS, the port register window, IR drop, power and the idle
ratio, equivalence and the netlist bench were not run on it. `make close` now follows that round without routing
the block again: the nets at the router's markers are routed again with every other wire kept, and cells on setup
paths swap from RVT to LVT, which moves no cell and no wire; `make final` reads its result. It has not yet run on
run L's route.

Run L's build was lost with the machine that held it, so none of the databases above exists today. `make route`
at 7caeaa5 rebuilt it from the committed files on a new machine of the same kind (runs/run_l.rst): every stage
through the global route repeated run L's figures exactly (128,345 synthesized cells, +0.8 ps placed, -4.0 ps
after the tree, -5.6 ps after the global route's repair), but the router at the same 12 threads did not (77,525
markers after its first iteration against run L's 77,825), so the route and the ECO rounds after it are new and
their figures are not yet known. The rebuilt route had not ended when this commit was
made: after 3 h 35 min of routing, at its twelfth iteration, it held 143 markers (run L: 152 after as many), and it
was stopped with the session that ran it; that build is gone with its machine.

Earlier layouts, each of an earlier RTL, and what each decided are in runs/runs.rst and the run records; the
picture above is run K's route (runs/run_k.rst).

Each target is given with the latest run that measured it, and a routed figure comes from a run on an earlier RTL
where no later one exists. The sign-off's routed figures are run B's, read on its final database without the ECO
stage.

| Target (specification) | Required | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| FDI throughput, sustained workload | 54.4 GB/s | 54.42 GB/s (TLP 44.01 GB/s) | bench, workload run | 746efa2 |
| Latency, first TLP beat west to first beat on FDI | 11 cycles or fewer | 9 cycles | bench, latency run | 746efa2 |
| Every bench run passes | 12 of 12 | 12 of 12, with the start rule, the stall start rule, the flit rule, the unit gates' assertions and the flush read at the ports (runs/flush_test.rst) | signoff --only lock,design,bench,coverage,mutants | d529a5e |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20, one control mutant proved equivalent (survivors 11, 25, 91, 105, 108; 25 killed by `make test-count-wrap` outside the check) | signoff --only lock,design,bench,coverage,mutants | d529a5e |
| RTL coverage of the bench runs (lines, branches) | 90%, 90% | 99.79%, 99.44% | signoff --only lock,design,bench,coverage,mutants | d529a5e |
| Bench runs on the synthesized and final netlists | 24 of 24 | 24 of 24 | third pass sign-off | 7b79f1b (clean checkout) |
| Final netlist equal to the synthesized one | proved | proved (scan_en 0) on the third pass; placed netlist equal to synthesis and RTL in run K | third pass sign-off; signoff --only design,equiv,rtl -D stage=5_place | 7b79f1b (clean checkout); c0f43f2 |
| Setup at SS, `func`, after placement | met | +0.8 ps in run L (scaled estimates); +3.3 ps in run K; +1.4 ps in run G; -0.0 ps with the repair-buffer chains cut back (trial at 7 threads); +2.9 ps in run F | 5_place, run L; 5_place, run K; 5_place, run G; chain trial; run F | 53cb459; c0f43f2; b891f4a; 9434429 (the trial's change on c72c635); c72c635 |
| Setup at SS, `func`, after the clock tree | met | -4.0 ps (TNS -26.8 ps) in run L (scaled estimates); -0.4 ps (TNS -0.5 ps) in run K; -0.7 ps (TNS -1.1 ps) in run J; -67.5 ps (TNS -8.51 ns) in run H; -79.4 ps (TNS -12.70 ns) in run G; -20.5 ps (TNS -0.19 ns) in run F | 6_cts, run L; 6_cts, run K; 6_cts, run J; run H; run G; run F | 53cb459; c0f43f2; 8e5c5f5 (RTL 60c1cd4); 7b11157; b891f4a; c72c635 |
| Setup at SS, `func`, after global route | within 5% of the period | -5.6 ps (TNS -11.1 ps) after the stage's repair in run L on the scaled estimates (-140.9 ps before it); -3.2 ps (TNS -7.0 ps) after the stage's repair in run K (-89.2 ps before it); -0.4 ps (TNS -0.5 ps) after the stage's repair in run J (-129.2 ps before it); -89.5 ps in run H; -86.0 ps (TNS -1.94 ns) after the stage's two repair rounds in run G (-149.3 ps, TNS -77.1 ns before them), 7.3% of the period; -40.0 ps (TNS -0.83 ns) in run C | 7_grt, run L; 7_grt, run K; 7_grt, run J; run H; run G; run C | 53cb459; c0f43f2; 8e5c5f5 (RTL 60c1cd4); 7b11157; b891f4a; 9ca2fb4 |
| Setup and hold on the routed parasitics (the flow's extraction and report), after the ECO stage | met | setup -9.2 ps at SS (4 endpoints, TNS -11.9 ps), hold +12.0 ps at SS and +5.3 ps at FF after run L's third round (one router marker); setup -41.6 ps at SS (31 endpoints, TNS -0.149 ns), hold +8.2 ps at SS and -3.4 ps at FF (2 endpoints) after its second round on the whole block; setup -55.3 ps at SS (92 endpoints, TNS -0.95 ns), hold +4.5 ps at SS and -24.3 ps at FF after the first round of run L's ECO stage, and -55.1 ps, +5.9 ps and -1.9 ps after its second round's route (526 router markers); -35.5 ps, -108.2 ps and -85.3 ps on run L's route before the stage; setup -74.7 ps at SS (603 endpoints, TNS -14.3 ns), hold -3.2 ps at SS and -11.4 ps at FF after the first round of run K; -78.1 ps, -75.3 ps and -105.4 ps on its route before the stage | 9_eco3 (9_eco3_after), run L; 9_eco2 (9_eco2_after), run L; 9_eco, 9_eco2 and 8_route (9_eco_before), run L; 9_eco, run K | 9334697 (RTL 53cb459); 9334697 (RTL 53cb459); 093f456 (RTL 53cb459); 78942a2 (RTL 53cb459); 05dce2c (RTL c0f43f2) |
| Hold at the 5,280 memory inputs (DR-12) | met | +135.8 ps at SS and +35.3 ps at FF after the tree in run L; +114.7 ps at SS and +31.4 ps at FF after the tree in run K; +119.9 ps at SS and +40.8 ps at FF after the tree in run J, no hold cell on a memory input; +109.3 ps and +17.9 ps in run G | 6_cts, run L; 6_cts, run K; 6_cts, run J; run G | 53cb459; c0f43f2; 8e5c5f5 (RTL 60c1cd4); b891f4a |
| Memory clock lead on the registers at FF (DR-12) | at least 60 ps | 71.5 to 99.1 ps after the tree in run L; 71.9 to 98.8 ps after the tree in run K; 83.6 to 98.7 ps after the tree in run J (window 70 to 100 ps); 70.3 to 114.5 ps in run G; 77.5 to 126.0 ps in run F | 6_cts, run L; 6_cts, run K; 6_cts, run J; run G; run F | 53cb459; c0f43f2; 8e5c5f5 (RTL 60c1cd4); b891f4a; c72c635 |
| Port registers within 58.8 ps of the `clk` mean, placement estimates | every register | 0 over at SS (-29.2 to +28.7 ps) and at FF after the tree in run L; 0 over at SS (-27.2 to +28.3 ps) and at FF after the tree in run K; 0 over at SS (-23.8 to +29.9 ps) and 0 at FF after the tree in run J; 272 over at SS (479 before the port step; copies of the ingress input gate whose enables spare -28.8 to +25.8 ps), 0 at FF after the tree in run G; 68 and 0 in run F; 0 and 0 in run D | 6_cts, run L; 6_cts, run K; 6_cts, run J; run G; run F; run D | 53cb459; c0f43f2; 8e5c5f5 (RTL 60c1cd4); b891f4a; c72c635; e2626ba |
| Standard cells (planned size) | about 51,000 placed | missed: 146,371 placed and 157,767 after the clock tree in run L; 138,137 and 150,290 in run K; 131,859 placed and 145,326 after the clock tree in run G; 138,213 and 152,395 in run F; 146,308 routed (third pass) | 5_place, 6_cts, run L; run K; run G; run F; 10_final | 53cb459; c0f43f2; b891f4a; c72c635; 7b79f1b (clean checkout) |
| Synthesized cells | at most 153,000 (1.5 x 102,000) | 128,345 (123,472 on c0f43f2, 117,742 on 335f58e) | 1_synth, run L | 53cb459 |
| Die area (goal) | at most 113,000 um2 | 106,257 um2 (402 by 264.32 um) | floorplan | e2626ba |
| SLVT instances in the netlists and the GDS | 0 | 0 (synthesized, final netlist and GDS) | check_slvt.py | 7b79f1b (clean checkout) |
| Flops behind clock gates (own count) | at least 90% | 97.1% (21,179 of 21,820) on the synthesized netlist with the ingress input register ungated (probe of runs/run_g_route.rst); 99.6% (21,723) before | gated_share.py | 4a5a0f0's synthesis; 5c0498a |
| Global route overflow | 0 | 0 after the tree in run L; 0 after the tree in run K; 0 after the tree in runs J and H; 3 in run G (layer table M2 1, M4 2, M5 1, M6 2; three gcells beside the P VC1 west column); 434 in run F; 2 in run C | 7_grt, run L; 7_grt, run K; 7_grt | 53cb459; c0f43f2; 8e5c5f5 (RTL 60c1cd4); 7b11157; b891f4a; c72c635; 9ca2fb4 |
| Detailed route markers | 0 | 1 after 26 iterations in the whole route of run L's third ECO round (an M4 spacing from net13615 to VSS); 0 after 20 iterations in the whole route of run L's second ECO round, at 47b7700 (its database then lost) and again at 9334697; 1 after 26 iterations in the whole route of run L's first ECO round (an M2 short), and 526 after 26 in its second round's route of the changed nets, stalled from the fourth; 1 after 26 iterations in run L's route (an M3 spacing to VSS); 0 after 14 iterations in run K, and 0 after 10 in the route of its ECO stage's first round; 1 after 25 iterations in run J (a short on M2); 0 after 8 in run H, and 0 after 9 in run H's ECO stage; 174,894 after the first of 25 router iterations in run F (global route overflow 434), stopped in the second; 12 after 25 iterations in run B | 9_eco3, run L; 9_eco2 of 47b7700 and of 9334697, run L; 9_eco and 9_eco2, run L; 8_route, run L; 8_route and 9_eco, run K; 8_route, run J; run H; run F; run B | 9334697 (RTL 53cb459); 47b7700 and 9334697 (RTL 53cb459); 093f456 (RTL 53cb459); 78942a2 (RTL 53cb459); 05dce2c (RTL c0f43f2); 8e5c5f5 (RTL 60c1cd4); 7b11157 (ECO stage 7c3b07d); c72c635; 7ea58d1 |
| Setup, routed, sign-off (`func`) | met | -120.1 ps at SS (1,467 endpoints, TNS -37.6 ns), `fdi_pl_trdy` into the slice flags, without the per-slice select | signoff --only on run B's final database | 7ea58d1 |
| Hold, routed, sign-off (`func`, `shift`) | met | -137.3 ps at SS, -115.8 ps at TT, -111.1 ps at FF (188, 286 and 793 endpoints), no ECO | signoff --only on run B's final database | 7ea58d1 |
| Port registers within 5% of the cycle of the `clk` mean, routed | every corner | not read on run B (its check had not ended at this commit); 111 of 1,151 over at SS on the third pass | third pass sign-off | 7b79f1b (clean checkout) |
| Slew and capacitance (kit limits) | 320 ps, Liberty's | every electrical item passes in both modes at SS, TT and FF in the sign-off on run L's final database after the third ECO round; 0 pins over 320 ps at SS (283 ps at worst) and at FF (274 ps) by the flow's report there; 0 pins over 320 ps at SS (282 ps at worst) and at FF (273 ps), 0 over capacitance, by the flow's report after run L's second ECO round on the whole block, which splits slow loads on the routed parasitics; 14 pins over 320 ps at SS (350 ps at worst) and 5 at FF, 0 over capacitance after the partial second round, whose slew repair to 260 ps left them; 87 pins over 320 ps at SS (1,172 ps at worst) on run L's route before the ECO stage; 6 pins over 320 ps at SS (398 ps at worst), 0 over capacitance in the flow's report after the first round of run K's ECO stage; 112 pins over 320 ps at SS (1.069 ns at worst, on a constant input), 0 over capacitance, no ECO, in the sign-off on run B | signoff --only parasitics,slack,electrical on 10_final, run L; 9_eco2 of 47b7700, run L; 9_eco2, run L; 8_route, run L (9_eco_before); 9_eco, run K; signoff --only on run B's final database | 9334697 (RTL 53cb459); 47b7700 (RTL 53cb459); 093f456 (RTL 53cb459); 78942a2 (RTL 53cb459); 05dce2c (RTL c0f43f2); 7ea58d1 |
| Static IR drop | 3% per rail | not read on run B (its check had not ended at this commit); 0.93% VDD, 0.83% VSS on the third pass, with each rail's supply on its M9 pin shapes | third pass sign-off | 7b79f1b (clean checkout) |
| Power, standard cells and macros by Liberty | within the limits | pass | signoff --only on run B's final database | 7ea58d1 |
| Idle-to-full-load power, standard cells | at most 15% | 3.0% (1.90 of 63.18 mW; idle clock network 1.75 mW), summed from the power check's instance tables of both windows, since the full window's report had not been written at this commit; 17.5% on the third pass | power_ratio.py on the full and idle power runs of run B's final database | 7ea58d1 |
| Scan shift through the 16 chains of the final netlist | every chain | 16 of 16 | scan_shift.py on 10_final.v | 7b79f1b (clean checkout) |
| Four-state control outputs after reset | known | 16 control output bits known 110 cycles after reset | four_state.py | 5c0498a |
| Utilization of the placed database (floorplan rules) | 40 to 52% | 49.0% on run G's 4_gpl (all 13 floorplan rules pass, as CI runs them); 49.5% on run F's 5_place; on the final database the figure is reported, not judged (52.4% on run B without the ECO stage) | check_floorplan.tcl on run G's 4_gpl; run F's 5_place | b891f4a; c72c635 |
| Routing (sign-off's own check) | clean | not read on run B (its check had not ended at this commit; the router's own count is 12 markers); 4 of 50 items on the third pass | third pass sign-off | 7b79f1b (clean checkout) |
| DRC | clean | clean on 214 of 1,066 windows (3 of 4 items; the fourth was the stale pending row) | signoff --only on run B's final database | 7ea58d1 |
| LVS | clean | clean (7 of 8 items; the eighth was the stale pending row) | signoff --only on run B's final database | 7ea58d1 |

## What is closed and what is open

Closed:
- the specification (doc/plan.rst) with the unit gates, the channel sizes, the gap between banks, the per-slice
  select and the measured cell counts, the interface and integration notes, and the review table
  (doc/design_review.rst) with DR-01 to DR-52;
- Murphi models of the message rules and the pick pipeline, with their findings (doc/model_findings.rst); the
  data-pool reserves, the credits kept through Retrain and the link-error hold were added later and are not in
  the models;
- the full RTL of every unit, with `DESC_DEPTH` 6, resets synchronized on both edges, the second review's fixes,
  each VC's read data merged along its half of the die, one clock gate per unit with early enables, the FDI
  output register's gate with an enable that does not depend on `fdi_pl_trdy`, each FDI slice flag one gate
  from `fdi_pl_trdy`, and the mends of the seven faults seen at the ports of 335f58e (DR-44 to DR-50,
  runs/port_faults.rst); a separate review of the mends found one serious fault (a drain mark kept into the
  next drain), which is mended;
- the self-checking bench with twelve runs, all passing, with the start rule of the switch core, the stall start
  rule and the unit gates' assertions checked in every run, a case for each port fault that fails on 335f58e, and
  the flush read at the ports (`DROP_COUNT`, `ERROR[4]` and the TLPs that never leave FDI) on a change out of
  Active without the stall acknowledge and at the first cycle at Reset, LinkError or Disabled after the
  acknowledge; mutants pass both bars, coverage reaches 99.79% of the lines and 99.44% of the branches, and all
  three run in CI, with the flush test, the FDI FIFO testbench and the counter wrap test;
- the SLVT-free run-time platform, read back by `make check-platform` before synthesis, the constraints for
  `func` and `shift`, and the flow through detailed placement with scan chains stitched by location;
- a full route of the 26 um channel floorplan to 12 router markers, with DRC and LVS clean on its GDS (run B), and
  this RTL's route to 0 router markers, before the ECO stage and again after its first round (run K);
- the memory clock lead of DR-12 at the tree stage (69.3 to 119.5 ps at FF in run D), the 160 ps gap between
  the tree stage's latency estimate and global route (memories off the port's repeater), and the port registers
  within the window after the tree (run D);
- parasitic estimates calibrated to run K's routed extraction (signal wire capacitance at 1.15 times the
  kit's, runs/estimates.rst);
- the stages after placement as scripts: clock tree (unit gates kept whole, copies and register groups, memory
  taps below the root with a lead window, unit gates balanced on their registers, the `aclk` chain, port
  registers moved as far as their enables allow, registers that launch setup misses on earlier taps,
  scan chains in clock order, setup and hold repair), global route with setup repair on its own parasitics
  where it overflows by 50 or less,
  detailed route, an ECO stage that repairs slew, setup and hold on the routed SPEF and routes the whole block
  again, fill and final views, the GDS, and `make signoff` running the whole sign-off and the own scripts;
- the hand-off views (`make views`) with pin openings in the LEF, models checked against flat timing at every port
  (`make check-abstract`, `make check-models`, `make test-views`), committed in views/ from the third pass with
  `[[rebuilt]]` entries; no shift model, because a shift model has no scan arc and the func models' scan arcs
  match the flat shift timing (doc/integration.rst);
- the own checks (SLVT count in netlists, GDS and set-up, share of gated flops, one gate on `fdi_pl_trdy` for each
  slice flag, idle-to-full power ratio, floorplan and scan rules, four-state reset check, scan shift simulation,
  the bench's start rule, the FDI FIFO testbench, the counter wrap test, the abstract's pin access and the models'
  timing, the stream's wire-end split), each seen to fail on a bad input.

Open (each miss with a figure also stands in signoff/pending):
- run L, this RTL's layout, misses setup on its routed parasitics by 9.2 ps at SS (4 endpoints, TNS -11.9 ps)
  after the ECO stage's third round, by the flow's report and the sign-off's slack check alike, and its route ends
  with one router marker (an M4 spacing from net13615 to VSS); hold and every electrical item are met there. The
  closing stages of `make close` (a route of the marker's nets alone, then threshold swaps for setup) are to clear
  both and have not run on it. On run L's placed database (placement estimates) swaps alone raised the worst setup
  slack at SS from +0.8 to +9.7 ps and stopped there, short of a 40 ps goal, so whether they make up 9.2 ps on the
  routed round is open; the fourth round (`CLOSE_IN=9_eco4`) stays for that case. Routing, DRC,
  LVS, the port register window, IR drop, power, equivalence and the netlist bench have not been read on run L, the
  views and a whole `make signoff RECORD=1` have not run on it, and its build has to be made again from the route
  on (runs/run_l.rst); every sign-off figure below is of an earlier RTL;
- the read engine's count of free places rests on the specification's argument and the simulation assertions,
  with no proof, and a count started one place too high (11) passes the bench; the flit rule check's branch at a
  TLP boundary has not been seen to fail; a merged pair whose C1 ends within C2's header length takes one read
  cycle more than its reads (runs/flit_gaps.rst); the report flop `u_fdi_tx.out_taken` started the worst path
  after run K's first ECO round, to an NP VC0 memory's address, and `out_short` now joins it;
- a stream of posted writes that keeps queued NP short of data credits delays the end of a configuration drain
  for as long as it lasts; the NP bits of `tlp_room` take the drain term through a few gates and were the worst
  path before repair on the probe's global route (runs/run_k.rst); `tlp_end_dw` is a port that drives nothing;
- each round of the ECO stage sends the whole block back to the router (about 2 h 10 min at 12 threads in run L,
  1 h 30 min in run K, 1 h 45 min at 8 in run H), since routes of only the changed nets stalled (runs G and L); run H (runs/run_h.rst, RTL 7b11157) is the only earlier layout
  taken through the stage, and it missed setup (-108.0 ps) and hold (-10.8 ps at SS);
- the port registers lie within the window after run K's tree (-27.2 to +28.3 ps at SS, 0 over 58.8 ps) on
  estimates, not yet read on a routed layout; 97.1% of the flops are gated (21,179 of 21,820) and the idle power of
  this gating has not been read;
- run B's routed figures miss setup (-120.1 ps at SS, from `fdi_pl_trdy`, before the per-slice select), hold
  (-137.3 ps at SS, -111.1 ps at FF) and slew (112 pins over 320 ps at SS), all read without the ECO stage; the
  ECO stage was stopped on run B because its 150 ps slew target sent 29,005 nets back to the router;
- the planned size of about 51,000 placed cells is missed, with 131,859 placed and 145,326 after the clock tree in
  run G and 146,308 routed in the third pass, because synthesis makes 93,625 cells of logic where the specification
  estimated 25,000, and the estimate left out the 512-bit FDI output FIFO and the inverters at the scan flops, whose
  only output is inverting (doc/plan.rst, section Measured cell count);
- global route overflow: 0 in run K; the row stays in signoff/pending until the closing run reads 0;
- the idle-to-full power ratio has been read on run B's route without the ECO stage only (3.0%, summed from the power check's instance tables, not yet by `make check-power`); the hand-off figure comes from the closing run;
- runs/signoff.csv still holds the first pass's figures, so the record check fails until a whole run with
  `RECORD=1` renews it; the committed views are the third pass's and are renewed from the closing run;
- four mutants survive that no test at the ports can catch (places and reasons in signoff/pending): the test pin
  of one descriptor entry's clock gate held high, the ingress unit gate's flag held high and the shaping unit
  gate's reset term inverted, which change only power, and a first-slot bit of the CPL VC1 descriptor FIFO, which
  matters only if MPS changed while that queue held descriptors; a fifth, the top-byte constant of
  `TLP_OUT_COUNT`, is killed at the ports by `make test-count-wrap` but survives the sign-off's mutants check,
  whose bench does not include that run;
- the slice flags of the per-slice select need a reset after power-up to agree with the central flags (the
  earlier copies corrected themselves within a cycle); the shortest path from `fdi_pl_trdy` to a flag is 34.3 ps,
  which the next tree run must watch for hold;
- the FDI output FIFO case that the review found (a pop in the cycle of a write at count 7 or 8) is reached only by
  `make test-fdi-fifo`, not by the top-level bench, so a mutant of that term would survive the bench;
- the unit gates' assertions name their load terms by hand; for the units other than FDI they were not checked
  register by register against the netlist;
- hold repair after the tree adds 4,479 cells in run K and 3,550 in run J (3,554 in run H, 7,738 in run I), 5,550 in run G, 5,931 in run F and 6,073 to 9,112 in runs B to E, against
  4,351 in the third pass; on the chain trial's tree (5,923 cells) a probe of the cells' loads found 3,228 loads
  that are another hold cell, 530 data inputs of ingress registers and 292 scan inputs of descriptor entries, so
  most of them stand in chains; the causes were not examined further;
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
