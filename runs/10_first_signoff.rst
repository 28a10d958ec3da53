10 First whole sign-off run
===========================

The whole sign-off run ``signoff run signoff/birdwing_sfn.toml --record -j 8`` was made on the layout that ``make pnr-final`` built from commit 3a4e928 (RTL of the freeze commit 678a231, functional constraints with the scan input budget at the mean clock arrival).
It ended with ``SIGNOFF PASS birdwing_sfn: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` after 60 minutes, most of them in the DRC deck (3,602 s).
``--record`` wrote ``runs/signoff.csv`` from this run.

Excerpts of the report, figure by figure as the command printed them:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - excerpt
   * - bench
     - 12 runs, each ``BENCH PASS``; goals ``bench_tx_words_per_72`` 65.6 and ``bench_rx_words_per_72`` 66.62 (at least 64)
   * - slack, func
     - setup 1.278 ns at slow (``g_lane[3].u_rx.entry_idle[3]`` to ``g_lane[3].u_ctrl.timer[8]``), output setup 0.898 ns (``tx_data1[13]``), hold 0.041 ns at fast (``u_vc_rx.pool_write_data[10]`` to ``u_rxvc0`` A_DIN[10]), recovery 3.967 ns, removal 0.233 ns at fast
   * - slack, shift
     - setup 1.278 ns at slow, hold 0.041 ns at fast (``scan_in[4]`` to the lane 0 lock synchronizer 0.164 ns at slow)
   * - clocks
     - port register skew at slow: core_clk 0.126 ns, rx_clk0 to rx_clk3 0.008 to 0.022 ns (at most 0.5), cfg_clk 0.013 ns (at most 0.6); clock slew 68.5 ps at typ (at most 150)
   * - electrical
     - 0 pins over slew, capacitance or fanout in any mode or corner; worst capacitance 287.8 fF against 300 at ``u_rxfb0.rdata[9]``
   * - equiv
     - 156 of 156 outputs, 5,427 of 5,427 registers and 2,504 of 2,504 macro inputs proved equal to the synthesized netlist
   * - gatesim
     - the 12 bench runs pass on the synthesized and the final netlist from three random starts and from all ones
   * - coverage
     - lines 99.598% (1,486 of 1,492), branches 99.142% (578 of 583), at least 90
   * - mutants
     - PASS (26 of 30 over all modules, 19 of 20 in control); survivors 13, 20, 29, 30 and 97 were open at this run
   * - power
     - 63.81 mW on ``test=workload`` at typ, 100% of 109,535 pins annotated
   * - ir
     - VDD 0.048% (0.577 mV), VSS 0.047% (0.562 mV), at most 3, fed at the 192 VDD and 168 VSS points of ``[power] sources``
   * - routing, antenna
     - 0 opens of 31,829 signal nets, 0 shorts, 0 violations, 0 nets above Metal5; 0 antenna nets
   * - drc
     - 862 KLayout rules, 0 markers; the report notes that density was not checked (the block has no metal fill, which the chip adds)
   * - lvs
     - 159,119 instances, 31,831 nets and 379 ports compared, 0 opens, shorts or port faults; the SRAMs are black boxes
   * - crossings
     - every crossing listed: 24 Gray pointer synchronizer bits, 8 status handshake, 4 ``rx_lock``, the elastic buffer entries as qualified

What the run does not cover, and the project's own scripts do, is in the README's table: insertion delay and register skew per clock, Gray pointer spread, lane-to-core latency, utilization and the idle power ratio.
The idle power ratio misses its target on this layout (record 11), so the design is not complete although the command passes.
