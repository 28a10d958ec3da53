Birdwing-SFN integration note
=============================

Birdwing-SFN is delivered as one hard block, ``birdwing_sfn``, of 2,460.48 x 1,659.42 um (the die of the layout of commit 75ffadb, run 15).
It is placed once per chip with its long south edge toward the pad ring that holds the two pairs of serializers, so that the four lanes reach their pads on short routes.
The block uses Metal1 to TopMetal1 and leaves TopMetal2 over its whole area to the chip.
The LEF view gives the size, pin positions and pin layers, and the pin order view lists every pin with its place.

Pins
----

Every signal pin is 0.2 um wide along its edge and 0.72 um deep, on Metal2 on the south and north edges and on Metal3 on the west edge.
The east edge has no pins.
Inside each group the pins follow one another at a fixed pitch in the order below, from west to east on the south and north edges and from south to north on the west edge.
The spans are the outer edges of the group's first and last pin in the layout of commit 75ffadb (run 15), measured from the die's south-west corner, and ``build/views/birdwing_sfn_pins.csv`` gives every pin's centre.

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
     - x = 95.42 to 350.98
   * - south
     - lane 1
     - as lane 0, with lane 1's pins
     - 6.72
     - x = 438.14 to 693.70
   * - south
     - lane 2
     - as lane 0, with lane 2's pins
     - 6.72
     - x = 1,766.78 to 2,022.34
   * - south
     - lane 3
     - as lane 0, with lane 3's pins
     - 6.72
     - x = 2,109.50 to 2,365.06
   * - north
     - AXI4-Stream in
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[31]``, ``s_axis_tdest[0]`` to ``s_axis_tdest[2]``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``
     - 6.72
     - x = 934.46 to 1,183.30
   * - north
     - AXI4-Stream out
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[31]``, ``m_axis_tdest[0]`` to ``m_axis_tdest[2]``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``
     - 6.72
     - x = 1,277.18 to 1,526.02
   * - west
     - test
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``
     - 6.72
     - y = 154.04 to 376.00
   * - west
     - core clock
     - ``core_rst_n``, ``core_clk``
     - 6.72
     - y = 632.42 to 639.34
   * - west
     - management
     - ``cfg_rst_n``, ``s_axil_araddr[0]`` to ``s_axil_araddr[11]``, ``s_axil_arready``, ``s_axil_arvalid``, ``s_axil_awaddr[0]`` to ``s_axil_awaddr[11]``, ``s_axil_awready``, ``s_axil_awvalid``, ``s_axil_bready``, ``s_axil_bresp[0]``, ``s_axil_bresp[1]``, ``s_axil_bvalid``, ``s_axil_rdata[0]`` to ``s_axil_rdata[20]``, ``cfg_clk``, ``s_axil_rdata[21]`` to ``s_axil_rdata[31]``, ``s_axil_rready``, ``s_axil_rresp[0]``, ``s_axil_rresp[1]``, ``s_axil_rvalid``, ``s_axil_wdata[0]`` to ``s_axil_wdata[31]``, ``s_axil_wready``, ``s_axil_wstrb[0]`` to ``s_axil_wstrb[3]``, ``s_axil_wvalid``, ``irq``
     - 4.2
     - y = 1,181.36 to 1,635.16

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
     - ``core_clk`` forwarded by the block, held low during a core reset (Resets and test controls)
     - routed to the serializer with its lane's data, delays matched as given under Forwarded clocks; the serializer must accept a reference that stops

The block's constraints give ``core_clk`` and ``cfg_clk`` the same source latency, and the paths between them are timed.
An offset between the two at the pins therefore comes straight out of the 50 ps hold uncertainty.
The lane clocks are asynchronous to both and to one another, and every crossing is inside the block.

In the ``shift`` mode every clock, ``cfg_clk`` and ``rx_clk0`` to ``rx_clk3`` included, runs at 40 ns from its own pin.
The chip's test logic must bypass the divider and the deserializers to supply them.

Forwarded clocks
~~~~~~~~~~~~~~~~

