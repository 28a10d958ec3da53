08 Idle power on the routed netlist
===================================

The idle and workload runs were simulated on the routed netlist of commit 678a231 (``make power-ratio POWER_STAGE=final`` with the typical-corner parasitics that sign-off extracted from the same layout), with the clocks propagated through the built trees.

.. list-table::
   :header-rows: 1

   * - group (typical corner)
     - idle (mW)
     - workload (mW)
   * - sequential
     - 1.73
     - 10.60
   * - combinational
     - 0.36
     - 3.23
   * - clock network
     - 3.85
     - 8.97
   * - standard cells together
     - 5.94
     - 22.80

The ratio is 26.0% against the limit of 20%, where the synthesized netlist gave 17.8%.
The difference is the clock network, which the synthesized netlist has as ideal clocks.
In idle the trunk from the core_clk port to the root gates, the subtrees of the registers that stay ungated (synchronizers, buffer pointers, lane state) and the four lane trees toggle in every cycle, and they take 3.85 mW, two thirds of the idle figure.
Lowering it needs the always-running sinks grouped under as few buffers as possible and the trunk kept short, which is layout work for the next runs, and the item stays open until then.
