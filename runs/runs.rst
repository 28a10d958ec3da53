Runs
====

One row per run that reached a stage, newest last.
WNS and TNS are setup at the slow corner, hold is the worst hold slack at the fast corner, and area is standard-cell area.
A dash means the stage did not report the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - instances
     - area (um2)
   * - 01 first synthesis
     - 878dd6e
     - synthesis
     - +0.07 (estimate)
     - 0
     - -
     - -
     - -
     - 23,121
     - 439,809
   * - 02 first placement
     - 7ddaeec
     - detailed placement
     - +0.888
     - 0
     - -
     - 1 gcell edge by 1 track
     - -
     - 29,429
     - 565,666
   * - 04 explicit gates, synthesis
     - 78bbe54
     - synthesis
     - +0.07 (estimate)
     - 0
     - -
     - -
     - -
     - 21,035
     - -
   * - 06 first route
     - d01941e
     - final (routed, ECO, fill, GDS)
     - +1.260
     - 0
     - +0.062
     - 7 edges over adjusted capacity, none over physical
     - 0
     - 30,273
     - 601,230
   * - 08 full rebuild on the event-only enables
     - 678a231
     - final (routed, ECO, fill, GDS)
     - +0.950
     - 0
     - +0.051
     - 0 over physical capacity
     - 0
     - 30,499
     - 602,403
   * - 10 whole sign-off run (SIGNOFF PASS)
     - 3a4e928
     - final (routed, ECO, fill, GDS)
     - +0.908
     - 0
     - +0.054 (sign-off +0.041)
     - 378 gcell edges over adjusted capacity, detailed route clean
     - 0
     - 31,132
     - 607,189
   * - 11 tree of sg13g2_buf_2 and sg13g2_buf_4 (insertion 2.85 ns on the restart RTL)
     - 3a4e928
     - final (routed, ECO, fill, GDS)
     - +1.038
     - 0
     - +0.053
     - 264 over adjusted capacity
     - -
     - 31,693
     - 615,426
   * - 11 tree of sg13g2_buf_4 and sg13g2_buf_8
     - 3a4e928
     - final (routed, ECO, fill, GDS)
     - +0.847
     - 0
     - +0.061
     - 355 over adjusted capacity
     - -
     - 31,158
     - 623,976
   * - 11 sink clusters driven by sg13g2_buf_4
     - 3a4e928
     - final (routed, ECO, fill, GDS)
     - +1.287
     - 0
     - +0.064
     - 327 over adjusted capacity
     - -
     - 30,747
     - 601,421
   * - 11 every core_clk gate at the root
     - 3a4e928
     - final (routed, ECO, fill, GDS)
     - +1.333
     - 0
     - +0.072
     - 241 over adjusted capacity
     - -
     - 30,569
     - 604,759
   * - 12 node restart, the tree builder's buffers
     - ac702b8
     - final (routed, ECO, fill, GDS)
     - +1.145
     - 0
     - +0.056
     - 8 over adjusted capacity
     - -
     - 31,220
     - 611,979
   * - 12 node restart, tree of sg13g2_buf_2, _4 and _8 with an sg13g2_buf_16 root
     - ac702b8
     - final (routed, ECO, fill, GDS)
     - +1.451
     - 0
     - +0.061
     - 7 over adjusted capacity
     - -
     - 31,416
     - 635,929
   * - 13 node restart and idle-power gates, whole sign-off runs (IR feed points fixed for the second)
     - 5198fbb, 2f23a05
     - final (routed, ECO, fill, GDS)
     - +0.887
     - 0
     - +0.056 (sign-off +0.043)
     - 15 over adjusted capacity
     - 0
     - 31,522
     - 616,584
   * - 15 node restart by epochs and credit return, release runs from a clean checkout
     - 75ffadb, b20dfcf
     - final (routed, ECO, fill, GDS)
     - +1.419 (sign-off +1.407)
     - 0
     - +0.074 (sign-off +0.021)
     - 134 tracks on 107 gcell edges over adjusted capacity
     - 0
     - 34,313
     - 647,296
   * - 16 release 1.0 signed off in full: restart model cut, three survivor cases, release run
     - 445f55e
     - final (routed, ECO, fill, GDS), ``signoff run --release``
     - +1.419 (sign-off +1.407)
     - 0
     - +0.074 (sign-off +0.021)
     - as run 15
     - 0
     - 34,313
     - 647,296
   * - 17 release 1.1 functional ECO on the 1.0 layout, first sign-off of the ECO configuration
     - f4b7d79
     - final (ECO, fill, GDS), whole ``signoff run``, bench not patched
     - +0.67 (sign-off +0.406)
     - 0
     - +0.07 (sign-off +0.022)
     - 0
     - 0
     - 34,629
     - 649,548
   * - 18 release 1.1 bench patch and whole sign-off of the ECO configuration, release run
     - ef92c04
     - final (ECO, fill, GDS), ``signoff run --record`` and ``--release``
     - +0.67 (sign-off +0.406)
     - 0
     - +0.07 (sign-off +0.022)
     - 0
     - 0
     - 34,629
     - 649,548
   * - 19 link rule recounted, mixed case under it, release 1.1
     - 80917fe
     - final (ECO, fill, GDS), ``signoff run --record`` and ``--release``
     - +0.67 (sign-off +0.406)
     - 0
     - +0.07 (sign-off +0.022)
     - 0
     - 0
     - 34,629
     - 649,548
   * - 20 make signoff from a clean checkout, both releases
     - 0896d73
     - 1.0 and ECO final, both sign-offs with ``--record``, every own check
     - +0.67 (sign-off +0.406)
     - 0
     - +0.07 (sign-off +0.022)
     - 0
     - 0
     - 34,629
     - 649,548
   * - 21 contention case in the bench, make signoff from a clean checkout
     - 4955c78
     - 1.0 and ECO final, both sign-offs with ``--record``, every own check
     - +0.67 (sign-off +0.406)
     - 0
     - +0.07 (sign-off +0.022)
     - 0
     - 0
     - 34,629
     - 649,548
   * - 22 short-frame case and corner check of the views, make signoff from a clean checkout
     - 53f3551
     - 1.0 and ECO final, both sign-offs with ``--record``, every own check
     - +0.67 (sign-off +0.406)
     - 0
     - +0.07 (sign-off +0.022)
     - 0
     - 0
     - 34,629
     - 649,548
   * - 23 contention case at NUM_VC = 4 and 8, case E fault, make signoff from a clean checkout on a new machine
     - f80bb53
     - 1.0 and ECO final, both sign-offs with ``--record``, every own check
     - +0.67 (sign-off +0.406)
     - 0
     - +0.07 (sign-off +0.022)
     - 0
     - 0
     - 34,629
     - 649,548
   * - 24 release 2.0, first layout
     - 95bb35c
     - sign-off run
     - +1.051
     - 0
     - +0.050
     - 0
     - 0
     - 35,630
     - 677,822
   * - 25 release 2.0, make signoff from a clean checkout and the release run
     - d0bbaba
     - final, sign-off with ``--record``, every own check, release run
     - +1.086 (sign-off +1.082)
     - 0
     - +0.051 (sign-off +0.044)
     - 0
     - 0
     - 35,526
     - 675,089
   * - 26 release 2.1, first layout and sign-off run
     - d9df670
     - sign-off run (failed: bench, crossings, slack)
     - +0.707
     - 0
     - -0.065 (shift)
     - 0
     - 0
     - 37,434
     - 707,445
   * - 27 release 2.1, make signoff from a clean checkout and the release run
     - 51b0c05
     - final, sign-off with ``--record``, every own check, release run
     - +0.917 (sign-off +0.929)
     - 0
     - +0.067 (sign-off +0.040)
     - 0
     - 0
     - 37,108
     - 709,107

