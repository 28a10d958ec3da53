04 First idle power measurement
===============================

The idle and workload runs were simulated on the synthesized netlist of run 01 with the kit's cell models, cut to the windows that the bench prints, and read into the timer at the typical corner (``scripts/power_ratio.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - window (ns)
     - standard-cell power (mW)
   * - idle
     - 9,576 to 39,586
     - 16.80
   * - workload
     - 13,576 to 119,986
     - 26.20

The ratio is 64.1%, against the limit of 20%.
Nearly all of the idle power is flip-flop clock power of banks that hold still.

.. list-table::
   :header-rows: 1

   * - register group in idle
     - power (mW)
   * - lane_rx elastic buffer entry data, 4 lanes
     - 2.99
   * - multilane deskew queue data, 2 links
     - 2.25
   * - MIB counters
     - 0.86
   * - SRAM wrapper read-data registers, 8
     - 1.37
   * - lane_rx input registers (needed)
     - 0.38
   * - multilane skew registers
     - 0.38
   * - lane_ctrl output registers
     - 0.35

Synthesis put no clock gate on these banks: in lane_rx the lane reset asserts asynchronously and the enables count as untimed, and in the MIB and the wrappers the registers have no enable.
Their enables are therefore multiplexers, and the clock reaches them in every cycle.
The fix is explicit clock gates on these banks in the RTL, and the measurement is repeated after it.

Explicit gates
--------------

Commit 78bbe54 puts explicit clock gates on those banks (one per buffer entry and deskew queue entry, one per MIB counter, the flags and configuration, lane_ctrl's output registers and timer), and the SRAM wrappers load read data only after a read.
Synthesis then gives 21,035 cells with 627 clock gates, and the bench passes all twelve runs.

.. list-table::
   :header-rows: 1

   * - netlist
     - idle (mW)
     - workload (mW)
     - ratio
   * - run 01 (commit 878dd6e)
     - 16.80
     - 26.20
     - 64.1%
   * - explicit gates (commit 78bbe54)
     - 6.92
     - 18.90
     - 36.6%

What is still clocked in idle is the per-word receive path (the input registers, the buffer's idle flags, pointers and synchronizers in every lane), the ALIGN and SKIP counters, the FCT refresh timer, the credit bookkeeping in vc_rx and vc_tx, and the MIB's event crossing.
The figures have no clock tree, because the netlist has ideal clocks, so the routed measurement will differ.
