Birdwing-SFN integration note
=============================

Birdwing-SFN is delivered as one hard block, ``birdwing_sfn``, of about 2,460 x 1,650 um.
It is placed once per chip with its long south edge toward the pad ring that holds the two pairs of serializers, so that the four lanes reach their pads on short routes.
The block uses Metal1 to TopMetal1 and leaves TopMetal2 over its whole area to the chip.
The outline is derived from estimates and will be fixed after the first synthesis (Birdwing-SFN floorplan and clocking, Outline).
The LEF view gives the final size, pin positions and pin layers.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 45 43

   * - edge
     - ports
     - order and position
   * - south
     - ``rx_clkN``, ``rx_dataN[15:0]``, ``rx_kN[1:0]``, ``rx_lockN``, ``tx_clkN``, ``tx_dataN[15:0]``, ``tx_kN[1:0]`` for N = 0 to 3
     - lanes 0, 1, 2 and 3 from west to east, each lane in its own window of about 300 um, receive pins west of transmit pins, each clock pin in the middle of its group
   * - north
     - ``s_axis_*``, ``m_axis_*``
     - over the middle third, ``s_axis_*`` to the west of ``m_axis_*``
   * - west
     - ``core_clk``, ``core_rst_n``
     - about 600 um from the south end
   * - west
     - ``cfg_clk``, ``cfg_rst_n``, ``s_axil_*``, ``irq``
     - from about 1,150 um to the north end
   * - west
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - within about 500 um of the south end
   * - east
     - none
     -

Lanes 0 and 1 form link 0 (nominal) and lanes 2 and 3 form link 1 (redundant), so each pair of serializers must connect to the two adjacent lane windows of its link.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 8 30 46

   * - clock
     - dir
     - source
     - what the chip must provide
   * - ``core_clk``
     - in
     - chip reference, 100 MHz
     - the serializers' word rate
   * - ``cfg_clk``
     - in
     - chip clock generator
     - ``core_clk`` divided by two, rising edges aligned with ``core_clk`` at the block's pins within 50 ps
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - deserializer of each lane
     - 100 MHz within 100 ppm, may be absent until bit lock, routed together with its lane's data
   * - ``tx_clk0`` to ``tx_clk3``
     - out
     - ``core_clk`` forwarded by the block
     - routed to the serializer with its lane's data, delays matched within 0.1 ns

The block's constraints give ``core_clk`` and ``cfg_clk`` the same source latency, and the paths between them are timed.
An offset between the two at the pins therefore comes straight out of the 50 ps hold uncertainty.
The forwarded clocks leave with only 0.1 ns of hold margin at the serializer (Birdwing-SFN floorplan and clocking, Forwarded clocks), which is why the chip's routes from the block to the serializer must match that closely.

In the ``shift`` mode every clock, ``cfg_clk`` and ``rx_clk0`` to ``rx_clk3`` included, runs at 40 ns from its own pin.
The chip's test logic must bypass the divider and the deserializers to supply them.

Resets and test controls
------------------------

``core_rst_n`` and ``cfg_rst_n`` are active low and may assert and release at any time, with no relation to a clock.
Each is synchronized on both edges inside the block and takes effect two cycles of its own clock after it changes.
Each must therefore stay low for at least three cycles of its clock while that clock runs.
After ``core_rst_n`` releases, ``s_axis_tready`` stays low for one more cycle, and NODE_STATUS shows when the core domain is ready for management writes.
``rx_lockN`` is the deserializer's bit lock, taken as an asynchronous level.
In functional mode the chip must hold ``test_mode`` and ``scan_en`` low.

Port timing
-----------

Every budget is taken against the clock at the block's pin, so the block's own clock insertion delay (planned 2.5 ns, limit 2.7 ns) is inside its share.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - ports
     - clock
     - budget at the block's pins
   * - ``rx_dataN``, ``rx_kN``
     - ``rx_clkN``
     - data changes 2.0 to 4.5 ns after the clock edge and is stable otherwise
   * - ``tx_dataN``, ``tx_kN``
     - ``tx_clkN``
     - the block gives 4.0 ns of setup and 1.0 ns of hold at each clock edge, into 40 fF
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - the chip takes 5.5 ns of each cycle outside the block for inputs and for outputs, and inputs may change from the clock edge on
   * - ``s_axil_*``, ``irq``
     - ``cfg_clk``
     - the chip takes 9 ns outside the block, inputs may change from the clock edge on
   * - ``core_rst_n``, ``cfg_rst_n``, ``rx_lockN``
     - none
     - inside the block each reaches its synchronizers within 8 ns
   * - ``scan_in``, ``scan_out``
     - all, ``shift`` mode
     - 10 ns outside the block in a 40 ns cycle

The block is timed with every input driven by an sg13g2_buf_2 (clock inputs by an sg13g2_buf_8) and every output loaded with 20 fF, except the lane outputs at 40 fF.
The chip must drive at least as strongly and load no more.

Supplies and power
------------------

The supplies are VDD and VSS.
Their pins are TopMetal1 straps 6 um wide that run north to south over the whole block, VDD and VSS alternating every 50 um.
The chip feeds them from TopMetal2 straps that run east to west, with the straps of each net at most 200 um apart over the block and TopVia2 at every crossing with a block strap of the same net.

The static drop limit of the specification is 3% per rail for the chip and the block together.
The block takes 1% (12 mV at the typical 1.2 V), from its TopMetal1 pins down to the cells and macro pins, and the chip keeps 2% for its own path from the pads to those pins.
With the feed above, the block's drop is estimated at about 0.25 mV.

The estimated power in the typical corner is about 69 mW under full load, 44 mW of it in the SRAMs, and about 5 mW in idle with the links up (Birdwing-SFN power budget).
That is about 58 mA under full load.
These figures are estimates, and the measured ones will come from the power and drop checks on the routed design.

Scan
----

The block has 16 scan chains, each inside one clock domain, so no lockup latches are needed.
In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1, every reset comes straight from its port, and every internal reset source is gated off.
Every clock gate takes ``scan_en`` as its test enable.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - view
     - content
     - status
   * - GDS
     - the routed block, Metal1 to TopMetal1
     - planned
   * - LEF
     - outline, pins and obstructions
     - planned
   * - Liberty
     - timing of the block's pins in the slow and fast corners, ``func`` mode
     - planned
   * - netlist
     - routed Verilog netlist with the scan chains
     - planned
   * - SPEF
     - parasitics extracted from the routed block
     - planned
   * - SDC
     - constraints of the ``func`` and ``shift`` modes
     - planned

The Makefile builds every view from the signed-off database.
None has been built yet, and no figure in this note comes from a run.
