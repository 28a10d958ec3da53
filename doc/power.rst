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
* Unit gates take the register groups that hold still in idle off the part of the core tree that always runs, also groups that load in every cycle, such as the decode stage of ``dlink`` and the event pulses (see Unit clock gates).
* Synthesis gates every register bank that has an enable, which covers the elastic buffer and deskew entries, the frame table, the credit counts and the MIB's registers and counters.
* Memory enables stay low when there is no access, so the SRAMs draw almost nothing in idle.
* The lane output registers hold on repeated IDLE words.
* The MIB samples an event count only when it has changed.

The last two are needed to meet the limit, as shown below.
Neither changes anything that is seen at a port.

Unit clock gates
----------------

In idle the part of the ``core_clk`` tree ahead of the first gate runs in every cycle.
Every flip-flop and every clock gate whose clock pin hangs on it costs that pin and its share of the tree, whether its data moves or not, and a gate that synthesis infers for a register enable is such a sink too.
We therefore clock each register group that holds still in idle through a gate whose enable is low in idle.

The enable must be true in every cycle in which any register of the group can change.
It is built from the conditions that load the group and from the group's own state.
A pulse register ``ev <= cond`` takes ``cond | ev``, a counter takes its nonzero test, and a stage loaded from a valid word takes the valid bit of its input and its own (``rx_valid | dec_valid`` for the decode stage of ``dlink``).
A register needs no term of its own where it is set only together with a register of the same group that already has one (``word_buffer`` with ``word_valid`` in ``vc_tx``).
Registers that load in every cycle then hold their old value in cycles where they used to load a value that nothing reads, for example the decode flags of ``dlink`` while ``dec_valid`` is low.
Every enable also holds in reset, because a simulator sees no reset edge when the reset is low from time zero.
Each enable is an OR of register outputs and of conditions that the unit already decodes, so it settles early in the cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - unit
     - gate
     - registers
     - enable
   * - SRAM wrappers
     - ``u_read_gate``
     - read data register, 32 bits under one gate
     - ``read_issued``
   * - ``vc_tx``
     - ``u_queue_gate``
     - input queue, its pointers and count, ``s_axis_tready``
     - a push, a word in the queue, ``s_axis_tready`` low
   * - ``vc_tx``
     - ``u_engine_gate``
     - pick and offer, read engine, ring counts, word pipeline, ``txvc_we``, ``tdest_invalid_event``
     - a word in the queue, a closed frame counted in ``complete``, ``pick_valid``, ``txf_valid``, ``txf_ready``, ``read_active``, ``word_valid``, ``txvc_we``, ``tdest_invalid_event``, ``restart``
   * - ``vc_rx``
     - ``u_frame_gate``
     - accept queue, copy and output engines, slot lists, ``rxvc_we``, ``rxfb_free``, ``m_axis_tvalid``, with ``u_pool_gate`` below it
     - ``acc_valid``, a queued accept, a copy or output in progress, a slot list or read stage busy, ``rxvc_we``, ``rxfb_free``, ``m_axis_tvalid``
   * - ``vc_rx``
     - ``u_share_gate``
     - ``spare``, ``recent``, shared grant
     - ``acc_valid``, a ``recent`` timer running, ``share_valid``, ``out_active``, ``restart``
   * - ``redundancy``
     - ``u_stream_gate``
     - ``txf_ready``, ``stream_left``, fill pointers, ``retry_we``
     - ``txf_valid``, ``txf_ready``, ``stream_left`` nonzero, ``txw_valid``, ``retry_we``, ``restart``
   * - ``redundancy``
     - ``u_merge_gate``
     - merge outcome, ``ack_request``, accepted frame, ``expected_seq``
     - ``offer_valid``, the merge outcome, ``restart``
   * - ``redundancy``
     - ``u_restart_gate``
     - ``restarting``, ``answering``, ``holding``, ``heard``, ``far_epoch``, the ``quiet`` and FCT window counts, ``restart_wait``, ``restart``, the answer requests
     - ``restart``, ``restart_wait``, a RESTART or RESTART_ACK received, the word that ends ``answering``, the FCT that ends ``holding``, ``quiet`` or the FCT window running, an answer request
   * - ``dlink``
     - ``u_rx_gate``
     - decode stage, restart words, frame parser and ``slot_busy``, received control words, NACK holdoff
     - ``rx_valid``, ``dec_valid``, ``rx_in_frame``, NACK holdoff running, the merge outcome and slot release for the link, and every receive pulse
   * - ``dlink``
     - ``u_control_gate``
     - waiting ACK, NACK, RESTART, answer and report words, the report window after a link comes up, ``nack_tx_event``, ``frame_tx_event``
     - ``ack_request``, a word waiting, ``rx_in_frame``, ``merge_gap``, ``restarting``, an answer request, the report tick, a link coming up, ``send_active``, the two events
   * - ``dlink``
     - ``u_transmit_gate``
     - retry read (``rd``, ``read_index``, ``retry_re``, the read pipeline), with ``u_send_gate`` and ``u_pointer_gate`` below it
     - ``rd`` short of ``wr_seq``, a read in flight, a word in the queue, ``send_active``, link down, ``restart``, ``rewind_pending``, the sequencer or ``rd`` behind ``rel_seq``
   * - ``dlink``
     - ``u_replay_gate``
     - ``retry_timer``, ``rel_last``, ``link_up_last``, rewind, replay events
     - a frame in the window, a release, a change of ``link_up``, a NACK word, ``rewind_pending``, the timer nonzero, the events
   * - ``mib``
     - ``u_event_gate``
     - the core-side gates of the 18 event receivers below it
     - any event pulse
   * - ``mib``
     - ``u_command_gate``
     - ``command_seen``, ``link_reset``
     - a new command toggle, ``link_reset``

