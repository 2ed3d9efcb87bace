Full route of run B
===================

Run B (runs/unit_gate_tree.rst) is the first layout with the 26 um channels, the unit gates and their tree to
reach the end of detailed routing. Its databases up to global route are those of commit 7ea58d1 with the tree of
719c4df (global route overflow 14, setup -100.1 ps on global-route parasitics). Since the tree stage script has
changed after run B's tree, the route, extraction, ECO and final stages ran outside make with the stage scripts of
commit caa5c80, which are the same as main's for those stages, at 8 threads.

Route
-----

The router's markers after each iteration (``8_route.log``)::

   iteration   markers   minutes
   0            68,376      37.7
   1            18,880      41.3
   2            16,956      27.2
   3             1,553      13.2
   4               316       3.1
   5               151       1.3
   6                15       0.8
   7 to 24      8 to 12     0.2 to 3.8 each
   25 (last)        12       0.6

   route 9,004 s in all (2 h 21 min of router iterations and 6 min of pin access), peak 40.3 GB

The first three iterations match the third pass's (70,288 and 19,312 after two), so the earlier reading that an
uncapped route might not converge on this floorplan does not hold: from the fourth iteration on the router
cleared the rest in minutes. Of the 12 markers left, 8 are one case repeated at each of the eight two-bank
columns::

   Metal Spacing  inst u_q_p1.u_bank0_lo.u_ram  net u_q_p1.g_bank1.u_bank1_lo.rdata[0]
                  (138.568, 48.960) - (138.604, 49.008) on M4

The upper bank stood flush on the lower one, and its lowest read-data pin lies at its bottom edge, within M4
spacing of the lower bank's obstruction, where no wire can reach the pin legally. The banks now stand 2.16 um
apart (commit e2626ba, die 402 by 264.32 um). The other four markers are one end-of-line case between two
signal nets on M2 at (140.93, 207.00), which the ECO stage routes again.

ECO stage
---------

The ECO stage read the routed parasitics (extraction 108 s) and reported, before any repair::

   9_eco_before: slow setup -102.3 ps (1370 endpoints), hold -137.3 ps (204 endpoints),
                 slew over 150 ps at 14773 pins, over 320 ps at 114 (worst 1069 ps)
   9_eco_before: fast setup 162.7 ps (0 endpoints), hold -111.1 ps (898 endpoints)

Its slew repair to the 150 ps target of the earlier stages found 3,691 nets over it, inserted 3,689 buffers and
resized 1,447 cells; setup repair then resized 383 cells (-102.3 to -93.4 ps, RSZ-0062 for the rest) and hold
repair added 728 buffers. The wires of 29,005 nets went back to the router, whose first iteration had run 17
minutes at 41.6 GB with 32,774 markers at 40% when the stage was stopped. That is a second route, not an ECO. The
stage now repairs slew to 260 ps, under the kit's 320 ps (commit 6afaafe); it has not run since.

Sign-off checks on the route
----------------------------

The final stage ran on the routed database as it stood (no ECO), and the stream needed the wire-end split to read
the patches (RECT), default-width marks (TAPER) and design vias that a full route writes (commit 8ec4236; 0 ends
split, no joined path). ``signoff run signoff/pfb.toml --only`` the layout and timing checks, from a checkout of
7ea58d1 with run B's final database, netlist and GDS, at 8 jobs::

   FAIL  drc          3 of 4 items passed, 2117 s   the fourth: nothing fails under the pending row pfb:drc
   FAIL  lvs          7 of 8 items passed, 3803 s   the eighth: nothing fails under the pending row pfb:lvs
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   OPEN  electrical   7 of 13 items passed   slew: 112 pins over 320 ps at SS, 60 at TT, 42 at FF
                                               (1.069 ns at worst, u_ingress.desc_in[32], a constant input)
   OPEN  slack        29 of 36 items passed  setup -120.1 ps at SS, fdi_pl_trdy to
                                               u_fdi_tx.g_out_slice[5].slice_present (1,467 endpoints, -37.6 ns);
                                               hold -137.3 ps SS, -115.8 ps TT, -111.1 ps FF (188, 286, 793)

DRC ran on 214 of the die's 1,066 windows (the check's own draw), and 123,925 markers lie in the 16 rules that
the check does not judge. The DRC and LVS pending rows are removed, since both checks now fail only on them.
The setup path is the one that the per-slice select of 5c0498a takes through one gate, which run B does not
have. The hold misses are shift paths of the P VC0 queue and the register read handshake, which the ECO stage
repairs. The check of the floorplan rules reads a utilization of 52.4% on this final database, against 52%.

Idle power
----------

The power check ran on this database for the full-load window (300.5 to 2,652.5 ns of the workload run) and, in a
run of its own with ``-D window=idle``, for the idle window (2,708.9 to 3,884.9 ns). Standard-cell power, summed
from each run's instance table (``power/instances.tsv``), memories left out::

   full load   63.176 mW
   idle         1.902 mW   (clock network 1.749, registers 0.103, logic 0.050 by the idle report)
   ratio        3.0 %      (third pass 17.5 %: 10.28 of 58.74 mW)

The unit gates stop the clock below each idle unit, so the idle clock network fell from 8.46 mW on the third pass
to 1.75 mW. ``make check-power`` reads both windows from the reports that the sign-off writes at the end of its
run; the full window's run had not ended when this record was written, so the ratio here was summed from the
instance tables and not by the script.

Not read on this database: the routing, clocks, constraint and IR checks, which had not ended when the record was
written.
