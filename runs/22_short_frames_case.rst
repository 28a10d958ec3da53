Run 22: the short-frame case and a corner check of the timing models
====================================================================

Two additions to the checks, with the RTL, constraints and layout scripts of both releases unchanged.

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
The new case leaves the sign-off bench alone: ``signoff run signoff/birdwing_sfn_eco.toml --only lock,design,bench`` on the patched copy gave the same figures as run 21, ``bench_cycles`` 61,851 included.

Timing models per corner
------------------------

Each corner's timing model was already written in a laypnr session of its own (``tools/views.mk``), because a session with both corners loaded gives the fast model the slow clock-to-output.
``make views`` now also checks that the least and the greatest value of every delay table of the fast model lie below those of the slow one (``scripts/check_views_corners.py``).
On the 1.0 and 1.1 views the 616 delay arcs give a fast-to-slow ratio of 0.413 at the median and 0.423 at most.
The check was seen to fail on a copy of the 1.0 views whose fast model was the slow one renamed: ``MISS 616 fast arcs are not below the slow ones``, ``RESULT FAIL``.
