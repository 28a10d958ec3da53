Run 25: release 2.0 signed off from a clean checkout
====================================================

Commit d0bbaba holds release 2.0 in full: the receive rings and the 16-entry accept queue, the hold of four frames waiting for a pool slot after a restart (design review DR-62), the bench that fails any refusal of a frame sent within credit, the outline of 1.0 and a capacitance margin of 20% in repair.
Since run 24 the RTL lost the dead discard path of ``vc_rx``, and the bench's judge learned to follow lane clocks out of range and broken chains, which the gate-level runs at seeds 2 and 3 had counted as refusals.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of d0bbaba with an empty build folder (a link to a new folder under ``/var/cache``) and ended with exit status 0 after 56 minutes (``real 56m8s``):

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed, 574 s
   PASS  drc          3 of 3 items passed, 1571 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS birdwing_sfn: 30 passed; not applicable: frozen, levels, faults, record

``--record`` wrote 106 figures to ``runs/signoff.csv``, which replace those of run 16; the rows of the release 1.1 ECO configuration, which has left the project, were dropped from the committed file.
Every own check passed: routed-netlist equivalence, scan shift through the 16 chains (25,632 bits compared with ``rx_lock`` low, high and random), four-state on both netlists, ``make measure``, ``make exceptions`` (14 exceptions, 7 per mode), ``make power-ratio``, ``make views`` with its corner and constraint checks, every model, ``make vc-bench`` with the mixed case, ``make contention``, ``make short-frames`` and the lane bench with its two faults.

``signoff run signoff/birdwing_sfn.toml --release`` on the same build ended with ``PASS  record  108 of 108 items passed`` and ``SIGNOFF PASS birdwing_sfn: 31 passed; not applicable: frozen, levels, faults``.

CI (``.ci/run`` with an empty home folder) passed on a clean clone of d0bbaba in 6 minutes 35 seconds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 23)
     - release 2.0 (this run)
   * - short frames at NUM_VC = 4, direction / busy VC, words in 72
     - 57.81 / 53.59, 88 refusals, 2 retry timeouts (2.0 bench on the 1.1 RTL)
     - 67.17 / 62.48, none
   * - short frames at NUM_VC = 8
     - 50.33 / 43.88, 120 refusals, 6 retry timeouts (same)
     - 65.47 / 57.29, none
   * - mixed traffic at NUM_VC = 2 / 4 / 8 (tx)
     - 65.52 / 64.59 / 65.02
     - 65.52 / 64.59 / 65.02
   * - setup / hold slack, slow / fast corner
     - +0.406 / +0.022 ns
     - +1.082 / +0.044 ns
   * - instances in the layout
     - 34,629
     - 35,526
   * - idle ratio (idle / load standard-cell power)
     - 19.995%
     - 18.035% (4.138 / 22.947 mW)
   * - power at the sign-off workload
     - 62.64 mW
     - 62.95 mW
   * - coverage, lines / branches
     - 99.671% / 98.765%
     - 99.890% / 99.025%
   * - mutants caught, all / control logic
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - IR drop, worst rail
     - 0.073%
     - 0.074%

The 2.0 bench on the 1.1 RTL was run with ``make short-frames`` on a copy outside the repository (the 1.1 RTL of commit 3f8391f with the bench of d0bbaba); it fails at NUM_VC = 4 and 8 and passes at 2.

Where the new logic's idle power goes
-------------------------------------

We read the idle window of this run per instance with the sign-off parasitics at the typical corner.
The 317 cells of the accept queue draw 0.22 uW in idle, all of it leakage, because their clocks come from the unit's frame gate and the gates that synthesis put under it, which stay off without frames.
The keep register, pending count and frame base of each link draw 0.56 uW, clocked by the link's receive gate only for the refresh and control words of idle links.
Together that is about 1.3 uW of the 4,138 uW of idle standard-cell power.
The idle power fell from 4.52 mW on the 1.0 layout to 4.14 mW mostly in the clock tree (2.99 to 2.59 mW), which the new layout built again, while the load rose by 0.04 mW, so the ratio went from 19.995% on 1.1 to 18.035%.

RTL freeze
----------

The RTL of release 2.0 is frozen at the state of commit 217b31c, the last commit to change ``rtl/``, by this first whole pass.

What was not run
----------------

The sign-off bench builds without the RTL's assertions.
A VC bench build with ``--assert`` at NUM_VC = 4, made by hand outside ``make``, passed the workload, short_frames, link_drop and reset_core runs with no assertion failing; with random start values such a build stops on an assertion of ``redundancy`` 5 ns into the reset, which was not traced.
The short-frame case does not drive the link to its framing limit, because the short VCs are held by their credit to about 1.6 words in 72 each; its figures are lower bounds that the case passes with margin, not a measurement of the limit.
