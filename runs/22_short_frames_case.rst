Run 22: the short-frame case and a corner check of the timing models
====================================================================

Two additions to the checks, with the RTL, constraints and layout scripts of both releases unchanged, and the whole ``make signoff`` again from a clean checkout.

Short frames beside full frames
-------------------------------

The traffic that showed DR-60 (run 21) was tried only on copies outside the repository, and the contention case was then moved to 6-word frames.
The VC bench now has it as ``+test=short_frames`` in the bench patch of release 1.1, and ``make short-frames`` runs it on the patched copy at ``NUM_VC`` = 2, 4 and 8.
The far node keeps VCs 0 to ``NUM_VC`` - 2 queued with 1- and 2-word frames and then the last VC with 64-word frames, within its credit and over clean lanes.
The case needs 64 words in 72 cycles on the receive direction, no retry timeout of the far node and no RX_OVERFLOW.

Received words in 72 cycles over 8,192 cycles, seed 1, with the far node's NACKs and retry timeouts on each link from the start of the full frames:

.. list-table::
   :header-rows: 1

   * - NUM_VC
     - release 1.1 RTL
     - 1.0 RTL under the same bench
   * - 2
     - 68.39, 5 NACKs, no timeout: PASS
     - 58.36, 16 NACKs, no timeout: FAIL
   * - 4
     - 58.03, 18 NACKs, 1 timeout: FAIL
     - 9.25, 9 NACKs, 8 timeouts: FAIL
   * - 8
     - 48.88, 18 and 20 NACKs, 2 timeouts: FAIL
     - 5.86, 9 NACKs, 8 timeouts: FAIL

The case fails where DR-60 says it must, and it stays in as an open miss.
It runs outside ``make signoff`` and CI, so that their result still tells whether anything else changed.
On the 1.0 RTL the short VCs also keep the shared slots (DR-27), which is why that column is lower.
The NACKs are printed and not judged, because the merge's one-frame-a-cycle rule can refuse a frame that the far node then replays at once.
A trace of the merge's refusals on a copy of the VC bench outside the repository (the monitor of run 21) sorted them by cause. At ``NUM_VC`` = 2 on release 1.1, 10 offers found the accept queue full and 34 followed as sequence gaps, none from the one-frame-a-cycle rule, and each replay was taken before the far node's retry timeout, so the case passes there although the limit shows. At ``NUM_VC`` = 4 the counts were 44 and 115, and E stood still for 1,053 cycles once in the window.
The new case leaves the sign-off bench alone: ``signoff run signoff/birdwing_sfn_eco.toml --only lock,design,bench`` on the patched copy gave the same figures as run 21, ``bench_cycles`` 61,851 included.

Timing models per corner
------------------------

Each corner's timing model was already written in a laypnr session of its own (``tools/views.mk``), because a session with both corners loaded gives the fast model the slow clock-to-output.
``make views`` now also checks that the least and the greatest value of every delay table of the fast model lie below those of the slow one (``scripts/check_views_corners.py``).
On the 1.0 and 1.1 views the 616 delay arcs give a fast-to-slow ratio of 0.413 at the median and 0.423 at most.
The check was seen to fail on a copy of the 1.0 views whose fast model was the slow one renamed: ``MISS 616 fast arcs are not below the slow ones``, ``RESULT FAIL``.

Further seeds
-------------

The twelve runs of the sign-off bench were also run at seeds 2 to 9 (``+verilator+seed+N``), on the 1.0 RTL and bench and on the patched copy of release 1.1 with the short-frame case in it, each built as the VC bench builds its binaries, outside the repository.
All 192 runs ended with ``BENCH PASS``.

Result
------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 53f3551 with an empty build folder ended with exit status 0 after 98 minutes (``real 97m33s``):

.. code-block:: text

   SIGNOFF PASS birdwing_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   PASS  bench        20 of 20 items passed, 70 s
   PASS  frozen       7 of 7 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 519 s
   PASS  drc          3 of 3 items passed, 1613 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS birdwing_sfn_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The figures are those of run 21: setup +1.407 and +0.406 ns at the slow corner and hold +0.021 and +0.022 ns at the fast corner for 1.0 and 1.1, 542 cells added, 226 removed, none moved or resized and 954 nets rerouted, mutants 27 of 30 and 18 of 20 in control logic for both.
``--record`` left ``runs/signoff.csv`` unchanged.
Every own check passed: routed-netlist equivalence of both layouts, scan shift (24,240 bits compared), four-state, ``make measure``, ``make exceptions``, ``make views`` with the new corner check (ratio 0.413 at the median for both layouts), idle ratio 19.818% for 1.0 and 19.995% for 1.1, ``make vc-bench`` with mixed tx 65.52 / 64.59 / 65.02 at ``NUM_VC`` = 2 / 4 / 8, the lane bench, and every model (the longest 149 s).
``make short-frames`` is not part of ``make signoff`` and was run on its own, as above.

``signoff run signoff/birdwing_sfn_eco.toml --release`` on the same build ended with ``PASS  record  89 of 89 items passed`` and ``SIGNOFF PASS birdwing_sfn_eco: 31 passed; not applicable: rebuilt, levels, faults``.
CI (``.ci/run``) passed on a clean clone of 648c826 in 4 minutes 35 seconds with an empty home folder.
