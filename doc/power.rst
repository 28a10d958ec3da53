Birdwing-SFN power budget
=========================

With both links up and only idle frames on them, the standard-cell power of the block must stay at or below 20% of its power under full load.
Idle frames still fill every lane word, so ``lane_rx``, ``lane_ctrl`` and ``multilane`` receive and send a word in every cycle whether or not there is traffic.
The budget therefore comes from not clocking registers whose contents do not change, both in those units and in everything behind them.
Full load is the sustained workload of 64 data words in 72 cycles in each direction on both links.
The SRAMs are outside the ratio and are listed separately at the end.

Energy per event
----------------

The figures are taken from the kit's typical Liberty (1.20 V, 25 C), the corner at which the power check runs.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - event
     - energy (pJ)
     - basis
   * - one clock cycle at a flip-flop that holds its data, with its leaf of the clock tree
     - 0.05
     - 0.031 internal and 2.8 fF of pin (sg13g2_dfrbp_1), about 0.015 for leaf wires and buffers
   * - the same flip-flop behind a closed clock gate
     - 0.004
     - its share of the gate and of the tree up to the gate
   * - change of a flip-flop output, with its load
     - 0.12
     - internal power of Q
   * - change of a gate output, with its load
     - 0.01
     - 0.003 internal and about 10 fF
   * - core clock trunk and root gates, per cycle
     - 1.2
     - 1.2 mm of wire and its buffers

At 100 MHz a flip-flop that is clocked and holds its data costs 5 uW, and the same flip-flop behind a closed gate costs 0.4 uW.
So the idle budget is mostly a count of the flip-flops that are still clocked.

Measures for idle
-----------------

* An IDLE word writes only the idle flag of its elastic buffer entry, so the 18 data flip-flops of the entry are not clocked.
* The deskew entries, the aligned word register and the striping registers of ``multilane`` hold on idle words.
* Root clock gates stop ``vc_tx``, ``vc_rx``, the ``redundancy`` datapath and the frame datapath of each ``dlink`` when there is no frame.
* Synthesis gates every register bank that has an enable, which covers the elastic buffer and deskew entries, the frame table, the credit counts and the MIB's registers and counters.
* Memory enables stay low when there is no access, so the SRAMs draw almost nothing in idle.
* The lane output registers hold on repeated IDLE words.
* The MIB samples an event count only when it has changed.

The last two are needed to meet the limit, as shown below.
Neither changes anything that is seen at a port.

Budget
------

The instance counts are the plan's estimates for synthesis at ``NUM_VC`` = 4.
The flip-flop counts and the activities are our estimates from the unit interfaces and the functions in the Birdwing-SFN specification.
The idle column already counts the last two measures above.

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 14 18 18

   * - unit
     - instances
     - flip-flops
     - clocked in idle
     - full load (mW)
     - idle (mW)
   * - ``lane_rx`` (4)
     - 3,200
     - 920
     - 224
     - 3.7
     - 1.8
   * - ``lane_ctrl`` (4)
     - 2,200
     - 240
     - 24
     - 1.2
     - 0.2
   * - ``multilane`` (2)
     - 2,400
     - 660
     - 60
     - 3.5
     - 0.7
   * - ``dlink`` (2)
     - 6,600
     - 1,300
     - 50
     - 8.7
     - 0.5
   * - ``redundancy``
     - 2,000
     - 420
     - 20
     - 2.0
     - 0.2
   * - ``vc_tx`` and ``vc_rx``
     - 2,100
     - 460
     - 20
     - 3.4
     - 0.2
   * - ``mib`` (``cfg_clk`` at 50 MHz)
     - 4,900
     - 1,000
     - 0
     - 0.5
     - 0.2
   * - wrappers
     - 1,200
     - 340
     - 84
     - 2.2
     - 0.6
   * - clock trunks (core, four lanes, management)
     -
     -
     -
     - 0.3
     - 0.3
   * - total
     - 24,600
     - 5,340
     - 482
     - 25.4
     - 4.7

