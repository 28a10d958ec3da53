11 Idle power and the always-running clock tree
===============================================

Run 08 left the idle ratio at 26.0% on the routed netlist, against the limit of 20%.
This record looks at where the idle power goes on the layout of run 10 and at three layout changes that aim at it.
Each layout was built from the netlist of commit 3a4e928 with one setting changed, and measured with ``make power-ratio POWER_STAGE=final`` on a typical-corner SPEF that the router extracted with the kit's rules (the same rules that sign-off uses; the baseline gives 5.98 against 23.0 mW, 26.0%, as with sign-off's own SPEF).

Where the idle power goes
-------------------------

Per instance on the run-10 layout, with sign-off's typical SPEF (5.95 mW of standard-cell power in idle):

* 2.63 mW in the 195 buffers of the ungated core_clk tree and their nets.
  That tree reaches about 600 sinks: 276 flip-flops clocked straight from core_clk, 214 clock gates and 16 SRAM clock pins.
* 1.72 mW in flip-flops, mostly their clock pins: the ungated ones and those behind gates that open in idle (lane pointers, deskew, timers).
* 0.26 mW in the cfg_clk tree and 0.45 mW in the four lane trees.

In the idle window about 190 of the 276 ungated flip-flops never change (decode stages, event pulses, handshake registers of ``dlink``, ``vc_tx``, ``vc_rx`` and ``redundancy``), and 176 of the 214 gates on the ungated tree never open.
They still take leaves of the tree that runs in every cycle.

Layout changes tried
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 9 12 12 11

   * - change to the clock tree step
     - idle (mW)
     - workload (mW)
     - ratio
     - core_clk insertion, slow (ns)
     - skew incl. early SRAM, slow (ns)
     - setup WNS, slow (ns)
   * - none (run 10 layout)
     - 5.98
     - 23.0
     - 26.0%
     - 2.11
     - 0.49
     - +0.91
   * - every clock gate on core_clk moved to the root, so that a closed gate keeps its whole branch still
     - 5.98
     - 23.1
     - 25.9%
     - 1.92
     - 0.54
     - +1.33
   * - sink clusters driven by sg13g2_buf_4
     - 6.04
     - 23.0
     - 26.3%
     - 2.04
     - 0.49
     - +1.29
   * - tree built of sg13g2_buf_4 and sg13g2_buf_8, root sg13g2_buf_16
     - 6.02
     - 24.9
     - 24.2%
     - 2.23
     - 0.54
     - +0.85
   * - tree built of sg13g2_buf_2 and sg13g2_buf_4, root sg13g2_buf_8
     - 5.31
     - 22.9
     - 23.2%
     - 2.54
     - 0.55
     - +1.04

Gates at the root save nothing, because the ungated flip-flops and SRAM pins are spread over the whole die and set the tree's size.
The buffers' own internal power is what falls with their size: the tree of sg13g2_buf_2 and sg13g2_buf_4 takes 0.67 mW less in idle for 0.1 mW less in the workload.
The tree of sg13g2_buf_4 and sg13g2_buf_8 raised the workload figure by 1.9 mW in the gated branches, so its lower ratio is no saving.

Decision
--------

The tree of sg13g2_buf_2 and sg13g2_buf_4 was the flow's setting for one commit.
On the RTL with the node restart (22,500 cells, 1.5% more sinks on core_clk) the same setting gave a core_clk insertion delay of 2.85 ns at the slow corner by ``make measure`` (2.65 ns in the flow's own report), over the limit of 2.7 ns, and cfg_clk, which is balanced to core_clk, followed it to 2.83 ns.
The default tree on that RTL gave 2.19 ns in the flow's report, and a tree of sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8 with an sg13g2_buf_16 root 2.19 ns too, but with no saving in idle (6.08 against 6.09 mW; its workload figure rose to 25.2 mW, so its ratio of 24.1% is no real gain).
The insertion limit is a target as much as the idle ratio, so the flow is back on the tree builder's own choice of buffers, and the ratio stays at about 26%.
The remaining step is in the RTL: put the registers that stay silent in idle behind gates whose enables are off in idle, which takes their leaves off the tree that always runs.
The item stays open in ``signoff/pending`` until a routed layout meets 20%.
