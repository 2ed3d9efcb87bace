The flush at the ports
======================

The flush of the transmit path has two causes (Esashi-PFB transmit bridge specification, section FDI, and
Esashi-PFB interface specification, section Link states): a change out of Active without the stall acknowledge,
and the first cycle at Reset, LinkError or Disabled after any other state, with or without the acknowledge. At
either, every TLP, piece or merged pair already picked and not completely sent is dropped, ``DROP_COUNT`` adds
the number dropped and ``ERROR[4]`` is set when that number is not zero.

Fault that the bench missed
---------------------------

On commit 6ed8b09, a copy of ``pfb_fdi_tx`` whose flush needs both causes at once
(``left_unacked && (link_loss && !link_down_before)`` in place of ``||``) passed all twelve runs. The copy drops
nothing when the state leaves Active for Retrain without the acknowledge, nor at Reset after a
stall-acknowledged Retrain: what was held leaves FDI after the reload. The model lets every TLP in flight at a
link change be either sent or dropped, and counts as dropped only the TLPs it skips, so with no flush at all
every count still agreed: the copy's ``fdi_link`` run reported 0 dropped and 3,059 flits where the design
reports 12 and 3,041, and passed. No case took the state to Reset, LinkError or Disabled after the stall
acknowledge with a TLP picked, and the model did not take that change as a drop.

Checks
------

In the ``fdi_link`` run:

* Cases "Retrain without stall acknowledge with N beats held in the output path" (N from 1 to 10): every TLP of
  the case is picked and none has moved when the state leaves Active, so ``DROP_COUNT`` must have added all of
  them and ``ERROR[4]`` (cleared before the case) must be set while the state is still Retrain, and after the
  reload the model must retire each as dropped, not as sent.
* Cases "stall acknowledge, then Retrain and state S" and "stall acknowledge, then straight to state S", for
  Reset, LinkError and Disabled: a 104-DW posted write is stopped after its first flit by the stall handshake,
  so it is picked and not completely sent while ``fdi_lp_stallack`` is high. Nothing may be dropped in Retrain;
  at the state ``DROP_COUNT`` adds one, ``ERROR[4]`` is set and ``fdi_lp_linkerror`` stays low; after the reload
  the write never leaves FDI and a posted write sent then leaves whole in a new flit.
* The model takes the first cycle at Reset, LinkError or Disabled after any other state as a drop, also after
  the acknowledge.

``make test-flush`` (in CI) builds the bench with Verilator on two copies of ``pfb_fdi_tx`` and expects the
``fdi_link`` run of each to fail with its message. On commit d529a5e it printed::

   PASS flush_both: refused with 'BENCH FAIL DROP_COUNT in Retrain after leaving Active without the stall
        acknowledge with 1 beats held: register 050 reads 00000000, expected 00000001'
   PASS flush_unacked: refused with 'BENCH FAIL stall acknowledge, then Retrain and state 0: DROP_COUNT at the
        state: register 050 reads 0000000c, expected 0000000d'

``both`` is the copy above; ``unacked`` flushes on a change out of Active without the acknowledge alone. A third
copy that flushes only at the first cycle at Reset, LinkError or Disabled was run by hand once and failed with
the first message; it is not in the target.

Results on the design
---------------------

On commit d529a5e's tree, ``signoff run signoff/pfb.toml --only lock,design,bench,coverage,mutants -j 8``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, all twelve runs pass; ``fdi_link`` 31,607 cycles (30,395 before), 18 dropped
   * - coverage
     - 99.79% of lines (1,456 of 1,459), 99.44% of branches (715 of 719), as on 53cb459
   * - mutants
     - 28 of 30 and 17 of 20 in control logic (one more proved equivalent); survivors 11, 25, 91, 105 and 108,
       as on 53cb459

The RTL is unchanged. Not run: the bench on the synthesized and final netlists (gate-level runs), since no
layout of this RTL is on hand, and the whole sign-off.

Left as it is: in the other cases with a link change (DR-07 state mid flit, flushes with grants waiting, DR-28)
the model still accepts each TLP queued at the change as sent or as dropped, since the ports do not show which
were picked, and checks only ``DROP_COUNT`` against its own count; a flush that took too few of them is seen only
in the directed cases above. ``model.job_done`` also holds the jobs retired as dropped, so a wait for a job in
other runs ends on a drop as on a send.