The budget gives 4.7 / 25.4 = 18.5% against the limit of 20%.
Without the last two measures, the lane output registers (72 flip-flops) and the MIB's event samplers (90 flip-flops at 50 MHz) stay clocked, idle rises to 5.3 mW and the ratio to 20.7%, which misses the limit.

Most of what remains in idle is the lane logic that must run.
Each lane clocks its input register and aligner (27 flip-flops) in every ``rx_clkN`` cycle, its Gray write pointer and reset synchronizers (10), the idle flag of one entry, and about 18 flip-flops of its read side in ``core_clk``, and the wrappers add 84 synchronizer flip-flops.
That is 1.8 mW of the 4.7 in ``lane_rx`` alone.

The activities behind the table are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - unit
     - full load
     - idle
   * - ``lane_rx``
     - input register and aligner change half their bits each cycle, one entry of 19 bits written each cycle
     - input register and aligner clocked with unchanged data, only the idle flag written
   * - ``lane_ctrl``
     - output registers clocked with new data every cycle
     - output registers hold, the state machine runs
   * - ``multilane``
     - two deskew entries, the aligned word and the striping registers written every cycle
     - all of these hold, the 256-cycle counter and the deskew control run
   * - ``dlink``
     - frame datapath (about 350 flip-flops) runs, a third of its bits change each cycle
     - datapath stopped at the root, the FCT repeat timer and the link state run
   * - ``redundancy``
     - copy and merge datapath runs, frame table written once per frame
     - datapath stopped at the root
   * - ``vc_tx``, ``vc_rx``
     - queues, rings and credit logic run
     - stopped at the root apart from the wake-up and grant timers
   * - ``mib``
     - a few counters step once per frame
     - the same, with no management traffic in either run
   * - wrappers
     - read data registers of the macros being read, about 4.5 of the 8 each cycle
     - no reads, only the synchronizers clocked

Combinational outputs are taken to change in 25% of cycles in a datapath under load, 3% in the lane logic in idle, and 0.5% elsewhere.
The about 6,400 instances that buffering, the clock trees and repair add after synthesis are counted only through the clock tree share and the trunks.
Buffers on datapaths toggle under load and hardly in idle, so leaving them out makes the ratio slightly pessimistic.

The margin of 1.5 points is small next to the uncertainty of these activities.
The ratio depends most on the full-load activity of the frame datapaths, which sets the denominator, and on how many lane flip-flops stay clocked in idle.

Memories
--------

The SRAMs are outside the ratio but dominate the block's power under load.
The kit's typical Liberty gives 58.9 pJ per write and 48.3 pJ per read for the 1024x32 macro, and 42.3 and 36.0 pJ for the 512x32 macro.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - macros
     - accesses per cycle at full load
     - power (mW)
   * - ``u_retry0``, ``u_retry1``
     - 0.89 writes and 0.89 reads each
     - 19.1
   * - ``u_txvc0``, ``u_txvc1``
     - 0.89 writes and 0.89 reads between them
     - 7.0
   * - ``u_rxfb0``, ``u_rxfb1``
     - 0.89 writes each, 0.89 reads between them
     - 10.7
   * - ``u_rxvc0``, ``u_rxvc1``
     - 0.89 writes and 0.89 reads between them
     - 7.0
   * - total
     -
     - 43.7

In idle every enable is low, and the macros draw only leakage and a small clock pin charge.
The whole block thus takes about 69 mW under full load and about 5 mW in idle, in the typical corner.

Status
------

Every figure in this document is an estimate, derived from the instance estimates, the kit's typical Liberty and the activities above.
None has been measured.
The project's power script will measure the ratio on the synthesized netlist, with the switching activity of the idle and workload runs of the testbench, and then on the routed netlist with extracted parasitics.
Those measurements replace the table above.
