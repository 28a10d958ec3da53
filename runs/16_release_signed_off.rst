16 Release 1.0 signed off in full
=================================

Run 15 left one item open: the restart model did not finish within five minutes, so ``make model`` failed and ``signoff run --release`` was never run.
This run closes it, adds the bench cases that three mutant survivors called for, and repeats the whole sign-off of the frozen 1.0 RTL and layout from a clean checkout, followed by the release run.
The RTL, the constraints and the layout scripts did not change (``signoff lock`` compares ``rtl/`` with the locked copy), and synthesis and the layout came out as in run 15.

The restart model
-----------------

The model of run 14 kept the frame and credit counts, a waiting FCT register on each link, and reports and FCT refreshes at any time, and it found no error in 78.5 million states without finishing.
It now checks the exchange and the ``heard`` gate alone (commit a7dcccb, ``model/README.rst``, Node restart model).
The counts are left out, because the exchange reads only a word's kind, epochs and echo, and the frame and credit protocols between two exchanges are the messages and credit models' part.
An FCT goes only until the far node has taken one since the latest event, a report only on a link that the far node has not heard, and the faults are split over five configurations.
Each configuration passes with 4 threads in 61 to 136 s, liveness included (1.5 to 2.4 million states), where the full model ran past 15 minutes.

A check was added that a word of the far node's present state is taken only by a node that has recorded the far node's present epoch.
With it, a node that answers whatever the epoch fails in 0.4 s; before, only the liveness property could find it, after an exploration that never ended.
Reports taken while ``answering`` and ``quiet`` now fail too (1.4 million states, 15 s).
Two broken rules give no error in any configuration, and the README argues both: an answer with another echo never arrives, because the core reset that changed the node's epoch took down every link but the late one, and a waiting answer kept after ``answering`` clears reaches a node out of ``restarting``, where it counts as a report.
Assertions that fail when a case occurs showed that the model reaches an ended exchange's RESTART and an answer sent before its sender's second core reset, and that an answer never reaches a node that restarted after it was sent, which the epoch rules exclude.

Bench cases for three survivors
-------------------------------

* ``far_ack`` in reset_core (commit 8725792): the far node alone is reset with link 1 down, sends an ACK 300 cycles and its FCTs 600 cycles after it leaves ``restarting``. The node must send its first FCT within 1,520 ns of the far node's first FCT (133 ns seen) and then carry traffic on link 0. The mutant without ``holding & fct_taken`` in the restart clock gate fails it: ``FAIL far_ack: no FCT from the node on link 0 within 1520 ns of the far node's first FCT, so it stayed holding``.
* The hold-off case of the errors run now also requires NACK 0 on the second link once it is heard, less than 496 cycles after that link's NACK before the reset. The mutant whose link 0 hold-off keeps counting through the core reset fails it: ``FAIL after the reset: no NACK on link 0 after a frame failed there once it was heard``.
* The compensation order in a SKIP cycle cannot be placed from the top level's ports, so a unit bench of one link's lane receive and multi-lane path was written (``make lane-bench``, ``tb/lane_link_tb.sv``). It steps a lane clock's phase so that a compensation falls due in the cycle in which the leading lane consumes its SKIP, 110 times over eight configurations, and checks every aligned word. It passes, and ``make lane-bench-mutant`` sees ``BENCH FAIL`` on the mutant (``tests/cases/multilane_order_in_skip.patch``) and on a second fault. The sign-off mutant draw runs only the top-level bench, where this mutant was not drawn in this run.

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 445f55e with an empty build folder started at 05:04 and ended at 06:54, after 6,605 s.
The layout was ready after 3 minutes, the ``signoff run`` took about an hour (drc 3,704 s), and ``--record`` wrote the same figures as run 15 to ``runs/signoff.csv``.
``signoff run signoff/birdwing_sfn.toml --release --out build/signoff/release`` then ran on the same build.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - report
     - last line
   * - ``signoff run``
     - ``SIGNOFF PASS birdwing_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``signoff run --release``
     - ``SIGNOFF PASS birdwing_sfn: 30 passed; not applicable: frozen, rebuilt, levels, faults``, after 1,282 s; the record check compared 80 figures with ``runs/signoff.csv`` (80 of 80 within 2%), and drc ran the kit's main rules only, as a release of over 10,000 cells does; mutants 27 of 30 and 18 of 20 again

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - excerpt
   * - slack, both modes
     - setup 1.407 ns at slow, hold 0.023 ns in ``func`` and 0.021 ns in ``shift`` at fast
   * - bench, goals
     - 12 runs, each ``BENCH PASS``, 34.6 s of simulation together; 65.6 words in 72 cycles out and 65.58 in; reset_core 21 cases, each link alone 65.48 out and 65.51 in at least; die 4,082,970 um2 against at most 4,100,000
   * - gatesim
     - 24 of 24
   * - mutants
     - 27 of 30 caught over all modules (90%, at least 85) and 18 of 20 in control (90%, at least 70); survivors 13, 14 and 26 (all) and 98 and 108 (control), each argued in ``tb/README.rst``
   * - coverage
     - lines 99.667%, branches 98.745%
   * - power, ir, drc, lvs
     - 62.91 mW; VSS 0.073%, VDD 0.048%; 0 markers of 862 rules; clean
   * - exceptions
     - 14, 14,548 excepted endpoints of 36,124 timed

The project's own checks of ``make signoff`` on this run all passed: the routed netlist equal to the synthesized one; scan shift through the 16 chains (5,683 flip-flops, 196 to 433 long) with ``rx_lock`` low, high and random, 24,240 bits compared; the four-state simulation on both netlists; ``make measure``, ``make exceptions`` and ``make views`` with the figures of run 15; ``make power-ratio`` with ``power_ratio: PASS, idle is 19.8% of full load, limit 20%``; ``make model`` with every model passing (messages 177 s, pipeline 59 s, the five restart configurations 63, 64, 130, 106 and 97 s, credit 145 s, 4 threads each); ``make vc-bench`` at NUM_VC = 2, 4 and 8 with the figures of run 15; and ``make lane-bench lane-bench-mutant`` with 110 directed cases and both deliberate faults caught.
``make signoff`` ended with status 0 after 6,605 s.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (b20dfcf)
     - run 16 (445f55e)
   * - ``make model``
     - fails: restart model past five minutes
     - passes: messages, pipeline, five restart configurations, credit
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 27 of 30 / 18 of 20
   * - survivors listed as misses in ``tb/README.rst``
     - 4 (``rxfb_free`` in the copy gate, ``holding & fct_taken``, the NACK hold-off, the order in a SKIP cycle)
     - 1 (``rxfb_free`` in the copy gate, which no legal input can reach)
   * - ``signoff/pending``
     - one row
     - empty
   * - ``signoff run --release``
     - not run
     - ``SIGNOFF PASS``, 30 passed

Cross-checks
------------

Two more runs were made on the same frozen RTL and layout while this work went on, and both agree with it.
``make pnr-final`` and ``signoff run --release`` on a clean checkout of 1b01805, the last commit of run 15, gave ``SIGNOFF PASS birdwing_sfn: 30 passed`` in 24 minutes (the release leaves out the kit's extra DRC rules above 10,000 cells), with the restart item still in ``signoff/pending``, which the command does not read.
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of b527f23, which has the model and the lane bench but not the two top-level cases, gave ``SIGNOFF PASS birdwing_sfn: 29 passed`` with mutants 26 of 30 and 17 of 20, the two survivors then still standing.
