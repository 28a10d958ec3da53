Birdwing-SFN floorplan and clocking
===================================

The block is laid out flat as ``birdwing_sfn``.
Its eight SRAMs stand in three columns of macro width, link 0 to the west, link 1 to the east and the VC buffers in the middle.
From south to north the bands follow the data: the lanes sit at their pins on the south edge, the link and redundancy logic in a spine between the first two macro rows, and the AXI4-Stream ports and the MIB at the north and west.
Every macro faces the logic that uses it, and every logic path between two bands is registered at both ends.

Outline
-------

The outline comes from the utilization of 53% by standard cells and macros together, at an aspect ratio of 3:2.
The table below is the plan's derivation, with the cell area estimated from about 31,000 placed instances at about 20 um\ :sup:`2` each.
The layouts came out larger: release 1.0 placed 34,313 instances, and release 2.0, whose accept queue and receive rings add about 900 cells after synthesis, places 35,526 in the same outline (run 25), 53.9% of the core, so the planned size is now about 35,600.
The macro areas are the kit's LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - value
     - basis
   * - standard cells
     - 0.63 mm\ :sup:`2`
     - estimate
   * - 2 x RM_IHPSG13_2P_1024x32_c2_bm_bist
     - 0.528 mm\ :sup:`2`
     - 685.49 x 385.37 um
   * - 6 x RM_IHPSG13_2P_512x32_c2_bm_bist
     - 0.904 mm\ :sup:`2`
     - 685.49 x 219.77 um
   * - core at 53%
     - 3.89 mm\ :sup:`2`
     - (0.63 + 1.432) / 0.53
   * - core at 3:2
     - 2,420 x 1,610 um
     - 2,416 x 1,611 rounded, 52.9%
   * - die
     - 2,460 x 1,650 um
     - 20 um between core and die edge

A change of 10% in the cell area moves each side of the core by about 1.5%.
The layout flow therefore derives the outline from the synthesized netlist in the same way.
It counts every flip-flop at the size of its scan twin, adds 15% for the repair buffers and the clock tree, and keeps at least 20 um between core and die edge.
The core is snapped to the kit's 0.48 x 3.78 um site, and the macro rows keep their places, so only the logic bands and the side margins follow the cell area.
The layout of sign-off run 15 (commit 75ffadb) has a die of 2,460.48 x 1,659.42 um.

Bands and columns
-----------------

Three macro columns of 685.49 um and two channels of 150 um take 2,356.5 um of the 2,420, which leaves a margin of about 32 um on the west and east sides.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - column
     - x (um)
     - contents
   * - west
     - 32 to 717
     - link 0, the MIB in row 3
   * - channel C1
     - 717 to 867
     - logic and the north traffic of the MIB
   * - middle
     - 867 to 1,553
     - VC buffers, redundancy and VC control in the spine
   * - channel C2
     - 1,553 to 1,703
     - logic and the north traffic of the VC buffers
   * - east
     - 1,703 to 2,388
     - link 1

.. list-table::
   :header-rows: 1
   :widths: 18 13 23 23 23

   * - band, south to north
     - y (um)
     - west
     - middle
     - east
   * - lane band
     - 0 to 230
     - lanes 0 and 1, ``multilane`` 0
     -
     - lanes 2 and 3, ``multilane`` 1
   * - row 1, MX, pins up
     - 265 to 485
     - ``u_rxfb0``
     - ``u_rxvc0``
     - ``u_rxfb1``
   * - spine
     - 520 to 710
     - ``dlink`` 0
     - ``redundancy``, VC control
     - ``dlink`` 1
   * - row 2, R0, pins down
     - 745 to 1,135
     - ``u_retry0``
     - ``u_txvc0``
     - ``u_retry1``
   * - gap
     - 1,135 to 1,155
     -
     -
     -
   * - row 3, MX, pins up
     - 1,155 to 1,375
     - MIB (logic)
     - ``u_txvc1``
     - ``u_rxvc1``
   * - north band
     - 1,410 to 1,610
     - MIB, AXI4-Lite
     - AXI4-Stream and the VC buffer registers
     -

The bands take 1,470 um of the 1,610.
The remaining 140 um are four strips of 35 um between a macro row and a logic band, at 230, 485, 710 and 1,375 um.
Every macro has a 10 um halo that keeps cells out, and the rest of each strip is ordinary placement area.
Row 2 is 390 um high because the 1024x32 macro is 385.37 um tall.
The 20 um gap between rows 2 and 3 keeps the two rows and their halos apart and holds no cells.

