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
With the feed above, sign-off measured a static drop of 0.535 mV on VDD and 0.900 mV on VSS in the block (0.045% and 0.075%), on the layout of record 13; the feed points it used are generated from the layout's straps by ``make feed-points``.

Sign-off gives 63.6 mW for the whole block under the workload in the typical corner, of which 22.8 mW are standard cells and the rest the SRAMs, and ``make power-ratio`` gives 4.3 mW of standard-cell power in idle with the links up (record 13).
That is about 53 mA under full load.

Scan
----

The block has 16 scan chains, each inside one clock domain, so no lockup latches are needed.
In the ``shift`` mode ``test_mode`` and ``scan_en`` are 1, every reset comes straight from its port, and every internal reset source is gated off.
Every clock gate takes ``scan_en`` as its test enable.

Hand-off views
--------------

``make views`` writes the views below into ``build/views`` from the routed database of ``make pnr-final``.
It only reads the layout, so it is run again after every new layout, and it took 14 s on the current one.
The design is not signed off yet (see the README), so these are the views of the current routed database.
Unless a sentence names another run, the figures in this section come from that run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - content
     - made by
   * - ``birdwing_sfn.gds``
     - the routed block with both SRAM layouts, Metal1 to TopMetal1, 2,435.04 x 1,640.52 um, without metal fill
     - copy of the flow's final GDS
   * - ``birdwing_sfn.lef``
     - the outline, 377 signal pins (232 on Metal2 along the north and south edges, 145 on Metal3 along the west edge), VDD and VSS on TopMetal1, and an obstruction over the whole outline on Metal1 to TopMetal1
     - abstract of the final database, read back by the layout tool and compared with the block's ports
   * - ``birdwing_sfn.v``
     - the routed netlist, 31,120 instances with the scan chains and the tie cells, and no physical-only cells
     - copy of the flow's final netlist
   * - ``birdwing_sfn_slow.lib``, ``birdwing_sfn_fast.lib``
     - timing model of the ``func`` mode, one cell ``birdwing_sfn`` with 377 signal pins and VDD and VSS
     - written from the final database with the SPEF of its corner, one corner per session
   * - ``birdwing_sfn_slow.spef``, ``birdwing_sfn_fast.spef``
     - parasitics of the 31,570 routed nets
     - extraction of the final database with the kit's rules
   * - ``birdwing_sfn_func.sdc``, ``birdwing_sfn_shift.sdc``
     - the block's constraints of the ``func`` and ``shift`` modes
     - copies of ``constraints/``
   * - ``birdwing_sfn_final.sdc``
     - the constraints as the flow wrote them after the clock tree, for reference
     - copy of the flow's final SDC

The corners are those of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - corner
     - standard cells
     - SRAMs
     - wires
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - capacitance x 1.12
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - capacitance x 0.88

Parasitics
~~~~~~~~~~

The kit's reference extraction rules (``IHP_rcx_patterns.rules``, the same file as in the flow's platform) hold one typical model.
Sign-off makes its slow and fast wires from that extraction by scaling every capacitance by 1.12 or 0.88 and keeping the resistance, and we do the same.
The two SPEF files therefore hold the same extraction and differ only in the capacitance unit of their header (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``).
Their nominal net capacitance adds up to 360.5 pF, where the sign-off run on the same layout extracted 353.1 pF, 2% less.
The kit also has minimum, nominal and maximum rules made with open tools.
We do not use them, because the nominal set gave 921 pF on the same layout in a trial extraction.

Timing models
~~~~~~~~~~~~~

The models are written with the ``func`` constraints on the built clock tree, so the clocks are propagated and the port budgets stand at the mean clock arrival, as at sign-off.
The constraints for the model leave out the ``sg13g2_buf_8`` driving cell of the clock ports, since the model would count it into every arc and the chip's own clock driver would then be counted twice.
Each corner is written in a session of its own, because with both corners loaded the fast model gets the slow corner's clock-to-output.
Read with OpenSTA, the clock-to-output delay of ``m_axis_tvalid`` into 20 fF with propagated clocks is 2.41 ns in the slow model and 0.95 ns in the fast one.

Each model holds clock-to-output arcs on 150 outputs, setup and hold arcs on 172 inputs, the insertion delay, minimum period and pulse width of the six clock inputs, and a combinational arc from ``core_clk`` to each of ``tx_clk0`` to ``tx_clk3``.
The chip must declare the forwarded clocks as generated clocks on those pins itself.
The resets and ``rx_lockN`` get setup arcs to the clocks of the synchronizers that they reach, and no hold arcs, because their hold checks are false paths.

The models leave out the following:

* The derates. The delays stand without the 5% early and late derate of sign-off, so the chip applies its own 5% cell derate to the block's arcs. With that derate, the arrivals at ``m_axis_tvalid``, ``irq`` and ``s_axis_tready`` from the models matched the block's flat timing with the same SPEF within 2 ps at both corners in a check with OpenSTA.
* The exceptions between clocks, that is the 8 ns bounds and the hold exceptions between the lane clocks and ``core_clk``. They act only on paths inside the block.
* The 8 ns bound on the resets and ``rx_lockN``, which has no clock. The block's own sign-off times it.
* The ``shift`` mode. The chip times scan shift with the netlist, the SPEF and ``birdwing_sfn_shift.sdc``.
* Arcs on pins that the ``func`` mode does not time: the 19 unread AXI4-Lite address and data bits, ``test_mode`` and ``scan_en`` (held low), ``s_axil_rresp`` (constant) and ``scan_out``, which is held low in the ``func`` mode.
* Power. The models have no leakage or internal power.

Other views
~~~~~~~~~~~

The LEF blocks every layer that the block uses over the whole outline, because the chip routes only TopMetal2 over it.
Its signal pins carry the antenna areas of the wires and gates behind them (gate area on 186 inputs, diffusion area on 178 pins).

The layout's 127,987 fill cells and 12 antenna diodes (``sg13g2_antennanp``) are left out of the netlist, and so are the supply connections.

``birdwing_sfn_func.sdc`` and ``birdwing_sfn_shift.sdc`` source ``/opt/signoff/sdc.tcl``, which sets the port budgets at the mean clock arrival of the layout that is loaded.
The chip needs that file to read them.
``birdwing_sfn_final.sdc`` was written by the flow with ``test_mode`` and ``scan_en`` free and with the reference pins as they were after the clock tree, so it is not a sign-off constraint.

Check
~~~~~

``make views`` ends with a check of the files, and ``make views-check VIEWS_DIR=DIR`` runs it on another folder.
The check fails when a view is missing or empty, when a port of ``build/pnr/final/birdwing_sfn.v`` has no pin in the LEF or in either model, or when VDD or VSS is missing from the LEF or has the wrong use.
It also fails when a model has no clock pin ``core_clk`` or no clock-to-output arc from it, when a SPEF belongs to another design or lacks its corner's capacitance factor, and when the model's constraints still drive a clock port.
On a copy of the views with the pin ``rx_data2[7]`` deleted from the LEF, it stopped with ``MISS ports without a LEF pin: rx_data2[7]`` and ``RESULT FAIL``.