``tx_clkN`` leaves the block on the same ``core_clk`` edge as lane N's data, so the serializer's 4.0 ns setup and 1.0 ns hold are shared between the block and the chip's routes.
``make measure`` gives the arrival of the clock edge at each ``tx_clkN`` pin and the earliest and latest data arrival over the lane's 18 ``tx_dataN`` and ``tx_kN`` pins, both counted from the ``core_clk`` edge at its pin, with the 5% derates, one corner per session.
Setup is 10 ns plus the clock's early arrival, less 0.3 ns of uncertainty, the 4.0 ns and the latest data.
Hold is the earliest data less the clock's late arrival, 0.05 ns of uncertainty and the 1.0 ns.
These leave out the credit for the tree shared by clock and data, which the timer gives and which makes its own slack up to 0.18 ns better.

.. list-table:: Forwarded clocks at the pins, layout of commit 75ffadb, run 15 (ns)
   :header-rows: 1
   :widths: 8 17 17 12 17 17 12

   * - lane
     - ``tx_clkN``, slow
     - data, slow
     - setup, slow
     - ``tx_clkN``, fast
     - data, fast
     - hold, fast
   * - 0
     - 2.714 to 3.000
     - 6.138 to 7.121
     - 1.293
     - 1.047 to 1.157
     - 2.531 to 2.853
     - 0.324
   * - 1
     - 2.598 to 2.871
     - 5.608 to 7.038
     - 1.259
     - 1.011 to 1.118
     - 2.296 to 2.840
     - 0.129
   * - 2
     - 2.655 to 2.935
     - 5.994 to 6.908
     - 1.447
     - 1.008 to 1.114
     - 2.464 to 2.790
     - 0.299
   * - 3
     - 2.669 to 2.950
     - 6.090 to 7.071
     - 1.297
     - 1.016 to 1.123
     - 2.476 to 2.832
     - 0.303

Hold at the slow corner (1.68 ns or more) and setup at the fast corner (3.87 ns or more) do not bind.
The chip's routes from the block's pins to the serializer's pins come on top of these arrivals.
A clock route that is slower than the data routes of its lane takes from hold, so at the fast corner it may be at most 0.12 ns slower than any of them (lane 1, the tightest, and 0.29 ns or more on the others).
A data route that is slower than its clock route takes from setup, so at the slow corner it may be at most 1.25 ns slower (lane 1, and 1.29 ns or more on the others).

Resets and test controls
------------------------

``core_rst_n`` and ``cfg_rst_n`` are active low and may assert and release at any time, with no relation to a clock.
Each is synchronized on both edges inside the block and takes effect two cycles of its own clock after it changes.
Each must therefore stay low for at least three cycles of its clock while that clock runs.
After ``core_rst_n`` releases, ``s_axis_tready`` stays low for one more cycle, and NODE_STATUS shows when the core domain is ready for management writes.
``tx_clk0`` to ``tx_clk3`` are held low from two ``core_clk`` cycles after ``core_rst_n`` falls until about three cycles after it rises, and at power-up until the first release of ``core_rst_n``. Outside those times they forward every edge of ``core_clk``.
``rx_lockN`` is the deserializer's bit lock, taken as an asynchronous level.
Every low pulse of at least 1 ns is a lane reset, wherever it falls between clock edges, and gives LANE_DOWN (and LINK_DOWN if the link was up) with nothing else.
The 1 ns covers the least reset pulse of the flip-flops in the slow corner (0.17 to 0.85 ns for input slews up to 0.5 ns).
A shorter pulse may be taken as a lane reset, be ignored, or reset the lane's ``rx_clkN`` side alone, which then shows as LANE_DOWN with EB_OVERFLOW.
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

A lane word reaches its link's aligned word register at most 12 core cycles after its ``rx_clkN`` edge at the pin, with the two lanes of the link in step (the specification's fixed latency).
``make measure`` runs a probe of this on the sign-off bench over both far-node periods and 15 lane phases: the worst of the 30 runs was 8 cycles, both on the RTL of commit 75ffadb (70.25 ns) and on the routed netlist of its layout, run 15 (70.15 ns), with the kit's cell models (simulated without cell delays, so the figure counts cycles and not the delay of the wires).