Each macro has all its signal pins on one long edge, on Metal2.
Row 1 is mirrored so that its pins face up into the spine, and row 2 stands in R0 with its pins facing down into the spine, so the spine serves six of the eight macros from both sides.
Row 3 can only face north, because its back is against row 2, so ``u_txvc1`` and ``u_rxvc1`` are served from the north band.

After the macros and halos (about 0.15 mm\ :sup:`2`) the core has about 2.31 mm\ :sup:`2` for cells, so the cells fill about 27% of it.
The lane band holds about 7,800 instances, the spine about 10,000 and the north band with row 3 west about 6,000, which keeps every logic band under half full and leaves room for the buffers that the long north paths need.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - ports
     - position
   * - south
     - lanes 0 to 3, 39 pins each
     - lanes 0 and 1 under the west column, lanes 2 and 3 under the east column, in order from west to east
   * - north
     - ``s_axis_*``, ``m_axis_*`` (76)
     - over the middle column, ``s_axis_*`` to the west and ``m_axis_*`` to the east
   * - west
     - ``core_clk``, ``core_rst_n``
     - at the height of the spine
   * - west
     - ``cfg_clk``, ``cfg_rst_n``, ``s_axil_*``, ``irq`` (109)
     - at the height of row 3 and the north band, beside the MIB
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` (34)
     - at the height of the lane band and row 1
   * - east
     - none
     -

Each lane keeps its pins in a window of about 300 um, with the receive pins to the west of the transmit pins and each clock pin in the middle of its own group.
The lane logic sits directly above its window, so that the lane clock trees stay short.

Channel budget
--------------

The macros block Metal1 to Metal4, so every vertical signal between the bands runs in C1 or C2 on Metal2 and Metal4.
A 150 um channel has 312 tracks on each of these two layers at their 0.48 um pitch.
The TopMetal1 straps and their via stacks take about 12% of them, and the cells placed in the channel need Metal2 for their own pins.
We plan for at most about 275 through-signals per channel, which is half of the 549 vertical tracks left after the straps.

The groups below are counted from the unit interfaces in the Birdwing-SFN specification (Unit interfaces) at ``NUM_VC`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - channel
     - group
     - signals
   * - C1 beside row 1
     - link 0 words between ``multilane`` 0 and ``dlink`` 0 (``rx_data``, ``rx_k``, ``rx_valid``, ``link_up``, ``tx_data``, ``tx_k``, ``tx_valid``, ``tx_ready``)
     - 76
   * -
     - lanes 0 and 1 and ``multilane`` 0 to and from the MIB (8 configuration, 22 status, 9 events)
     - 39
   * -
     - ``core_clk`` branch, ``rst_n``, ``core_rst_n`` for the test bypass, ``test_mode``, ``scan_en``
     - 5
   * -
     - total
     - 120
   * - C2 beside row 1
     - the same groups for link 1, lanes 2 and 3
     - 120
   * - C1 beside rows 2 and 3
     - lane and ``multilane`` groups of both links, on their way to the MIB
     - 78
   * -
     - ``dlink`` 0 and 1 to the MIB (``rd_seq`` and 10 events each) and RETRY_TIMEOUT
     - 52
   * -
     - ``redundancy`` to the MIB (three sequence numbers, 4 events)
     - 28
   * -
     - ``vc_tx`` and ``vc_rx`` to the MIB (credit and grant counts, free slots, 3 events)
     - 72
   * -
     - ``core_clk`` branch to the MIB, ``rst_n``
     - 2
   * -
     - total
     - 232
   * - C2 beside rows 2 and 3
     - ``u_txvc1`` write and read ports
     - 84
   * -
     - ``u_rxvc1`` write and read ports
     - 84
   * -
     - ``s_axis`` and ``m_axis``, registered at the north pins
     - 76
   * -
     - gated ``vc_tx`` and ``vc_rx`` clocks, ungated branch for the macros, ``rst_n``, ``scan_en``
     - 5
   * -
     - total
     - 249

