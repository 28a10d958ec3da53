14 Node restart by epochs and the credit return
================================================

Two RTL changes after run 13, each made for an item that run 13 left in ``signoff/pending``, and the trial layout that checked them before the release run (run 15).

Node restart by epochs
----------------------

Reason: ``restart_exchange_corner_cases``.
The restart model of the first exchange found a RESTART of an exchange that had ended taken as a new one, an answer taken by a node that had restarted meanwhile, and a restart count recorded from an answer sent before the far node's second reset.
Its link-down and ``fresh`` flags cannot tell those words from the words of a new reset.

The exchange now works by epochs (specification, Node restart).
Every RESTART and RESTART_ACK carries the sender's 7-bit epoch, which survives a core reset and advances at each one, and an answer echoes the epoch of the RESTART it answers.
A restarting node takes only an answer that echoes its own epoch.
A node that is not restarting answers a RESTART of the far node's recorded epoch only while ``answering`` is set, that is while it has taken nothing through the ``heard`` gate since it last returned to its reset state, restarts on any other RESTART once its 128-cycle ``quiet`` time has run out, and drops it before.
The rules were specified first (commit 0796236), reviewed against the requirements by working concrete cases (design review DR-17 to DR-23 and DR-29), checked in the restart model, and then built (7b3204d, fd38f86, 7f7975f).

The review and the models changed the rules four times before the RTL settled:

* ``answering`` ends on the first word of any kind taken, not on the first FCT, since a node that lost the far node's first FCT while still restarting could accept frames with it set (review; the first restart model found the same state);
* the check bytes of RESTART, RESTART_ACK, FCT, RETURN and RETURN_ACK cover the K character and P, so a corrupted NACK cannot become a RESTART (review);
* reports go every 16 cycles while ``answering`` or ``quiet`` lasts and for 512 cycles after a link comes up, and FCTs every 128 cycles for 1,024 cycles after an exchange, because the far node's side of a link comes up to 256 cycles later and its quiet time refuses the first reports (review; bench, one_link_heard);
* ``quiet`` is stated to cover two word lives, and a link that stays up late at the far node goes down before either link comes up again (restart model).

The restart model of the amended rules found no error but did not finish in any configuration within the five minutes each model must meet, and a cut of its reports, refreshes and frames did not finish either (``model/README.rst``).
That is the one item left in ``signoff/pending``.
The bench's reset_core run has 18 cases, among them the model's cases A to F, two resets of each node in quick succession, a reset of both domains of the node (which repeats its epoch), a late link, a link lost during the exchange, a node that takes an ACK before any FCT, and a reset of either node during a credit return.
After each, no frame is duplicated or reordered, only words that a reset may lose are lost, and each link alone carries 66.35 to 67.08 words in 72 out and 65.99 to 66.79 in (bench run of the final RTL, 36.8 s for the whole run list).

Credit return
-------------

Reason: ``idle_vc_credit``.
At ``NUM_VC`` = 8 a VC that stops kept its shared credit, and the next VC carried 40 words in 72 cycles (``make vc-bench``, run 13).

The receiver now sends RETURN for a VC that has accepted no frame for 1,024 cycles, has no slot in use and more than one credit outstanding, and the sender gives up all but one credit if no word of that VC waits and answers with RETURN_ACK, a cumulative returned count, on both links (specification, Credit return; commits 733d732, 85ca96f, 7f7975f).
The review found that a RETURN_ACK lost on both links was never repeated, that a word on both links in one cycle was counted twice, and that the dip after a switch broke the interface's 64 in every 72 cycles (DR-24 to DR-28).
The credit model found the first as a deadlock of one VC, and later that a refresh only while R is not 0 misses the wrap of R; the refresh now covers every VC that has given credit back since the reset.
Two nodes joined back to back measured a credit loop of about 370 cycles, so a VC needs 6 credits, and the cap per VC is now 8, 7 and 6 at ``NUM_VC`` = 2, 4 and 8.
The credit model passes (``make model credit``, 11.3 million states in about 150 s with 4 threads), and ``make vc-bench`` passes at every size:

.. list-table:: ``make vc-bench`` on the final RTL (words in 72 cycles, out / in)
   :header-rows: 1

   * - NUM_VC
     - one VC alone
     - switch from VC 0 to VC 1
     - the switch with a return word lost
   * - 2
     - 67.20 / 66.97
     - 65.60 / 66.80
     - 67.20 / 65.80
   * - 4
     - 66.40 / 66.65
     - 65.60 / 66.58
     - 67.20 / 65.47
   * - 8
     - 67.20 / 66.00
     - 65.60 / 66.15
     - 65.60 / 65.00

The switch figures are taken once the return is complete, 1,000 cycles after it (tb/README.rst); at ``NUM_VC`` = 8 the new VC carries about 50 words in 72 for the 1,120 cycles before, which the interface states.

Trial layout
------------

A whole sign-off run of the credit return with the first restart RTL (before the amended rules), laid out with ``make pnr-final``, passed every check but ``record`` (the figures had moved from those of run 13): setup +1.361 ns, hold +0.052 ns, 63.45 mW, die 4,070,551 um2 against the locked goal of 4,100,000, 14 exceptions and 14,494 excepted endpoints of 35,962 timed.
The final RTL then laid out to setup +1.419 ns and hold +0.074 ns at the flow's final report, 34,313 instances and a die of 2,460.48 x 1,659.42 um (4,082,960 um2).
Synthesis grew from 22,790 cells to 24,089 with the credit return and the first restart RTL (trial run).
The release run on that RTL is run 15.
