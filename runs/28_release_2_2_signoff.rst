Run 28: release 2.2 signed off from a clean checkout
====================================================

Commit 707200c holds release 2.2: the count rule that takes an FCT or RETURN_ACK count only on the other link's confirmation or its own link's vouch (DR-79), the comma mark of a slip back from offset 1, the pre-deskew order that ends at each lane's SKIP (DR-80), the fix of the review's finding on a pending count kept past its link's vouches (DR-81), the four new recovery cases, ``model/count.m``, and 0.07 ns more hold uncertainty at the SRAM clock pins for the repair on the routed database.

Three trials came before it, each on the working tree in the main build folder:

* The first rule only took out the own link's confirmation and kept the age of 321 to 384 cycles. The sign-off bench then failed reset_core: ``FAIL far_return: traffic over link 0 alone below 64 words in 72 cycles (tx 61.44 rx 66.79)`` and ``FAIL far_ack: link 0 alone carried 0 words to the far node and 200 to m_axis in 400 cycles after the FCT, fewer than 64``, since one link alone now waited for the age. The vouch of the ALIGN pair replaced the age.
* The first layout of the vouch rule met every check up to timing but missed hold at the fast corner by 0.006 ns, ``u_vc_rx.pool_write_data[3]`` into ``u_rxvc0`` A_DIN[3], where the repair on the routed database saw 0.06 ns. Sign-off's extraction put the SRAM clock pin 0.07 ns later against the launching flop. Pricing every net exactly in the repair changed nothing; the repair now takes 0.07 ns more hold uncertainty at the SRAM clock pins (commit f2415a4), and the same routed database then gave 0.14 ns in the repair's view.
* A review of the RTL then found DR-81, and the run was started again on 707200c.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of 707200c with an empty build folder (a link to a new folder under ``/var/cache``):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 179 s
   PASS  crossings    9 of 9 items passed, 201 s
   PASS  bench        20 of 20 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 996 s
   PASS  gatesim      24 of 24 items passed, 1141 s
   PASS  lvs          11 of 11 items passed, 1511 s
   PASS  mutants      2 of 2 items passed, 1608 s
   PASS  drc          3 of 3 items passed, 4323 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS birdwing_sfn: 30 passed; not applicable: frozen, levels, faults, record

``--record`` wrote the figures of this run to ``runs/signoff.csv``, which replace those of run 27.
``signoff run signoff/birdwing_sfn.toml --release`` on the same build ended with ``PASS  record  108 of 108 items passed`` and ``SIGNOFF PASS birdwing_sfn: 31 passed; not applicable: frozen, levels, faults``.
The command ended with exit status 0 after 152 minutes (``real 152m20s``; DRC alone took 72 minutes beside the release run and other runs on the machine).
Every own check passed: routed-netlist equivalence (19.7 s), scan shift through the 16 chains (31,152 bits compared with ``rx_lock`` low, high and random), four-state on both netlists, ``make measure``, ``make exceptions`` (14 exceptions, 7 per mode), ``make power-ratio``, ``make views`` with its corner and constraint checks, every model (``No error found`` eleven times, ``count`` among them), ``make vc-bench`` with the mixed case, ``make contention``, ``make short-frames``, ``make recovery`` (28 runs) and the lane bench with its two faults.
CI (``.ci/run`` with an empty home folder) passed on a clean clone of 6678ed6, which adds only the bench case half_swapped to this run's commit, in 17 minutes 28 seconds.
The built pin order equals ``handoff/birdwing_sfn_pins.csv``, and the LEF has the SIZE 2,460.48 by 1,659.42 um and 379 pins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 27)
     - release 2.2 (this run)
   * - recovery cases at NUM_VC = 4 and 8 (``make recovery``)
     - 10 cases pass
     - 14 cases pass; the 2.1 RTL fails spliced_refresh, spliced_refresh_returns, spliced_offset and open_order (``tb/README.rst``)
   * - setup / hold slack, worst mode and corner
     - +0.929 / +0.040 ns
     - +1.450 (functional, slow) / +0.029 ns (shift, fast; functional fast +0.077)
   * - cells after synthesis / placed instances
     - 27,461 / 37,108
     - 26,904 / 37,757
   * - standard-cell area, utilization
     - 709,107 um2, 54.8%
     - 712,598 um2, 54.9%
   * - idle ratio (idle / load standard-cell power, typical corner)
     - 19.650% (4.589 / 23.354 mW)
     - 19.608% (4.623 / 23.579 mW)
   * - power at the sign-off workload
     - 63.59 mW
     - 63.63 mW
   * - worst static IR drop
     - 0.060% (0.72 mV)
     - 0.050% (0.60 mV)
   * - coverage, lines / branches
     - 99.445% / 98.566%
     - 99.446% / 98.568%
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - core_clk insertion / register skew, slow
     - 2.30 / 0.22 ns (0.51 ns with the SRAM pins)
     - 2.49 / 0.22 ns (0.48 ns with the SRAM pins)
   * - cfg_clk insertion / skew, slow
     - 2.16 / 0.06 ns
     - 2.24 / 0.04 ns
   * - rx_clk0 to rx_clk3 insertion / skew, slow
     - 0.98 to 1.05 / 0.05 ns
     - 0.89 to 1.03 / 0.04 ns
   * - forwarded clocks, least setup / hold margin
     - 0.78 (lane 0, slow) / 0.39 ns (lane 2, fast)
     - 1.27 (lane 0, slow) / 0.29 ns (lane 3, fast)
   * - Gray pointer longest bit / spread
     - 0.76 / 0.38 ns
     - 0.59 / 0.19 ns
   * - lane port to aligned word, RTL and routed netlist
     - 8 / 8 cycles
     - 8 / 8 cycles
   * - scan shift
     - 31,152 bits, 16 chains
     - 31,152 bits, 16 chains (6,180 flip-flops, longest chain 577)
   * - mixed traffic at NUM_VC = 2 / 4 / 8 (tx)
     - 65.52 / 64.58 / 65.01
     - the same
   * - short frames at NUM_VC = 2 / 4 / 8, direction / busy VC
     - 68.47 / 67.02, 67.17 / 62.48, 65.47 / 57.29
     - the same
   * - single VC at NUM_VC = 2 / 4 / 8, tx / rx
     - 67.2 / 66.99, 67.2 / 66.64, 66.4 / 66.03
     - the same
   * - half_link, least tx words in 72 at NUM_VC = 4 / 8
     - 65.66 / 65.66
     - 65.66 / 65.66
   * - protocol models, longest
     - credit_share 240 s
     - credit_share 254 s, count 34 s (beside other runs)

The surviving mutants of the sign-off draw are ``rtl/vc_tx.sv`` line 401 (bit 7 of a confirmed FCT target stuck at 0), ``rtl/birdwing_sfn.sv`` line 123 (``epoch_load``), ``rtl/reset_sync.sv`` line 32 (a bypass select stuck at 1) and ``rtl/dlink.sv`` line 493 (``rd_behind``), and in the control draw ``rtl/vc_rx.sv`` line 604 (the choice of the other link's pending RETURN_ACK count) and ``rtl/lane_rx.sv`` line 241 (``write_enable`` in the idle-flag gate). They have no better test yet.

What was not checked
--------------------

The recovery case half_swapped and the bench probe of the vouch marks came after this run (a563757); on 6678ed6 ``make recovery`` passed all 15 cases at NUM_VC = 4 and 8 and the sign-off bench passed 20 of 20, but no whole sign-off run has used that bench.
The idle power was not broken down by unit.