The block is timed with every input driven by an sg13g2_buf_2 (clock inputs by an sg13g2_buf_8) and every output loaded with 20 fF, except the lane outputs at 40 fF.
The chip must drive at least as strongly and load no more.

Supplies and power
------------------

The supplies are VDD and VSS.
Their pins are TopMetal1 straps 6 um wide that run north to south over almost the whole height of the block, VDD and VSS alternating every 50 um, so each net has a strap every 100 um.
The positions below are the strap centrelines in the layout of commit 75ffadb (run 15), from the die's south-west corner.

.. list-table:: TopMetal1 supply straps, layout of commit 75ffadb (run 15)
   :header-rows: 1
   :widths: 10 10 40 12 28

   * - net
     - straps
     - x (um)
     - width (um)
     - y (um)
   * - VDD
     - 24
     - 112.80 to 2,412.80, every 100
     - 6
     - 22.46 to 1,637.37
   * - VSS
     - 24
     - 62.80 to 2,362.80, every 100
     - 6
     - 22.05 to 1,636.96

A few shorter TopMetal1 pieces near the west and east edges (VDD at x = 31.10, VSS at x = 40.22 and 2,429.66) belong to the same pins.
They need no feed of their own.

The chip feeds the straps from TopMetal2 straps that run east to west, VDD at y = 122.68 + 200 j um and VSS at y = 222.68 + 200 j um (j = 0 to 7), with a TopVia2 at every crossing with a block strap of the same net.
That gives 192 feed points on each net, and these are the points at which sign-off held the supplies for its drop check, generated from the layout's straps by ``make feed-points``.
A chip strap crosses the block's straps of the other net without a via.

The static drop limit of the specification is 3% per rail for the chip and the block together.
The block takes 1% (12 mV at the typical 1.2 V), from its TopMetal1 pins down to the cells and macro pins, and the chip keeps 2% for its own path from the pads to those pins.

.. list-table:: Static drop in the block, sign-off of the layout of commit 75ffadb (run 15)
   :header-rows: 1
   :widths: 10 16 16 22 36

   * - rail
     - worst drop
     - of 1.2 V
     - of the block's 12 mV
     - where
   * - VDD
     - 0.572 mV
     - 0.048%
     - 4.8%
     - ``u_vc_tx._2160_`` at (872.6, 880.4) um
   * - VSS
     - 0.873 mV
     - 0.073%
     - 7.3%
     - ``clkbuf_4_0__f_core_clk`` at (1,589.0, 468.3) um

The check takes the power of every instance from sign-off's power analysis of the workload, which gave 62.9 mW for the whole block in the typical corner in run 15, of which 40.4 mW are the SRAMs and 22.5 mW the standard cells.
That is about 52 mA under full load.
``make power-ratio`` gives 4.3 mW of standard-cell power in idle with the links up (record 13).

Scan
----

The block has 16 scan chains, each inside one clock domain, so no lockup latches are needed.
Chain N runs from ``scan_in[N]`` to ``scan_out[N]`` and shifts on the rising edge of its clock.
The lengths are those of the layout's scan chain file (``build/pnr/final/scan_chains.tsv``) for the layout of release 2.2 (run 28).
The stitching shares the chains out by flip-flop count, so a layout with more or fewer flip-flops in a domain can move the split: release 2.0 had two chains on ``cfg_clk`` and ten on ``core_clk``, and release 2.1 had 440 or 441 flip-flops on each ``core_clk`` chain.

.. list-table:: Scan chains, layout of release 2.2 (run 28)
   :header-rows: 1
   :widths: 20 30 50

   * - chains
     - clock
     - flip-flops in each
   * - 0
     - ``cfg_clk``
     - 577
   * - 1 to 10
     - ``core_clk``
     - 438
   * - 11
     - ``core_clk``
     - 439
   * - 12 to 15
     - ``rx_clk0`` to ``rx_clk3``, one each
     - 196

That is 6,180 flip-flops, and a load or unload takes 577 shift cycles, 23.1 us at 25 MHz.

