06 First routed design
======================

The design went through routing, an ECO and the final stage (``make pnr-final``, 8 threads, under two minutes for all stages) on the netlist of the first explicit gates.

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - setup WNS slow (ns)
     - hold WNS fast (ns)
     - overflow or markers
   * - place
     - 28,126
     - +0.095
     - -0.783 (before the tree)
     - 0 gcells (estimate)
   * - cts
     - 29,766
     - +1.537
     - +0.100
     - 9 gcells (estimate)
   * - global route
     - 30,268
     - +1.257
     - +0.097
     - 7 edges over the adjusted capacity by 8 tracks, none over the physical
   * - route
     - 30,271
     - +1.260
     - +0.050
     - 0 markers, 0 antennas
   * - ECO and final
     - 30,273 (and 127,102 fill cells)
     - +1.260
     - +0.062
     - 0 markers, 0 antennas

The first detailed route left 37 router markers, all on VDD, on TopVia1 and Metal5 near x = 2394 um.
A TopMetal1 strap straddled the east SRAM column's edge, so the SRAM grid's via arrays overlapped the rails' via stacks; moving the strap offset until every strap is 4 um clear of the SRAM edges removed them.
The first timing check (``signoff run --only slack,electrical,clocks``) failed 7 of 19 electrical items: fanout 10 to 12 on three lane clocks, whose clock gates sat on the port net, and 22 scan ports with no buffer.
The stitch now buffers every scan port (kept through repair) and the tree puts a buffer in front of gates on a clock port.
One capacitance miss of 0.5 fF at the slow corner (sign-off's maximum RC is about 11% above the flow's extraction) led to a capacitance margin of 15% in repair.
The ECO first added 206 hold buffers for one endpoint; limited to the missed endpoints it adds two buffers and resizes two cells.
Lowering the global-route adjustments of Metal2 and Metal3 to 0.55 and 0.40 took the edges over the adjusted capacity from 23 to 7.

On the final design the sign-off checks slack (39 of 39 items), electrical (19 of 19), clocks (40 of 40), placement, macros, grid, routing and antenna pass.
The worst setup path is the lane 0 output ``tx_data0[2]`` at +1.246 ns, and the worst hold the SRAM input ``u_rxvc0.u_macro/A_DIN[16]`` at +0.034 ns.
core_clk has 2.11 ns of insertion and 0.44 ns of skew over all its sinks (0.21 ns over registers alone) at the slow corner, with the SRAM clock pins 0.19 to 0.36 ns early, and each lane clock 1.0 ns and at most 0.06 ns (the flow's own extraction at nominal RC).
The forwarded-clock outputs leave 1.25 ns of setup slack, less than the 2.9 ns that the clock plan estimated.
