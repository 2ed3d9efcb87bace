Run K: the RTL of the port fault mends through the tree and global route
========================================================================

Run K takes commit c0f43f2's RTL, with the mends of DR-44 to DR-50 (runs/port_faults.rst), through the stages
of 8e5c5f5, unchanged, by ``make groute`` at 8 threads from an empty build on a new machine. A probe before it
took commit 336fdcf, which had the split-piece supply but not yet the merge fit, the read room inside a unit or
the drain mark fix, through the same stages. Neither has been routed.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Run J (RTL 60c1cd4)
     - Probe (336fdcf)
     - Run K (c0f43f2)
   * - Synthesized cells
     - 117,742 (335f58e)
     - 123,830
     - 123,472
   * - 5_place setup at SS, cells
     - (runs/run_j.rst)
     - -0.3 ps, 138,313
     - +3.3 ps, 138,137
   * - Register skew after the tree, SS and FF
     - 140.7 ps, 108.9 ps
     - 229.6 ps, 113.6 ps
     - 173.3 ps, 105.5 ps
   * - Memory lead at FF
     - 83.6 to 98.7 ps
     - 72.5 to 98.5 ps
     - 71.9 to 98.8 ps
   * - Port registers off the ``clk`` mean at SS
     - -23.8 to +29.9 ps, 0 over
     - 0 over
     - -27.2 to +28.3 ps, 0 over
   * - Hold cells at the tree
     - 3,550
     - 2,658
     - 4,479
   * - 6_cts setup at SS
     - -0.7 ps (TNS -1.1 ps)
     - -27.8 ps (TNS -0.20 ns)
     - -0.4 ps (TNS -0.5 ps)
   * - Global route overflow
     - 0
     - 0
     - 0
   * - 7_grt setup at SS before and after the stage's repair
     - -129.2 ps, -0.4 ps
     - -64.6 ps, -40.3 ps (TNS -0.50 ns)
     - -89.2 ps, -3.2 ps (TNS -7.0 ps)
   * - Cells at 7_grt
     - 143,492
     - 148,807
     - 150,312

The tree stage took 2,417 s and the global route 926 s. Run K's global route keeps overflow at 0 and its setup
within 3.2 ps of the period after the stage's repair (10 endpoints), well inside the 5% that the stage is judged
by. Before the repair its worst path ends at a CPL VC0 memory's write data (``u_q_cpl0`` bank 1, ``wd_in[18]``),
and after it at ``u_ingress.room[3]``, whose free-beat count now adds the beats that each split piece gives back.

.. image:: img/run_k_grt.png

What the probe showed
---------------------

- The NP bits of ``tlp_room`` now take the drain term through a few gates, and on the probe's global route
  ``tlp_room[1]`` was the worst path before repair (-64.6 ps). The repair closed it there, and run K's worst
  paths before repair lie elsewhere, but the path has less room than the other ``tlp_room`` bits.
- The probe's tree ended 27.8 ps short and its global route 40.3 ps short, from ``u_credit.added_data`` clocked
  at 923.9 ps at SS on global-route parasitics, behind a chain of four delay buffers and the credit unit's gate,
  whose clock output ran at 132.7 ps of slew. Run K's tree ends at -0.4 ps and its global route at -3.2 ps;
  whether that gate and chain are still late there was not read.
- The skew after the tree rose by 53 ps in the probe (169.4 to 222.3 ps at SS) in the step that hangs the
  memories on the tree, where 85 taps moved up a level and 30 delay buffers went in front of memories. Run K
  shows the same step (170.9 to 222.9 ps) and the launch step brings it back to 173.3 ps.

Not run
-------

The detailed route, the ECO stage, the final stage and the sign-off were not run on run K: a full route takes
two to two and a half hours at about 40 GB and could not end before this commit.