Records
-------

* ``01_first_synthesis.rst``: cell count by unit and the choice of NUM_VC
* ``02_first_placement.rst``: the designed floorplan placed at 100 MHz
* ``03_bench_first_pass.rst``: the first top-level bench runs and what they found
* ``04_idle_power.rst``: the first idle power measurement and the explicit clock gates
* ``05_clock_tree.rst``: the core clock tree and the root gates
* ``06_first_route.rst``: the first routed design and what the first timing checks found
* ``07_idle_power_second_round.rst``: event-only enables, idle power at 17.8% of full load
* ``08_routed_idle_power.rst``: the idle ratio on the routed netlist, 26.0%
* ``09_rtl_freeze.rst``: the RTL freeze and its commit
* ``10_first_signoff.rst``: the first whole sign-off run, SIGNOFF PASS, with excerpts of its report
* ``11_idle_power_clock_tree.rst``: where the idle power goes on the routed layout, and four clock tree changes
* ``12_node_restart_and_idle_gates.rst``: the node restart exchange and the idle-power clock gates, with the rules that bench and model rounds corrected
* ``13_signoff_restart_gates.rst``: the whole sign-off run on the RTL with the node restart and the idle-power gates
* ``14_restart_epochs_and_credit_return.rst``: the node restart by epochs and the credit return, with what the review, the models and the bench changed
* ``15_release.rst``: the release runs of 1.0 from a clean checkout, their verdicts and the table of timing exceptions
* ``16_release_signed_off.rst``: the restart model cut to pass within five minutes, the bench cases for three survivors, and the release run that signs 1.0 off in full
* ``17_functional_eco.rst``: the functional ECO of release 1.1 on the routed 1.0 database, its first sign-off and what stays open
* ``18_release_1_1_bench_signoff.rst``: the bench patch of release 1.1, two faults of the bench found on random starts, the idle ratio read at six digits, and the ECO's whole sign-off and release run
* ``19_link_rule_recount_release_1_1.rst``: the link budget recounted with the ACK of each copy, the review of the recount, and the release runs of 1.1
* ``20_clean_checkout_signoff.rst``: ``make signoff`` as one command from a clean checkout, both releases passing with the committed record
* ``21_contention_case.rst``: the bench case that kills model cases B and H and a mutant, the short-frame limit of the accept queue (DR-60), and the seed-5 start traced
* ``22_short_frames_case.rst``: the short-frame traffic of DR-60 as a failing case of the VC bench, and a check of the timing models across corners
* ``23_contention_num_vc_case_e.rst``: the contention case at ``NUM_VC`` = 4 and 8 with its faults, a broken copy of model case E, and ``make signoff`` from a clean checkout on a new machine
* ``24_release_2_0_first_layout.rst``: the first layout of release 2.0 on the 1.0 outline, its first sign-off run, the capacitance margin and the dead discard path
* ``25_release_2_0_signoff.rst``: release 2.0 signed off from a clean checkout, its figures beside 1.1, where the new logic's idle power goes, and the RTL freeze
* ``26_release_2_1_first_layout.rst``: the first layout of release 2.1, its first sign-off run, the shift constraints of the new chain split, the reset bypasses as kit cells and the refusal that led to the final count rule
* ``27_release_2_1_signoff.rst``: release 2.1 signed off from a clean checkout, its figures beside 2.0, and what it leaves open
* ``28_release_2_2_signoff.rst``: release 2.2 signed off from a clean checkout, the three trials before it (the age rule on one link, a hold miss into an SRAM, the review finding DR-81), its figures beside 2.1, and what it leaves open
