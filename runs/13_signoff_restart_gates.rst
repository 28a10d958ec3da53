13 Sign-off of the node restart and the idle-power gates
========================================================

The RTL with the node restart and the idle-power clock gates (record 12) was laid out with ``make pnr-final`` and signed off in two whole runs of ``signoff run signoff/birdwing_sfn.toml --record``.

First run: commit 5198fbb
-------------------------

``SIGNOFF FAIL birdwing_sfn (not signed off): 28 passed; failed: ir``.
Every check passed but the IR drop, which could not run: ``power.sources: ['TopMetal1', 100.32, 122.68] lies on no wire of VDD``.
The core grew by about 8 um each way with the new RTL, the TopMetal1 strap offset, which the grid script moves clear of the SRAM edges, went from 30.16 to 34.00 um, and the hand-written feed points no longer lay on the straps.
The feed points are now generated from the final DEF (``scripts/feed_points.py``, ``make feed-points``, run by ``make signoff``), and ``signoff run --only ir`` on the same layout then passed: VDD 0.045% (0.535 mV), VSS 0.075% (0.900 mV), at most 3%.

Excerpts of the first run's report:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - excerpt
   * - slack, func
     - setup 1.277 ns at slow (lane 0 elastic buffer to the deskew register), output setup 0.877 ns (``tx_data0[4]``), hold 0.043 ns at fast (``u_redundancy.retry_waddr[7]`` to ``u_retry1`` A_ADDR[7]), output hold 0.154 ns
   * - bench, goals
     - 12 runs, each ``BENCH PASS``; 65.6 words in 72 cycles out and 66.65 in
   * - equiv
     - 156 of 156 outputs, 5,494 of 5,494 registers and 2,504 of 2,504 macro inputs proved equal to the synthesized netlist
   * - gatesim
     - the 12 runs pass on the synthesized and the final netlist from three random starts and from all ones, reset_core included
   * - coverage, mutants
     - lines 99.633%, branches 99.227%; mutants 27 of 30 over all modules, 17 of 20 in control
   * - power
     - 63.61 mW on ``test=workload`` at typ
   * - routing, antenna
     - 0 opens of 32,225 signal nets, 0 shorts, 0 violations; 0 antenna nets
   * - drc, lvs
     - 862 KLayout rules, 0 markers (density not checked); 162,109 instances, 32,227 nets and 379 ports compared, clean

Two control survivors of this run (a NACK hold-off not cleared by a reset, and a pool copy stopped by its gate) got bench cases in commit e15637a before the second run.

Second run: commit 2f23a05
--------------------------

``SIGNOFF PASS birdwing_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, after 59 minutes with 10 jobs.
The layout is the same as in the first run (the RTL did not change); the bench has the two new cases and the configuration the generated feed points.
``--record`` renewed ``runs/signoff.csv`` from this run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - excerpt
   * - slack, both modes
     - setup 1.277 ns at slow, output setup 0.877 ns (``tx_data0[4]``), hold 0.043 ns at fast, output hold 0.154 ns, recovery 4.694 ns, removal 0.286 ns
   * - clocks
     - port register skew at slow: core_clk 0.073 ns, rx_clk0 to rx_clk3 0.001 to 0.019 ns (at most 0.5), cfg_clk 0.024 ns (at most 0.6); clock slew 64.4 ps at typ (at most 150)
   * - electrical
     - 0 pins over slew, capacitance or fanout; worst slew 0.316 ns against 0.595 at ``u_retry0`` A_ADDR[9]
   * - bench, goals
     - 12 runs, each ``BENCH PASS``; 65.6 words in 72 cycles out and 66.65 in
   * - equiv, gatesim
     - 156 of 156 outputs, 5,494 registers and 2,504 macro inputs proved equal to the synthesized netlist; the 12 runs pass on both netlists from four starts
   * - coverage, mutants
     - lines 99.633%, branches 99.227%; mutants 27 of 30 over all modules (90%), 19 of 20 in control (95%); survivors 13, 21, 27 and 99, each argued in the bench README
   * - power, ir
     - 63.61 mW on ``test=workload`` at typ; drop VDD 0.045% (0.535 mV), VSS 0.075% (0.900 mV), at the 192 feed points of each net
   * - routing, antenna
     - 0 opens of 32,225 signal nets, 0 shorts, 0 violations, 0 nets above Metal5; 0 antenna nets
   * - drc, lvs
     - 862 KLayout rules, 0 markers (density not checked: the block has no metal fill, which the chip adds); 162,109 instances, 32,227 nets and 379 ports compared, clean

The project's own scripts on the same layout: equivalence of the routed netlist, scan shift through 16 chains (5,490 flip-flops, with rx_lock low and high) and four-state simulation pass; ``make measure`` gives core_clk 2.35 ns insertion and 0.24 ns register skew, lane clocks 1.09 ns and 0.05 ns at most, Gray pointers 0.77 ns longest bit and 0.43 ns spread, 8 cycles lane to word, 53.2% utilization, 31,514 cells; ``make power-ratio`` gives 18.9% (4.31 against 22.8 mW); ``make views`` passes its check.
``make model`` fails on the restart model and ``make vc-bench`` on the VC switch at NUM_VC = 8, both listed in ``signoff/pending``.
