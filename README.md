# Esashi-PFB

Esashi-PFB is the PCIe flit-mode transmit bridge of a chiplet I/O die. It takes TLPs from the switch core on a
512-bit valid/ready stream, sorts them into six SRAM queues (posted, non-posted and completion, in two virtual
channels), picks the next TLP under PCIe ordering rules and flit-mode credits, splits and merges completions, and
packs the TLPs into 256-byte flits that leave on a UCIe FDI at 64 bytes a cycle. The block is one flat level, `pfb`,
on ASAP7 with RVT and LVT cells only (no SLVT), at 850 MHz, with 20 `fakeram7_64x256` macros.

![routed layout of run J](runs/img/run_j_route.png)

The picture is run J's routed database (runs/run_j.rst): commit 8e5c5f5's stages on 60c1cd4's RTL, routed by make
at 8 threads to one router marker after 25 iterations. Queue macros are framed, NP pairs stand at the west corners, P and CPL blocks in the
middle of each half, and the east region holds the scheduler, packer and FDI output. Cells are coloured by unit,
the ingress cells (magenta) fill their region at the west end of the spine, and grey cells are the register
block and the cells that carry no unit name (buffers, tree and repair cells).

## Status

Not signed off. The last whole sign-off run is the third pass, `make signoff` from a clean checkout of commit
7b79f1b (runs/third_pass.rst), with the route capped at two router iterations. Since then each of its findings has
been taken to its cause (DR-29 to DR-40 of doc/design_review.rst), and run B, on the 26 um channels and the unit
gates, has been routed to its end and read by the sign-off's layout and timing checks (runs/full_route.rst). Run H
(runs/run_h.rst) is commit 7b11157's design and stages built by make at 8 threads: the first global route of this
floorplan without overflow, and a full route to no router marker after eight iterations. Its ECO stage is that of
7c3b07d, which removes every signal wire after the repairs and routes the whole block again on the guides,
because run G's route of only the changed nets (runs/run_g_route.rst) stalled at 14,840 markers. That route converged to no marker after nine iterations in 1 h 36 min, so run H
has the first legal layout after repair: setup -108.0 ps, hold -10.8 ps at SS and -2.6 ps at FF, 16 pins over
the kit's slew limit; the final stage and the sign-off were not run on it.
Run J (runs/run_j.rst) takes this commit's RTL, with the late beat count select of the ingress decode (DR-42),
through commit 8e5c5f5's clock tree, which balances each unit gate on its registers, narrows the memory lead
window to 70 to 100 ps at FF and puts the registers that launch setup misses on earlier taps (DR-43): register
skew 140.7 ps at SS after the tree (run H 245.5 ps), global route overflow 0 and -0.4 ps of setup (run H
-89.5 ps). Its full route ends with one router marker after 25 iterations, and the ECO stage's repairs reach
0.0 ps of setup and +5.0 ps of hold on estimates; the ECO stage's route, the final stage and the sign-off have
not been run on it (figures below).

- Run J (runs/run_j.rst; synthesis to placement and the route by make at 8 threads, the tree at 6 threads and
  the global route at 8 as commands): 6_cts -0.7 ps (TNS -1.1 ps) with 3,550 hold cells, port registers -23.8 to
  +29.9 ps off the `clk` register mean at SS, memory lead 83.6 to 98.7 ps at FF; global route overflow 0 and
  -0.4 ps (TNS -0.5 ps) after its repair (-129.2 ps before). On the routed parasitics, before the ECO stage,
  setup reads -82.5 ps at SS (590 endpoints; run H -118.9 ps), from the packer's fill selects through BUFx2
  repeaters into the FDI output registers, hold -120.1 ps at SS and -79.7 ps at FF, and 94 pins exceed 320 ps
  of slew; the ECO stage's repairs (293 resized cells, 366 hold buffers, 55 slew buffers) read 0.0 ps of setup,
  +5.1 ps of hold at SS and +5.0 ps at FF and 14 pins over 320 ps on estimates for the changed nets; its route
  session was not started. The route took 25 iterations in 2 h 28 min at
  39.2 GB (65,627 markers after the first, 1,997 after the fourth, 1 after the nineteenth to the last: a short
  on M2 at x 310.3, y 127.1 um, where the last few hundred had gathered); 2,217,328 um of wire, 1,917,250 vias,
  antenna check 0. Run I, with the window and the launch step but without the unit step, reads -44.0 ps at
  global route with 7,738 hold cells and a register skew of 316 ps at SS.

