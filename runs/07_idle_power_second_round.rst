07 Idle power, event-only enables
=================================

After the explicit gates of run 04 the idle ratio was 36.6%.
The per-instance report of the idle run showed what still clocked in every cycle: registers rewritten with the same value (the lane input register on a repeated IDLE word, the idle flags, vc_rx's credit counts and pool state, dlink's release copies), counters that only need their low bits to run (the ALIGN and SKIP counter, the FCT refresh timer) and the MIB's event crossing, sampled every cfg_clk cycle.
Each now loads only on a change, behind a gate where synthesis inferred none.
The MIB samples an event count only when it has moved, which gives the same count as sampling every cycle.

.. list-table::
   :header-rows: 1

   * - step (synthesized netlist, typical corner)
     - idle (mW)
     - workload (mW)
     - ratio
   * - explicit gates (run 04, commit 78bbe54)
     - 6.917
     - 18.900
     - 36.6%
   * - event-only enables in lane_rx, vc_rx, vc_tx, dlink, multilane
     - 5.107
     - 17.300
     - 29.5%
   * - gates on the MIB events, lane_ctrl, counters and order state
     - 3.707
     - 15.900
     - 23.3%
   * - registers moved onto the existing frame and receive clocks
     - 3.167
     - 15.700
     - 20.2%
   * - IDLE entries read as zero, one shared gate ahead of the queue entries
     - 2.927
     - 15.700
     - 18.6%
   * - explicit gates on dlink's frame sequencer and queue pointers, redundancy's release number (commit 678a231)
     - 2.837
     - 15.900
     - 17.8%

One intermediate step came out worse (19.2%), because that synthesis left dlink's send sequence and redundancy's release number ungated where the build before had gated them; explicit gates settle that.
The bench passed every run after every step.

What is left in idle, about 2.8 mW, is the elastic buffer itself: its pointers and synchronizers move on every IDLE word, since the buffer advances on every word to keep rate, and closed clock gates still take power on their clock pins.
Freezing the buffer and the deskew queue on runs of IDLE would save about 0.8 mW more, but it changes clock compensation, the latency budget and deskew, so it was not built.
The figures have no clock tree, since the netlist has ideal clocks, and the routed measurement is still to come.
The timer's VCD reader took simulator signal codes that begin with ``#`` for time stamps in one run, and the window cutter now renames them.
