Read chains and layer adjustments at global route
=================================================

Runs: the trial global route (the stage's commands, from 5_place with ``clk`` left out, 8 threads) on three
databases of the 390 by 260 um die. The first is the placement of commit b5379b2, the second the placement of
commit 396c02a, whose only change is the read merge, and the third the same placement with other layer
adjustments. Each placement was rebuilt from synthesis. Pictures: runs/img/groute_tree.png,
runs/img/groute_chain.png and runs/img/groute_chain_layers.png (``make picture``; overflow summed over 5 um
tiles, yellow 1 to dark red 40 and more).

.. list-table::
   :header-rows: 1

   * - Run
     - Total overflow
     - M2 / M4 / M6
     - Wirelength (um)
     - WNS at 5_place
     - Cells at 5_place
   * - b5379b2, adjustment 0.25 on every layer, five iterations
     - 71,204
     - 17,178 / 20,469 / 25,715
     - not read
     - -14.9 ps
     - 130,952
   * - 396c02a, same settings
     - 15,402
     - 876 / 4,291 / 8,735
     - 2,641,837
     - +2.2 ps
     - 134,623
   * - 396c02a, adjustment 0.25 on M2 and M3, 0.15 on M4, 0.10 on M5 to M7, five iterations
     - 1,202
     - 49 / 432 / 697
     - 2,500,845
     - +2.2 ps
     - 134,623

Cause
-----

The first route reproduces the trial's overflow (69,717 on an older netlist). Its cause was the read merge:
synthesis made the six queues' read data one balanced OR tree for each bit, and the placer put that tree near
the middle of its inputs, between the P and CPL blocks. Each NP and P queue's data then ran east to it and each
CPL queue's data ran west, all through the spine. In commit 396c02a each channel merges from the west along
its own half (NP, then P, then CPL), with kept wires between the steps, so that one 512-bit bus for each VC
crosses each block. The channels are still merged into the select register by one OR in the east.
``scripts/route_usage.tcl`` on the second route::

   p channel: 4283 nets cross at x 148.1 um on M2, M4 or M6
    1635  unnamed logic to unnamed logic
     589  u_ingress.wr_data_vc1
     525  u_ingress.wr_data_vc0
     265  u_read_engine.chain_p1
     255  u_read_engine.chain_p0

against 5,043 at the same cut in the trial. The overflow that remains lies over the macros of the south P and
CPL blocks, where M6 is the only horizontal layer and carries the VC1 write bus and read chain. The kit's
adjustment of 0.25 on every layer keeps a quarter of the tracks for pin access. The third run keeps that on M2
and M3, which hold the cell pins, and lowers it on the upper layers, which have few vias. Its overflow lies at
the channel edges of the P blocks, where the memories' M4 pins sit, and along the bank boundary of the south P
block.

The synthesized netlist has 4,410 cells more with the kept wires. The bench passes on commit 396c02a (12 of 12
runs, 54.42 GB/s, latency 9). The route of the clock tree stage, which adds the clock nets, is recorded in
runs/first_pass.rst.

Not checked here: detailed routing of these routes, and timing with global-route parasitics (the clock is
not built in these runs, so their reports read no setup figure).
