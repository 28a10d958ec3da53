05 Core clock tree
==================

The first trees on the placed design left core_clk with 0.86 ns of skew against the 0.6 ns limit.
The unit clock gates sat beside their units (``u_vc_rx.u_frame_gate`` up in the north band, for example), the tree builder reached a gate 1.09 ns before its last register (CTS-0927), and with no bound it spent skew on timing.
We placed the gates in one row at the root in the middle of the spine before the tree (``flow/cts_root.tcl``), as the clock plan has it, and bounded the skew.

.. list-table::
   :header-rows: 1

   * - trial, placed design, slow corner
     - latency (ns)
     - skew (ns)
   * - cluster size 8 only
     - 1.067 to 1.924
     - 0.857
   * - with ``-max_skew 0.45``
     - 1.277 to 1.815
     - 0.539
   * - with the unit gates at the root
     - 1.404 to 1.802
     - 0.399 (registers alone 0.10)

The figures are the tree builder's own report.
cfg_clk then arrived early against core_clk, so a short chain of buffers at its root brings its mean latency to core_clk's (1.964 against 1.929 ns on the final design).
The root now holds 37 gates, not the seven of the plan, since the explicit bank gates of run 04 are unit gates too.
