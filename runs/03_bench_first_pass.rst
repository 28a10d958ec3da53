03 First bench pass
===================

The twelve runs of the top-level bench first ran on the assembled RTL at about 09:55 (``signoff run signoff/birdwing_sfn.toml --only lock,design,bench``).
Four passed and eight failed.

.. list-table::
   :header-rows: 1

   * - run
     - first result
     - cause
     - fix
   * - workload, reset_cfg, errors
     - m_axis changes tdest inside a packet
     - the bench held the old rule that m_axis keeps one VC until tlast; that rule deadlocks when a packet's next frame waits for credit that other frames return
     - the specification and vc_rx now move round robin at frame ends, and the scoreboard reassembles by tdest
   * - link_drop, reset_lane
     - CODE_ERROR on a clean channel after a lane retrains
     - mis-paired lanes after a retrain in the first multilane
     - multilane's deskew search and compensation were reworked before the next run
   * - reset_core
     - a word taken on s_axis is lost
     - the core reset reaches the core two cycles after the port falls, and words taken then are lost with the traffic in flight
     - the interface states it, and the bench holds its source during reset
   * - offset at 10.001 ns
     - DESKEW_ERROR, CRC error
     - the bench rounded half of 10.001 ns to whole picoseconds at every edge, which put its clocks 100 ppm apart
     - the bench's clocks now come from a running sum
   * - fast_lane
     - the fill assertion stopped the run
     - the assertion held the normal band (1 to 3), which a 1% fast lane must leave on its way to EB_OVERFLOW
     - lane_rx asserts the 12-cycle bound itself (fill at most 5 on a presented word)

After these fixes all twelve runs pass (commit 5f3bccc).
The workload gives 65.60 words in 72 cycles on transmit and 66.62 on receive, against the goal of 64 each; the offset runs give 65.9 and 66.1 at 9.999 ns and 65.9 and 65.7 at 10.001 ns.
Coverage is 99.3% of lines and 98.4% of branches.
Mutants caught 21 of 30 in the draw over all modules (the bar is 26) and 18 of 20 in control logic (bar 14), so the first draw is a listed miss that the next bench work answers.
