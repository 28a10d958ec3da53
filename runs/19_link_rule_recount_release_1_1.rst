19 Release 1.1: the link rule recounted, and the release runs
==============================================================

Run 18 signed the ECO configuration off but left one of the project's own checks failing: the mixed case of ``make vc-bench`` at ``NUM_VC`` = 8 carried 63.83 words in 72 from the node, inside the interface's link rule of the time (15.56 of 16 one-word trickling frames in 2,048 cycles).
This run recounts the link rule, draws the bench's mixes under it, and runs the whole sign-off of the ECO configuration, its release run and the project's own checks again.
The RTL patch, the ECO stage and the layout are those of runs 17 and 18.

Cause and recount
-----------------

The node sends an ACK on both links at the accept of a frame's first copy and again when the copy on the other link arrives as a duplicate.
An ACK leaves at the next link word, so the two merge only while the first is still waiting, and the link word budget (specification, Budgets) had counted one ACK per frame.
In the failing run the node sent 143 ACKs beside 71 frames of its own.
With the second ACK a full frame costs 69 link words in the other direction, 66.3 data words in 72 cycles, and the workload's 65.6 matches that count once the refresh words are taken off (65.7), where the old count gave 66.6.
The recount gives 12, 10 and 7 one-word trickling frames in 2,048 cycles at ``NUM_VC`` = 2, 4 and 8, in place of 22, 20 and 16.

A review of the recount, made on the requirements and the changed sections only, found two more faults of the rule (DR-52 and DR-53 of the design review).
Frames were counted at the ``s_axis`` offer, but the throughput holds over any 2,048 cycles on the link, where the frames arrive spread by up to s cycles, and that spread can also leave a whole window without an accept for a VC at P below 512, which then gets asked back.
The rule now counts ``ceil((2048 + s) / P)`` frames and weights each 1.61 times once ``P + s`` passes 512.
With one busy VC it allows one trickling VC at any P from 200 at ``NUM_VC`` = 2, one from P = 219 or two from P = 734 at 4, and one at P from 312 to 376 or from 546 at 8.
Three trickling VCs no longer fit beside a busy VC at any ``NUM_VC``.
The review's six minor findings are DR-54 to DR-59.

The bench's mixed case now draws P under the limits of 12, 10 and 7 with the weight of 1.61 above P = 512, with 1, 2 and 1 trickling VCs at ``NUM_VC`` = 2, 4 and 8 (testbench, Mixed traffic).
It does not count the spread, so some of its mixes lie beyond the documented rule, for example P = 448 and 485 at ``NUM_VC`` = 4, and they pass too.

Result
------

``make eco-signoff SIGNOFF_FLAGS=--record`` on commit 80917fe (``build/eco/signoff/full``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 179 s
   PASS  bench        20 of 20 items passed, 91 s
   PASS  gatesim      24 of 24 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 550 s
   PASS  lvs          11 of 11 items passed, 647 s
   PASS  drc          3 of 3 items passed, 1682 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       87 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS birdwing_sfn_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks on the ECO layout (``make eco-checks`` in the same ``make eco-signoff``) all passed: the routed-netlist equivalence (``Verdict: EQUIVALENT``), scan shift through all 16 chains (24,240 bits compared, 0 mismatches), the four-state simulation of both netlists, ``make measure``, ``make exceptions``, ``make power-ratio`` (19.995%, the same as run 18), ``make views`` and ``make vc-bench`` with its mixed case (``RESULT PASS`` at every ``NUM_VC``).

Mixed case figures, words in 72 cycles, seed 1:

.. list-table::
   :header-rows: 1

   * - run
     - trickling VCs, P
     - tx
     - rx
   * - release run of the sign-off bench, ``NUM_VC`` = 4
     - 2, P = 854 and 891
     - 64.75
     - 65.59
   * - ``make vc-bench`` mixed, ``NUM_VC`` = 2
     - 1, P = 912
     - 65.52
     - 66.43
   * - ``make vc-bench`` mixed, ``NUM_VC`` = 4
     - 2, P = 912 and 480
     - 64.59
     - 65.42
   * - ``make vc-bench`` mixed, ``NUM_VC`` = 8
     - 1, P = 912
     - 65.02
     - 65.50

Over seeds 2 to 13 of ``+test=mixed`` (testbench, Mixed traffic) the transmit figure ranged from 64.58 to 64.81 at ``NUM_VC`` = 4 and from 64.72 to 65.04 at 8, the lowest at the draw's limit.
Transmit stays 0.5 to 0.9 words in 72 below receive, because the far node of the bench merges its ACKs where the node does not.

``signoff run signoff/birdwing_sfn_eco.toml --release`` on the same build (``build/eco/signoff/release``) ended with ``SIGNOFF PASS birdwing_sfn_eco: 31 passed; not applicable: rebuilt, levels, faults``, its record item comparing 89 figures with the rows that the first run wrote.
With both, and every own check passing, release 1.1 is made from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 16)
     - 1.1 (run 18)
     - 1.1 (this run)
   * - setup / hold slack
     - +1.407 / +0.021 ns
     - +0.406 / +0.022 ns
     - +0.406 / +0.022 ns
   * - idle ratio (six digits)
     - 19.82%
     - 19.995%
     - 19.995%
   * - mixed, release run, tx / rx
     - 66.37 / 29.16 (1.0 RTL)
     - 64.41 / 65.40
     - 64.75 / 65.59
   * - vc-bench mixed tx, NUM_VC = 2 / 4 / 8
     - not run
     - 65.52 / 64.59 / 63.83
     - 65.52 / 64.59 / 65.02
   * - cells added / removed / resized / moved
     - -
     - 542 / 226 / 0 / 0
     - 542 / 226 / 0 / 0, 954 nets rerouted

CI (``.ci/run``) passed on a clean clone of 80917fe in 6 minutes 44 seconds, with an empty home folder.

Open
----

* The steps of ``make signoff`` ran in this session as the 1.0 sign-off with its own checks and models, then ``make eco-signoff``, on one checkout, not as one ``make signoff`` from a clean checkout.
* The bench draws its mixes without the spread of the documented rule, and the VC that sends one frame in the middle of the measure is not counted in the draw (testbench, Known weaknesses).
* Model cases B, E and H have no bench case that a faulty copy of the RTL fails, and the random start of seed 5 leaves ``vc_tx``'s frame registers at their start values in the RTL bench (testbench, Known weaknesses).
