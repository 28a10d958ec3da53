09 RTL freeze
=============

The RTL is frozen at commit 678a231, the last commit that changes ``rtl/``.
Synthesis of that RTL gives 21,777 cells with 5,426 flip-flops and 684 clock gates, and the routed layout of run 08 was built from it.

At the freeze the RTL passes every bench run, the gate-level runs on the synthesized and the final netlist from three random starts and all ones, 99.6% of lines and 99.1% of branches in coverage (sign-off run 10), and the mutant bars (26 of 30 over all modules, 19 of 20 in control).
The synthesized, placed and routed netlists are proved equal to it, and the routed netlist passes the scan shift and four-state simulations.

From here on an RTL change needs a reason from a report, a review or a failing test, and it lands with that reason in its commit message and a record here.
Three open items already give such reasons, and each is listed in ``signoff/pending``:

* the idle power ratio of the routed netlist (26.0%, limit 20%), if the layout alone cannot bring the clock network's share down,
* the restart rule after a core reset of one node,
* the return of unused shared credit from an idle VC.
