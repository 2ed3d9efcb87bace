Esashi-PFB design review
========================

Each row is a fault of the plan, shown by working a concrete case through it.
DR-01 to DR-22 come from the first review of the plan, DR-23 to DR-28 from a
second one, DR-29 to DR-40 from a review of the scripts and run records of
the third pass, DR-41 from run G's clock tree, DR-42 from its ECO stage, DR-43
from run H's routed layout, DR-44 to DR-50 from faults seen at the ports of
commit 335f58e, DR-51 to DR-52 from a review of their mends, DR-53 to
DR-54 from faults seen at the ports of commit 5a72abb, and DR-55 to DR-60 from
a review of the count of free places and the merged-pair cut as the plan
stated them at commit 53cb459. DR-55 to DR-60 were faults of the plan's text,
which the RTL did not share, and were checked on the RTL by directed
simulation.
The Esashi-PFB transmit bridge specification carries every fix, and no
requirement was eased to make one. The last column names the testbench case or
the run record that shows the fix. The case names are those the bench prints.
At commit 0d6e3f9 every run of the bench passes, so each serious finding from
DR-01 to DR-10 and DR-23 to DR-28 is shown by a passing case. DR-11, DR-12,
DR-20 and DR-21 are judged from the global routes and clock trees of the run
records and stay open where those records say so. DR-42 is shown in
synthesis only and stays open until a routed run reads it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Four 5-DW TLPs enter an empty P queue in cycles 0 to 3. A packer that
       holds A's partly filled beat until D fills it sends A's first FDI beat
       in cycle 12, over the limit of 11.
     - serious
     - Once a flit has started, a beat leaves every cycle, and a beat that
       cannot be completed is NOP-filled from a TLP boundary as soon as no
       beat packed before it waits in the output path.
     - latency run, case DR-01 (short burst)
   * - DR-02
     - A 4 KB completion at MPS 128 charged in one pick needs 32 CPLH and 256
       data credits. With a CPLH limit of 16, or a 2 KB data pool, it never
       becomes eligible, the CPL queue fills and the shared ingress stops.
     - serious
     - A split completion is picked, checked and debited piece by piece, and
       its descriptor stays at the head until its last piece.
     - credits run, case DR-02 (split cplh16)
   * - DR-03
     - Two 64-byte completions merged into one are debited two CPLH while the
       receiver returns one, so the VC's completions stop after as many merges
       as the limit. Debiting the head alone under-charges the data.
     - serious
     - The second completion stores its merged increment (no header credit,
       the extra data credits), and the pick debits the head's need plus that
       increment.
     - completions run, case DR-03 (merge credits)
   * - DR-04
     - C1, then P1 waiting for PH credits, then C2 of the same request. Merged
       into C1, C2's data passes P1 without RO or IDO.
     - serious
     - The merge flag is set only when no P of the VC was enqueued between the
       two completions.
     - ordering run, case DR-04 (merge past p)
   * - DR-05
     - NP VC0 is full of reads waiting for NPH credits, and the next TLP on
       the shared ingress is a read. ``tlp_ready`` falls, and P, CPL and all
       VC1 traffic stop behind it, against the rule that P and CPL pass a
       blocked NP.
     - serious
     - ``tlp_room[5:0]``, one registered bit a queue, and the switch core
       starts a TLP only into a queue with room. The integration notes give
       the rule.
     - ordering run, case DR-05 (np blocked)
   * - DR-06
     - ``rst_n`` falls while ``tlp_ready``, a flop with synchronous reset, is
       high. At the next edge the switch core counts a beat as sent that the
       resetting input register loses, and the AXI readies stay high two
       ``clk`` edges into the reset.
     - serious
     - Every ready and valid output is ANDed at the pin with a flop that
       equals the logic reset in every cycle, so a port closes in the cycle
       before the logic loads its reset, and bank-gate enables include the
       reset. The first fix, a pin gate that fell at the asynchronous
       assertion, was replaced under DR-27.
     - reset_core run, case DR-06 (handshake at reset), and reset_axi run,
       case DR-06 (axi handshake at reset)
   * - DR-07
     - ``rst_n`` after beat 1 of a flit. The bridge then starts a new flit
       whose first beats the adapter counts as beats 2 and 3 of the old one,
       every later flit is misframed, and the credit counters restart while
       the receive block still holds the old credits. The states Active,
       LinkError, Reset, Active mid-flit do the same.
     - serious
     - ``fdi_lp_linkerror`` from the core reset until the state is seen at
       LinkError, Reset or Disabled (changed under DR-28). Sending resumes
       only after a new entry into Active from one of those, at a flit
       boundary. Credits reload at that entry, and Retrain through the stall
       handshake keeps credits and framing.
     - reset_core run, case DR-07 (reset mid flit), and fdi_link run, case
       DR-07 (state mid flit)
   * - DR-08
     - An NP head records posted sequence 7, P 7 is granted and the NPH
       credits run out. P 8 to 23 are then granted, the wrapped 5-bit compare
       reads 7 as not granted, and the head is blocked for good.
     - serious
     - Each NP and CPL descriptor counts down the queued P it waits for,
       stopping at zero, with no wrapping compare.
     - ordering run, case DR-08 (p wait wrap), and the pick-pipeline model
   * - DR-09
     - MPS is written from 512 to 128 while a 4 KB completion is queued with
       its need stored, so shaping cuts 32 pieces against 8 checked credits.
       A TC-to-VC map change lets a read in VC1 pass a write still queued in
       VC0.
     - serious
     - MPS, RCB, merge enable and the TC-to-VC map stay pending, with
       admission stopped except for P and CPL that pass a queued NP, until
       the bridge is empty. Credit limits apply at the next reload.
     - registers run, case DR-09 (config mid traffic)
   * - DR-10
     - A 4-DW header with Length 32 reserves three beats, and ``tlp_eop``
       comes on beat 1. The cut-through read waits for a beat that never
       comes, FDI stops mid-flit and a stall request is never acknowledged.
     - serious
     - The header's length governs. An early end is padded with zero DWs,
       extra beats are discarded up to the end marker, and a start beat inside
       an open TLP closes it, each with an error bit and a count.
     - malformed run, cases DR-10 (early end), DR-10 (late end) and
       DR-10 (start in tlp)
   * - DR-11
     - Between the P and CPL blocks the spine carries the 512-bit write bus,
       two 512-bit read chains and about 235 control nets, about 1,770 nets
       against about 1,500 usable M4 and M6 tracks (118%).
     - serious
     - The write bus splits at the ingress into a north and a south branch,
       registered for each half and routed on M6 over that half's macros into
       the channels. The spine keeps the read chains and control (84%).
     - run records Trial global route and Read chains and layer
       adjustments: the band over and beside the P blocks overflowed by
       69,717 while synthesis balanced the six queues' read data into one
       tree in the middle of the die. With each channel merged from the west
       along its own half, 4,283 nets cross the P channel and the overflow
       is 15,402, and 1,202 with the upper layers' adjustments. With the
       clock tree the route overflows by 699 at the channel edges of the P
       blocks, where the memories' pins sit (run record First full pass),
       and by 547 in the second pass, nearly all in the south channel of
       P VC1 (run record Second pass). The third pass overflows by 643 in
       that channel and at the east edge of the CPL VC1 column, where the
       read engine's merge nets route round the column at three to five
       times their placed length and the clock wires arrive up to 90 ps
       later than the tree stage estimated (run record Third pass). Open
       until the route has no overflow.
   * - DR-12
     - An early SRAM clock of 50 ps built from tree cells shrinks to about
       27 ps at FF, which leaves about -5 ps of hold at the macro inputs after
       OCV. The fallback is about five delay cells on each of 5,280 inputs.
     - serious
     - The SRAM clock leads its driving registers by at least 60 ps at FF
       (about 110 ps at SS), and hold at the macro pins is checked at every
       corner.
     - run record First full pass, clock tree: every memory hangs on the
       ungated tree through its own buffer, fed from the tree net that gives
       it the lead. In the second build the leads are 56.9 to 90.5 ps at FF
       (122 to 172 ps at SS), hold at the 5,280 memory inputs is +7.7 ps at
       FF and +100.7 ps at SS with no delay cell on a memory input, and the
       memory clock skew is 34 ps at FF. The least lead is 3.1 ps under the
       60 ps floor, and in the first build the taps on upper tree nets
       raised the register skew from 182 to 256 ps at SS. With the tree
       built without the tree builder's latency padding (run record Clock
       tree structure, x11), the same placement gives leads of 67.5 to
       102.7 ps at FF and +25.5 ps of hold at the memory inputs at FF, with
       no delay cell; the second pass, from a clean checkout, has 61.9 to
       121.1 ps and +39.5 ps (run record Second pass). On the routed layout
       of the third pass the sign-off reads hold at the 5,280 memory inputs
       met at FF, +6.6 ps at the least (u_q_cpl1.u_bank0_hi.u_ram/wd_in[241]),
       with 61.9 ps of lead at the tree stage (run record Third pass). Closed
       by that run; the margin is small and is read again on each routed
       layout. With the unit gates, run B left one memory at 52.4 ps; the
       memory step now moves taps up and adds delay buffers in one loop to a
       lead of 70 to 130 ps at FF, and run C reads 72.0 to 116.8 ps at FF
       after the tree with no delay buffer (run record Clock root, memory
       taps and the port step); not yet measured on a routed layout.
   * - DR-13
     - One NPH credit and two reads at the NP head. A debit taken from the
       registered grant lets both be picked.
     - minor
     - Available minus need is computed for every head beside the compare,
       and the counters load through the one-hot grant.
     - credits run, case DR-13 (one nph two reads)
   * - DR-14
     - A P in cycle 0 and an NP in cycle 1 of one VC. Registered eligibility
       picks the NP in cycle 6, not 5.
     - minor
     - The P grant that releases a head makes it eligible at the same edge.
     - latency run, case DR-14 (p then np)
   * - DR-15
     - A full flit stream takes 14.75 TLP DW a cycle, and beat-aligned
       256-byte writes supply 13.6, so the TLP rate stays below what the FDI
       rate suggests and the plan gave no TLP figure to check.
     - minor
     - The specification derives the TLP throughput of the workload mix
       (44.0 GB/s), and the testbench prints ``tlp_gbps`` beside
       ``fdi_gbps``.
     - workload run
   * - DR-16
     - An NP write with data, read while NP reads arrive, gets a bubble
       mid-TLP.
     - minor
     - Its read keeps the bank to its last beat.
     - ordering run, case DR-16 (np write under reads)
   * - DR-17
     - A 512-byte NP write, picked only when all 9 beats are written, reaches
       FDI in cycle 17.
     - minor
     - Entering an empty NP queue, it passes through the head data register
       in step with its writes.
     - latency run, case DR-17 (np write 512)
   * - DR-18
     - A head needing 32 data credits loses every pick to smaller heads while
       credits return 4 at a time.
     - minor
     - After ``LOSS_LIMIT`` losses an NP or CPL head reserves the pool until
       it is picked. A P head needs no reservation, since NP and CPL leave it
       the posted reserve (DR-25).
     - credits run, case DR-18 (pool reservation)
   * - DR-19
     - The cell estimate leaves out about 5,000 scan-shift hold buffers and
       the clock tree, and tuning from synthesis alone drives ``DESC_DEPTH``
       to 4, which cannot sustain a header-only TLP a cycle into one queue.
     - minor
     - Cells are counted after clock tree and hold repair, and ``DESC_DEPTH``
       is set within 6 to 16.
     - run records Trial synthesis and Placement after the timing fixes:
       about 111,300 synthesized and 131,000 placed cells, far above the
       estimate at any depth, so ``DESC_DEPTH`` is 6, the least in range; a
       simulation showed 5 already sustains one TLP a cycle. The count after
       the clock tree is still to come.
   * - DR-20
     - An NP channel holds 1,024 scan flops and about 1,500 gates in about
       750 um2 of rows, about 80% full.
     - minor
     - The NP data path overflows into the rows inside each NP pair, kept
       clear of ingress logic.
     - run record Trial global route: the NP channels are 6 to 7% full and
       the rows inside the NP pairs 13 to 32%, so the density risk did not
       occur, but most NP registers sit in those rows and along the spine,
       and their nets feed the congestion of DR-11
   * - DR-21
     - ``clk`` at x = 180 on the south edge lands on the east column of P
       VC1.
     - minor
     - ``clk`` enters at the mouth of the P VC1 channel, with rows kept there
       for the bank gates; since DR-30 it enters in the gap between the P
       VC1 and CPL VC1 blocks.
     - floorplan rules script (``clk_pin``: x 148.03 um, channel 138.06 to
       158.06 um), and run record First full pass, clock tree. The bank
       gates stay beside their banks (runs/trial_cts.rst), and the tree
       builder clocks them early: the hold gate of P VC1 sees the clock
       485 ps before the register that launches its enable, so its enable
       fails setup by 396 ps. Closed for the pin. With each large gate
       copied beside each group of 24 of its registers and no latency
       padding (run record Clock tree structure, x11), setup after the tree
       is -90.2 ps (TNS -0.59 ns) instead of -342.0 ps (TNS -376 ns), and
       the worst paths are still gate enables; the four gates whose enables
       come from late logic (the FDI output FIFO's, fed from
       ``fdi_pl_trdy``) stay whole. The gate enables are open until a
       routed layout meets them.
   * - DR-22
     - The flow to global placement takes about 20 minutes and the early
       sign-off follows it, so with the testbench and mutants behind them CI
       runs well past its 20-minute aim.
     - minor
     - The testbench and mutants run beside the flow, and the serial path is
       stated.
     - CI timing in the README
   * - DR-23
     - The PH limit of VC0 is 8 and all 8 are used. After the stall
       handshake the link enters Retrain, and returns that the receive block
       decoded earlier reach ``crd_valid`` after the state has left Active.
       Ignored there, and not reloaded on the way back from Retrain, they are
       lost, so P VC0 and the NP and CPL behind it stop for good.
     - serious
     - Credits are kept from a reload to the next link loss, and returns are
       counted in every state while they are kept, Retrain included.
     - fdi_link run, case DR-23 (returns during retrain)
   * - DR-24
     - With ``DESC_DEPTH`` 8 and NP VC0 holding 7 blocked reads, read A is
       accepted in cycle 0 and takes the last descriptor in cycle 1, while
       ``tlp_room`` still shows room, so read B is accepted too and blocks
       the shared ingress, stopping P and CPL behind a blocked NP.
     - serious
     - The specification already asks ``tlp_room`` for the largest TLP plus
       one beat and for two free descriptors, which covers a one-beat TLP
       accepted before the bit can count it. The minimum full-rate
       ``DESC_DEPTH`` is derived with that margin under Sizes and margins.
       The interface specification bounds two starts into one queue in
       consecutive cycles to that margin, which a TLP ended on its start
       beat could otherwise exceed.
     - ordering run, case DR-24 (np reads on tlp_room); the start rule
       that every run checks at the ports, and the start_rule run that
       ``make test-bench`` expects to fail
   * - DR-25
     - Sixteen 2-credit NP atomics fill a 32-credit data pool that the
       receiver frees only after a posted write, which now finds no data
       credit. A completion that reserves the pool also stops small P heads.
     - serious
     - Each VC keeps ``MPS / 16`` data credits for one full-size P, which NP
       and CPL never take, and ``MPS / 16`` more for a completion piece,
       which NP never takes. A pool reservation excludes only NP and CPL
       heads.
     - credits run, cases DR-25 (atomics fill the pool) and DR-25 (posted
       reserve)
   * - DR-26
     - A read returns as two 64-byte completions, the second poisoned. They
       merge under the listed conditions, and the first header's clear EP bit
       covers the poisoned data. A completion with an error status loses it
       the same way.
     - serious
     - Only completions with Successful Completion status and EP clear
       merge, besides the shared Requester ID, Tag, Completer ID, TC and
       attributes.
     - completions run, case DR-26 (poisoned and failed completions)
   * - DR-27
     - ``rst_n`` falls 20 ps before a ``clk`` edge. The asynchronous
       synchronizer output pulls ``tlp_ready`` and ``fdi_lp_valid`` down
       inside the neighbours' setup window, and reaches the synchronous
       resets of every flop mid-cycle, a path that no timing check bounds.
     - serious
     - Each reset is synchronized on assertion as well as release, and two
       register stages give the logic reset and its copies at the pins, so
       every change is launched by a clock edge and timed.
     - reset_core run, case DR-27 (core reset port timing), reset_axi run,
       case DR-27 (axi reset port timing), and the timing sign-off of the
       reset paths
   * - DR-28
     - The link is in Retrain after a stall handshake when ``rst_n`` alone is
       pulsed. ``fdi_lp_linkerror`` was held only until the link left
       Active, which it already had, so the adapter never takes the link
       down, and the return to Active restarts with counters that do not
       match the receiver's buffers.
     - serious
     - After a core reset, and after leaving Active without the stall
       acknowledge, ``fdi_lp_linkerror`` is held until the state is seen at
       LinkError, Reset or Disabled, and sending waits for the reloading
       entry into Active that follows.
     - reset_core run, case DR-28 (reset during retrain), and fdi_link run,
       case DR-28 (active to retrain without stall acknowledge)
   * - DR-29
     - A read-merge net of CPL VC1 crosses that memory column round its
       crowded edge at 25 to 39 fF against 7 fF placed. M6 is the one
       horizontal layer over a column, and the grid's M6 strap pairs lie
       over the memories too.
     - serious
     - The count of free M6 tracks over each column against the nets that
       cross it found no column short across its middle (55% at the
       busiest); the straps took 14% of the tracks and now stop at the
       memories. The overflow lay at the pin edges and channel mouths
       (DR-30).
     - channels run record (track counts and run A)
   * - DR-30
     - The 20 um P VC1 channel carries about 1,010 nets past its bank
       boundary against about 1,020 usable vertical tracks, beside the queue
       logic and, at its south mouth, the clock, reset and scan enable pins
       with the clock trunk. All three passes overflowed there (643 in the
       third).
     - serious
     - P and CPL channels 26 um wide from the track count (76% used), NP
       channels 20 um, die 402 by 260 um; the clock pins and trunk enter in
       the gap between the P VC1 and CPL VC1 blocks. Overflow 5 at global
       route. With the gap between banks and the read-data regions the
       overflow came back (434 in run F) on the memory pin edges: global
       placement had diverged and kept an unspread snapshot, and the
       regions, which spanned the channels, left the other cells two strips
       on the pin edges. The placement now converges and the regions are
       6 um bands: overflow 3 after the tree (run G).
     - channels run record (run A); placement convergence run record
       (run G)
   * - DR-31
     - The global-route stage took every non-default rule off the clock nets,
       so the tree routed at single spacing; 175 register clock pins saw
       over 60 ps of slew at TT, and registers in the crowded channels
       clocked up to 90 ps later than the tree stage estimated.
     - moderate
     - With the overflow gone the clk port net and the top three levels of
       the clk tree keep the tree builder's double spacing. Without the
       crowding, the error of the tree stage's latency estimate against
       global-route parasitics fell from 31.0 to 23.4 ps (sd), and the
       pins over 60 ps from 219 to 122 (worse corner). With the unit gates,
       run B's latencies stood 160 ps above the estimate, evenly, because
       four memory taps lengthened the ``clk`` port's repeater net to 420 um;
       with no memory on the port's buffers run C reads 23.6 ps (mean) and
       19.9 ps (sd), and 118 pins over 60 ps.
     - channels run record (run A); run record Clock root, memory taps and
       the port step (runs B and C); a routed layout for the routed figure
   * - DR-32
     - Idle standard-cell power was 17.5% of full load: the tree copied each
       large gate for every 24 registers (1,213 gates against 156), and
       every copy's clock pin toggled with no traffic (clock network 8.46 mW
       idle).
     - serious
     - One unit gate for each unit near the clock root, enabled by a
       registered activity flag that rises a cycle before the unit's first
       load, with the fine gates below it; the tree keeps unit gates whole.
       1,674 ungated flops fell to 97 (99.6% gated). An assertion in each
       unit fails if a register behind a shut gate would load.
     - clock_gating run record; every bench run (the clock_open
       assertions); idle ratio of the fourth pass
   * - DR-33
     - The FDI output gates' enables depend on ``fdi_pl_trdy`` in the same
       cycle: split gates missed enable setup by 188 ps, and a whole gate
       left 83 output registers up to 63 ps late at SS.
     - serious
     - The output register has its own gate with an enable from a flop, and
       holds by a multiplexer on ``fdi_pl_trdy``; no gate enable reaches
       that input in the netlist.
     - clock_gating run record; every bench run
   * - DR-34
     - No slew repair after the tree: 615 pins over the kit's 320 ps at SS
       (962 ps at worst) and 2 over their capacitance on the third pass.
     - moderate
     - Repair on global-route parasitics took over 25 minutes without
       finishing its first pass and was left out; the ECO stage gives each
       constant load its own tie cell and repairs slew and capacitance to
       150 ps on the routed parasitics. On the third pass's route, pins over
       320 ps at SS fell from 666 to 145 and over capacitance from 2 to 0;
       the rest sit on repeaters at their largest size and on clock nets.
     - eco_stage run record (third pass's route, changed nets not routed
       again)
   * - DR-35
     - Hold -147.6 ps at FF on shift paths between neighbours in a crowded
       channel (754 endpoints at FF).
     - serious
     - The crowded channels gave chain neighbours clock skew that the tree
       stage did not see (DR-30, DR-31). The ECO stage repairs what is left
       at SS and FF on the routed parasitics, capture and shift paths
       together, with a 10 ps setup margin: on the third pass's route hold
       went to +5.8 ps at SS and +5.0 ps at FF with setup unchanged.
     - eco_stage run record (third pass's route, changed nets not routed
       again)
   * - DR-36
     - The setup repair on global-route parasitics never reached a routed
       layout.
     - serious
     - The ECO stage repairs setup on the routed SPEF: on the third pass's
       route -415.6 ps (2,502 endpoints) became -80.1 ps (14 endpoints)
       before the changed nets were routed again. A full route of the new
       floorplan carries the global-route repair.
     - eco_stage run record; the fourth pass for a routed figure
   * - DR-37
     - 22 database shapes were missing from the GDS, and one of the 1,307
       LVS shorts was VDD to VSS.
     - serious
     - The 22 were M2 wire ends that the stream's DEF reader joined to the
       segment before them; the flow splits such ends before streaming and
       stops on any joined path. The VDD to VSS short runs through signal
       nets that the capped route left shorted to the grid's via stacks;
       without those nets the supplies are apart.
     - gds_stream run record
   * - DR-38
     - The ECO stage's extraction left 1,645 drivers without parasitics.
     - moderate
     - 1,633 are the tree's dummy loads and 12 unused input ports, none
       with a load; the stage lists them and stops if a listed driver has a
       load. The extraction also rewrote the routed wires it read (56% of
       their data lost), and the third pass saved its ECO and final
       databases after it; the routed database is now extracted in a
       session of its own, and the ECO stage extracts only after saving.
     - eco_extraction and eco_stage run records
   * - DR-39
     - The reset crossing's reason said the resets are asserted
       asynchronously, which DR-27 changed.
     - minor
     - The reason says that both edges pass the two-flop synchronizers.
     - signoff/pfb.toml
   * - DR-40
     - make signoff took 303 minutes with the route capped at two
       iterations; an uncapped route on an overflowing global route does not
       converge in a session.
     - moderate
     - The overflow is removed first (DR-30); the full route runs alone at
       the thread count that memory allows, with the stage databases kept
       between sessions. Run B's full route (overflow 14) ended in 2 h 21
       min at 8 threads and 40.3 GB: 68,376 markers after the first
       iteration, 1,553 after the fourth, 12 after the 25th, 8 of them at
       the lowest read-data pin of each upper P and CPL bank, which stood
       flush on the lower bank; the banks now stand 2.16 um apart. Run G's
       full route (the stages of b891f4a) ended with no marker after 12
       iterations in 1 h 48 min at 40.1 GB.
     - channels, full_route and run_g_route run records
   * - DR-41
     - After run G's tree, 272 port registers stood 52.6 to 73.6 ps after
       the ``clk`` register mean at SS, over the 58.8 ps window: the ingress
       input register sat behind a gate whose enable is ``tlp_valid`` and
       ``ready``, from a port with a 530 ps input budget, so the gate's
       copies could not be fed from further up the tree.
     - serious
     - Synthesis keeps that register's load select as a multiplexer, as for
       the FDI output register, so it hangs on the ungated tree: 0 port
       registers over the window after the tree in a probe, 97.1% of the
       flops gated. The header decode ahead of the register, which had
       leaned on the late clock, is the worst path after the tree
       (-67.5 ps) and is not yet shortened.
     - run_g_route run record (probe)
   * - DR-42
     - After the repairs of run G's ECO stage the worst setup path at SS ran
       from ``tlp_data[30]`` to ``u_ingress.in_beat[10]`` (-77.3 ps), and
       after the probe's tree from ``tlp_data[0]`` to ``in_beat[9]``
       (-67.5 ps). The header decode added the carry of the low DWs to the
       length's 16-DW part after gating the low DWs with the payload bit,
       about 11 levels behind the 530 ps input budget.
     - serious
     - The decode forms the 16-DW part plus 0, 1 and 2 beside the carry,
       which selects one, and the payload bit selects last. Every output and
       register of ``pfb_ingress`` is proved equal to the former RTL. In the
       block's synthesis without wires the worst decode path goes from 15
       cells and -18.1 ps to 10 cells and +184.9 ps at SS. Placement and the
       tree have not been run on it.
     - ingress_decode run record
   * - DR-43
     - Run H's routed layout missed setup by 108.0 ps at SS, every worst
       path from ``u_read_engine.room`` (clocked at 797 ps at SS) to
       memory address pins and queue gate enables clocked at 474 to
       550 ps: the tree's registers spread over 245 ps at SS, units
       behind their unit gate clocked over 100 ps after the register mean,
       and the memories led by up to 228 ps at SS.
     - serious
     - The tree stage balances each unit gate on its registers' median
       latency (a late gate fed from further up its clock path, an early
       one delayed), narrows the memory lead window to 70 to 100 ps at FF,
       and feeds each register that launches a setup miss from further up
       its own clock path, taking back a tap that does not make it 10 ps
       earlier. Run J: register skew 140.7 ps at SS after the stage,
       3,550 hold cells, global route overflow 0 and -0.4 ps of setup
       (run H: 245.5 ps, 3,554, -89.5 ps).
     - run_j run record; a routed layout for the routed figure
   * - DR-44
     - With ``fdi_pl_trdy`` high and TLPs queued, ``fdi_pl_stallreq`` rises
       in the cycle in which beat 3 of a flit moves. The flit start saw only
       the registered request, so beats 0 to 3 of a new flit moved in the
       next four cycles and the acknowledge came five cycles late.
     - serious
     - The pin reaches the present flag and the 16 slice flags through one
       select each, ahead of the select on ``fdi_pl_trdy``, and stops a flit
       start at a flit boundary in the cycle in which the request is first
       high. Synthesis maps those selects in a run of their own.
     - fdi_link run, cases stall request at the last beat of a flit, stall
       request between flits, stall requests at random times; the stall
       start check in every run
   * - DR-45
     - 40 CplD of 1,024 DW back to back into CPL VC0 at MPS 512 keep
       ``fdi_lp_valid`` high in 1,381 of 1,500 cycles. A split completion
       gave its queue beats back only after its last piece, so the next one
       was admitted only once the previous one had left, and a later piece
       spent a read cycle on its header copy. A merged pair has two short
       read cycles inside the TLP, and the read engine's output throttle
       could stop a read inside a unit.
     - serious
     - A split completion gives its beats back piece by piece. The shaping
       stage keeps the header and lays it below the payload of the piece's
       first payload beat. The packer cuts a merged pair into chunks of
       16 DW (DR-54), and the read engine counts the free places of the
       output path (DR-53).
     - completions run, cases split_bubbles and unit_gaps
   * - DR-46
     - A one-beat DMWr of 15 DW with ``tlp_end_dw`` 0 left with DW 1 to 14
       zero, its descriptor built from the unzeroed header, and ``ERROR[0]``
       set.
     - serious
     - The length comes from the header alone. Every accepted beat is
       written whole, and an early end pads only its missing beats.
     - malformed run, cases tlp_end_dw that disagrees with the header,
       early end with tlp_end_dw below 15
   * - DR-47
     - A lone DMWr of one data credit at MPS 128 with ``CRD_LIMIT_DATA0`` 16
       never leaves, because a loss counted only when the other NP or CPL
       head of the VC was picked with a data need.
     - serious
     - An NP head that cannot fit the limit without the reservation also
       loses in each cycle after one in which it waited on data credits
       alone, and a head reserves only when the reservation lets it fit.
     - credits run, cases lone_np_write, lone_np_write_mps_raise, DR-25
   * - DR-48
     - Six CAS wait for NP data credits that the receiver frees only after a
       later posted write, and a ``CTRL`` write holds every start beat until
       the bridge is empty. The MWr waits behind the drain, the drain waits
       for the CAS and the link deadlocks.
     - serious
     - While a change is pending and an NP is queued, CPL start beats and
       one queued P at a time are admitted with the old values, and the NP
       bits of ``tlp_room`` are low.
     - registers run, cases drain_deadlock (CTRL and TC_VC_MAP, 6 and 9
       CAS, completions pass, second MWr waits)
   * - DR-49
     - After an odd number of register writes ending with an
       ``ERROR_COUNT`` clear, an ``aresetn`` pulse seen by one ``aclk`` edge
       clears the count again, and a ``VC_WEIGHT`` write completing at A2
       takes effect. The access copies in the ``clk`` domain had no reset.
     - serious
     - The copies load 0 while the AXI reset is seen, as the slave's
       toggles do.
     - reset_axi run, cases one-edge AXI reset after an ERROR_COUNT clear,
       VC_WEIGHT write at A2 of a one-edge AXI reset, reads around a
       one-edge AXI reset
   * - DR-50
     - A B or R response waits with its ready low, and ``rst_n`` pulses low
       for 1 to 6 cycles. ``axi_bvalid`` and ``axi_rvalid`` fell before
       their transfers, against the AXI4-Lite rule that a valid stays until
       its handshake.
     - serious
     - The response valids are gated by the AXI reset alone, and the
       readies by both resets.
     - reset_core run, cases AXI responses held through a 1- to 6-cycle
       core reset
   * - DR-51
     - A ``CTRL`` write drains the bridge while an MWr and two CAS wait in
       the ingress, and a ``TC_VC_MAP`` write follows about one ``aclk``
       edge after the drain's values apply. The beats held through the
       first drain kept their pending mark, so in the second drain they
       were neither early nor admissible, and the MWr behind them stayed
       out of the queues that the CAS needed it in to free their credits.
     - serious
     - A beat's pending mark clears when the drain's values apply, and a
       write in the cycle of an apply starts the next drain with the
       earlier values applied.
     - registers run, cases stale_pending (second write 8 to 14 cycles
       after the release)
   * - DR-52
     - The NP bits of ``tlp_room`` take the drain term (``cfg_pending``,
       two descriptor count compares and the early start beats of the
       input register and skid) through a few gates before the pin, where
       the plan gave a flop and one AND, and on the probe's global route
       ``tlp_room[1]`` was the worst path before repair (-64.6 ps).
     - minor
     - The port budgets and the interface specification give the path as
       it is; global route repair closes it in run K. Registering the term
       from next-state values was not done.
     - run_k run record; the routed sign-off of run K
   * - DR-53
     - CTRL 0x1, every credit limit 0, six CplD of 1,024 DW with a 4-DW
       header into CPL VC0, and the adapter raising ``fdi_pl_stallreq``
       every 20 to 60 cycles. After a stall ``fdi_lp_valid`` fell before
       beat 3 of a flit although the piece's data had been written 57
       cycles before. The output path's room turned off at 4 of its 10
       places and reached the read engine through two registers, so a
       stopped unit read again 3 cycles after the first beat taken, and the
       held beats ran out first. ``fdi_pl_trdy`` low in 15% of the cycles
       did the same.
     - serious
     - The read engine keeps the count of free places itself, one less for
       each chunk read and one more for each beat taken or chunk packed
       without a beat, from registered reports of the output path, and a
       read follows each beat taken in the next cycle. At a stop the held
       beats cover the restart (5 against 5 at the shallowest stop).
     - flit rule check in every run; completions run, case stall requests
       during six 4-KB completions at CTRL 0x1; fdi_link run, case stall
       requests during long completions; backpressure runs, case
       fdi_pl_trdy low during long completions
   * - DR-54
     - CTRL 0x102, a CPLH limit of 1 taken by a Cpl, then two CplD of 16 DW
       of one 128-byte read (Lower Address 0 and 64). They left as two
       TLPs: pairs merged only when C2 fitted one queue beat and C1 fitted
       one or ended on a beat boundary, which rules out the two halves of a
       read at RCB 64.
     - serious
     - The merge rule is the specification's again, without the queue beat
       condition. The packer cuts a merged pair at the lane where C1's last
       DWs meet C2's payload, so every chunk inside the pair carries 16 DW,
       and a gap the cut needs falls before the TLP.
     - completions run, cases merge shapes at MPS 512 and two 64-byte
       completions of one read; the flit rule check in every run
   * - DR-55
     - Five MWr of 20, 16, 44, 16 and 44 DW queued in P VC0, FDI taking two
       beats and then holding ``fdi_pl_trdy`` low. Read as the plan stated
       it, a unit's last chunk that crosses a beat writes its spill beat
       NOP-filled in the same cycle, so the chunks around the last read
       write three beats beyond one a chunk and the path gets 11 beats for
       10 places.
     - serious
     - None in the RTL, where the case holds 8 beats at most: DWs past the
       beats written stay in the residue, and a beat without a chunk is
       written only after the FIFO and skid were empty. The plan states
       this and derives the bound from it.
     - ``fifo_no_overflow`` and ``places_range`` in every run; fdi_link run,
       case output path filled behind two beats taken
   * - DR-56
     - A merged pair of CplD 3+12 and 3+13 DW starting at flit beat 2 with
       no residue and the FIFO not empty. The plan's cut gives a chunk of
       16 DW that fills beats 2 and 3 and one DW of the next beat, three
       FIFO writes where entries open at two pointers only.
     - moderate
     - None in the RTL: the packer writes at most two beats a cycle, and
       the DW past beat 3 stays in the residue. The plan states the
       number of writes.
     - completions run, cases merged pair of 3 + 12 and 3 + 13 DW from flit
       beat B DW D with fdi_pl_trdy low; ``fifo_entry_open`` and
       ``fifo_no_overflow`` in every run
   * - DR-57
     - Two CplD of 3+16 DW of one 128-byte read at RCB 64. The cut lane
       ``(e - hdr_dw(C2)) mod 16`` is 0, which the plan read as a chunk of
       0 DW and then one of 32.
     - moderate
     - The plan gives ``k = e - h + 16`` when ``e <= h``, so ``k = 16``
       passes C1's beats uncut one read late, as the RTL does.
     - completions run, cases two 64-byte completions of one read and
       completions ending at the header length of the next (MPS 128 and
       512, ``fdi_pl_trdy`` low 15% and stall requests)
   * - DR-58
     - A stop at ``q = 2`` with FDI taking a beat in every cycle after it.
       The latency table put the read in cycle 4 with the output register
       in cycle 9, five cycles, so the plan's restart bound was one beat
       short.
     - moderate
     - The read is decided on the count in cycle 5, when the select
       register loads, and its beat is in the output register 4 cycles
       later. The plan derives the bound from the count's own terms: the
       restart needs ``7 - q`` beats and at least that many are held.
     - flit rule check in every run; backpressure runs, case fdi_pl_trdy
       low during long completions
   * - DR-59
     - Active left for Retrain without the acknowledge while 8 beats wait
       with ``fdi_pl_trdy`` low. If the count only followed the reports,
       the flush would leave it at 2 and sending would never resume.
     - moderate
     - None in the RTL: a flush loads the count with 10 and clears the
       report flops at the edge that clears the path, and no chunk is read
       in the flush cycle. The plan states this.
     - fdi_link run, cases Retrain without stall acknowledge with N beats
       held in the output path (N from 1 to 10) and flushes with grants
       waiting
   * - DR-60
     - The plan's figure of 46.3 GB/s for 256-byte MWr (13.6 DW a cycle
       gives 46.2), its claim that C1's last beat is always short, and the
       gaps it left: which beats count in ``out_extra``, the count at reset,
       where ``places_range`` samples, and a stop inside a merged pair.
     - minor
     - The plan gives 46.2 GB/s and states each of these.
     - latency run, cases lone read into an idle bridge and two reads into
       an idle bridge D cycles apart; ``places_range`` in every run
