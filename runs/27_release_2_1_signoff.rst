Run 27: release 2.1 signed off from a clean checkout
====================================================

Commit 51b0c05 holds release 2.1: the seven mends of DR-66 to DR-72, the findings of their review (DR-73 to DR-78), the kit mux cells of the reset bypasses, the shift constraints of the new chain split, and the bench with its recovery cases.
Since run 26 the count rule became the one of commit eb100b8 (a second count from either link, or a count aged 321 to 384 cycles on a steady link), reset_core's heard check opens its window after that age, and spliced_lone joined the recovery cases.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 51b0c05 with an empty build folder (a link to a new folder under ``/var/cache``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 139 s
   PASS  crossings    9 of 9 items passed, 145 s
   PASS  bench        20 of 20 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 758 s
   PASS  gatesim      24 of 24 items passed, 961 s
   PASS  lvs          11 of 11 items passed, 1196 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 2974 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS birdwing_sfn: 30 passed; not applicable: frozen, levels, faults, record

``--record`` wrote the figures of this run to ``runs/signoff.csv``, which replace those of run 25.
``signoff run signoff/birdwing_sfn.toml --release`` on the same build ended with ``PASS  record  108 of 108 items passed`` and ``SIGNOFF PASS birdwing_sfn: 31 passed; not applicable: frozen, levels, faults``.
The command ended with exit status 0 after 113 minutes (``real 113m24s``; DRC alone took 50 minutes beside other runs on the machine).
Every own check passed: routed-netlist equivalence (eqcheck, 18.6 s), scan shift through the 16 chains (31,152 bits compared with ``rx_lock`` low, high and random), four-state on both netlists, ``make measure``, ``make exceptions`` (14 exceptions, 7 per mode), ``make power-ratio``, ``make views`` with its corner and constraint checks, every model (``No error found`` ten times), ``make vc-bench`` with the mixed case, ``make contention``, ``make short-frames``, ``make recovery`` (20 runs) and the lane bench with its two faults.
CI (``.ci/run`` with an empty home folder) passed on a clean clone of a9b976e, the commit of this record, in 17 minutes 25 seconds; its mutant run now takes 828 s of it.
The built pin order equals ``handoff/birdwing_sfn_pins.csv``, and the LEF has the SIZE 2,460.48 by 1,659.42 um and 379 pins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 25)
     - release 2.1 (this run)
   * - recovery cases at NUM_VC = 4 and 8 (``make recovery``)
     - every case fails but half_link (the RTL of d0bbaba with this bench)
     - every case passes
   * - setup / hold slack, slow / fast corner
     - +1.082 / +0.044 ns
     - +0.929 / +0.040 ns
   * - cells after synthesis / placed instances
     - 25,239 / 35,526
     - 27,461 / 37,108
   * - standard-cell area, utilization
     - 675,089 um2, 53.9%
     - 709,107 um2, 54.8%
   * - idle ratio (idle / load standard-cell power, typical corner)
     - 18.035% (4.138 / 22.947 mW)
     - 19.650% (4.589 / 23.354 mW)
   * - power at the sign-off workload
     - 62.95 mW
     - 63.59 mW
   * - worst static IR drop
     - 0.074%
     - 0.060% (0.72 mV)
   * - coverage, lines / branches
     - 99.890% / 99.025%
     - 99.445% / 98.566%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - core_clk insertion / register skew, slow
     - 2.29 / 0.24 ns
     - 2.30 / 0.22 ns (0.51 ns with the SRAM pins)
   * - forwarded clocks, least setup / hold margin
     - 0.92 / 0.39 ns
     - 0.78 (lane 0, slow) / 0.39 ns (lane 2, fast)
   * - Gray pointer longest bit / spread
     - 0.66 / 0.24 ns
     - 0.76 / 0.38 ns
   * - lane port to aligned word, RTL and routed netlist
     - 8 / 8 cycles
     - 8 / 8 cycles
   * - scan shift
     - 25,632 bits, 16 chains
     - 31,152 bits, 16 chains (one on cfg_clk, eleven on core_clk)
   * - mixed traffic at NUM_VC = 2 / 4 / 8 (tx)
     - 65.52 / 64.59 / 65.02
     - 65.52 / 64.58 / 65.01
   * - short frames at NUM_VC = 2 / 4 / 8, direction / busy VC
     - 68.47 / 67.02, 67.17 / 62.48, 65.47 / 57.29
     - the same
   * - single VC at NUM_VC = 2 / 4 / 8, tx / rx
     - 67.2 / 66.99, 67.2 / 66.64, 66.4 / 66.03
     - the same
   * - protocol models, longest
     - credit_share 149 s
     - credit_share 240 s (beside other runs)

The idle ratio rose by 1.6 points and stays below the 20% limit. This run did not break the idle power down by unit, so where the 0.45 mW of idle power added since release 2.0 goes is not known; the free-running 64-cycle tick of the count rule and the ages of kept counts, which move on the refresh words of an idle link, are candidates.
Branch coverage fell below the figure of release 2.0 because the new one-lane compensation order and its deskew step are reached only by the recovery case fill_level, which is outside the twelve runs of the sign-off bench.
Two of the four surviving mutants lie in the new count rule (``rtl/vc_tx.sv`` line 386, bit 7 of a confirmed FCT target stuck at 0; ``rtl/vc_rx.sv`` line 609, the choice of the other link's kept RETURN_ACK count); they have no better test yet.

What was not checked
--------------------

The credit models were not run with the count rule of this release (``model/README.rst``).
The bench's refusal judge treated a frame lost to a link that comes up later at the node than at the far node as a refusal; the signed-off bench passed at every run of this sign-off run, and the judge is corrected in a later commit, which this run does not cover.
