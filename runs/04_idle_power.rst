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
