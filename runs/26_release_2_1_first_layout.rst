Run 26: first layout and sign-off run of release 2.1
====================================================

Release 2.1 mends seven defects of release 2.0 that runs at its ports found (design review DR-66 to DR-72) and the findings of the review of those mends (DR-73 to DR-78).
This run took the RTL of commit d9df670 through synthesis, the whole layout flow and a first whole sign-off run (``make signoff`` in a working checkout, not a clean one), on the outline of release 1.0.
It decided three changes, each in its own commit after it.

Layout
------

The flow ran as for release 2.0 and closed without help:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (run 25)
     - 2.1 RTL of d9df670 (this run)
   * - cells after synthesis
     - 25,239
     - 26,565
   * - placed instances
     - 35,526
     - 37,434
   * - standard-cell area (um2)
     - 675,089
     - 707,445
   * - setup slack, slow corner (sign-off)
     - +1.082 ns
     - +0.707 ns
   * - hold slack, fast corner (sign-off)
     - +0.044 ns
     - -0.065 ns, shift mode (below)
   * - power at the sign-off workload
     - 62.95 mW
     - 63.74 mW

DRC (3 of 3, 3,628 s on a loaded machine), LVS, antennas, IR drop, power, equivalence of the routed netlist with the synthesized one and with the RTL, and the constraint checks passed.
The sign-off run ended ``SIGNOFF FAIL birdwing_sfn (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, crossings, slack, record``.

Hold in the shift mode
----------------------

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.064607 ns (at least 0), scan_in[1] to g_lane[0].u_ctrl.tx_data[8]$_DFF_PN1_/SCD; 1 of 13493 endpoints miss

The new flip-flops of release 2.1 moved the scan stitching's split, which shares the chains out by flip-flop count: cfg_clk now gets one chain of 577 flip-flops and core_clk eleven of 436 or 437, where 2.0 had two and ten.
``constraints/shift.sdc`` still timed chain 1 against cfg_clk, whose mean arrival is earlier, so the first core_clk flip-flop of chain 1 saw its input change too soon.
Fix (commit 21f5506): the table of chain clocks follows the layout, chain 0 on cfg_clk and 1 to 11 on core_clk.

Crossings
---------

.. code-block:: text

   fail synchroniser/rx_lock*: rx_lock*, g_lane[*].u_rx.u_lock_sync.meta: matches no crossing that an earlier entry has not taken
   fail reset/core_rst_n: core_rst_n reaches g_lane[0].u_ctrl.u_control_gate.u_cell.GATE, which is no flip-flop, ... and 3496 more

The second is a synthesis artefact.
Synthesis merged the test_mode bypass of the core reset synchronizer (``test_mode ? core_rst_n : stage[1]``) into an a21oi tree with other logic, so the crossing check, which cuts the raw reset by the case analysis of test_mode, no longer found it cut, and traced ``core_rst_n`` to all 4,770 core registers and the enables of their clock gates.
The same run of the check on the layout of release 2.0 (commit d0bbaba) passed 10 of 10, with the raw reset reaching only the first stages of the three synchronizers.
The first failure comes from the new lock path: ``rx_lockN`` now resets a two-flop hold in core_clk ahead of ``u_lock_sync`` and no longer reaches that synchronizer directly.
Fix (commit 21f5506): the bypass of ``reset_sync`` and the two source muxes of ``lane_rx`` are the kit's mux cell, which synthesis keeps, and ``rx_lockN`` is listed with the reset scheme, whose chain check covers the hold.

A refusal in reset_core
-----------------------

.. code-block:: text

   [122925000] far node: NACK 34 on link 0 refuses frame 34, which reached the node intact and in sequence 91 cycles before
   [1067206000] FAIL 1 refusals of frames that the far node sent within credit and that reached the node intact and in sequence

The sign-off bench's reset_core failed at seed 1, and so did its gate-level runs from seed 1 and from all ones, which made coverage and mutants stop too.
The vc_tx and vc_rx of commit d9df670 confirmed a count of one link alone only by the next count of its VC on that link, while a link that was up and heard confirmed counts for up to 1,152 cycles after its last FCT.
Runs of the same bench built with the simulator from a clean copy at other seeds failed the case's check that one link alone carries 192 words each way in 400 cycles after a restart: 164 words at seed 3 and 174 at seed 6.
The vc_tx and vc_rx of commit a1df8b9 passed all three, and the multi-lane layer of either commit made no difference.
Fix (commit eb100b8): a count is taken when a second count from either link confirms it, or alone once it has been kept for 321 to 384 cycles on a steady link (design review DR-73, specification, Transmit).

What was not checked
--------------------

The own checks after the sign-off run (``make measure`` and the rest) were stopped part way, when the next layout started in the same build folder, and their results of this run do not count.
