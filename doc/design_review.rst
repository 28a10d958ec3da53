Birdwing-SFN design review
==========================

The plan was reviewed twice, against the requirements alone, by working concrete cases through it.
DR-1 to DR-11 and the item not taken come from the first review, DR-12 to DR-16 from the second, and DR-17 to DR-29 from a third review of the node restart by epochs and of the credit return, together with what the restart and credit models found.
Apart from the one item not taken and the two limits stated as not fixed (DR-27 and DR-29), each finding is fixed in the plan (the Birdwing-SFN specification, its floorplan and clocking, and its power budget).
The test names are runs of the top-level testbench, ``make model`` runs the Murphi models, and the scripts named are the project's own.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Link 0 gets NACK 10 while link 1 gets ACK 10. The release frees frame 10, the copy writes frame 25 over it and link 0 replays mixed frames from a slot that is read and written at once. A link down for 35 frames comes back with a pointer 262 words off.
     - serious
     - Each link's read pointer stays between the release and write pointers, all with a wrap bit. A release that passes it moves it to the oldest unreleased frame, and a receiver accepts a forward jump only over frames the merge has accepted.
     - ``make model`` (message model), release, errors, link_drop, and the SRAM wrapper assertion in every run
   * - DR-2
     - Lane 1 loses lock with read pointer 4 and write pointer 6. Its Gray pointer resets two bits at once, the core side sees a fill of 12 and passes nine stale words on.
     - serious
     - The lane reset also clears the core and management ends of the lane's crossings. The read side passes nothing until the fill reaches its target, and the lane status reads its reset value.
     - reset_lane, with rx_clkN stopped and rx_lockN dropped at several phases in mid-frame
   * - DR-3
     - At +100 ppm the fill sits at the top of a band of 4 behind a full frame, and the lane path takes 13 cycles against the limit of 12.
     - serious
     - The band is 1 to 3, alignment shares the buffer write cycle and the buffer reads straight into the deskew register, for a worst case of 10.
     - every bench run asserts the bound on every word (fill 5 or less at the read side), and the latency probe in ``tests/cases`` reports the maximum at both clock offsets
   * - DR-4
     - With four words of lane skew, lane 0 drops an idle about 4,000 cycles before lane 1, so lane 1 trails by 5 or 6 words and every frame on the link fails its CRC.
     - serious
     - Clock compensation is a link decision applied to the same SKIP on both lanes, and the deskew holds six words per lane.
     - offset at 9.999 and 10.001 ns with four words of skew, lane phases and arrival order changed
   * - DR-5
     - At NUM_VC = 8 a fixed ring gives one VC two frame credits, and one VC alone carries only 57.6 words in 72.
     - serious
     - Receive space is a pool of 16 frame slots, one per VC and the rest granted to VCs with traffic.
     - workload with all frames on one tdest, and the same at NUM_VC = 2 and 8 outside the sign-off bench
   * - DR-6
     - A frame with its ACK, FCT and four lane control words fills exactly 72 words, so a far node 100 ppm slow delivers fewer than 64 data words in 72 cycles.
     - serious
     - ALIGN and SKIP go out once each in 256 cycles, which leaves about 5% spare (specification, Link word budget).
     - workload and offset at 9.999 and 10.001 ns with traffic both ways, both throughput figures at least 64
   * - DR-7
     - A command written while the core is in reset is answered OKAY and lost. A management reset alone drops the configuration to reset values in mid-frame and reports overflows that never happened.
     - serious
     - Configuration lives in core_clk flip-flops reset only by the core reset. A write to a domain in reset returns SLVERR, and event receivers take their first sample as history.
     - reset_core and reset_cfg, writing every command register during the reset and in each of the first three cfg_clk cycles after it
   * - DR-8
     - In shift mode a shifted 1 through the LANE_RESET flip-flop clears the lane's own chain in mid-shift.
     - serious
     - In test_mode every domain reset comes from its port and all internal reset sources are gated off.
     - scan shift simulation, with ones through every LANE_RESET flip-flop and rx_lockN low and high
   * - DR-9
     - Idle frames fill every lane word, so the lanes and multilane (7,800 of the 18,500 instances that work under load) alone give an idle ratio near 42%.
     - serious
     - An idle and a full-load budget per unit, with the idle measures listed in the power budget. On the routed layout the tree that runs in every cycle turned out to be most of the idle power, and the registers that stay silent in idle were put behind gates of their own (Birdwing-SFN power budget, Measured).
     - the project's power script on the idle and workload runs, on the synthesized and then the routed netlist
   * - DR-10
     - A write side that judges fill from a stale read pointer counts 9 entries where there are 7, and the overflow flag sets about every 10,000 cycles per lane.
     - moderate
     - The read side raises the flag from its own fill at 6, and the read pointer no longer crosses.
     - fast_lane, with an rx_clk 1% fast that must set the flag, and every other run checks that it never sets
   * - DR-11
     - The 385.37 um macro overlaps row 3 in a 385 um band, and row 3 can face only north, so its traffic to the spine was missing from the channel budget.
     - moderate
     - Row 2 is 390 um with a 20 um gap, row 3 is mirrored to face north, and the channel budget lists the north traffic (Birdwing-SFN floorplan and clocking, Channel budget).
     - CI floorplan check (overlap, orientation) and the global-route congestion report of each layout run
   * - not taken
     - A size ceiling of 62,000 cells, twice the estimate, was asked to become 31,000.
     - not rated
     - Kept as a ceiling, because synthesis settings alone move the count by about half. The size is steered toward about 31,000 placed instances with NUM_VC.
     - the project's instance count after each synthesis and layout run
   * - DR-12
     - Link 1 has sent 20 words of a 40-word replay of frame 5 when an ACK for 5 arrives on link 0. If link 1 jumps to frame 6 and ends it with a CRC over all 50 words, the far node accepts a frame that starts with frame 5. Delaying the jump alone lets the copy refill the slot while link 1 reads it.
     - serious
     - The link ends the frame at once under its latched number with a CRC over the words sent, so the far node discards it as a duplicate. The copy waits while a link reads the slot (specification, Transmit and replay).
     - release and ``make model``
   * - DR-13
     - After a core reset of one node our sequence restarts at 0 while the far node expects 37 and sends 52. It replays 52 without end, our frame 0 is taken as a duplicate or NACKed, and its credit counts run on from before.
     - serious
     - A restart exchange (specification, Node restart): the reset node sends RESTART and takes nothing else until a RESTART_ACK arrives; the far node restarts its sequence, retry and credit state once, holds its frames and FCTs until it takes an FCT, and each link is taken from only after it brought a RESTART_ACK with the far node's epoch and an echo of the node's own. On the design before the exchange, the node-alone reset replayed without end and delivered nothing for 15,000 cycles. The first form of the exchange, with link-down and fresh flags, left corner cases that the restart model found (a link that stays up at the far node after its reset, a link lost during the power-up exchange, two resets in quick succession); the exchange now works by epochs and echoes, with answering and a quiet time (DR-17 to DR-23).
     - reset_core (both nodes, the node alone with a link lost during the exchange, the far node alone, the far node hearing one link when the node resets), the far node's judge of every word against the rules, and ``make model`` (restart model)
   * - DR-14
     - rx_lock1 falls just before a core_clk edge and clears the core end of the lane's crossing while multilane 0 samples it. A management reset in mid-write clears strobe, address and data at different times, so a configuration register takes half-cleared data.
     - serious
     - The core and management resets are synchronized on both edges. The lane reset reaches the core side as the synchronous lane_clear, and the write pointer and code error count are reset only by the base reset (specification, Resets).
     - reset_lane, reset_cfg and reset_core
   * - DR-15
     - A lost FCT loses a receive slot for good, one received on both links grants two credits for one slot, and per-link counts go wrong after a link was down.
     - serious
     - An FCT carries the cumulative grant count of its VC, is sent on both links and repeated every 1024 cycles, and is taken only when it is ahead by 1 to 127.
     - errors (lost and corrupted FCTs), link_drop and workload
   * - DR-16
     - VC 0 busy alone holds 13 credits. When it stops, VC 1 has one credit and carries 35 words in 72 until VC 0 sends again.
     - serious
     - A cap on the slots in use or promised per VC, and a credit return by which the receiver takes back the unused shared credit of a VC idle for 1,024 cycles (specification, Credit return; DR-24 to DR-28).
     - workload (a switch from VC 0 to VC 1 in both directions, at least 64 words in 72); ``make vc-bench`` at NUM_VC = 2, 4 and 8 (one VC alone, the switch, the switch with a lost return word)
   * - DR-17
     - Power-up race: node X, still restarting, drops the far node's first FCT, leaves restarting and then accepts frames for up to 1,000 cycles with answering still set, since only an FCT cleared it. A later reset of the far node that repeats its epoch is answered without a restart, and the frames that follow are taken as duplicates and lost. The restart model found the same state (a frame taken while answering) on the first rules.
     - serious
     - answering clears on the first word of any kind taken through the heard gate, and quiet starts then (specification, Node restart).
     - restart model (``make model``), reset_core (both_near, node_power)
   * - DR-18
     - A reset of both domains, or a core reset while cfg_rst_n is low, brings the epoch back to its power-up value, so the argument that a repeated epoch is harmless rested on DR-17.
     - serious
     - Kept: with DR-17 fixed, a node answers without restarting only in its reset state, so a repeated epoch leaves both nodes in agreement. Stated in the specification.
     - restart model with the epoch held modulo 2, reset_core (node_power)
   * - DR-19
     - One corrupted K byte turns a NACK (0x9C) into a RESTART (0x1C) or a report into a RESTART, since the check byte covered P only, and a node restarts on a word that no far node sent. One flipped bit of P moves an FCT or RETURN_ACK count to another VC.
     - serious
     - The check bytes of RESTART, RESTART_ACK, FCT, RETURN and RETURN_ACK cover their K character and P (interface, Lane words).
     - the bench's word checks (far node and reference model), errors
   * - DR-20
     - An answer that the far node sent just before a second core reset of its own reaches a restarting node on the slower link and ends its restart state with the old epoch.
     - minor
     - Allowed and stated: the far node's next RESTART carries its new epoch and restarts the node after quiet, and nothing is taken in between.
     - restart model (its word check allows exactly this case)
   * - DR-21
     - The quiet time rests on the retraining time and the word life, which were not stated; a RESTART sent before the far node took the last answer arrives up to two word lives after the event that started quiet.
     - unclear
     - Stated: quiet is 128 cycles, more than two word lives of 55, and a link that stays up late at the far node goes down before either link comes up again.
     - restart model (both facts are built into it)
   * - DR-22
     - After an exchange only the link that brought the answer is heard at once; reports on the other link arrive during the far node's quiet time and are refused, and the far node then drops to 1024-cycle reports, so the second link is unusable for up to 1,024 cycles.
     - minor
     - Reports every 16 cycles while answering or quiet runs; FCTs every 128 cycles for 1,024 cycles after leaving restarting or holding.
     - reset_core (each link alone after every case)
   * - DR-23
     - Words in flight at a restart, answers and reports sharing one register, and the reset values of the new flags were not given.
     - unclear
     - Stated in the specification, Node restart.
     - reset_core
   * - DR-24
     - A RETURN_ACK lost on both links while the VC starts again is never repeated, and a VC whose return gave up one credit and then used the one it kept can be left with one credit outstanding and no RETURN or regrant (deadlock of that VC). The credit model found this deadlock on the first rules.
     - serious
     - The RETURN_ACK of every VC that has returned credit goes out again with the FCT refresh every 1,024 cycles.
     - credit model (``make model``), vc_switch_lost_return
   * - DR-25
     - RETURN_ACK on both links in one cycle, read word by word, frees the slots twice and wraps the outstanding count; a RETURN on both links gives up credit twice.
     - serious
     - The count further ahead is taken, a RETURN on both links counts once, and a difference above the outstanding credit stops at 0 and raises CREDIT_OVERFLOW.
     - credit model, vc_switch
   * - DR-26
     - At NUM_VC = 8 a VC that stops keeps 7 shared slots, so the next VC carries about 31 words in 72 cycles for the 1,200 cycles until the return, against the interface's 64 in every 72.
     - serious
     - The cap per VC is 8, 7 and 6 at NUM_VC = 2, 4 and 8, so a second VC reaches its cap at once at 2 and 4 and 4 credits (about 50 words in 72) at 8 until the return. The interface states the dip at NUM_VC = 8.
     - vc-bench (vc_switch at 2, 4 and 8, figures after the return), workload
   * - DR-27
     - A VC that sends a short frame every few hundred cycles is never idle for 1,024 cycles and keeps its cap, so two such VCs and a busy third at NUM_VC = 8 leave the busy VC one credit.
     - minor
     - Not fixed. Stated in the specification (Credit return) and the interface (Throughput) as not covered.
     - none
   * - DR-28
     - The credit loop was estimated at 298 cycles (5 credits), and the specification's 40 words in 72 for two credits did not match it.
     - minor
     - Two nodes back to back measured about 370 cycles, so a VC needs 6 credits; the budget and the cap use that figure.
     - vc-bench single_vc at NUM_VC = 8 (6 credits)
   * - DR-29
     - The reports every 16 cycles after a link comes up or an exchange ends, and the FCT repeats every 128 cycles for 1,024 cycles after it, take 2 to 4 words in 72 from the frames, so a link alone carries 58.7 to 65.4 words in 72 in that time.
     - minor
     - Not changed: the repeats are what makes a second link heard and a dropped FCT replaced within cycles. Stated in the interface (Throughput).
     - reset_core measures each link alone only after that time
