18 Release 1.1: the bench patch and the whole sign-off of the ECO
=================================================================

Run 17 left the bench of release 1.1 unwritten, so the 1.0 far node judged the node's RETURNs by the 1.0 rule and the bench, gatesim, coverage, mutant, power, IR and goal items of ``signoff/birdwing_sfn_eco.toml`` stood in ``signoff/pending``.
This run adds ``eco/bench.patch``, which ``make eco-src`` applies after ``eco/rtl.patch``, and runs the whole sign-off of the ECO configuration and the project's own checks on the ECO layout.
The RTL patch and the ECO stage are those of run 17, and ``make eco-layout`` gave the same layout (same cell counts, slack and frozen figures).

The bench patch
---------------

The patch was written from the specification and the interface, not from the RTL patch (testbench, Mixed traffic, Model cases and Release 1.1 faults).
The far node's receiver grants its shared slots by use in windows of 512 cycles, as the node's does, and asks credit back by RETURN.
Its judge of the node's RETURNs drops the 1.0 rule of 1,024 idle cycles, keeps the checks that still hold (no slot in use, more than one credit outstanding), and adds the repeat spacing of a window and a bound from the VC's observed use.
The idle run checks that a VC that stops is asked back to one slot, and that a trickling VC holds at most two.
The mixed case (one busy VC beside trickling VCs with P from 200 to 1,000 cycles, both ways) runs inside the release run, because sign-off takes twelve runs at most, and as ``+test=mixed`` of ``make vc-bench`` at ``NUM_VC`` = 2, 4 and 8.

Random starts found two faults of the bench
-------------------------------------------

A first whole run of the patch at commit 726c1d2 failed gatesim on ``+test=reset_core`` from seed 3, on both netlists:

.. code-block:: text

   fail synth/test=reset_core: fails from seed3: BENCH FAIL, after: [418995000] FAR NODE ERROR link 1:
        RETURN for VC 2 while 602 words of frames that the node had accepted had not left m_axis

The same seed failed on the RTL bench, so the netlists were not the cause.
The far node still takes ACKs that were on the link when the node's core was reset, and the judge had set its last known sequence number back to 255 at that reset, so one late ACK counted every frame from 0 up to its number as accepted.
The judge now takes the far node's own write pointer at the node's core reset, so that ACKs from before the reset count nothing, and frames accepted after it are judged as before.
With that fixed, ``+test=errors`` failed at seed 3 with ``FAIL REPLAYS 0 is 1 after 2 NACKs with no timeout``: the second NACK reached the node while its read pointer was already back at the first, and the specification (Transmit and replay) has the node ignore it.
The count now allows for NACKs that the far node sends past the probe frame before its replay arrives.
Every one of the twelve runs then passed on the RTL plain, from seeds 1, 2 and 3 and from all ones (the starts that gatesim uses), and each changed check was seen to fail on a faulty copy of the RTL made outside the repository (testbench, Release 1.1 faults).

The idle ratio
--------------

The first idle-ratio run on the ECO layout read 20.03% against the limit of 20%, from 4.527 mW idle and 22.600 mW under load.
``scripts/power_ratio.tcl`` read the power report at its default of three significant digits, which moves the ratio by up to 0.3 of a point.
It now reads six (commit daf5ca9), and the same layout and activity give 4.5225 / 22.6184 mW = 19.995%.
Release 1.0 reads 19.82% the same way, where its record gave 19.81%.
The ECO leaves idle power within 4 uW of 1.0 and takes 0.18 mW off the workload, almost all in ``u_vc_rx``, whose 40 accept timers counted down on every accept.
The margin is 0.005 of a point, about 1 uW.

Result
------