The ``shift`` mode is timed at 40 ns on every clock, for a tester at 25 MHz.
The tester may change ``scan_in[N]`` from the edge of chain N's clock on and must have it settled 30 ns before the next edge, and ``scan_out[N]`` is valid from 10 ns before the next edge until that edge, both counted from the mean clock arrival at the registers as in Port timing.
The tester must hold the following during the shift:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - pins
     - held
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``core_rst_n``, ``cfg_rst_n``
     - 1, because in ``test_mode`` every reset comes straight from its port and a low clears the chains
   * - ``core_clk``, ``cfg_clk``, ``rx_clk0`` to ``rx_clk3``
     - a 40 ns clock on each, from the tester and not through the chip's divider or the deserializers
   * - ``rx_lock0`` to ``rx_lock3``
     - any value, since every internal reset source is gated off in ``test_mode``
   * - all other inputs
     - steady, while the outputs other than ``scan_out`` may be ignored

Every clock gate takes ``scan_en`` as its test enable, so every gated branch shifts.
The scan shift simulation (``make scan-sim``) shifts patterns through all 16 chains of the layout netlist with ``rx_lockN`` low, high and random.
A capture cycle, with ``test_mode`` high and ``scan_en`` low, is timed by neither mode.

Hand-off views
--------------

``make views`` writes the views below into ``build/views`` from the routed database of ``make pnr-final`` and the sign-off run of that layout, which ``make signoff`` leaves in ``build/signoff/full`` (``VIEWS_SIGNOFF=DIR`` names another).
It only reads them, so it is run again after every new layout and its sign-off.
On the layout of commit 75ffadb (run 15) it took about 33 s by the times of the files that it wrote, 11 s of them in the eight timing sessions of its check.
The design is not signed off yet (see the README), so these are the views of the current routed database.
The figures in this section come from run 15 unless a sentence names another run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - file
     - content
     - made by
   * - ``birdwing_sfn.gds``
     - the routed block with both SRAM layouts, Metal1 to TopMetal1, 2,460.48 x 1,659.42 um, without metal fill
     - copy of the flow's final GDS
   * - ``birdwing_sfn.lef``
     - the outline, 377 signal pins (232 on Metal2 along the north and south edges, 145 on Metal3 along the west edge), VDD and VSS on TopMetal1, and an obstruction over the whole outline on Metal1 to TopMetal1
     - abstract of the final database, read back by the layout tool and compared with the block's ports
   * - ``birdwing_sfn.v``
     - the routed netlist, 34,302 instances with the scan chains and the tie cells, and no physical-only cells
     - copy of the flow's final netlist
   * - ``birdwing_sfn_slow.lib``, ``birdwing_sfn_fast.lib``
     - timing model of the ``func`` mode, one cell ``birdwing_sfn`` with 377 signal pins and VDD and VSS
     - written from the final database with the SPEF of its corner, one corner per session
   * - ``birdwing_sfn_slow.spef``, ``birdwing_sfn_fast.spef``
     - parasitics of the 34,755 routed nets
     - extraction of the final database with the kit's rules
   * - ``birdwing_sfn_func_slow.sdc``, ``birdwing_sfn_func_fast.sdc``, ``birdwing_sfn_shift_slow.sdc``, ``birdwing_sfn_shift_fast.sdc``
     - the block's constraints of the ``func`` and ``shift`` modes, standing alone, one file for each corner, with every port delay as a number
     - written from ``constraints/`` and the mean clock arrivals of the final database at that corner with the sign-off parasitics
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
Their nominal net capacitance adds up to 378.8 pF, where the sign-off run on the same layout extracted 370.3 pF, 2% less.
The kit also has minimum, nominal and maximum rules made with open tools.
We do not use them, because the nominal set gave 921 pF in a trial extraction of the layout of commit 2f23a05, against 360.5 pF from the reference rules.

Timing models
~~~~~~~~~~~~~

