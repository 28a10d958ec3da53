12 Node restart and the idle-power gates
========================================

Two RTL changes after the freeze, each with its reason from a review or a report, and the layout and sign-off run that followed them (run 13).

Node restart
------------

Reason: the plan's second review (design review DR-13) found that a core reset of one node alone leaves the far node on its old sequence numbers and credit.
The bench showed it on the frozen RTL before anything was changed: with the far node kept running, the node's reset was followed by NACK 0 on both links about every 530 cycles, replays of frames 29 to 42 without end, the node's new frames 0 to 14 taken as duplicates, and nothing delivered either way for 15,000 cycles, after which the run failed with 1,579 words for the far node and 875 for ``m_axis`` still waiting.

The fix is the restart exchange of the specification's section Node restart: RESTART and RESTART_ACK link words, the flags ``restarting``, ``restartable``, ``holding``, ``answering``, ``heard`` and ``fresh``, and one restart pulse that returns every unit's sequence and credit state to its reset value.
Four bench rounds and three rounds of the restart model each found a rule that failed, and the rule was changed:

* restartable had to be per link, because the far node's reset takes its two links down up to about 30 cycles apart (bench, far node alone);
* leaving ``restarting`` must end ``restartable``, or a RESTART still on its way at power-up restarts a node that has accepted a frame (model, first round);
* a restart must forget the far node's recorded count (bench, far node hearing one link when the node resets);
* a RESTART_ACK sent when a link comes up can be lost, so reports repeat every 1024 cycles, and a restarting node takes only answers, since a report can come from a far node whose reset has not yet taken this node's second link down (bench, third round; model, second round);
* a RESTART restarts the node only on a link that brought an FCT or went down since the exchange (model, second round).

Synthesis grew from 21,777 to 22,422 cells.
The bench's reset_core run now resets both nodes, the node alone (with a link lost during the exchange), the far node alone and the node while the far node hears only one link, and after each case every link carries all traffic alone at 67.2 words in 72 out and 66.55 to 66.9 in.
The restart model still fails: with a link that stays up at the far node for a while after its reset, a link lost during the power-up exchange, or two resets in quick succession, it finds a RESTART from an exchange that has ended taken as a new one, an answer taken by a node that restarted meanwhile, and a restart count recorded from an answer sent before the far node's second reset (``model/README.rst``).
The flags cannot tell those words from those of a new reset; the planned fix is a restart word with a value that the far node cannot have sent before its latest reset, and the cases stay open in ``signoff/pending``.

Idle-power gates
----------------

Reason: run 11, where the idle ratio of the routed layout stayed at 26% because the ungated part of the core_clk tree, and the flip-flops on it that never change in idle, run in every cycle.
About 190 of the 276 flip-flops clocked straight from core_clk and 176 of the 214 gates on that part of the tree were silent in the idle window.
The decode, control, merge, stream, pick and output registers of ``dlink``, ``redundancy``, ``vc_tx`` and ``vc_rx``, the MIB's event receivers and the SRAM wrappers' read data registers now sit behind gates whose enables are the registers' own load conditions (a pulse: its condition or itself; a count: its nonzero test), listed in the Birdwing-SFN power budget.
An equivalence check of the RTL with the gates against the RTL without them was tried and ended undecided (the decode flags now hold their values between words, so registers no longer pair one to one); the gates' soundness rests on the bench, the gate-level runs, the mutants and the proofs of every netlist against the RTL with the gates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - RTL, layout with the tree builder's own buffers
     - idle (mW)
     - workload (mW)
     - ratio
     - parasitics
   * - node restart, before the gates
     - 6.09
     - 23.2
     - 26.2%
     - router's extraction
   * - with the gates
     - 4.33
     - 22.9
     - 18.9%
     - router's extraction
   * - with the gates, run 13 layout
     - 4.31
     - 22.8
     - 18.9%
     - sign-off's typical SPEF

On synthesized netlists the ratio fell from 19.2% to 12.0%, and synthesis grew to 22,721 cells (674 clock gates, 5,493 flip-flops).
On trial layouts with a tree of small buffers, the gates took the flip-flops on the ungated tree from 316 to 142 and the gates on it from 181 to 81.
