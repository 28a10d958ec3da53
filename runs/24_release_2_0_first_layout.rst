Run 24: first layout and sign-off run of release 2.0
====================================================

Release 2.0 changes the receive path so that a frame sent within credit is taken at its first offer (design review DR-60).
Each link's receive frame buffer is now a ring of 512 words with a keep pointer and a count of pending frames, and the accept queue of ``vc_rx`` has 16 entries (specification, Data link layer, Receive, and Redundancy, Merge).
This run took the new RTL through synthesis, the whole layout flow and a first whole sign-off run, on the outline of release 1.0.
The RTL was that of commit 95bb35c without the hold of four waiting frames after a restart (DR-62), which came from the review a little later, and the bench was being extended in the same checkout, so the bench runs of this sign-off run do not count.

Outline and size
----------------

The outline script used to size the core from the cells at 53%.
With the new queue it would have grown the core from 2,420 x 1,614 um to 2,439 x 1,625 um and moved every pin, so ``flow/outline.tcl`` now sets the 1.0 core and only reports the utilization that the cells reach in it:

.. code-block:: text

   [INFO FLW-0900] Cells 582435 um2 with scan, macros 1432235 um2, core 2420 x 1614 um, 53.8% used (3966105 um2 asked at 53%).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 23)
     - 1.1 ECO (run 23)
     - 2.0 (this run)
   * - cells after synthesis
     - 24,311
     - 24,464
     - 25,289
   * - ``u_vc_rx`` cells / flip-flops
     - 3,776 / 813
     - 4,019 / 805
     - 4,763 / 1,084
   * - ``u_dlink``, both links, cells / flip-flops
     - 5,451 / 1,136
     - 5,431 / 1,136
     - 5,446 / 1,172
   * - instances after placement
     - 30,930
     - -
     - 32,105
   * - instances in the final layout
     - 34,313
     - 34,629
     - 35,630
   * - utilization of the core, placed
     - 52.2%
     - -
     - 52.9%

The queue's twelve extra entries and the wider start addresses account for 271 of the 279 new flip-flops of ``vc_rx``, and synthesis gave them 50 clock gates of their own under the unit's frame clock.
Each link's ring adds 18 flip-flops (the keep register, the pending count and the frame base, less the eight slot flags and the slot number).
The planned size of about 34,300 instances grows to about 35,600.

Layout
------

The whole flow from the synthesized netlist to GDS took 68 s on 8 threads.
The layout report gave setup +1.049 ns at the slow corner, hold +0.083 ns at the fast corner and no antenna violation, with the pin order equal to the committed one of 1.0 (``handoff/birdwing_sfn_pins.csv``).

Sign-off run
------------

``signoff run signoff/birdwing_sfn.toml`` on this layout ended with ``SIGNOFF FAIL birdwing_sfn (not signed off): 28 passed; failed: gatesim, electrical, record``.
DRC (0 markers), LVS, antennas, IR drop (0.062%), timing in both modes and corners (setup +1.051 ns slow, hold +0.050 ns fast in shift mode and +0.085 ns in functional mode), clocks, crossings and the rebuilt pin order passed.
Mutants reached 27 of 30 and 18 of 20 in control logic, as in 1.1.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 135 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4789/X 301 fF (at most 300)
   FAIL  gatesim      20 of 24 items passed, 509 s
           fail synth/test=reset_lane: fails from seed2, seed3: BENCH FAIL, after: far node judge: ...
           fail synth/test=errors: fails from seed3: BENCH FAIL, ...
   FAIL  record       69 of 80 items passed, 0 s

* The capacitance miss comes from the router's quick extraction of most nets, a few percent off, on top of the 11% between nominal and maximum RC. Repair now keeps 20% of each limit in hand (``CAP_MARGIN``), and ``signoff run --only slack,electrical`` on the next layout passed 19 of 19 items, with setup +1.043 ns and hold +0.052 ns in the layout report.
* The gate-level runs at seeds 2 and 3 failed on the bench's new judge of refusals, which seed 1 had not shown (see the bench notes, ``tb/README.rst``).
* The record fails because the figures are new, which ``--record`` settles at the release run.

Coverage reached 99.559% of lines and 98.609% of branches, below 1.1's 99.671% and 98.765%.
The only new point not covered was the discard of a queued frame of a VC at or above ``NUM_VC``, which the merge never accepts, because such a VC has no slot.
That path is removed, and an assertion in ``vc_rx`` holds every accepted VC below ``NUM_VC``.

Idle power
----------

``make power-ratio`` on this layout gave 18.220% (4.181 mW idle against 22.945 mW under the workload, typical corner), against 19.995% for 1.1.