The models are written with the ``func`` constraints on the built clock tree, so the clocks are propagated and the port budgets stand at the mean clock arrival, as at sign-off.
The constraints for the model leave out the ``sg13g2_buf_8`` driving cell of the clock ports, since the model would count it into every arc and the chip's own clock driver would then be counted twice.
Each corner is written in a session of its own, because with both corners loaded the fast model gets the slow corner's clock-to-output.
Read with OpenSTA, the clock-to-output delay of ``m_axis_tvalid`` into 20 fF with propagated clocks is 2.98 ns in the slow model and 1.18 ns in the fast one.

Each model holds clock-to-output arcs on 150 outputs, setup and hold arcs on 172 inputs, the insertion delay, minimum period and pulse width of the six clock inputs, and a combinational arc from ``core_clk`` to each of ``tx_clk0`` to ``tx_clk3``.
The chip must declare the forwarded clocks as generated clocks on those pins itself.
The resets and ``rx_lockN`` get setup arcs to the clocks of the synchronizers that they reach, and no hold arcs, because their hold checks are false paths.

The models leave out the following:

* The derates. The delays stand without the 5% early and late derate of sign-off, so the chip applies its own 5% cell derate to the block's arcs. With that derate, the arrivals at ``m_axis_tvalid``, ``irq`` and ``s_axis_tready`` from the models matched the block's flat timing with the same SPEF within 2 ps at both corners in a check with OpenSTA on the layout of commit 2f23a05, which was not repeated on run 15.
* The exceptions between clocks, that is the 8 ns bounds and the hold exceptions between the lane clocks and ``core_clk``. They act only on paths inside the block.
* The 8 ns bound on the resets and ``rx_lockN``, which has no clock. The block's own sign-off times it.
* The ``shift`` mode. The chip times scan shift with the netlist, the SPEF and ``birdwing_sfn_shift_slow.sdc`` or ``birdwing_sfn_shift_fast.sdc``.
* Arcs on pins that the ``func`` mode does not time: the 19 unread AXI4-Lite address and data bits, ``test_mode`` and ``scan_en`` (held low), ``s_axil_rresp`` (constant) and ``scan_out``, which is held low in the ``func`` mode.
* Power. The models have no leakage or internal power.

Other views
~~~~~~~~~~~

The LEF blocks every layer that the block uses over the whole outline, because the chip routes only TopMetal2 over it.
Its signal pins carry the antenna areas of the wires and gates behind them (gate area on 186 inputs, diffusion area on 180 pins).

The layout's 133,753 fill cells and 11 antenna diodes (``sg13g2_antennanp``) are left out of the netlist, and so are the supply connections.

``birdwing_sfn_final.sdc`` was written by the flow with ``test_mode`` and ``scan_en`` free and with the reference pins as they were after the clock tree, so it is not a sign-off constraint.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/func.sdc`` and ``constraints/shift.sdc`` take the AXI4 and scan port budgets from the layout that is loaded, through a Tcl procedure that the sign-off installation provides, so the chip cannot read them on their own.
The stand-alone files hold the same clocks, case analysis, drivers, loads, derates and exceptions with their comments, the loops written out, and every port delay as a number.
None of them sources a script, defines a procedure or names a reference pin.

The mean clock arrival that a port delay counts from differs by more than 1 ns between the corners, so there is one file for each mode and corner.
The chip reads ``birdwing_sfn_MODE_slow.sdc`` for setup and hold at the slow corner and ``birdwing_sfn_MODE_fast.sdc`` for both at the fast corner.
A file read at the other corner gives wrong figures: the slow ``func`` file read at the fast corner shows 2.03 ns of setup where sign-off has 3.35 ns, and -1.27 ns of hold where sign-off has 0.02 ns.

``flow/views_sdc.tcl`` reads the committed file of a mode on the final database with the sign-off parasitics, in a session of its own for each corner.
It records every command and measures the mean clock arrival at the registers of each clock, leaving out the SRAM clock pins, which the tree takes early on purpose.
``scripts/write_views_sdc.tcl`` then writes the file of that corner.
An input delay is its budget plus the mean arrival, since the chip launches the data at the registers' edge, and an output delay is its budget minus the mean arrival, since the chip captures at that edge.
As at sign-off, the ``-max`` values take the late arrival for inputs and the early one for outputs, and the ``-min`` values the other way round, all at the file's own corner.
For example, the AXI4-Stream inputs of the ``func`` mode get ``-max 7.7959`` (5.5 + 2.2959) and ``-min 2.0772`` in the slow file and ``-max 6.4782`` and ``-min 0.8850`` in the fast one.
Its outputs get ``-max 3.4228`` (5.5 - 2.0772) and ``-min -2.2959`` in the slow file and ``-max 4.6150`` and ``-min -0.9782`` in the fast one.

