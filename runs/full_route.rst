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
