Run 23: the contention case at NUM_VC = 4 and 8, a broken copy of model case E, and make signoff on a new machine
===================================================================================================================

Two additions to the bench of release 1.1, with the RTL, constraints and layout scripts of both releases unchanged, and the whole ``make signoff`` again from a clean checkout, on a machine whose build folder started empty.

Contention at NUM_VC = 4 and 8
------------------------------

The contention case of the workload run (run 21) named VCs 0 to 3 and ran only at the built ``NUM_VC`` = 4.
It now takes the last VC for the trickling one and the VCs below it for the busy ones, which leaves it unchanged at 4, and the VC bench has it alone as ``+test=contention``: 64-word packets on every VC for 500 cycles, a drain and the wait for the pools at rest, then the case.
``make eco-checks`` runs it at ``NUM_VC`` = 4 and 8, and so ``make signoff`` does.
At ``NUM_VC`` = 2 it cannot be set up, because the one VC below the last holds at most its cap of 8 slots and the shared count never reaches 0.

The patched RTL passes it at 4 and 8. At 8 the busy VCs held the whole pool of 16 slots before VC 7 sent, and with ``m_axis_tready`` low afterwards the one free slot was the one promised.
The three faults that the case was written for (run 21), remade on copies of the patched RTL outside the repository and built with the RTL's assertions off, each fail it at both values. First failing lines:

.. list-table::
   :header-rows: 1

   * - fault
     - ``NUM_VC`` = 4
     - ``NUM_VC`` = 8
   * - ``spare_own_release`` (case B)
     - ``the node holds at least 17 receive slots for the far node, more than its pool of 16``
     - the same
   * - ``arbitration_rr`` (case H)
     - ``VC 3 holds at least 2 slots at the node, at most 1 allowed``
     - ``VC 7 holds at least 2 slots at the node, at most 1 allowed``
   * - the sign-off mutant, ``return_over`` of VC 1 taken as 1 in the choice of ``return_empty``
     - ``contention: VCs 0 to 2 held at most 15 slots with VC 3's own, not the whole pool``
     - ``contention: VCs 0 to 6 held at most 15 slots with VC 7's own, not the whole pool``

A first copy of the mutant forced ``return_over`` of VC 1 everywhere, which is not the sign-off mutant. With the assertions on it stopped at ``return_within_credit`` of ``vc_rx`` at once, and with them off it failed the case too. It was replaced by the copy above.
The new case leaves the sign-off bench alone: ``signoff run signoff/birdwing_sfn_eco.toml --only lock,design,bench`` on the patched copy gave the figures of run 21, ``bench_cycles`` 61,851 included.

A broken copy of model case E
-----------------------------

The credit model's case E breaks the rule that a VC with nothing committed is granted its own slot again. The bench notes had it without a broken copy, reasoning that the idle check of the case could not reach it.
``own_needs_allowance`` grants the own slot again only to a VC with an allowance. The first copy of it also withheld the slot of a core reset, so that no VC got any credit and every run failed. The copy kept lets the first grant after a core reset through.
Built as the VC bench builds its binaries, at ``NUM_VC`` = 4 and seed 1, with the RTL's assertions off:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - sign-off bench: workload
     - FAIL, ``[746766000] FAIL traffic did not drain: 0 words for the far node, 1792 for m_axis`` in the fill after the far node's restart (pool after the returns), then every VC at 0 in VC_STATUS with 0 credit at the far node once the old frames had left
   * - sign-off bench: the other eleven runs, idle included
     - PASS
   * - VC bench: contention
     - FAIL, ``traffic did not drain: 0 words for the far node, 264 for m_axis``
   * - VC bench: mixed, vc_switch, single_vc
     - PASS

So the fault is killed by the sign-off bench, and not by the check that the bench notes give for case E, as the reasoning said. The bench notes now list it with the faults of release 1.1 and name the workload run as what covers case E.

Result
------

The machine was new, with an empty ``/var/cache``, so the build folder started empty.
A first ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of f80bb53 ended with exit status 2 after 91 minutes: both sign-off runs passed and every own check passed but ``make model``, which failed at once because Rumur was not installed on the new machine (``rumur``: error 127 for each of the nine models).
Rumur 2025.02.02 was then installed from its apt package, as the requirements name it, and ``make model`` passed on the working tree with every model within five minutes (the longest, ``messages``, 161 s).
``signoff run signoff/birdwing_sfn_eco.toml --release`` on that first build passed with ``PASS  record  89 of 89 items passed``.

A second ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clean checkout of f80bb53 with an empty build folder ended with exit status 0 after 95 minutes (``real 95m12s``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 645 s
   PASS  drc          3 of 3 items passed, 1756 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS birdwing_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   PASS  frozen       7 of 7 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 504 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS birdwing_sfn_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ...
   NUM_VC=4 contention PASS
   NUM_VC=8 contention PASS

The figures are those of runs 21 and 22: setup +1.407 and +0.406 ns at the slow corner and hold +0.021 and +0.022 ns at the fast corner for 1.0 and 1.1, 62.91 and 62.64 mW, 542 cells added, 226 removed, none moved or resized and 954 nets rerouted, mutants 27 of 30 and 18 of 20 in control logic for both.
``--record`` left ``runs/signoff.csv`` unchanged.
Every own check passed: routed-netlist equivalence of both layouts, scan shift (24,240 bits compared on each), four-state, ``make measure``, ``make exceptions``, ``make views`` (fast-to-slow ratio 0.413 at the median), idle ratio 19.818% for 1.0 and 19.995% for 1.1, ``make vc-bench`` with mixed tx 65.52 / 64.59 / 65.02 at ``NUM_VC`` = 2 / 4 / 8, the contention case at 4 and 8, the lane bench, and every model (the longest 145 s).
``make short-frames`` is not part of ``make signoff`` and was not run again. Neither was the sign-off bench at further seeds.

``signoff run signoff/birdwing_sfn_eco.toml --release`` on the same build ended with ``PASS  record  89 of 89 items passed`` and ``SIGNOFF PASS birdwing_sfn_eco: 31 passed; not applicable: rebuilt, levels, faults``.
CI (``.ci/run``) passed on a clean clone of e42e7cc, the commit of this record, in 7 minutes 4 seconds with an empty home folder.
