Runs
====

One row for each run that decided something. Timing is setup at SS in ``func``; hold, overflow and DRC are filled
in once the clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bench on the first integrated RTL
     - d4ab349
     - RTL bench
     -
     -
     -
     -
     -
     -
     - bench_integration
   * - bench after the output-path fixes
     - 7ee4634
     - RTL bench
     -
     -
     -
     -
     -
     -
     - bench_integration
   * - trial synthesis
     - 5125c09
     - 1_synth
     -
     -
     -
     -
     -
     - 44,193 (13,870 cells)
     - trial_synthesis
   * - trial placement
     - 5125c09
     - 5_place
     - -327.3
     - -1,749
     - not run
     - not run
     - not run
     - 49,945
     - trial_placement
   * - trial global route, die 390 by 260 um
     - ba593d7
     - 7_grt (from 5_place)
     - -552.6
     - -2,816
     - not run
     - 69,717
     - not run
     - 49,945
     - trial_groute
   * - global route, die 420 by 280 um
     - 0a7d62b
     - 7_grt (from 5_place)
     - -354.0
     - -1,852
     - not run
     - 30,723
     - not run
     - 49,851
     - trial_groute
   * - trial clock tree and hold repair, die 390 by 260 um
     - b741199
     - 6_cts
     - -846.7
     - -4,530
     - -132 ps left
     - not run
     - not run
     - 52,431
     - trial_cts, trial_paths
   * - placement after the first merge of the timing fixes
     - 5a28224
     - 5_place
     - -77.5
     - -4.5
     - not run
     - not run
     - not run
     - 44,115 (synthesis)
     - place_fixes
   * - the same RTL on the 420 by 280 um die
     - e3d0470
     - 5_place
     - -263.3
     - -487
     - not run
     - stopped
     - not run
     -
     - place_fixes
   * - placement with every fix of this stage
     - 1460488
     - 5_place
     - -106.4
     - -11.2
     - not run
     - not run
     - not run
     - 50,458
     - place_fixes
   * - placement with the pick compare made for every need
     - 7ee0b95
     - 5_place
     - -71.4
     - -0.37
     - not run
     - not run
     - not run
     - 50,757
     - place_fixes
   * - placement with the data credit counters beside the pick
     - 0d6e3f9
     - 5_place
     - -14.9
     - -0.06
     - not run
     - not run
     - not run
     - 50,444
     - place_fixes
   * - coverage of the twelve bench runs
     - b5379b2
     - RTL coverage
     -
     -
     -
     -
     -
     -
     - coverage
   * - start rule of the switch core, probe and bench check
     - 8194599
     - RTL bench
     -
     -
     -
     -
     -
     -
     - start_rule
   * - gate-level simulation of the synthesized and placed netlists
     - b5379b2
     - 4_gpl
     -
     -
     -
     -
     -
     -
     - gatesim_probe
   * - gate-level simulation of the clock-tree netlist, with the net names fixed
     - b5379b2
     - 6_cts
     - -541.8
     - -1,110
     - -36.8 ps at the memory inputs (FF)
     - not run
     - not run
     - 52,846
     - gatesim_probe
   * - trial power windows on the clock-tree database
     - 65e33a2
     - 6_cts
     - -541.8
     - -1,110
     - -36.8 ps left at the memories (FF)
     - not run
     - not run
     - 52,846
     - trial_power
   * - trial global route of the balanced read tree, rebuilt from synthesis
     - b5379b2
     - 5_place, global route without clk
     - -14.9
     - -0.06
     -
     - 71,204
     - not run
     -
     - groute_chain
   * - read data merged along each half from the west
     - 396c02a
     - 5_place, global route without clk
     - +2.2
     - 0
     -
     - 15,402
     - not run
     -
     - groute_chain
   * - same, upper layers' adjustments lowered
     - 396c02a
     - 5_place, global route without clk
     - +2.2
     - 0
     -
     - 1,202
     - not run
     -
     - groute_chain
   * - first full pass, first build
     - f1503b7
     - 6_cts, 7_grt, detailed route stopped (DRT-0255)
     - -432.6 (6_cts), -654.8 (7_grt)
     - -566 (6_cts)
     - +8.8 ps at the memory inputs (FF)
     - 699
     - not reached
     - 52,958
     - first_pass
   * - sign-off on the first build's global route
     - 6b4a6b0
     - 7_grt
     - no verdict
     - no verdict
     - no verdict
     - 699
     - no GDS
     -
     - signoff_groute
   * - registered clock-gate enables
     - 343352e
     - 5_place
     - +0.9
     - 0
     -
     - not run
     - not run
     - 53,029
     - gate_enables
   * - first full pass, second build (memories on the M4 tracks)
     - 982cacf
     - 6_cts, 7_grt, 8_route (two router iterations)
     - -342.0 (6_cts), -413.8 (7_grt)
     - -376 (6_cts)
     - +7.7 ps at the memory inputs (FF)
     - 516
     - 20,390 router markers after two iterations
     -
     - first_pass
   * - synthesis keeps every register of the RTL
     - 21e1464
     - 5_place
     - +1.2
     - 0
     -
     - not run
     - not run
     -
     - rtl_register_pairing
   * - whole sign-off on the routed layout of the first full pass
     - c16078c (build of 982cacf)
     - 10_final
     - -557.2 (sign-off, SS)
     - -984.7 (sign-off, SS)
     - -457.0 ps at SS, -279.2 ps at FF (sign-off)
     - 516
     - DRC 2 of 21 items, 1,393 shorts in LVS
     -
     - signoff_routed
   * - clock tree without latency padding, run x5
     - clock-tree script of x5 on 982cacf's placement
     - 6_cts, 7_grt
     - -631.9 (6_cts), -673.1 (7_grt)
     - -145.6 (6_cts)
     - 6,547 hold cells
     - 613
     - not run
     -
     - cts_structure
   * - clock tree of d3cd200, run x11
     - d3cd200 on 982cacf's placement
     - 6_cts
     - -90.2
     - -0.59
     - +25.5 ps at the memory inputs (FF), 12,687 hold cells
     - not run
     - not run
     -
     - cts_structure
   * - second pass, clean checkout (new synthesis and clock tree)
     - d3cd200
     - 10_final (route capped at two iterations)
     - -47.0 (6_cts), -249.9 (7_grt), -312.9 (sign-off); the flow's +101.1 at 9_eco had no wire parasitics
     - -0.19 (6_cts)
     - 9,921 hold cells; +39.5 ps at the memory inputs (FF)
     - 547
     - 20,633 router markers after two iterations
     -
     - second_pass
   * - scan chains in clock order, run x14
     - clock-tree script after d3cd200 on the second pass's placement
     - 6_cts
     - -47.1
     - -0.18
     - 4,351 hold cells
     - not run
     - not run
     -
     - cts_structure
   * - hand-off views of the second pass
     - 3e69e19 and 331491f on the final database of d3cd200
     - views (LEF, Liberty and SPEF at SS, TT and FF, SDC of both modes)
     - -312.9 (SS SPEF, same as sign-off)
     -
     - -183.9 ps at SS
     -
     -
     -
     - handoff_views
   * - third pass, ``make signoff`` from a clean checkout
     - 7b79f1b
     - 10_final and the whole sign-off (route capped at two iterations)
     - -47.1 (6_cts), -308.4 (7_grt), -415.6 (sign-off)
     - -0.18 (6_cts), -172.7 (sign-off)
     - 4,351 hold cells; sign-off hold -143.2 ps at SS, -147.6 ps at FF
     - 643
     - 19,312 router markers after two iterations; DRC 2 of 23 items
     - 52,783 (54%)
     - third_pass
   * - hand-off views of the third pass
     - 77de1c9 to c3aa83e on the final database of 7b79f1b
     - views; LEF pins reached 1,233 of 1,233 (0 with whole-block obstructions); models within 12.3 ps of the
       flat slack without drivers and derates
     - -76.3 at a port (``fdi_pl_trdy``, sign-off); model 0.7
     -
     -
     -
     -
     -
     - handoff_views
   * - port-register step, every gate split, run y3
     - clock-tree script of c400be2 without the late-enable rule, on the third pass's placement
     - 6_cts
     - -188.1 (FDI gate enables)
     - -9.99
     - 3,527 hold cells; 0 port registers over 58.8 ps
     - not run
     - not run
     -
     - cts_structure
   * - port-register step, late-enable gates kept, run y4
     - c400be2 on the third pass's placement
     - 6_cts
     - -47.2
     - -0.18
     - 4,677 hold cells; 513 port registers over 58.8 ps at SS, 12 at FF
     - not run
     - not run
     -
     - cts_structure
   * - setup repair on global-route parasitics, probe g1
     - 8799a1e's repair on the third pass's 7_grt
     - 7_grt
     - -45.6
     - -0.77
     - -208.9 ps (worst, global-route parasitics)
     - not read
     - not run
     - 52,804 (54%)
     - third_pass
   * - ECO stage with the unannotated drivers looked up
     - 4110705 on the third pass's 8_route
     - 9_eco (no edits)
     - -415.6 (same as sign-off)
     - -172.5
     -
     -
     -
     - 52,783 (54%)
     - eco_extraction
   * - stream with split wire ends, LVS
     - c13346a on the third pass's final database
     - 10_final.gds
     -
     -
     -
     -
     - LVS 6 of 7 items (1,307 shorts), DRC 3 of 23 items (58,345 markers); 0 database shapes missing from the GDS
     -
     - gds_stream
   * - channels 26 um, clock entry in the P-CPL gap, no M6 straps over the memories, run A
     - 0924a69 on the netlist of 7b79f1b
     - 7_grt
     - -188.9
     - -6.29
     - 7,569 hold cells; -158.5 ps (worst, global-route parasitics); 9 port registers over 58.8 ps at SS, 5 at FF
     - 5 (M2 2, M6 3)
     - not run
     -
     - channels
   * - ECO stage on the third pass's 8_route, detailed route left out (``ECO_ROUTE=0``)
     - dfce3f0 on the third pass's 8_route
     - 9_eco, repaired and routed globally
     - -80.1 (from -415.6)
     - -0.29
     - +5.8 ps at SS, +5.0 ps at FF; 2,089 hold buffers
     - not read
     - not run
     - 53,517 (54%)
     - eco_stage
   * - unit clock gates and the registered FDI output enable
     - 406bd96
     - 5_place
     - +0.5
     - 0
     -
     - not run
     - not run
     - 50,887 (52%)
     - clock_gating
   * - clock-tree stage of 3b51758 on the unit gates, probe
     - 406bd96's placement
     - 6_cts
     - -88.3
     - -5.97
     - 7,684 hold cells; +16.5 ps at the memory inputs (FF)
     - not run
     - not run
     -
     - clock_gating
   * - output FIFO entry freed by a pop: function checks and synthesis
     - 5921aee
     - 1_synth
     - not run
     - not run
     - not run
     - not run
     - not run
     - 45,430 (synthesis)
     - clock_gating
   * - unit gates kept whole, insertion delay counted, run B
     - 7ea58d1 with the clock-tree stage of 719c4df
     - 7_grt
     - -100.1
     - -1.70
     - 6,161 hold cells; 0 port registers over 58.8 ps on placement estimates
     - 14 (M4 8, M5 2, M6 3, M7 1)
     - not run
     -
     - unit_gate_tree
   * - per-slice select on ``fdi_pl_trdy``, flags and loads
     - 9ca2fb4
     - 5_place
     - +0.9
     - 0.00
     - not run
     - not run
     - not run
     - 50,990
     - fdi_trdy_select
   * - per-slice select on ``fdi_pl_trdy``, flags only
     - 5c0498a
     - 5_place
     - -0.0
     - -0.00
     - not run
     - not run
     - not run
     - 50,869
     - fdi_trdy_select
   * - ``TLP_OUT_COUNT`` past the wrap of its low 24 bits, and the copy with its top byte held
     - 7065f26
     - RTL test
     -
     -
     -
     -
     -
     -
     - count_wrap
   * - the flush read at the ports on both of its causes, and the two copies of the transmit path that fail it
     - d529a5e
     - RTL test
     -
     -
     -
     -
     -
     -
     - flush_test
   * - run B's full route, 25 router iterations
     - 7ea58d1 with the tree of 719c4df, route stage of caa5c80
     - 8_route
     - -102.3 (routed, before the ECO)
     - -36.40
     - -137.3 ps at SS, -111.1 ps at FF (routed)
     - 14 at global route
     - 12 router markers, 8 at the bank boundary pins
     -
     - full_route
   * - no memory on the clock port's buffers, memory leads 70 to 130 ps, run C
     - 9ca2fb4 with the tree of 656c701
     - 7_grt
     - -40.0
     - -0.83
     - 7,289 hold cells; memory lead 72.0 to 116.8 ps at FF
     - 2 (M4 1, M6 1)
     - not run
     -
     - clock_root
   * - port step moves part of the way, gap between banks, run D
     - e2626ba
     - 7_grt (repair not ended)
     - -41.2 (6_cts)
     - -2.41 (6_cts)
     - 6,073 hold cells; memory lead 69.3 to 119.5 ps at FF; 0 port registers over 58.8 ps
     - 1,112 (M6 640, M4 384, M2 76)
     - not run
     -
     - clock_root
   * - read-data regions through the tree, run E
     - d608dba
     - 7_grt (repair stopped)
     - -16.2 (6_cts); -436.8 (global route, before repair)
     - -0.15 (6_cts)
     - 9,112 hold cells; memory lead 77.6 to 129.7 ps at FF; 272 port registers over 58.8 ps at SS
     - 339 (M6 178, M4 98, M2 55)
     - not run
     -
     - clock_root
   * - write side held in the channels, pin drivers only, gaps closed (three trials)
     - d608dba with trial floorplans
     - 5_place, global route probe
     -
     -
     -
     - 26,303; 6,968; 840 (run E 120 on the probe)
     - not run
     -
     - clock_root
   * - P channels 30 um, gaps narrowed or kept; P and CPL channels 30 um (three trials)
     - d608dba with trial floorplans; the second kept as c72c635
     - 5_place, global route probe
     -
     -
     -
     - 200; 68 (kept); 276
     - not run
     -
     - clock_root
   * - 30 um P channels through the tree and global route, run F (new machine, empty build)
     - c72c635 with the global route stage of 4c254e7
     - 7_grt (unrepaired above 50 overflow)
     - +2.9 (5_place); -20.5 (6_cts); -282.3 (global route)
     - -0.19 (6_cts); -101.6 (global route)
     - 5,931 hold cells; memory lead 77.5 to 126.0 ps at FF; 68 port registers over 58.8 ps at SS
     - 434 (M2 141, M4 153, M6 134)
     - 174,894 router markers after the first iteration; stopped in the second (146,306 at 60%)
     -
     - clock_root
   * - repair-buffer chains cut back at global placement (trial, 7 threads)
     - 9434429 (the change, on c72c635)
     - 6_cts; its global route stopped for memory before reporting
     - -136.3 (4_gpl); -0.0 (5_place); -20.5 (6_cts)
     - -33.24 (4_gpl); -0.33 (6_cts)
     - 5,923 hold cells; memory lead 77.4 to 125.9 ps at FF; 68 port registers over 58.8 ps at SS
     - 36 on a global route of 5_place (run F 68)
     - not run
     -
     - clock_root
   * - the chain trial's global route after the tree (7 threads)
     - 9434429's flow, global route stage of 4c254e7
     - 7_grt (unrepaired above 50 overflow)
     - -413.9 (global route)
     - -145.3 (global route)
     -
     - 148 (layer table M2 42, M4 53, M6 69, M5 1)
     - not run
     -
     - placement_convergence
   * - placement probes: converging step, read regions as they were, removed, or 6 um bands (4 threads)
     - 012f00c with one change each; the bands kept
     - 5_place, global route probe
     - -293.0, -209.9, -185.7 (4_gpl); +0.1, +0.7, +1.4 (5_place)
     - -39.77, -42.24, -26.14 (4_gpl)
     -
     - not run; 31; 2
     - not run
     -
     - placement_convergence
   * - run G: converging placement and 6 um read bands through the tree and global route (8 threads)
     - b891f4a
     - 7_grt (global route and its setup repair)
     - -185.7 (4_gpl); +1.4 (5_place); -79.4 (6_cts); -149.3 before and -86.0 after the global route repair
     - -26.14 (4_gpl); -12.70 (6_cts); -77.1 before and -1.94 after the global route repair
     - 5,550 hold cells; memory lead 70.3 to 114.5 ps at FF; 272 port registers over 58.8 ps at SS
     - 3 (layer table M2 1, M4 2, M5 1, M6 2)
     - not run
     -
     - placement_convergence
   * - run G built again on a new machine and routed (8 threads)
     - b891f4a's stages, flow files of 1a948c7
     - 8_route (full route)
     - -86.0 (7_grt, as run G); -114.1 on the routed parasitics before the ECO stage
     - -1.94 (7_grt); -37.7 routed
     - -148.1 ps at SS (285 endpoints), -76.6 ps at FF (278), routed
     - 3 (as run G)
     - 0 router markers after 12 iterations, 1 h 48 min, 40.1 GB
     -
     - run_g_route
   * - run G's ECO stage: tie cells, slew to 260 ps, setup and hold repair, route of the changed nets (8 threads)
     - b891f4a's stages, flow files of 1a948c7
     - 9_eco (route stalled)
     - -77.3 after repair on estimates; -116.4 on the shorted route
     - -1.58 after repair; -15.9 on the shorted route
     - +5.0 ps at SS and FF after repair; +0.7 ps at SS, -2.4 ps at FF (2 endpoints) on the shorted route
     - 3 (as run G)
     - 14,840 router markers, unchanged from the sixth to the 25th iteration
     -
     - run_g_route
   * - ingress header decode with the beat count selected late, block synthesis and STA without wires
     - e2c40ca
     - 1_synth
     - +157.8 (block), +184.9 at ``u_ingress.in_beat[9]``; 7b11157 -18.1 at ``in_beat[9]``
     - 0.00; 7b11157 -0.02
     - not run
     - not run
     - not run
     - 45,564 (synthesis; 7b11157 45,701)
     - ingress_decode
   * - run H: the ingress input register on the ungated tree, through the full route (8 threads)
     - 7b11157
     - 8_route (full route)
     - -89.5 (7_grt); -118.9 on the routed parasitics before the ECO stage
     - -7.25 (7_grt); -24.2 routed
     - -68.6 ps at SS (159 endpoints), -42.6 ps at FF (319), routed
     - 0
     - 0 router markers after 8 iterations, 1 h 40 min, 39.6 GB
     -
     - run_h
   * - run H's ECO stage with the whole block routed again (8 threads)
     - 7b11157's stages, ECO stage of 7c3b07d
     - 9_eco (full route)
     - -137.7 after repair on estimates; -108.0 routed
     - -33.7 after repair; -33.6 routed
     - +5.0 ps after repair; -10.8 ps at SS (6 endpoints), -2.6 ps at FF (5) routed
     - 0
     - 0 router markers after 9 iterations, 1 h 36 min, 39.6 GB
     -
     - run_h
   * - run I: memory lead window 70 to 100 ps at FF and launch registers on earlier taps, without the unit step (8 threads)
     - 8e5c5f5's stages without the unit step, RTL of 60c1cd4
     - 7_grt
     - -15.4 (6_cts); -44.0 (7_grt), -160.6 before its repair
     - -1.00 (6_cts); -9.34 (7_grt)
     - 7,738 hold cells at the tree
     - 0
     - not run
     - 147,803 (7_grt)
     - run_j
   * - run J: unit gates balanced, memory lead window 70 to 100 ps at FF, launch registers on earlier taps
     - 8e5c5f5 (tree at 6 threads, global route at 8, as commands)
     - 7_grt
     - -0.7 (6_cts); -0.4 (7_grt), -129.2 before its repair
     - -0.001 (6_cts); -0.0005 (7_grt)
     - 3,550 hold cells at the tree
     - 0
     - not routed at 7_grt
     - 143,492 (7_grt)
     - run_j
   * - run J routed, and its ECO stage's repair session (8 threads)
     - 8e5c5f5
     - 8_route (full route), 9_eco_placed
     - -82.5 routed before the ECO stage; 0.0 after its repairs on estimates
     - -16.2 routed; 0.0 after repair
     - -120.1 ps at SS (323 endpoints), -79.7 ps at FF (524) routed; +5.1 and +5.0 ps after repair
     - 0
     - 1 router marker (M2 short) after 25 iterations, 2 h 28 min, 39.2 GB
     - 145,446 (9_eco_placed)
     - run_j
   * - port fault mends (DR-44 to DR-50): bench, coverage, mutants, equivalence at placement
     - 746efa2; c0f43f2
     - RTL bench; 5_place
     -
     -
     -
     -
     -
     - 123,472 synthesized
     - port_faults
   * - probe of the mends before the merge fit and the read room (8 threads)
     - 336fdcf
     - 7_grt
     - -27.8 (6_cts); -40.3 (7_grt), -64.6 before its repair
     - -0.20 (6_cts); -0.50 (7_grt)
     - 2,658 hold cells at the tree
     - 0
     - not routed
     - 148,807 (7_grt)
     - run_k
   * - run K: the mends through the tree and global route (8 threads, make)
     - c0f43f2 (stages of 8e5c5f5)
     - 7_grt
     - +3.3 (5_place); -0.4 (6_cts); -3.2 (7_grt), -89.2 before its repair
     - -0.0005 (6_cts); -0.007 (7_grt)
     - 4,479 hold cells at the tree
     - 0
     - not routed
     - 150,312 (7_grt)
     - run_k
   * - run K routed, and its ECO stage (make, router at 12 threads)
     - 05dce2c (RTL c0f43f2, stages of 8e5c5f5)
     - 8_route; 9_eco; 9_eco2_placed
     - -78.1 routed before the ECO stage; -32.5 after its repairs on estimates; -74.7 after the first round's route
     - -20.6 routed; -0.24 after repair; -14.3 after the first round's route
     - -75.3 ps at SS, -105.4 ps at FF routed; -3.2 and -11.4 ps after the first round's route
     - 0
     - 0 router markers after 14 iterations (1 h 32 min, 42.6 GB); 0 after 10 in the first round's route
     - 152,098 cells (9_eco)
     - run_k
   * - global route stage with the scaled estimates on run K's tree (trial, 8 threads)
     - b20a181 (on run K's 6_cts)
     - 7_grt
     - -241.4 before its repair; -30.3 after
     - -0.53
     -
     - 1
     - not routed
     - 150,360 (7_grt)
     - estimates
   * - run L: count of free places and merged-pair cut, scaled estimates (8 threads, make)
     - 53cb459 (stages of b20a181)
     - 7_grt
     - +0.8 (5_place); -4.0 (6_cts); -5.6 (7_grt), -140.9 before its repair
     - -0.027 (6_cts); -0.011 (7_grt)
     - 3,117 hold cells at the tree
     - 0
     - not routed
     - 157,842 (7_grt)
     - run_l
   * - run L routed (make, router at 12 threads), ECO stage's repair session
     - f7bf53a (RTL 53cb459, stages of b20a181)
     - 8_route; 9_eco_placed
     - -35.5 routed before the ECO stage
     - -1.86 routed
     - -108.2 ps at SS, -85.3 ps at FF routed
     - 0
     - 1 router marker after 26 iterations (2 h 3 min, 43.0 GB)
     - 157,842 cells (8_route)
     - run_l
   * - run L's ECO stage, both rounds, and the final stage (make, router at 12 threads)
     - 093f456 (RTL 53cb459, stages of b20a181)
     - 9_eco; 9_eco2; 10_final
     - -55.3 after the first round's whole route (-13.0 on its repair's estimates); -55.1 after the second round's route
     - -0.95 after either route
     - +4.5 ps at SS, -24.3 ps at FF after the first round's route; +5.9 and -1.9 ps after the second's
     - 0
     - 1 router marker after 26 iterations in the first round (2 h 18 min, 42.2 GB); 526 after 26 in the second round's route of its changed nets, stalled from the fourth iteration
     - 159,791 cells (9_eco2)
     - run_l
   * - run L's second ECO round again, on the whole block, with setup repair and the slow-load split (make, router at 12 threads)
     - 47b7700 (RTL 53cb459, stages of b20a181); routed again at 9334697 with the same markers and figures
     - 9_eco2 routed; the first route's database lost before the final stage, the second's kept
     - -41.6 on its route's extraction (+1.8 on its repair's estimates)
     - -0.149
     - +8.2 ps at SS, -3.4 ps at FF (2 endpoints)
     - 0
     - 0 router markers after 20 iterations (2 h 8 min, 43.6 GB; 2 h 7 min, 44.2 GB again)
     - 160,808 cells (9_eco2_placed)
     - run_l
   * - run L's third ECO round on the whole block, and the final stage (make eco and make final, router at 12 threads)
     - 9334697 (RTL 53cb459, stages of b20a181)
     - 9_eco3; 10_final
     - -9.2 on its route's extraction (+5.5 on its repair's estimates)
     - -0.012
     - +12.0 ps at SS, +5.3 ps at FF
     - 0
     - 1 router marker after 26 iterations (2 h 8 min, 44.4 GB), an M4 spacing to VSS
     - 161,004 cells (9_eco3_placed)
     - run_l
   * - run L's fourth ECO round, sizing first on the routed parasitics: repair session only (make, 8 threads)
     - fb38b97 (RTL 53cb459, stages of b20a181)
     - 9_eco4_placed
     - +10.6 on its repair's estimates (+6.9 after sizing on the routed SPEF); not routed
     - 0.0 on estimates
     - +12.0 ps at SS, +10.0 ps at FF on estimates
     - 0
     - not routed
     - 161,069 cells (9_eco4_placed)
     - run_l
   * - run L's stages rebuilt from the committed files on a new machine (make route, 8 threads, router at 12)
     - 7caeaa5 (RTL 53cb459, stages of b20a181)
     - 7_grt; the route stopped at its twelfth iteration (143 markers after the eleventh)
     - -5.6 at 7_grt (the same as run L through the global route)
     - -0.011 at 7_grt
     -
     - 0
     - route not ended
     - 157,842 cells (7_grt)
     - run_l
   * - run M: this RTL laid out again from the committed files, the ECO stage's first round on the routed parasitics (make route and make final, 8 threads, router at 12)
     - 0cfbe73 (RTL 53cb459, stages of b20a181)
     - 9_eco (the ECO stage's first round, routed)
     - +0.8 at 5_place, -4.0 at 6_cts, -5.6 at 7_grt (as run L); -44.5 on the route's extraction; +10.6 on the ECO repair's estimates; -104.8 on the ECO route's extraction (6 endpoints)
     - -1.73 on the route's extraction
     - -106.7 ps at SS, -83.1 ps at FF on the route; -7.7 ps at SS, -19.0 ps at FF after the ECO route
     - 0
     - 4 router markers after 26 iterations of the route (1 h 54 min, 42.8 GB), 1 after 26 of the ECO route (2 h 8 min, 43.5 GB)
     - 160,829 cells (9_eco_placed)
     - run_m
