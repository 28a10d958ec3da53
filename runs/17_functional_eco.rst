17 Release 1.1: the functional ECO on the 1.0 layout
===================================================

Release 1.1 brings the shared-slot grants by use (specification, Virtual channels and credit) to the routed 1.0 database as a functional ECO.
The 1.0 RTL, bench and layout scripts did not change, and ``make pnr-final`` rebuilt the 1.0 layout in about a minute on this machine.
``make eco-layout`` applies ``eco/rtl.patch`` to a copy of the RTL in ``build/eco/src``, synthesizes it, builds a target netlist that keeps the 1.0 clock gate names and scan places (``flow/eco_target.tcl``), and takes the routed 1.0 database onto it (``flow/functional_eco.tcl``), in about 25 s after synthesis.
The bench patch (``eco/bench.patch``) is not written yet, so the bench of this run is the 1.0 bench on the patched RTL, and 1.1 is not signed off.

First sign-off and its fix
--------------------------

The first whole run of ``signoff run signoff/birdwing_sfn_eco.toml`` on the ECO layout of commit 4b6572a found one physical miss:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 150.37 ps (at most 150), u_vc_rx.use_count[11]$_DFF_PN0_/CLK; 8 of 5675 pins over

The four start leaf inverters that now clock the 32 use registers drove eight new loads each, spread over about 35 um, and one of them is an ``sg13g2_inv_1``.
Resizing it would move a start cell, so the stage now places every new register at its clock driver before legalization, which keeps each group within about 20 um of it.
The same run gave setup +0.026 ns at the slow corner, on the grant paths from ``use_count`` through the highest-allowance choice to ``share_last_served``, where the flow's own estimate had been +0.33 ns.
The setup repair of the new logic now aims at 0.3 ns, the gap between the two (commit f4b7d79).

Result
------

The whole run on commit f4b7d79 (``build/eco/signoff/full``) ended with ``SIGNOFF FAIL birdwing_sfn_eco (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record``.
Every physical and timing check passed: frozen, clocks, slack, corners, electrical, equiv, rtl, routing, antenna, grid, lvs and drc (1,475 s).
Each failure goes back to the bench: the 1.0 far node fails a RETURN sent less than 1024 cycles after an accepted frame, which the 1.1 rule allows, for example

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: [56575000] FAR NODE ERROR link 0: RETURN for VC 0 331 cycles after a frame of that VC that the node had accepted left this side
   fail run/test=idle: BENCH FAIL, after: [71026000] FAIL VC 1 has 1 slots granted and unused while its frames wait and 1 after they leave; the far node's grant moved from 4 to 4 and it gave back 0

Coverage, mutants, power and IR need a passing workload run, the goals lack the throughput figures, and record waits for the first run with a passing bench.
Each stands in ``signoff/pending``.

The ``frozen`` check compared the ECO layout with the 1.0 layout of this build:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added / removed
     - 542 / 226 (at most 700 added)
   * - cells resized / moved
     - 0 / 0
   * - nets rerouted
     - 954
   * - ports, pins, pin order, outline
     - unchanged

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 16)
     - ECO (this run)
   * - setup slack, slow corner
     - +1.407 ns
     - +0.406 ns (new grant logic in ``u_vc_rx``)
   * - hold slack, fast corner
     - +0.021 ns
     - +0.022 ns
   * - worst clock slew
     - not recorded
     - 126.5 ps (at most 150)
   * - core_clk insertion / skew, slow
     - 2.47 / 0.29 ns
     - 2.474 / 0.293 ns (make measure-clocks)
   * - instances
     - 34,313
     - 34,629
   * - synthesized cells
     - 24,311
     - 24,464
   * - idle ratio
     - 19.8%
     - not measured (needs the workload run)
   * - throughput, mixed traffic
     - not defined for 1.0
     - not measured (needs the bench patch)

Of the project's own checks on the ECO layout, the routed-netlist equivalence, scan shift through every chain, the four-state simulation, ``make views``, ``make exceptions`` and the measurements of Gray buses, clocks, forwarded clocks and utilization passed.
The latency sweep, ``make power-ratio`` and ``make vc-bench`` were not run to a result, because they run the workload and VC bench, which fail for the reason above.

Open
----

The bench patch is the next work.
A reading of the bench found where it holds the 1.0 rule: the far node's RETURN judgement (the 1024-cycle check), the idle run's expectation of slots granted beyond use while frames wait and of a RETURN afterwards, the far node's own receiver with ``grant_pool`` (``sfn_rx_credit`` of the reference model), and the settle times of the switch runs.
Its checks that no slot is in use and that more than one credit is outstanding at a RETURN still hold under 1.1.
The far node cannot see the node's refresh count, so the window end can be checked only through the spacing of RETURNs.
