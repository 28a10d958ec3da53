01 First synthesis
==================

The full RTL at NUM_VC = 4 was synthesized for the slow corner with clock gating of register banks, registers kept by name, and the functional constraints (commit 878dd6e, ``make synth``, about 20 s).

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - flip-flops
     - clock gates
     - area (um2)
   * - lane_rx
     - 4
     - 4,547
     - 920
     - 0
     - 77,152
   * - lane_ctrl
     - 4
     - 755
     - 152
     - 4
     - 12,697
   * - multilane
     - 2
     - 3,639
     - 788
     - 24
     - 63,156
   * - dlink
     - 2
     - 4,770
     - 1,046
     - 172
     - 93,135
   * - redundancy
     - 1
     - 964
     - 296
     - 51
     - 22,017
   * - vc_tx
     - 1
     - 1,761
     - 518
     - 95
     - 39,178
   * - vc_rx
     - 1
     - 2,554
     - 743
     - 120
     - 55,808
   * - mib
     - 1
     - 3,738
     - 695
     - 0
     - 62,531
   * - SRAM read registers, resets, top
     -
     - 393
     - 260
     - 0
     - 14,135
   * - total
     -
     - 23,121
     - 5,418
     - 466
     - 439,809

The count is 23,121 standard cells against the plan's 24,600, and the flip-flops 5,418 against 5,500.
The equivalence check proved the netlist equal to the RTL in 19 s.

Placement of this netlist (run 02) gave 29,429 instances before the clock trees.
The trees, the hold buffers and the final repair are expected to add about 1,000 to 2,000, which brings the count to about 31,000 at NUM_VC = 4.
Eight VCs would add the rings' pointers, credit counters and arbitration of four more VCs, about 1,500 cells more, and two would take about as many away, so we keep NUM_VC = 4, the nearest to the requirement's estimate.
The single-VC throughput runs outside the sign-off bench gave 67.2 and 67.0 words in 72 at NUM_VC = 2 and 66.4 and 66.2 at NUM_VC = 8 (tx and rx), so throughput does not depend on the choice.

Synthesis put no clock gate in lane_rx, lane_ctrl or the MIB, and reported 472 bits with a late or untimed enable.
Run 04 shows what that costs in idle power.
