02 First placement
==================

The netlist of run 01 was placed on the designed floorplan (commit 7ddaeec, ``make pnr-place``, 8 threads, 73 s).
Macros sit in the three columns and rows of the plan, the pins by edge, the flops were swapped for scan flops after the floorplan and stitched into 16 chains after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances
     - 29,429
   * - core area
     - 3,831,316 um2
   * - utilization
     - 52.1%
   * - setup WNS, slow corner (ideal clocks)
     - +0.888 ns
   * - setup WNS, fast corner
     - +3.310 ns
   * - global-route estimate
     - 1 gcell edge over the adjusted capacity by 1 track, with free tracks

The three worst paths were a lane 1 buffer entry into multilane's deskew register (+0.888 ns, a crossing under its 8 ns bound), the core reset into a reset pin (+1.035 ns recovery) and an SRAM read into its read-data register (+1.518 ns).
The first clock tree on this placement (run by the layout scripts' bring-up) gave core_clk 1.08 to 1.97 ns of insertion and 0.896 ns of skew, over the 0.6 ns limit, so the tree is the next work.

The first placement run on the committed functional constraints stopped on 42 untimed endpoints: the scan ports, the forwarded clock outputs and the pins that only a bounded crossing reaches.
The layout now leaves the test controls free and gives those ports delays (the LAYOUT_SCAN_FREE block of the functional constraints), and the functional mode gives the scan ports a budget, after which signoff's early run passes in both modes on the placed DEF.