.. list-table:: Mean clock arrival at the registers, layout of commit 75ffadb (run 15), sign-off parasitics (ns)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - clock
     - registers
     - slow, early
     - slow, late
     - fast, early
     - fast, late
   * - ``core_clk``
     - 4,322
     - 2.0772
     - 2.2959
     - 0.8850
     - 0.9782
   * - ``cfg_clk``
     - 577
     - 2.0518
     - 2.2678
     - 0.8639
     - 0.9549
   * - ``rx_clk0``
     - 196
     - 0.8648
     - 0.9559
     - 0.3682
     - 0.4070
   * - ``rx_clk1``
     - 196
     - 0.7831
     - 0.8655
     - 0.3377
     - 0.3732
   * - ``rx_clk2``
     - 196
     - 0.9115
     - 1.0074
     - 0.3840
     - 0.4245
   * - ``rx_clk3``
     - 196
     - 0.9565
     - 1.0571
     - 0.4006
     - 0.4428

A plain number loses the credit that the timer gives for the clock path shared by the launching register and sign-off's reference register.
The AXI4 and scan ports therefore read up to 0.19 ns worse than with the committed constraints (at ``m_axis_tdata[10]`` for ``func`` setup and at ``m_axis_tdata[2]`` for ``func`` hold, both at the slow corner, and by the same amounts in the ``shift`` mode).
At the slow corner this puts the worst hold slack of both modes on the AXI4-Stream output ``m_axis_tdest[1]``, 0.05 ns below the sign-off figure, which lies inside the block.
Every other worst slack agrees with sign-off within 2 ps.

With the sign-off parasitics, the stand-alone files give the worst slack below on the hand-off netlist in the layout tool, each at its own corner, against the sign-off figures of the same layout.

.. list-table:: Worst slack, layout of commit 75ffadb, run 15 (ns)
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
     - 1.4061
     - 1.4067
   * - ``func``
     - hold
     - slow_1p08V_125C
     - 0.1911
     - 0.2454
   * - ``func``
     - setup
     - fast_1p32V_m40C
     - 3.3496
     - 3.3498
   * - ``func``
     - hold
     - fast_1p32V_m40C
     - 0.0226
     - 0.0229
   * - ``shift``
     - setup
     - slow_1p08V_125C
     - 1.5881
     - 1.5893
   * - ``shift``
     - hold
     - slow_1p08V_125C
     - 0.1911
     - 0.2409
   * - ``shift``
     - setup
     - fast_1p32V_m40C
     - 5.4309
     - 5.4310
   * - ``shift``
     - hold
     - fast_1p32V_m40C
     - 0.0213
     - 0.0214

The hand-off SPEF is the layout tool's own extraction, on which the mean ``core_clk`` arrival at the slow corner comes out 2.2180 ns late in run 15, 0.078 ns earlier than with the sign-off parasitics.
The chip timing the block with that SPEF sees its port paths shifted by about that much.

Check
~~~~~

``make views`` ends with a check of the files, and ``make views-check VIEWS_DIR=DIR`` runs it on another folder.
The check fails when a view is missing or empty, when a port of ``build/pnr/final/birdwing_sfn.v`` has no pin in the LEF or in either model, or when VDD or VSS is missing from the LEF or has the wrong use.
It also fails when a model has no clock pin ``core_clk`` or no clock-to-output arc from it, when a SPEF belongs to another design or lacks its corner's capacitance factor, and when the model's constraints still drive a clock port.
On a copy of the views with the pin ``rx_data2[7]`` deleted from the LEF, it stopped with ``MISS ports without a LEF pin: rx_data2[7]`` and ``RESULT FAIL``.