- Run H (runs/run_h.rst, 7b11157's stages at 8 threads, ECO stage of 7c3b07d): global route overflow 0 and
  -89.5 ps (TNS -7.25 ns) after its repair; the full route ends with 0 markers after 8 iterations in 1 h 48 min
  at 39.6 GB. On the routed parasitics setup reads -118.9 ps at SS (914 endpoints), hold -68.6 ps at SS and
  -42.6 ps at FF (run G: -148.1 and -76.6 ps), and 70 pins exceed the kit's 320 ps of slew. All twenty worst
  paths start at `u_read_engine.room`, whose clock arrives near the late end of the tree (797 ps at SS, against
  a register mean of 701 ps and memories at 474 to 550 ps), and cross the die to the NP VC1 and CPL VC1 memories
  and gate enables. The repairs (418 hold buffers, 39 resized cells) reach +5.0 ps of hold and -137.7 ps of setup
  on estimates for the changed nets. The whole route after them converges to 0 markers after 9 iterations (1 h
  36 min, 39.6 GB) and reads -108.0 ps of setup at SS (1,208 endpoints, still from `room`), hold -10.8 ps at SS
  (6 endpoints) and -2.6 ps at FF (5), and 16 pins over 320 ps of slew.
- Run G routed (runs/run_g_route.rst, b891f4a's stages at 8 threads): the full route ends with 0 markers after
  12 router iterations (63,559 after the first, 1,047 after the fourth) in 1 h 48 min at 40.1 GB. On the routed
  parasitics, before the ECO stage, setup reads -114.1 ps at SS (1,491 endpoints), hold -148.1 ps at SS and
  -76.6 ps at FF, and 100 pins exceed the kit's 320 ps of slew at SS. The ECO stage's repairs
  (38 tie cells, 60 slew buffers, 587 resized cells, 627 hold buffers) read -77.3 ps of setup at SS (101
  endpoints, from `tlp_data` through the ingress header decode and from `fdi_pl_trdy`) and +5.0 ps of hold at SS
  and FF before the changed nets are routed again. That route stalls: 43,586 markers after its first iteration,
  14,840 after the sixth, and the nineteen that follow take up none of them in no time at all. The stage saved
  the layout so (setup -116.4 ps at SS on its shorted parasitics, hold +0.7 ps at SS and -2.4 ps at FF).
- Run G (runs/placement_convergence.rst): global placement had diverged at the placer's default step and gone
  back to a snapshot whose overflow was 0.55 against the 0.10 target, and the read-data regions, which spanned
  each channel, kept the channel's other cells in two strips on the memory pin edges: legalization packed them
  at 80 to 120% density there, and that is where runs E and F and the chain trial overflowed. With a smaller step
  (`-max_phi_coef` 1.02, about 1,100 iterations) and 6 um bands, a global route of the placement overflows by 2
  (36 before) and the one after the tree by 3 (M2 1, M4 2, M5 1, M6 2). Placement -185.7 ps at 4_gpl and +1.4 ps
  at 5_place; after the tree -79.4 ps (TNS -12.7 ns), 5,550 hold cells, memory leads 70.3 to 114.5 ps at FF, and
  272 port registers over the 58.8 ps window at SS behind copies of the ingress input gate; setup on global-route
  parasitics -149.3 ps (TNS -77.1 ns) before the stage's repair and -86.0 ps (TNS -1.94 ns) after its two rounds
  (stage 3,801 s), whose worst paths end at the ingress (`room`, `in_beat`).

- Run F (runs/clock_root.rst): placement repeats exactly on a new machine at 8 threads (5_place +2.9 ps); the
  tree stage ends at -20.5 ps (TNS -0.19 ns) with 5,931 hold cells, memory leads 77.5 to 126.0 ps at FF, and 68
  port registers over the 58.8 ps window at SS behind copies of the ingress input gate whose enables cannot spare
  a move. Global route overflows by 434 (M2 141, M4 153, M6 134), in the CPL VC1 channel beside its west column's
  pin edge (194), in the P VC1 block (about 100) and in the P VC0 channel (72), and reads -282.3 ps before repair.
  The stage's repair, which had not made a step on runs D and E either, sat in the incremental router's
  congestion iterations, which `global_route` resets to 50 at each call; the stage now repairs only at an overflow
  of 50 or less and otherwise leaves setup to the ECO stage. The crowded channels hold chains of repair buffers
  on long nets that pass through them: 2,633 wire buffers in the P VC1 channel, 1,426 of them on P VC1's write
  data at 4.4 a net and 25 to 45 ps of slew against the 150 ps limit. Its detailed route took 76 minutes for the
  first iteration and left 174,894 markers, mostly end-of-line keep-out and shorts on M2 to M4; the overflow has
  to come down before a route can end.
- Wire-buffer chains (runs/clock_root.rst): repair_design buffers a weak driver's long net at the driver's own
  spacing and puts the same chains back when they are removed, so global placement now cuts each chain of
  single-load wire buffers back to its first buffer and repairs again (9434429). On the same floorplan: 7,424
  buffers removed and 523 put back, 4_gpl -136.3 ps against -148.9 ps, 131,314 cells placed against 138,213,
  and 36 overflow on a global route of the placement against 68; after the tree -20.5 ps with 145,554 cells.
- Run E and three floorplan trials (runs/clock_root.rst): with the read-data regions the tree stage ends at
  -16.2 ps (TNS -0.15 ns), memory leads 77.6 to 129.7 ps at FF, 9,112 hold buffers, and 272 port registers over
  the 58.8 ps window at SS behind copies of the ingress input gate whose enables cannot spare a move. Global route
  overflows by 339 in the gcells just inside the P memory columns' pin edges on M6 and M4: a fifth of P VC0's
  write data is driven from the gap west of the block and crosses the west column on M6. Holding the write-side
  gates in the channels (26,303 and 6,968 on a global route of the placed database) and closing the gaps to the
  placer (840) all did worse than run E's 120 on the same probe, and none is kept: the P channels, not the gaps,
  are the limit. Before its repair the global route reads -436.8 ps (a register clock in the P VC1 channel at
  least 110 ps later than the tree's estimate, and long write-data wires), and the repair made no step in 35
  minutes. The tree stage's port step no longer stops on a register below a unit gate (6e3fb10).
- Full route (runs/full_route.rst, run B on 7ea58d1): 25 router iterations in 2 h 21 min at 8 threads and 40.3 GB,
  from 68,376 markers after the first to 1,553 after the fourth and 12 at the end. Eight of the twelve sat at the
  lowest read-data pin of each upper P and CPL bank, which stood flush on the lower bank; the banks now stand
  2.16 um apart and the die is 402 by 264.32 um (106,257 um2, within the goal of 113,000 um2). Read by
  `signoff run --only` on the final database without the ECO stage: DRC and LVS clean (each fails only on its
  pending row, which is now removed), power, parasitics and corners pass, setup -120.1 ps at SS from
  `fdi_pl_trdy` into the FDI slice flags, hold -137.3 ps at SS and -111.1 ps at FF, and 112 pins over the kit's
  320 ps of slew at SS.
- ECO stage (runs/eco_stage.rst, runs/full_route.rst): on run B's route it repaired slew to the earlier stages'
  150 ps, rebuffered 3,691 nets and sent 29,005 nets back to the router, whose first pass then took as long as the
  route's, so it was stopped. It now repairs slew to 260 ps (6afaafe), not yet run.
- RTL (runs/fdi_trdy_select.rst): each FDI output slice's present and empty flags take `fdi_pl_trdy` through one
  AO21 or AOI21 from values computed from flops, where before the port reached them through the output stage's
  central logic 390 um away; synthesis maps those gates in a run of their own and stops if it cannot find them,
  and `make check-late-select` reads the netlist for one gate on every flag (32 of 32). The change is proved equal
  to the previous RTL at the unit's outputs and registers, and a separate review found no function error. Bench
  12 of 12, coverage 99.63% and 99.09%, mutants 28 of 30 and 18 of 20.
- RTL (runs/ingress_decode.rst): the ingress header decode forms the three possible beat counts beside the carry
  of the low DWs, and that carry and the payload bit select one just ahead of the input register, because the
  `tlp_` pins arrive 530 ps into the cycle. In the block's synthesis without wires the worst decode path goes from
  15 cells and -18.1 ps to 10 cells and +184.9 ps at SS. The change is proved equal to the previous RTL at the
  unit's outputs and registers and passes the sign-off bench; placement and the tree have not been run on it.
- Clock tree (runs/clock_root.rst): run B's clock arrived 160 ps later on global-route parasitics than the tree
  stage estimated, because four memories hung on the `clk` port's repeater and made its net 420 um long; memories
  now tap the tree below its root, and their leads are held to 70 to 130 ps at FF (72.0 to 116.8 ps in run C,
  69.3 to 119.5 ps in run D, with no delay cell on a memory input). The port step moves a late gate as far as its
  enable allows: 0 port registers over the 58.8 ps window at SS after the tree in run D, against 113 in run C.
  Run C (9ca2fb4) reached global route with overflow 2 and setup -40.0 ps (TNS -0.83 ns).
- Floorplan (runs/channels.rst): the P and CPL channels were widened to 26 um, sized from the 891 to 1,010 nets
  that cross each at its bank boundary against about 1,020 usable tracks at 20 um, and the P channels now to
  30 um (c72c635: a global route of the placed design overflows by 68 against 120 at 26 um, runs/clock_root.rst;
  not yet taken through the tree); `clk`, `rst_n` and `scan_en`
  enter in the gap between the P VC1 and CPL VC1 blocks; the M6 straps stop at the memories. The first loads of
  each queue's read data are held in its block's channel during global placement (runs/clock_root.rst), after
  run D's placer sent NP VC1's and P VC1's across each other's side.
- Unit gates (runs/clock_gating.rst): one gate for each unit, enabled by a registered activity flag a cycle ahead
  of the unit's first load, above the unit's fine gates; 99.6% of the flops are gated (21,723 of 21,820). On run
  B's route the idle window draws 1.90 mW of standard-cell power against 63.18 mW at full load, 3.0% (17.5% on the
  third pass), summed from the power check's instance tables (runs/full_route.rst).
- GDS (runs/gds_stream.rst, runs/full_route.rst): the stream splits wire ends that KLayout's DEF reader would
  join, and now also reads the patches, default-width marks and design vias that a full route writes.
- Counter wrap (runs/count_wrap.rst): `make test-count-wrap` sends 16,777,219 TLPs and reads `TLP_OUT_COUNT` past
  the wrap of its low 24 bits, and fails on a copy with the top byte held, the mutant that the sign-off bench never
  reaches.
- Hand-off views (runs/handoff_views.rst): the LEF opens a channel in front of every pin on M4 and M5, `make
  check-abstract` routes to all 1,233 pins, and `make check-models` compares the models with flat timing at every
  port and corner. The committed views in views/ are the third pass's.

Each target is given with the latest run that measured it. The sign-off's routed figures are run B's, read on
its final database without the ECO stage, which lacks the per-slice select on `fdi_pl_trdy`, the memory taps below
the root and the gap between banks; runs H and J were routed but not read by the sign-off (runs/run_h.rst,
runs/run_j.rst).

| Target (specification) | Required | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| FDI throughput, sustained workload | 54.4 GB/s | 54.42 GB/s (TLP 44.01 GB/s) | bench, workload run | 5c0498a |
| Latency, first TLP beat west to first beat on FDI | 11 cycles or fewer | 9 cycles | bench, latency run | 5c0498a |
| Every bench run passes | 12 of 12 | 12 of 12, with the start rule and the unit gates' assertions | signoff --only lock,design,bench | 5c0498a |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (survivors 10, 23, 91, 107; 23 killed by `make test-count-wrap` outside the check) | signoff --only mutants | 5c0498a |
| RTL coverage of the bench runs (lines, branches) | 90%, 90% | 99.63%, 99.09% | signoff --only coverage | 5c0498a |
| Bench runs on the synthesized and final netlists | 24 of 24 | 24 of 24 | third pass sign-off | 7b79f1b (clean checkout) |
| Final netlist equal to the synthesized one | proved | proved (scan_en 0); placed netlist equal to synthesis and RTL on 5c0498a | third pass sign-off; signoff --only design,equiv,rtl -D stage=5_place | 7b79f1b (clean checkout); 5c0498a |
| Setup at SS, `func`, after placement | met | +1.4 ps in run G; -0.0 ps with the repair-buffer chains cut back (trial at 7 threads); +2.9 ps in run F | 5_place, run G; chain trial; run F | b891f4a; 9434429 (the trial's change on c72c635); c72c635 |
| Setup at SS, `func`, after the clock tree | met | -0.7 ps (TNS -1.1 ps) in run J; -67.5 ps (TNS -8.51 ns) in run H; -79.4 ps (TNS -12.70 ns) in run G; -20.5 ps (TNS -0.19 ns) in run F | 6_cts, run J; run H; run G; run F | 8e5c5f5 (RTL 60c1cd4); 7b11157; b891f4a; c72c635 |
| Setup at SS, `func`, after global route | within 5% of the period | -0.4 ps (TNS -0.5 ps) after the stage's repair in run J (-129.2 ps before it); -89.5 ps in run H; -86.0 ps (TNS -1.94 ns) after the stage's two repair rounds in run G (-149.3 ps, TNS -77.1 ns before them), 7.3% of the period; -40.0 ps (TNS -0.83 ns) in run C | 7_grt, run J; run H; run G; run C | 8e5c5f5 (RTL 60c1cd4); 7b11157; b891f4a; 9ca2fb4 |
| Hold at the 5,280 memory inputs (DR-12) | met | +119.9 ps at SS and +40.8 ps at FF after the tree in run J, no hold cell on a memory input; +109.3 ps and +17.9 ps in run G | 6_cts, run J; run G | 8e5c5f5 (RTL 60c1cd4); b891f4a |
| Memory clock lead on the registers at FF (DR-12) | at least 60 ps | 83.6 to 98.7 ps after the tree in run J (window 70 to 100 ps); 70.3 to 114.5 ps in run G; 77.5 to 126.0 ps in run F | 6_cts, run J; run G; run F | 8e5c5f5 (RTL 60c1cd4); b891f4a; c72c635 |
| Port registers within 58.8 ps of the `clk` mean, placement estimates | every register | 0 over at SS (-23.8 to +29.9 ps) and 0 at FF after the tree in run J; 272 over at SS (479 before the port step; copies of the ingress input gate whose enables spare -28.8 to +25.8 ps), 0 at FF after the tree in run G; 68 and 0 in run F; 0 and 0 in run D | 6_cts, run J; run G; run F; run D | 8e5c5f5 (RTL 60c1cd4); b891f4a; c72c635; e2626ba |
| Standard cells (planned size) | about 51,000 placed | missed: 131,859 placed and 145,326 after the clock tree in run G; 138,213 and 152,395 in run F; 146,308 routed (third pass) | 5_place, 6_cts, run G; run F; 10_final | b891f4a; c72c635; 7b79f1b (clean checkout) |
| Synthesized cells | at most 153,000 (1.5 x 102,000) | 116,255 | 1_synth | 5c0498a |
| Die area (goal) | at most 113,000 um2 | 106,257 um2 (402 by 264.32 um) | floorplan | e2626ba |
| SLVT instances in the netlists and the GDS | 0 | 0 (synthesized, final netlist and GDS) | check_slvt.py | 7b79f1b (clean checkout) |
| Flops behind clock gates (own count) | at least 90% | 97.1% (21,179 of 21,820) on the synthesized netlist with the ingress input register ungated (probe of runs/run_g_route.rst); 99.6% (21,723) before | gated_share.py | 4a5a0f0's synthesis; 5c0498a |
| Global route overflow | 0 | 0 after the tree in runs J and H; 3 in run G (layer table M2 1, M4 2, M5 1, M6 2; three gcells beside the P VC1 west column); 434 in run F; 2 in run C | 7_grt | 8e5c5f5 (RTL 60c1cd4); 7b11157; b891f4a; c72c635; 9ca2fb4 |
| Detailed route markers | 0 | 1 after 25 iterations in run J (a short on M2); 0 after 8 in run H, and 0 after 9 in run H's ECO stage; 174,894 after the first of 25 router iterations in run F (global route overflow 434), stopped in the second; 12 after 25 iterations in run B | 8_route, run J; run H; run F; run B | 8e5c5f5 (RTL 60c1cd4); 7b11157 (ECO stage 7c3b07d); c72c635; 7ea58d1 |
| Setup, routed, sign-off (`func`) | met | -120.1 ps at SS (1,467 endpoints, TNS -37.6 ns), `fdi_pl_trdy` into the slice flags, without the per-slice select | signoff --only on run B's final database | 7ea58d1 |
| Hold, routed, sign-off (`func`, `shift`) | met | -137.3 ps at SS, -115.8 ps at TT, -111.1 ps at FF (188, 286 and 793 endpoints), no ECO | signoff --only on run B's final database | 7ea58d1 |
| Port registers within 5% of the cycle of the `clk` mean, routed | every corner | not read on run B (its check had not ended at this commit); 111 of 1,151 over at SS on the third pass | third pass sign-off | 7b79f1b (clean checkout) |
| Slew and capacitance (kit limits) | 320 ps, Liberty's | 112 pins over 320 ps at SS (1.069 ns at worst, on a constant input), 0 over capacitance, no ECO | signoff --only on run B's final database | 7ea58d1 |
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
  (doc/design_review.rst) with DR-01 to DR-43;
- Murphi models of the message rules and the pick pipeline, with their findings (doc/model_findings.rst); the
  data-pool reserves, the credits kept through Retrain and the link-error hold were added later and are not in
  the models;
- the full RTL of every unit, with `DESC_DEPTH` 6, resets synchronized on both edges, the second review's fixes,
  each VC's read data merged along its half of the die, one clock gate per unit with early enables, the FDI
  output register's gate with an enable that does not depend on `fdi_pl_trdy`, and each FDI slice flag one gate
  from `fdi_pl_trdy`;
- the self-checking bench with twelve runs, all passing, with the start rule of the switch core and the unit
  gates' assertions checked in every run; mutants pass both bars, coverage reaches 99.63% of the lines and 99.09%
  of the branches, and all three run in CI, with the FDI FIFO testbench and the counter wrap test;
- the SLVT-free run-time platform, read back by `make check-platform` before synthesis, the constraints for
  `func` and `shift`, and the flow through detailed placement with scan chains stitched by location;
- a full route of the 26 um channel floorplan to 12 router markers, with DRC and LVS clean on its GDS (run B);
- the memory clock lead of DR-12 at the tree stage (69.3 to 119.5 ps at FF in run D), the 160 ps gap between
  the tree stage's latency estimate and global route (memories off the port's repeater), and the port registers
  within the window after the tree (run D);
- the stages after placement as scripts: clock tree (unit gates kept whole, copies and register groups, memory
  taps below the root with a lead window, unit gates balanced on their registers, the `aclk` chain, port
  registers moved as far as their enables allow, registers that launch setup misses on earlier taps,
  scan chains in clock order, setup and hold repair), global route with setup repair on its own parasitics
  where it overflows by 50 or less,
  detailed route, an ECO stage that repairs slew, setup and hold on the routed SPEF and routes the changed nets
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
- run H's layout after the ECO stage (runs/run_h.rst) is legal but misses setup (-108.0 ps), hold (-10.8 ps at SS)
  and slew (16 pins), and has not been taken through the final stage, the views or a whole `make signoff
  RECORD=1`; each round of the ECO stage costs a whole route (about 1 h 45 min);
- setup on run H's routed parasitics: -118.9 ps at SS before the ECO stage, all twenty worst paths from
  `u_read_engine.room` across the die to the NP VC1 and CPL VC1 memories and gate enables, with the tree's
  registers spread over 245 ps at SS and the memories leading by up to 228 ps at SS; run J's tree (DR-43) cuts
  the spread to 140.7 ps and the lead to 98.7 ps at FF and meets setup at global route (-0.4 ps), but its routed
  parasitics have not been read yet;
- run J's route ends with one router marker (a short on M2 at x 310.3, y 127.1 um) after 25 iterations, where run
  H's ended with none after 8; the ECO stage's route, which routes the whole block again, has to clear it;
- the ECO stage's second round (slew and hold only, only the changed nets' wires removed up to 1,000 nets) has not
  run to its end: a trial on run H's result was stopped in the router's first iteration (38 GB at 4 threads,
  runs/run_j.rst);
- the port registers lie within the window after run J's tree (-23.8 to +29.9 ps at SS, 0 over 58.8 ps) on
  estimates, not yet on a routed layout; 97.1% of the flops are gated (21,179 of 21,820) and the idle power of
  this gating has not been read;
- run B's routed figures miss setup (-120.1 ps at SS, from `fdi_pl_trdy`, before the per-slice select), hold
  (-137.3 ps at SS, -111.1 ps at FF) and slew (112 pins over 320 ps at SS), all read without the ECO stage; the
  ECO stage was stopped on run B because its 150 ps slew target sent 29,005 nets back to the router;
- the planned size of about 51,000 placed cells is missed, with 131,859 placed and 145,326 after the clock tree in
  run G and 146,308 routed in the third pass, because synthesis makes 93,625 cells of logic where the specification
  estimated 25,000, and the estimate left out the 512-bit FDI output FIFO and the inverters at the scan flops, whose
  only output is inverting (doc/plan.rst, section Measured cell count);
- global route overflow: 0 in run H, 3 in run G; the row stays in signoff/pending until the closing run reads 0;
- the idle-to-full power ratio has been read on run B's route without the ECO stage only (3.0%, summed from the power check's instance tables, not yet by `make check-power`); the hand-off figure comes from the closing run;
- runs/signoff.csv still holds the first pass's figures, so the record check fails until a whole run with
  `RECORD=1` renews it; the committed views are the third pass's and are renewed from the closing run;