``make eco-signoff SIGNOFF_FLAGS=--record`` on commit ef92c04 (``build/eco/signoff/full``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 166 s
   PASS  bench        20 of 20 items passed, 89 s
   PASS  gatesim      24 of 24 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  mutants      2 of 2 items passed, 552 s
   PASS  power        8 of 8 items passed, 471 s
   PASS  ir           2 of 2 items passed, 532 s
   PASS  lvs          11 of 11 items passed, 639 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       87 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS birdwing_sfn_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks on the ECO layout (``make eco-checks``, the same build) passed, apart from one run of the VC bench: routed-netlist equivalence, scan shift through all 16 chains (5,675 flops, 0 mismatches), four-state simulation, ``make measure``, ``make exceptions``, ``make power-ratio`` (19.995%) and ``make views``.

.. code-block:: text

   NUM_VC=2 mixed PASS FIGURE mixed_tx_words_per_72 65.52 FIGURE mixed_rx_words_per_72 66.43
   NUM_VC=4 mixed PASS FIGURE mixed_tx_words_per_72 64.59 FIGURE mixed_rx_words_per_72 65.42
   NUM_VC=8 mixed FAIL FIGURE mixed_tx_words_per_72 63.83 FIGURE mixed_rx_words_per_72 64.41
   RESULT FAIL

At ``NUM_VC`` = 8 the three trickling VCs send 15.56 of the 16 one-word frames in 2,048 cycles that the interface's link rule allows.
The link is full and the busy VC holds its cap at the far node, so credit is not the limit.
The node sent 143 ACKs beside 71 frames of its own, while the link word budget (specification, Budgets) takes the ACK of a frame's second copy as coalesced with the first.
That costs about one word in 72, which is also the gap between the transmit and receive figures at every ``NUM_VC``.
Either the link rule must count those ACKs, which lowers the allowed trickling frames at every ``NUM_VC``, or the node must coalesce them as the budget says, which changes the data link layer of 1.0.
Neither is done, so the miss stands in ``signoff/pending`` and as DR-51 of the design review.

The ``frozen`` check compared the ECO layout with the 1.0 layout of the same build:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added / removed
     - 542 / 226 (at most 700 added)
   * - cells resized / moved
     - 0 / 0
   * - nets rerouted
     - 954
   * - ports, pins, pin order, outline, clock tree
     - unchanged, with the excepted items of the configuration

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 16, again in this session)
     - 1.1 (this run)
   * - setup slack, slow corner
     - +1.407 ns
     - +0.406 ns
   * - hold slack, fast corner
     - +0.021 ns
     - +0.022 ns
   * - idle ratio (``make power-ratio``)
     - 19.82%
     - 19.995%
   * - power at sign-off's workload
     - 62.91 mW
     - 62.64 mW
   * - workload throughput, tx / rx
     - 65.60 / 65.58
     - 65.60 / 65.50
   * - mixed case, NUM_VC = 4, release run, tx / rx
     - 66.37 / 29.16 (1.0 RTL with the 1.1 bench)
     - 64.41 / 65.40
   * - vc-bench mixed, NUM_VC = 2 / 4 / 8, tx
     - not run
     - 65.52 / 64.59 / 63.83
   * - instances
     - 34,313
     - 34,629

The 1.0 figures of the first column came again from this session's ``signoff run signoff/birdwing_sfn.toml`` on the rebuilt 1.0 layout (``SIGNOFF PASS birdwing_sfn: 30 passed``, its record item comparing 80 figures with run 16), and from its own checks, which all passed.
The 1.0 mixed figures come from the bench patch's own run of the 1.0 RTL (testbench, Release 1.1 faults).

``signoff run signoff/birdwing_sfn_eco.toml --release`` on the same build (``build/eco/signoff/release``) ended with ``SIGNOFF PASS birdwing_sfn_eco: 31 passed; not applicable: rebuilt, levels, faults``, its record item comparing 89 figures with the rows that the first run wrote.
Release 1.1 is still not made, because one of the project's own checks fails (below).

Open
----

* The mixed case at ``NUM_VC`` = 8 (above, DR-51), so release 1.1 is not made.
* The steps of ``make signoff`` ran one by one in this session on one checkout (1.0 sign-off and its own checks and models, then ``make eco-signoff``), not as one ``make signoff`` from a clean checkout. CI (``.ci/run``) passed on a clean clone of ef92c04 in 7 minutes.
* Model cases B, E and H have no bench case that a faulty copy of the RTL fails (testbench, Known weaknesses).
* From the random start of seed 5, which sign-off does not use, the RTL bench loses the first 43 words of VC 0: the frame registers of ``vc_tx`` keep their start values through the reset in simulation (testbench, Known weaknesses). It is in the 1.0 RTL and was not traced further.