Lane words (46 signals per lane between ``lane_rx``, ``lane_ctrl`` and ``multilane``) stay inside the lane band under their own column and use no channel.
Each VC above four adds 16 status signals to C1, so ``NUM_VC`` = 8 would bring C1 to about 300.
In that case the MIB groups of lanes 0 and 1 (39 signals) move to the 32 um west margin, which otherwise stays in reserve like the east margin.

The spine carries its own horizontal traffic on Metal3 and Metal5.
On each side of the middle it takes about 380 signals (the retry write port, the 16-entry frame table, the offers and merge results, the receive frame buffer reads by ``vc_rx``, and the credit words), against about 900 horizontal tracks in its 190 um.

Core clock
----------

``core_clk`` enters on the west edge at the height of the spine and runs on a trunk to a root in the middle of the spine.
The root holds the clock gates that stop ``vc_tx``, ``vc_rx``, the ``redundancy`` datapath and the frame datapath of each ``dlink`` when there is no frame.
These are sg13g2_slgcp_1 cells behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``.
The lanes, ``multilane``, the control parts of ``dlink`` and ``redundancy``, the MIB's core registers and the SRAM clock pins stay on ungated branches.
From the root, branches run along the spine, down C1 and C2 to the lane band, and up C1 and C2 to row 3 and the north band.
The farthest leaves, in the corners of the lane band, are about 1.7 mm of wire from the root.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - insertion delay, slow corner
     - budget (ns)
     - sum (ns)
   * - trunk, west pin to root, about 1.2 mm
     - 1.0
     - 1.0
   * - root clock gate
     - 0.3
     - 1.3
   * - branches to the leaves
     - 1.2
     - 2.5
   * - limit in the specification
     -
     - 2.7

The root gates cost 0.3 ns of the budget (the kit gives 0.26 ns for sg13g2_slgcp_1 at a light load), and the plan keeps 0.2 ns in hand.
The logic leaves are balanced within 0.15 ns of their target, and the SRAM clock pins are taken 0.3 ns early within 0.1 ns.
The whole tree then spans 0.55 ns against the skew limit of 0.6 ns.
On the layout of sign-off run 15, ``make measure`` reports an insertion delay of 2.47 ns and a register skew of 0.29 ns at the slow corner, 0.57 ns with the SRAM pins taken early.

The early SRAM clock helps the slowest path in the block, from a retry buffer to its read data register.
In the slow corner the 1024x32 macro's clock-to-output is about 7.45 ns, or 7.8 ns with the 5% late derate.
With 0.3 ns of setup uncertainty and 0.15 ns of setup and wire at the register, that leaves 10 - 0.3 - 7.8 - 0.15 = 1.7 ns of slack, and the early clock raises it to 2.0 ns.
It also helps hold at the SRAM inputs, where the kit asks for up to 1.0 ns of data hold in the slow corner, so the registers that drive the macros need about 0.3 ns less of hold buffering.

Lane clocks
-----------

Each ``rx_clkN`` drives a tree of its own at its lane's pins.
Its leaves are the input register, the comma aligner, the write side of the elastic buffer, the write pointer and the lane's reset synchronizers, about 200 flip-flops within about 250 um of the clock pin.
The specification limits the insertion delay to 2.0 ns and the skew to 0.5 ns, but input hold limits the insertion delay further.

The data at ``rx_dataN`` can change as early as 2.0 ns after the clock edge at the port.
The input register must not see that change at the same edge, so the clock's insertion delay L, with the late derate, plus the hold uncertainty of 0.05 ns must stay below 2.0 ns.
The scan flip-flop's hold time is within about 0.1 ns of zero at normal slews, so L must be below (2.0 - 0.05) / 1.05 = 1.86 ns, about 1.9 ns.
We aim at 1.0 ns, which keeps 0.9 ns of hold margin.
On the layout of sign-off run 15 the lane trees reach 0.89 to 1.08 ns at the slow corner, with 0.04 ns of skew at most.
Setup is no concern here, because the data is stable 4.5 ns after the edge and the slack is about 5 ns plus L.

The write pointer leaves the lane domain as four Gray bits.
The pointer flip-flops and the first stage of their synchronizer sit next to each other, so the bit-to-bit spread is a few tens of picoseconds against the limit of 1.0 ns, and each bit arrives well within 8 ns.
On the layout of sign-off run 15, ``make measure`` reports 0.25 ns of spread at most and 0.61 ns for the longest bit, at the slow corner.

Forwarded clocks
----------------

