Birdwing-SFN integration note
=============================

Birdwing-SFN is delivered as one hard block, ``birdwing_sfn``, of 2,442.72 x 1,648.08 um (the die of the layout of commit 2f23a05).
It is placed once per chip with its long south edge toward the pad ring that holds the two pairs of serializers, so that the four lanes reach their pads on short routes.
The block uses Metal1 to TopMetal1 and leaves TopMetal2 over its whole area to the chip.
The LEF view gives the size, pin positions and pin layers, and the pin order view lists every pin with its place.

Pins
----

Every signal pin is 0.2 um wide along its edge and 0.72 um deep, on Metal2 on the south and north edges and on Metal3 on the west edge.
The east edge has no pins.
Inside each group the pins follow one another at a fixed pitch in the order below, from west to east on the south and north edges and from south to north on the west edge.
The spans are the outer edges of the group's first and last pin in the layout of commit 2f23a05, measured from the die's south-west corner, and ``build/views/birdwing_sfn_pins.csv`` gives every pin's centre.

.. list-table::
   :header-rows: 1
   :widths: 9 15 52 10 14

   * - edge
     - group
     - order
     - pitch (um)
     - span (um)
   * - south
     - lane 0
     - ``rx_data0[0]`` to ``rx_data0[8]``, ``rx_clk0``, ``rx_data0[9]`` to ``rx_data0[15]``, ``rx_k0[0]``, ``rx_k0[1]``, ``rx_lock0``, then ``tx_data0[0]`` to ``tx_data0[8]``, ``tx_clk0``, ``tx_data0[9]`` to ``tx_data0[15]``, ``tx_k0[0]``, ``tx_k0[1]``
     - 6.72
     - x = 86.78 to 342.34
   * - south
     - lane 1
     - as lane 0, with lane 1's pins
     - 6.72
     - x = 429.50 to 685.06
   * - south
     - lane 2
     - as lane 0, with lane 2's pins
     - 6.72
     - x = 1,758.14 to 2,013.70
   * - south
     - lane 3
     - as lane 0, with lane 3's pins
     - 6.72
     - x = 2,100.86 to 2,356.42
   * - north
     - AXI4-Stream in
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[31]``, ``s_axis_tdest[0]`` to ``s_axis_tdest[2]``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``
     - 6.72
     - x = 925.82 to 1,174.66
   * - north
     - AXI4-Stream out
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[31]``, ``m_axis_tdest[0]`` to ``m_axis_tdest[2]``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``
     - 6.72
     - x = 1,268.54 to 1,517.38
   * - west
     - test
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - 6.72
     - y = 154.04 to 376.00
   * - west
     - core clock
     - ``core_rst_n``, ``core_clk``
     - 6.72
     - y = 628.64 to 635.56
   * - west
     - management
     - ``cfg_rst_n``, ``s_axil_araddr[0]`` to ``s_axil_araddr[11]``, ``s_axil_arready``, ``s_axil_arvalid``, ``s_axil_awaddr[0]`` to ``s_axil_awaddr[11]``, ``s_axil_awready``, ``s_axil_awvalid``, ``s_axil_bready``, ``s_axil_bresp[0]``, ``s_axil_bresp[1]``, ``s_axil_bvalid``, ``s_axil_rdata[0]`` to ``s_axil_rdata[20]``, ``cfg_clk``, ``s_axil_rdata[21]`` to ``s_axil_rdata[31]``, ``s_axil_rready``, ``s_axil_rresp[0]``, ``s_axil_rresp[1]``, ``s_axil_rvalid``, ``s_axil_wdata[0]`` to ``s_axil_wdata[31]``, ``s_axil_wready``, ``s_axil_wstrb[0]`` to ``s_axil_wstrb[3]``, ``s_axil_wvalid``, ``irq``
     - 4.2
     - y = 1,171.70 to 1,625.50

Each lane window is 255.56 um wide, with the receive pins in its west half and the transmit pins in its east half, and each lane clock sits between bits 8 and 9 of its data bus.
Lanes 0 and 1 lie under the west SRAM column and lanes 2 and 3 under the east one.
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