The check also fails when a port of the netlist has no row or more than one row in the pin order view, or a row is no port, and when a stand-alone SDC sources a file, defines a procedure or names a reference pin.
It then times each mode at each corner in the layout tool on the hand-off netlist with the sign-off parasitics, once with the stand-alone file of that corner and once with the committed constraints, each in a session of its own, and ``scripts/check_views_sdc.py`` compares them.
A mode fails at a corner when its worst setup or hold slack lies more than 2% of the 10 ns period (0.2 ns, the record tolerance of sign-off) from the sign-off figure of that mode, check and corner, or when the worst slack through any port moves by more than that from the committed constraints.
It fails too when a port lacks a delay and is neither a clock source nor bounded by a maximum delay (only the resets and ``rx_lockN`` are), when the stand-alone SDC leaves a gap in ``check_setup`` that the committed one does not, and when the sign-off run is of another layout by the hash of its DEF.
A missing or incomplete report and a line that cannot be read fail as well.

On a copy of the views of run 15 whose ``birdwing_sfn_func_fast.sdc`` was replaced by the slow file, the check failed with ``MISS func setup slack 2.0319 ns at fast_1p32V_m40C is more than 0.200 ns from sign-off's 3.3498 ns``, the same for hold (-1.2697 ns against 0.0229 ns), a port slack move of more than 0.2 ns on 178 ports for setup and 176 for hold, and ``RESULT FAIL``.
On a copy whose ``birdwing_sfn_shift_slow.sdc`` lost both input delays of the AXI4-Stream inputs, it failed with ``MISS shift at slow: ports without a delay, a clock or a maximum delay: m_axis_tready s_axis_tdata[0] ...`` and ``RESULT FAIL``.

Release 1.1
-----------

Release 1.1 changes how the receive pool grants its shared slots (Birdwing-SFN specification, Virtual channels and credit) and comes as a functional ECO on the routed 1.0 layout, so the block keeps its outline, pins and supplies.
We compared the views that ``make eco-checks`` writes to ``build/eco/views`` with those of 1.0 from ``make views``, both from the builds of run 19.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - change from 1.0
   * - LEF, pin order
     - none: the files are the same
   * - GDS, routed netlist
     - 542 cells added near ``u_vc_rx`` and 226 removed, none moved or resized, 954 nets routed again
   * - timing models
     - the same pins and arcs; port arcs move by at most 0.065 ns at the slow corner (``m_axis_tdata[20]``) and 0.068 ns at the fast one (``tx_data1[9]``), and the model's ``core_clk`` minimum period at the slow corner goes from 8.36 to 9.68 ns, inside the 10 ns clock
   * - SPEF
     - extracted again from the ECO layout
   * - stand-alone constraints
     - ``core_clk`` has 4,314 registers in place of 4,322, and its mean arrival at the slow corner moves from 2.0772 / 2.2959 ns (early / late) to 2.0795 / 2.2984 ns, at the fast corner from 0.8850 / 0.9782 ns to 0.8859 / 0.9792 ns, so the AXI4 and scan port delays move by up to 2.5 ps
   * - registers and ports
     - none

Power at the sign-off workload goes from 62.91 to 62.64 mW, and the idle standard-cell power stays within 4 uW of 1.0.

Release 2.0
-----------

Release 2.0 changes the receive path inside the block (Birdwing-SFN specification, Data link layer, Receive, and Redundancy, Merge) and comes on a new layout, built from synthesis on, with the outline, macro places and orientations, pins and pin order of release 1.0.
Nothing changes at the chip's floorplan or at the pins.
The sign-off run compares the pin order built from the 2.0 layout with the committed one of 1.0 (``handoff/birdwing_sfn_pins.csv``), and we compared the 2.0 abstract LEF with that of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - change from 1.0
   * - LEF
     - the same SIZE (2,460.48 by 1,659.42 um) and the same 379 pins with the same directions, uses, layers and shapes; only the antenna areas of the pins differ, as the routing behind them is new
   * - pin order
     - none: the built file equals ``handoff/birdwing_sfn_pins.csv``
   * - GDS, routed netlist, SPEF
     - new, from the 2.0 layout (about 35,600 instances against 34,313)
   * - timing models
     - the same pins and arcs with new values, so the chip's timing must be run again with the 2.0 models; port arcs moved by up to about 1 ns at the slow corner (for example the largest table value of ``tx_data1[8]`` from 5.66 to 6.61 ns), with the forwarded clocks moving with their data, which ``make measure`` judges against the serializer's budget
   * - stand-alone constraints
     - the same commands, with the clock arrivals of the new tree
   * - registers and ports
     - none