``tx_clkN`` is ``core_clk`` taken through a clock gate beside lane N's output registers.
The gate and the output registers hang from the same leaf of the core tree, so the forwarded clock and the data leave one point together.
The serializer samples the data at the forwarded clock with 4.0 ns of setup and 1.0 ns of hold.

Hold sets the delay after the output register.
The data must trail the clock edge at the port by the serializer's 1.0 ns plus the 0.05 ns of hold uncertainty, and the data path takes the 5% early derate.
With the gate path matched to the register's clock branch, the path from the register's clock pin to the port needs (1.0 + 0.05) / 0.95 = 1.1 ns in the fast corner.
The flip-flop's clock-to-output gives about 0.2 ns of that, so each of the 72 lane outputs needs about 0.9 ns of delay after its register.
This delay is not placed by hand.
The lane outputs carry the serializer's hold as an output delay at ``tx_clkN``, and the hold repair of the layout flow adds the delay.
In the slow corner the same cells are up to about 2.2 times slower, and that delay comes out of the 4.0 ns of setup that the serializer asks for.

The clock and data arrivals measured at the pins of the routed layout, the setup and hold left at each lane, and the route mismatch that the chip may add on top are given in the Birdwing-SFN integration note (Forwarded clocks).

Management clock
----------------

``cfg_clk`` enters on the west edge beside the MIB.
It is ``core_clk`` divided by two with aligned rising edges, and the paths between the two clocks are timed.
Its tree is therefore balanced to the core tree at the registers where the two meet, the MIB's crossing registers and the core-domain configuration registers, with an insertion delay within 0.3 ns of the core tree's 2.5 ns.
A shorter ``cfg_clk`` tree would show up as skew between the two clocks and cost hold buffering on every path between them.

In the ``shift`` mode every clock runs at 40 ns from its own pin and uses the same trees.

Power grid
----------

The grid uses Metal1, Metal5 and TopMetal1.

* Metal1 rails, 0.44 um wide, follow the standard cell rows.
* TopMetal1 straps, 6 um wide, run north to south over the whole core, VDD and VSS alternating every 50 um, so each net has a strap every 100 um.
  Via stacks join them to the Metal1 rails wherever they cross.
  These straps are the block's supply pins.
* Over each SRAM, Metal5 straps 4 um wide run east to west, VDD and VSS alternating every 25 um.
  They join the macro's Metal4 supply stripes (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) and the TopMetal1 straps above.

The block has no ring of its own, because the chip feeds the TopMetal1 straps from its TopMetal2 straps.
The static drop limit in the specification is 3% per rail for the chip and the block together.
The block takes 1% (12 mV at the 1.2 V of the typical corner, where the power check runs), and the chip keeps 2%, as the integration note states.

We estimate the block's drop at full load from the power budget (about 69 mW with the SRAMs) and the kit's sheet resistances.
The densest load is a retry buffer under full traffic, about 8 mA over 0.26 mm\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part of the path, VDD
     - estimate (mV)
     - basis
   * - TopMetal1 strap over a retry buffer, fed every 200 um
     - 0.05
     - 0.0035 ohm/um
   * - Metal5 strap across a retry buffer, 50 um to the nearest strap
     - 0.05
     - 0.026 ohm/um
   * - Metal1 rail in the lane band, fed every 100 um
     - 0.04
     - 0.31 ohm/um
   * - via stack from Metal1 to TopMetal1
     - 0.1
     - 10 ohm, one cut
   * - total
     - about 0.25
     -

Fed only at its north and south ends, a TopMetal1 strap would drop about 3.4 mV over the block's height, still well inside the share.
All these figures are estimates, and the sign-off drop check on the routed design gives the real one.

Layers
------

Signals route on Metal1 to Metal5 only.
Over the macros only Metal5 is free, in the east-west direction, and it is shared with the straps there.
TopMetal1 carries the grid and the supply pins, and TopMetal2 belongs to the chip.

Status
------

The budgets in this document are derived as shown.
The figures measured on a layout name their run: the outline, the insertion delay and skew of the trees and the Gray-bus spread come from the layout of sign-off run 15 (commit 75ffadb), and the drop in the block and the forwarded clock arrivals are given in the Birdwing-SFN integration note.
The CI floorplan check holds the placed design to the utilization, keep-outs, pin sides, macro orientation and routing layers, and the global-route congestion report of each layout run shows whether the channels hold the budget above.
