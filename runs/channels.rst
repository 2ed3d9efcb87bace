Channels sized from their tracks
================================

The three passes before this one overflowed the global route at the same places: the pin edges of the P VC1
channel at the bank boundary, and the east edge of the CPL VC1 column (643 in the third pass, M6 409, M4 192).
The worst setup path of the third pass was a read-merge net of CPL VC1 that detoured round that edge. This
record counts the tracks that the memory columns and the channels offer against the nets that cross them in the
third pass's global route (``7_grt`` of a clean checkout of 7b79f1b), changes the floorplan where the count
shows a shortage, and judges the change at global route on the same RTL (run A, branch commit 0924a69 on the
netlist of 7b79f1b).

Horizontal tracks over a memory column
--------------------------------------

M6 is the one horizontal routing layer over a memory. The count takes the M6 tracks at 64 nm over each column,
the tracks under the grid's M6 strap pairs (0.288 um wide, 96 nm apart, every 5.4 um), and the nets whose M6
guides cross the column's middle::

   column (memories)      M6 tracks  under straps  free  nets crossing
   NP1 east  (1 memory)         731           99    632            215
   P1 west   (2 memories)     1,462          198  1,264            693
   P1 east                    1,462          198  1,264            664
   CPL1 west                  1,462          198  1,264            618
   CPL1 east                  1,462          198  1,264            216
   (north half alike: P0 588 and 487, CPL0 549 and 173)

No column is short of M6 tracks across its middle: the busiest carries 55% of its free tracks. The straps take
14% of them. The overflow sat at the pin edges and the corners where the channels meet the spine, not over the
columns.

Vertical tracks in the channels
-------------------------------

The nets whose M3, M5 or M7 guides cross a horizontal line through each channel::

   channel (20 um)       at the bank boundary   bank 0 middle   bank 1 middle
   P0                                     987             784             802
   P1                                   1,010             908             925
   CPL0                                   891             739             668
   CPL1                                   978             843             913
   NP0, NP1 (middle)                  334, 608

A 20 um channel has 555 M3, 416 M5 and 312 M7 tracks. The router keeps 25% of M3 and 10% of M5 and M7 for pin
access, and the M5 and M7 straps take about 8%, which leaves about 1,020. The nets that cross a P or CPL channel
at its bank boundary are the outer bank's read data and the write data, address and controls that both banks
share, so the P VC1 channel ran at about 99% of its tracks.

Changes
-------

- P and CPL channels 26 um wide, where the same nets take about 76% of the tracks; NP channels stay at 20 um.
  The die grows from 390 to 402 um in x (104,520 um2, within the 113,000 um2 goal), and the east region keeps its
  width.
- ``clk``, ``rst_n`` and ``scan_en`` on the south edge in the gap between the P VC1 and CPL VC1 blocks, so that
  the clock trunk no longer shares the P VC1 channel with its memory pins. The floorplan rule for ``clk``
  follows.
- The M6 straps stop at the memories: each memory carries an M6 obstruction while pdngen runs, which cuts the
  straps there, and is then removed. The memories keep their supply through the M5 straps on their M4 stripes
  (flow/check_supply.tcl passes).

Run A: the new floorplan on the third pass's netlist
----------------------------------------------------

Stages from the floorplan on, at 8 threads, with the netlist of 7b79f1b::

   floorplan 22 s, pdn 19 s, gpl 312 s, place 130 s, cts 1,620 s, grt 1,633 s
   5_place: slow corner wns 0.8 ps, tns 0.0 ps; 133589 cells
   6_cts:   slow corner wns -123.1 ps, tns -3971.7 ps; 149416 cells, 7569 hold cells
   7_grt:   slow corner wns -188.9 ps, tns -6293.4 ps; 149448 cells

   Layer   Max H / Max V / Total overflow
   M2          1 /  0 / 2
   M6          1 /  0 / 3
   Total overflow 5 (third pass 643)

.. image:: img/channels_groute.png

The overflow falls from 643 to 5, three gcells at the corners where the P blocks' pin edges meet the spine. The
worst setup paths at the tree and at global route both end at the enables of the FDI output gates' copies and
start at ``fdi_pl_trdy``: the RTL's gate enable depends on that input within the cycle, which the RTL change of
runs/clock_gating.rst removes. TNS at global route falls from -74.5 to -6.3 ns.

Clock latencies on global-route parasitics against the tree stage's placement estimates (probe on ``7_grt``)::

                                        third pass (7b79f1b)   run A
   latency, routed less estimated, SS   sd 31.0, max 223.8     sd 23.4, max 174.7 ps
   port registers over 58.8 ps, SS        511 (no port step)   9
   port registers over 58.8 ps, FF         22                  5
   register clock pin slew, worse corner  442.4 ps, 219 > 60   233.4 ps, 122 > 60

Seen and left open
------------------

- ``repair_design`` on global-route parasitics, meant to repair slew after the tree, had not finished its first
  pass over the 155,189 nets after 25 minutes, inside the router's incremental mode and outside it, and was taken
  out of the stage. Slew is repaired at the tree stage on placement estimates and in the ECO stage on the routed
  parasitics.
- Hold repair after the tree took 7,569 cells here against 4,351 in the third pass; not examined on this run,
  whose clock tree is replaced by the unit gates' tree.
- Run A was not routed.
