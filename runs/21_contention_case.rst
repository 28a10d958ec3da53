21 A contention case for the shared slots, and the short-frame limit
===================================================================

Run 20 left three faults of the 1.1 receive rule that no run killed: a release that gives a shared slot back also when the slot was its VC's own (model case B), a shared grant that goes round robin whatever the allowance (case H), and the sign-off mutant of ``vc_rx`` with ``return_over`` of VC 1 stuck at 1, which loses a shared slot in a return.
All three need the shared count at 0, and under the 1.1 rule a fill with ``m_axis_tready`` low stops at a window end before the pool is full.
This run adds a case to the workload run of the ECO bench that reaches that state from the ports, and repeats ``make signoff`` from a clean checkout with it.
The RTL, the ECO stage and both layouts are those of runs 19 and 20.

The contention case
-------------------

The far node sends 6-word frames back to back on VCs 0 to 2 with ``m_axis_tready`` high, which earns them more slots than the pool has, so the shared count reaches 0 and every freed slot is granted again to the VC of the highest allowance.
VC 3 then sends a 6-word frame every 600 cycles, with an allowance of 1.
The bench counts the slots that the node holds for each VC from the far node's side (grant taken, less credit given back and frames begun on ``m_axis``). The sum must reach the whole pool once before VC 3 sends and never pass it, and VC 3 must never hold more than its own slot.
With ``m_axis_tready`` then held low, the free receive slots of NODE_STATUS must equal the slots promised in VC_STATUS, and each VC_STATUS the far node's credit (testbench, Contention for the shared slots).

Each fault was made on a copy of the patched RTL outside the repository and run like the sign-off bench, with the RTL's assertions off. Each failed the workload run at seeds 1 to 4:

.. list-table::
   :header-rows: 1

   * - fault
     - first failing line, seed 1
   * - ``spare_own_release`` (case B)
     - ``[417210000] FAIL the node holds at least 17 receive slots for the far node, more than its pool of 16``
   * - ``arbitration_rr`` (case H)
     - ``[417290000] FAIL VC 3 holds at least 2 slots at the node, at most 1 allowed``
   * - ``return_over`` of VC 1 stuck at 1
     - ``[416586000] FAIL contention: VCs 0 to 2 held at most 15 slots with VC 3's own, not the whole pool``

The patched RTL passes the workload run at seeds 1 to 6 and all twelve runs from the random starts of seeds 1 to 3. The workload run grew from 535 to 622 us of simulated time and from 2.2 to 2.5 s.

Short frames and the accept queue
---------------------------------

With 1- and 2-word frames in place of the 6-word ones, beside a 64-word frame of VC 3, the node refused frames as gaps.
A trace on copies of the bench and of both releases' RTL, outside the repository, sorted every gap by cause: no frame lacked a pool slot and none met the one-frame-a-cycle rule, but 13 to 14 found the four-entry accept queue of ``vc_rx`` full while VC 3's frame was copied.
The far node had credit for each of them. The replay came back into the same copy, the NACK hold-off kept a second NACK back, and the direction stood still for 1,021 to 1,055 cycles until the far node's retry timeout:

.. code-block:: text

   [417755000] GAP link 1 seq 73 E 73 vc 2: accept queue full (accq 4 + acc_valid 0), copy active 1 vc 3 len 64 at word 15
   [418075000] GAP link 1 seq 73 E 73 vc 2: accept queue full ..., copy ... at word 47
   [428275000] E STALL: E stood at 73 for 1055 cycles

Release 1.0 fails the same way, and no word was lost or repeated.
With a 16-entry queue in a copy of the RTL the gaps went, but the same case then raised RX_OVERFLOW, because the credit lets 16 frames travel and a long copy backs up more than the eight slots of a receive frame buffer.
Received words in 72 cycles, NUM_VC = 4, traffic from the far node only, seed 1:

.. list-table::
   :header-rows: 1

   * - mix
     - busy VC, 1.1
     - busy VC, 1.0
     - 1.1 with a 16-entry queue
   * - busy VC alone
     - 68.67
     - 68.67
     - 68.67
   * - beside VCs 0 to 2 with 1- and 2-word frames back to back
     - 56.77
     - 8.13
     - 65.54
   * - beside VC 1 with a 1-word frame every 219 cycles
     - 67.81, no gap
     - 67.71
     - not run
   * - beside VCs 1 and 2 with a 1-word frame every 734 cycles
     - 67.74, no gap
     - 24.30 (DR-27)
     - not run

This is design review DR-60, rated serious. The specification (Merge) and the interface (Link behaviour, Throughput) now state the limit and its cost. It is not fixed in either release, because the fix needs the receive frame buffer's slots and the credit settled together.
The contention case therefore sends 6-word frames on every VC, so that no long copy runs during it.

Random start of seed 5
----------------------

The random start of seed 5 had left ``vc_tx``'s frame registers at their start values through the reset (run 18).
A monitor bound into ``vc_tx`` and ``reset_sync`` on the 1.0 RTL (errors run) showed the synchronized core reset starting high and falling at 0 ns at seed 1, and starting low with no falling edge at seed 5, where ``write_offset`` of VC 0 read 21 at 1 ns and at 1 us.
Those registers sit behind the frame clock gate, which gives no clock edge in reset while the queue is empty, so the two-state simulation never applies their asynchronous reset. A low reset clears them in silicon, and the fault is one of the simulation (testbench, Known weaknesses).

Result
------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 4955c78 with an empty build folder ended with exit status 0 after 93 minutes (``real 93m7s``):

.. code-block:: text

   SIGNOFF PASS birdwing_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   PASS  bench        20 of 20 items passed, 65 s
   PASS  frozen       7 of 7 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  gatesim      24 of 24 items passed, 294 s
   PASS  mutants      2 of 2 items passed, 475 s
   PASS  drc          3 of 3 items passed, 1544 s
   SIGNOFF PASS birdwing_sfn_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The mutants check of the ECO configuration caught 27 of 30 mutants over all modules and 18 of 20 in control logic, against 26 of 30 in run 20; the ``return_over`` mutant is no longer among the survivors, and the other five are those that the testbench notes explain.
Of the figures that ``--record`` wrote, only ``bench_cycles`` of the ECO configuration moved (53,143 to 61,851 cycles), from the longer workload run, and ``runs/signoff.csv`` is committed from this run.

Every own check passed again, with the figures of run 20: routed-netlist equivalence of both layouts, scan shift (16 chains, 8,080 bits for each rx_lock setting, 0 mismatches), four-state, ``make measure``, ``make exceptions``, ``make views``, idle ratio 19.818% for 1.0 and 19.995% for 1.1, ``make vc-bench`` with mixed tx 65.52 / 64.59 / 65.02 and rx 66.43 / 65.42 / 65.50 at ``NUM_VC`` = 2 / 4 / 8, the lane bench, and every model (``credit_share`` 143 s, the longest).

``signoff run signoff/birdwing_sfn_eco.toml --release`` on the same build, after the record of this run was committed (cbf4014), ended with ``PASS  record  89 of 89 items passed`` and ``SIGNOFF PASS birdwing_sfn_eco: 31 passed; not applicable: rebuilt, levels, faults``.

CI (``.ci/run``) passed on a clean clone of 2d00826, whose bench is that of this run, in 5 minutes 54 seconds with an empty home folder.

Open
----

* DR-60, the short-frame limit of both releases, has no bench case, and its fix is left to a later release.
* Cases B and H and the loss of a shared slot in a return are seen only in the contention case, at ``NUM_VC`` = 4 and with 6-word frames, and the arbitration is judged only between an allowance of 1 and far higher ones (testbench, Known weaknesses).
* Model case E still has no broken copy, and the mixed case still draws its mixes without the spread of the link rule.