A 2.0 node works with a 1.0 or 1.1 far node, because the link words and the sender's rules are those of 1.1 (Birdwing-SFN interface, Link behaviour).
The power figures of the 2.0 layout are given in the README and its run record.

Release 2.1
-----------

Release 2.1 mends the lanes, the clock compensation, the taking of credit counts, the lane reset, the retry timeout and two counters inside the block (Birdwing-SFN design review, DR-66 to DR-78), and comes on a new layout, built from synthesis on, with the outline, macro places and orientations, pins and pin order of release 1.0.
For the chip the changes are these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - change from 2.0
   * - ``rx_lockN``
     - every low pulse of at least 1 ns is a lane reset with LANE_DOWN and LINK_DOWN only (Resets and test controls)
   * - lane initialization
     - a lane of this node stays in RESET for 128 cycles, so a link takes about 110 cycles longer to come up after a reset of its lanes
   * - scan chains
     - one chain on ``cfg_clk`` and eleven on ``core_clk`` where 2.0 had two and ten, and the longest chain has 577 flip-flops (Scan); the tester's chain table and shift count must follow
   * - LEF, pin order
     - the same SIZE (2,460.48 by 1,659.42 um) and 379 pins, and the pin order built from the layout equals ``handoff/birdwing_sfn_pins.csv`` (run 27); the pin shapes were not compared with the 2.0 LEF in that run
   * - GDS, routed netlist, SPEF, timing models
     - new, from the 2.1 layout, so the chip's timing must be run again with the 2.1 models
   * - registers and ports
     - none; the documents now give the bit numbers of LANE_FLAGS and LINK_FLAGS and what each counter counts

A 2.1 node works with a far node of 1.0, 1.1 or 2.0, because the link words and what the far node must do are unchanged (Birdwing-SFN interface, Link behaviour).
The power figures of the 2.1 layout are given in the README and its run record.

Release 2.2
-----------

Release 2.2 mends the taking of FCT and RETURN_ACK counts and the clock compensation before deskew inside the block (Birdwing-SFN design review, DR-79 to DR-81), and comes on a new layout, built from synthesis on, with the outline, macro places and orientations, pins and pin order of release 1.0.
For the chip the changes are these:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - change from 2.1
   * - CODE_ERRORS, DESKEW_ERROR
     - a byte slip of a lane's deserializer from offset 1 to 0 now counts one code error at the lane's next comma, as a slip the other way did, and a slip that ends at an ALIGN loses the deskew (Birdwing-SFN specification, Comma alignment)
   * - credit with one link
     - a count that one link brings alone is taken at that link's next ALIGN pair, normally within about 260 cycles, where 2.1 took it at the next FCT of its VC or after 321 to 384 cycles
   * - link after a far clock far out of range
     - the link comes up again once the clock is back in range, whatever compensation order was open before deskew
   * - scan chains
     - the same split, with 438 or 439 flip-flops on each ``core_clk`` chain and the longest chain still 577 (Scan); the tester's chain table keeps its shift count
   * - LEF, pin order
     - the same SIZE (2,460.48 by 1,659.42 um) and 379 pins, and the pin order built from the layout equals ``handoff/birdwing_sfn_pins.csv`` (run 28)
   * - GDS, routed netlist, SPEF, timing models
     - new, from the 2.2 layout, so the chip's timing must be run again with the 2.2 models
   * - registers and ports
     - none

A 2.2 node works with a far node of 1.0, 1.1, 2.0 or 2.1, because the link words and what the far node must do are unchanged (Birdwing-SFN interface, Link behaviour).
The power figures of the 2.2 layout are given in the README and its run record.
