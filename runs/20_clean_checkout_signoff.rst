20 The whole sign-off of both releases from a clean checkout
============================================================

Run 19 signed release 1.1 off with the steps of ``make signoff`` run one after another on one checkout.
This run is the single command from a clean clone of commit 0896d73 with an empty build folder: ``make signoff SIGNOFF_FLAGS=--record``.
It synthesizes and lays out release 1.0, runs its whole sign-off and the project's own checks and models, then applies the ECO patches, runs the ECO stage on that fresh 1.0 database, and runs the ECO configuration's whole sign-off and own checks on the result.
The clone sat beside the locked limits, so both sign-off runs compared the lock.

Result
------

The command ended with exit status 0 after 95 minutes (``real 95m19s``, ``user 344m17s``), every step passing:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 284 s
   PASS  drc          3 of 3 items passed, 1587 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       78 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS birdwing_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   PASS  frozen       7 of 7 items passed, 146 s
           note: placement: frozen.except allows 226 changes
   PASS  bench        20 of 20 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  drc          3 of 3 items passed, 1625 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       87 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS birdwing_sfn_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures that ``--record`` wrote to ``runs/signoff.csv`` and the feed points written to ``signoff/birdwing_sfn.common.toml`` are the same files as those committed from runs 16 and 19: the clone had no change after the run.
The 1.0 layout therefore rebuilds unchanged, and the ECO on it gives the same figures as run 19.

The project's own checks, 1.0 layout then ECO layout:

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1 (ECO)
   * - routed-netlist equivalence
     - ``Verdict: EQUIVALENT``
     - ``Verdict: EQUIVALENT``
   * - scan shift, rx_lock low, high and random
     - 16 chains, 8,080 bits each, 0 mismatches
     - 16 chains, 8,080 bits each, 0 mismatches
   * - four-state, synthesis and routed netlists
     - pass, pass
     - pass, pass
   * - ``make measure``, ``make exceptions``, ``make views``
     - pass
     - pass
   * - idle ratio (``make power-ratio``)
     - 19.818%
     - 19.995%
   * - ``make vc-bench``
     - pass
     - pass, mixed tx 65.52 / 64.59 / 65.02 at ``NUM_VC`` = 2 / 4 / 8
   * - ``make lane-bench lane-bench-mutant``
     - pass
     - not part of the ECO checks (the lanes are unchanged)

``make model`` passed every model, with 4 threads each: messages 145 s, pipeline 50 s, the five restart configurations 47 to 110 s, credit 102 s and ``credit_share`` 144 s.

The mutants check of the ECO configuration listed six survivors, the five that the testbench notes explain and the mutant of ``vc_rx`` with ``return_over`` of VC 1 stuck at 1, which run 21 takes up.

Open
----

* The mixed case of the bench draws its mixes without the spread of the documented link rule, so some of its mixes lie beyond the rule, and they pass (testbench, Known weaknesses).
* Model cases B and H and the ``return_over`` mutant of release 1.1 survive this run's bench; run 21 adds the case that kills them.