The lane ports are timed at the clock pins: ``rx_dataN`` against ``rx_clkN`` as it enters the block, and ``tx_dataN`` against ``tx_clkN`` as it leaves.
The budgets of the AXI4-Stream, AXI4-Lite and scan ports count from the mean arrival of their clock at the block's registers, as at sign-off.
The chip's own tree must therefore deliver the clock to the chip's registers at that time, and the block's insertion delay belongs to neither side's share.
The stand-alone constraints below turn these budgets into plain port delays.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - ports
     - clock
     - budget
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

In the ``shift`` mode the lane ports keep their budgets but count from the mean arrival too, ``rx_dataN`` of ``rx_clkN`` and ``tx_dataN`` of ``core_clk``, since no serializer is served then.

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

``make views`` writes the views below into ``build/views`` from the routed database of ``make pnr-final`` and the sign-off run of that layout, which ``make signoff`` leaves in ``build/signoff/full`` (``VIEWS_SIGNOFF=DIR`` names another).
It only reads them, so it is run again after every new layout and its sign-off, and it took 17 s on the layout of commit 2f23a05.
The design is not signed off yet (see the README), so these are the views of the current routed database.
Unless a sentence names another run, the figures in this section come from that run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - content
     - made by
   * - ``birdwing_sfn.gds``
     - the routed block with both SRAM layouts, Metal1 to TopMetal1, 2,442.72 x 1,648.08 um, without metal fill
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
     - the block's constraints of the ``func`` and ``shift`` modes, standing alone, with every port delay as a number
     - written from ``constraints/`` and the mean clock arrivals of the final database with the sign-off parasitics
   * - ``birdwing_sfn_pins.csv``
     - every signal pin with its edge, order along the edge, layer, centre, width and depth in um, and for lane pins the lane and its window on the south edge
     - read from the final DEF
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

``birdwing_sfn_final.sdc`` was written by the flow with ``test_mode`` and ``scan_en`` free and with the reference pins as they were after the clock tree, so it is not a sign-off constraint.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/func.sdc`` and ``constraints/shift.sdc`` take the AXI4 and scan port budgets from the layout that is loaded, through a helper of the sign-off installation, so the chip cannot read them on their own.
``birdwing_sfn_func.sdc`` and ``birdwing_sfn_shift.sdc`` hold the same clocks, case analysis, drivers, loads, derates and exceptions with their comments, the loops written out, and every port delay as a number.
Neither file sources a script, defines a procedure or names a reference pin.

``flow/views_sdc.tcl`` reads the committed file of a mode on the final database with the sign-off parasitics, in a session of its own for each corner.
It records every command and measures the mean clock arrival at the registers of each clock, leaving out the SRAM clock pins, which the tree takes early on purpose.
``scripts/write_views_sdc.tcl`` then writes the file.
An input delay is its budget plus the mean arrival, since the chip launches the data at the registers' edge, and an output delay is its budget minus the mean arrival, since the chip captures at that edge.
As at sign-off, the ``-max`` values take the slow corner, with the late arrival for inputs and the early one for outputs, and the ``-min`` values take the fast corner the other way round.
For example, the AXI4-Stream inputs of the ``func`` mode get ``-max 7.7427`` (5.5 + 2.2427) and ``-min 0.8412``, and its outputs ``-max 3.4709`` (5.5 - 2.0291) and ``-min -0.9298``.

.. list-table:: Mean clock arrival at the registers, layout of commit 2f23a05, sign-off parasitics (ns)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - clock
     - registers
     - slow, early
     - slow, late
     - fast, early
     - fast, late
   * - ``core_clk``
     - 4,129
     - 2.0291
     - 2.2427
     - 0.8412
     - 0.9298
   * - ``cfg_clk``
     - 577
     - 1.9527
     - 2.1583
     - 0.8114
     - 0.8969
   * - ``rx_clk0``
     - 196
     - 0.9695
     - 1.0715
     - 0.4091
     - 0.4522
   * - ``rx_clk1``
     - 196
     - 0.9396
     - 1.0385
     - 0.3988
     - 0.4408
   * - ``rx_clk2``
     - 196
     - 0.9156
     - 1.0120
     - 0.3856
     - 0.4262
   * - ``rx_clk3``
     - 196
     - 0.7777
     - 0.8596
     - 0.3263
     - 0.3606