- three mutants survive that no test at the ports can catch (places and reasons in signoff/pending): the test pin
  of one descriptor entry's clock gate held high and the ingress unit gate's flag held high, which change only
  power, and a first-slot bit of the CPL VC1 descriptor FIFO, which matters only if MPS changed while that queue
  held descriptors; a fourth, the top-byte constant of `TLP_OUT_COUNT`, is killed at the ports by `make
  test-count-wrap` but survives the sign-off's mutants check, whose bench does not include that run;
- the slice flags of the per-slice select need a reset after power-up to agree with the central flags (the
  earlier copies corrected themselves within a cycle); the shortest path from `fdi_pl_trdy` to a flag is 34.3 ps,
  which the next tree run must watch for hold;
- the FDI output FIFO case that the review found (a pop in the cycle of a write at count 7 or 8) is reached only by
  `make test-fdi-fifo`, not by the top-level bench, so a mutant of that term would survive the bench;
- the unit gates' assertions name their load terms by hand; for the units other than FDI they were not checked
  register by register against the netlist;
- hold repair after the tree adds 3,550 cells in run J (3,554 in run H, 7,738 in run I), 5,550 in run G, 5,931 in run F and 6,073 to 9,112 in runs B to E, against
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
| `make route`, `make eco`, `make final` | detailed route (`ROUTE_ITERATIONS` caps the router), extraction of the route in a session of its own, the ECO stage (tie cells, slew, setup and hold repair on the routed SPEF, the hand edits of flow/eco_fixes.tcl and a global route of the changed nets, then in a session of its own the whole block routed again on those guides and extracted; a second round on that route repairs slew and hold only, and up to 1,000 changed nets sends only their wires back to the router), fill and the final database, netlist, DEF and GDS |
| `make views` | hand-off views of the final database under build/pfb/views: LEF abstract, Liberty and SPEF at SS, TT and FF (one session a corner), SDC of `func` and `shift`, and copies of the GDS and netlist; outside CI |
| `make signoff` | the layout to GDS, then `signoff run signoff/pfb.toml` with every check in both modes and the own scripts, each to a verdict (`RECORD=1` renews runs/signoff.csv; `ROUTE_ITERATIONS=1` caps the route as in the third pass, about 4.6 hours at 8 threads in all) |
| `make check-slvt-layout`, `make check-power` | SLVT count in the GDS; the idle-window power run and the idle-to-full ratio |
| `make check-slvt`, `make check-gating`, `make check-late-select`, `make check-floorplan` | own checks on the synthesized and placed design: SLVT count, gated share, one gate on `fdi_pl_trdy` before each FDI slice flag, floorplan rules (`JUDGED=10_final UTILIZATION=report` for the final one, whose utilization is printed and not judged) |
| `make four-state`, `make scan-sim` | four-state reset check of the RTL in Icarus, and scan shift simulation of the placed netlist |
| `make test-checks`, `make test-own` | each own check and each stop of the flow seen to fail on a bad input |
| `make early` | `signoff run signoff/pfb.toml --early` on the placed database |
| `make model` | the Murphi models (needs the Debian package rumur, `make -C model tools`), outside CI |
| `make picture` | the layout picture of a stage (`PICTURE=7_grt` adds the overflow) |
| `make check-platform` | the SLVT check of the run-time set-up (also run by `make platform`) |
| `make test-bench`, `make test-fdi-fifo`, `make test-count-wrap` | the bench's start rule seen to fail on a stimulus that breaks it; the FDI output FIFO testbench, and its failure on the RTL without the popped-entry load; 16,777,219 TLPs through the block and `TLP_OUT_COUNT` read past the wrap of its low 24 bits, and the failure of a copy with the top byte held |
| `make check-abstract`, `make check-models`, `make test-views`, `make check-slvt-views`, `make commit-views` | pin access of the LEF abstract, the Liberty models against flat timing, both seen to fail on bad views, SLVT in the views, and the copy of the built views into views/ |
| `make cell-count` | cell counts by kind, origin and unit of the netlist and the placed, clock-tree and final databases |

`signoff run signoff/pfb.toml --only lock,design,bench` runs the bench alone (about 40 s with its build). The tools
are those installed on the machine (OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, the ASAP7 platform
of the flow scripts); .ci/run installs nothing else. A run of .ci/run from a clean checkout of commit
ccf7d84 passed in about 40 minutes beside the global route of run F (7 passed, 0 failed), with the flow through global placement, the floorplan
rules, the early sign-off and the own checks' bad inputs on the serial path, the bench's start rule, the FDI FIFO
testbench and the counter wrap test after them, and the bench, coverage and mutants beside them.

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