A gate hangs below another only where its enable implies the other's: ``u_frame_gate`` of ``vc_tx`` below ``u_engine_gate``, ``u_copy_gate`` below ``u_stream_gate``, ``u_pool_gate`` below the frame gate of ``vc_rx``, the tx, send and pointer gates of ``dlink`` below ``u_transmit_gate``, and the receivers' gates below ``u_event_gate``.
With the gates that synthesis infers for register enables, some registers sit three gates deep (the frame table of ``redundancy``, the queue entries of ``dlink``, the descriptors of ``vc_tx``).
Putting ``u_copy_gate``, ``u_tx_gate`` and the frame gate of ``vc_tx`` back on the free clock gave a longer tree on the routed layout, not a shorter one (3.05 against 2.80 ns of insertion delay at the slow corner, and an idle ratio of 17.2% against 16.9%), so they stay below the unit gates.

Synchronizers, reset synchronizers and the forwarded clock gates are never gated.
The ``multilane`` deskew control also stays on the free clock.
Part of it runs in idle (the read position of the queued lane and the marker count), and the flip-flops that hold still (``deskewed``, ``bypass``, ``search_missed``, ``link_up``, ``deskew_error_event`` and the read position of the bypassed lane, nine per link) are not gated, which leaves about 0.1 mW in idle.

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

Measured
--------

``make power-ratio`` simulates the idle and workload runs of the testbench on a gate-level netlist, cuts them to the windows that the runs print and reads them into the timer at the typical corner.
On the routed netlist (``POWER_STAGE=final``) it takes a typical-corner SPEF of the final layout.
The figures below come from ``make synth``, ``make pnr-final`` and ``make power-ratio`` on the RTL with the node restart before the unit clock gates (commit 63c146c and later, before) and on the RTL with them (after), laid out with the tree builder's own choice of buffers; the last two rows are the layouts of sign-off runs 13 (commit 2f23a05) and 15 (commit 75ffadb) with sign-off's typical SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - netlist
     - idle (mW)
     - full load (mW)
     - ratio
   * - synthesized, before
     - 3.09
     - 16.10
     - 19.2%
   * - synthesized, after
     - 1.91
     - 15.90
     - 12.0%
   * - routed, before (the router's extraction)
     - 6.09
     - 23.2
     - 26.2%
   * - routed, after (the router's extraction)
     - 4.33
     - 22.9
     - 18.9%
   * - routed, after, run 13 (sign-off's typical SPEF)
     - 4.31
     - 22.8
     - 18.9%
   * - routed, after, run 15, full load only (sign-off's typical SPEF)
     -
     - 22.8
     -

The breakdown below was taken on trial layouts of the same RTL with a clock tree of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` and an ``sg13g2_buf_8`` root, on which the ratio went from 24.2% to 16.2%; that tree was given up because its insertion delay passed the limit of 2.7 ns (run 11), but the cell counts per group hold for the flow's tree too.

The idle power of the routed layout goes to the following groups.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - group
     - cells before
     - idle before (mW)
     - cells after
     - idle after (mW)
   * - buffers of the ``core_clk`` tree ahead of the first gate
     - 248
     - 1.96
     - 172
     - 1.24
   * - flip-flops on that part of the tree
     - 316
     - 1.50
     - 142
     - 0.75
   * - clock gates on that part of the tree
     - 181
     - 0.30
     - 81
     - 0.15
   * - trees of ``cfg_clk`` and the lane clocks, with their flip-flops and gates
     - 336
     - 1.13
     - 276
     - 0.94
   * - everything behind a gate
     - 6993
     - 0.22
     - 7500
     - 0.22
   * - other logic and the SRAMs
     - 23942
     - 0.37
     - 24371
     - 0.37

What still hangs on the free part of the tree is the read side of each elastic buffer with its synchronizers (80 flip-flops), the ``multilane`` deskew control and counters (44), the FCT refresh count and ``tx_valid`` of each ``dlink`` (8), ``read_issued`` of the eight SRAM wrappers, the core reset synchronizer and 81 gates.
Of these gates, 34 open in idle: the forwarded clock and output word gates of the four lanes, the eight word path gates of each ``multilane``, the receive, FCT, refresh and word gates of each ``dlink``, the grant gate of ``vc_tx`` and the state gate of one lane.
The other 47 stay closed in idle, and they are the unit gates above with the older gates beside them, the read gates of the wrappers and the state, status, control and timer gates of the lanes.
The largest share left is the tree itself, whose buffers carry the clock to the root gates and delay the free sinks to the latency of the gated branches.

On the layout of run 15 the ``core_clk`` tree has an insertion delay of 2.47 ns and a register skew of 0.29 ns at the slow corner (``make measure``), against the limits of 2.7 and 0.6 ns.
The slowest enable path into a gate on the trial layouts was the core reset into the frame gate of ``vc_rx``, with 1.66 ns of setup slack at the slow corner.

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
The whole block thus takes about 67 mW under full load and about 4.5 mW in idle, in the typical corner.

Status
------

The energy figures, the budget table and the memory figures are estimates, derived from the instance estimates, the kit's typical Liberty and the activities above.
The figures under Measured come from ``make power-ratio`` on the synthesized and routed netlists and replace the budget table where the two differ.
The SRAM figures rest on the kit's typical Liberty alone and remain estimates.