The numbers hold for setup at the slow corner and hold at the fast corner, which are the checks that bind, and the chip should time the block's ports at those corners only.
Read at the other two, they mislead.
Hold at the slow corner shows -0.84 ns in the ``func`` mode on 84 AXI4 inputs and -0.95 ns in the ``shift`` mode on 94 AXI4 and scan inputs, because their ``-min`` values carry the fast corner's arrival, about 1.2 ns earlier than the slow one.
Setup at the fast corner shows 1.82 ns in the ``func`` mode where sign-off has 3.13 ns.

A plain number also loses the credit that the timer gives for the clock path shared by the launching register and sign-off's reference register.
The AXI4 and scan outputs therefore read up to 0.15 ns worse than at sign-off (0.13 ns at ``s_axil_wready`` in the ``func`` mode), and the data inputs agree within 3 ps.
In the ``func`` mode the scan ports have a budget of 2.0 ns for both ``-min`` and ``-max``, so ``scan_out`` gets a ``-min`` (1.1286) above its ``-max`` (0.0104), which timers warn about.
Those ports time no path in that mode.

With the sign-off parasitics, the stand-alone files give the worst slack below on the hand-off netlist in the layout tool, against the sign-off figures of the same layout.
Read into OpenSTA with the same netlist and parasitics, they gave the sign-off figures to 0.01 ps.

.. list-table:: Worst slack, layout of commit 2f23a05 (ns)
   :header-rows: 1
   :widths: 16 16 24 22 22

   * - mode
     - check
     - corner
     - stand-alone SDC
     - sign-off
   * - ``func``
     - setup
     - slow_1p08V_125C
     - 0.8775
     - 0.8772
   * - ``func``
     - hold
     - fast_1p32V_m40C
     - 0.0429
     - 0.0426
   * - ``shift``
     - setup
     - slow_1p08V_125C
     - 1.2767
     - 1.2772
   * - ``shift``
     - hold
     - fast_1p32V_m40C
     - 0.0429
     - 0.0426

The hand-off SPEF is the layout tool's own extraction, on which the mean ``core_clk`` arrival at the slow corner comes out 2.1990 ns late, 0.044 ns earlier than with the sign-off parasitics.
The chip timing the block with that SPEF sees its port paths shifted by about that much.

Check
~~~~~

``make views`` ends with a check of the files, and ``make views-check VIEWS_DIR=DIR`` runs it on another folder.
The check fails when a view is missing or empty, when a port of ``build/pnr/final/birdwing_sfn.v`` has no pin in the LEF or in either model, or when VDD or VSS is missing from the LEF or has the wrong use.
It also fails when a model has no clock pin ``core_clk`` or no clock-to-output arc from it, when a SPEF belongs to another design or lacks its corner's capacitance factor, and when the model's constraints still drive a clock port.
On a copy of the views with the pin ``rx_data2[7]`` deleted from the LEF, it stopped with ``MISS ports without a LEF pin: rx_data2[7]`` and ``RESULT FAIL``.

The check also fails when a port of the netlist has no row or more than one row in the pin order view, or a row is no port, and when a stand-alone SDC sources a file, defines a procedure or names a reference pin.
It then times each mode in the layout tool on the hand-off netlist with the sign-off parasitics, setup at the slow corner and hold at the fast one, once with the stand-alone SDC and once with the committed one, each in a session of its own, and ``scripts/check_views_sdc.py`` compares them.
A mode fails when its worst slack lies more than 2% of the 10 ns period (0.2 ns, the record tolerance of sign-off) from the sign-off figure, or when the worst slack through any port moves by more than that from the committed constraints.
It fails too when a port lacks a delay and is neither a clock source nor bounded by a maximum delay (only the resets and ``rx_lockN`` are), when the stand-alone SDC leaves a gap in ``check_setup`` that the committed one does not, and when the sign-off run is of another layout by the hash of its DEF.
A missing or incomplete report and a line that cannot be read fail as well.

On a copy of the views whose ``birdwing_sfn_func.sdc`` lost the ``-max`` input delay of the AXI4-Stream inputs, the check failed with ``MISS func at slow: ports without a delay, a clock or a maximum delay: m_axis_tready s_axis_tdata[0] ...`` and ``RESULT FAIL``.
On a copy whose AXI4-Lite output ``-max`` was raised by 1 ns (8.0473 for 7.0473), the worst setup slack stayed at 0.8775 ns, and the check failed on the port slack alone with ``MISS func setup at slow: port slack moved by more than 0.200 ns from the committed constraints: irq (-1.1293 ns) ...``.
