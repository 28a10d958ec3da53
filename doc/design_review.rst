Birdwing-SFN design review
==========================

The plan was reviewed against the requirements alone, by working concrete cases through it.
DR-1 to DR-11 and the item not taken come from the first review, DR-12 to DR-16 from the second, and DR-17 to DR-29 from a third review of the node restart by epochs and of the credit return, together with what the restart and credit models found.
DR-30 to DR-50 come from a review of the demand rule of release 1.1, by which shared receive slots follow each VC's use (DR-27), made on the requirements and the changed sections of the specification and the interface only.
Apart from the one item not taken and the limits stated and not fixed (DR-29, DR-32, DR-38, DR-40, DR-58, DR-61, DR-75 and DR-78, and the parts of DR-67 and DR-68 that their rows give), each finding is fixed in the plan (the Birdwing-SFN specification, its floorplan and clocking, and its power budget).
Their bench cases are those of the bench patch of release 1.1 (``eco/bench.patch``), and a row that names none has no bench case.
DR-51 comes from the mixed-traffic runs of that bench, and DR-52 to DR-59 from a review of the link budget recounted for it, made on the requirements and the changed sections only.
DR-60 comes from trial runs of short frames on copies of the bench and of both releases' RTL, made outside the repository while the bench's contention case was written. Its traffic is now the VC bench's ``short_frames`` case, and release 2.0 fixes it with a new receive path.
DR-61 was found while the budgets of that receive path were derived, and it concerns the transmit side, which release 2.0 leaves as it was.
DR-62 onward come from a review of the release 2.0 receive path, made on the requirements and the changed sections only.
DR-66 to DR-72 come from runs of release 2.0 at its ports against a far node that follows the interface's Link behaviour within the specification's harness, and release 2.1 fixes them.
DR-73 to DR-78 come from a review of the release 2.1 changes, made on the requirements, the changed sections and the changed RTL.
DR-79 and DR-80 come from runs of release 2.1 at its ports against a far node that follows the interface's Link behaviour within the specification's harness, and release 2.2 fixes them.
DR-81 comes from a review of the release 2.2 changes, made on the requirements, the changed sections and the changed RTL, with a simulation of ``vc_tx`` alone.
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
     - A VC that sends a short frame every few hundred cycles is never idle for 1,024 cycles and keeps its cap. Two such VCs at NUM_VC = 4 leave a busy third VC 1 to 2 credits, 12 to 25 words in 72 against 64, and at NUM_VC = 8 one credit. A payload processor with housekeeping on two VCs and bulk data on a third is ordinary operation.
     - serious
     - The demand rule: shared slots are granted by each VC's use in windows of 512 cycles, up to one slot above it, and the highest use first, and a VC above that gets a RETURN at the next window end. A trickling VC holds at most 2 slots. The link words and the sender's rules are those of release 1.0 (specification, Receive and Credit return).
     - credit model of the demand rule (``make model``); the mixed case of the release run at NUM_VC = 4 and ``+test=mixed`` of ``make vc-bench`` at NUM_VC = 2, 4 and 8, where a trickling VC must hold at most 2 slots and the direction 64 words in 72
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
   * - DR-30
     - At NUM_VC = 8 a busy VC 0 holds 6 slots and three trickling VCs one shared slot each, which fills the pool. VC 4 sends a single 1-word frame, its allowance becomes 1, and under round robin it takes the next slot that VC 0 frees, so VC 0 runs on 5 credits (62.3 words in 72) until the RETURN of VC 4.
     - serious
     - A shared slot goes to the VC with the highest allowance, round robin between equals, so VC 0 gets it back. Every VC with a frame accepted in the last 1,024 cycles counts as trickling in the bound table (interface, Throughput).
     - credit model of the demand rule (grant order assertion); the mixed case, where a VC with one 1-word frame must show at most 2 slots. A copy of the RTL that grants round robin whatever the allowance passes every run (testbench, Known weaknesses)
   * - DR-31
     - At NUM_VC = 4 one busy VC and three trickling VCs of 1-word frames at P = 249, inside the old link rule, carry 63.4 to 63.7 words in 72, because the FCT, RETURN_ACK and RESTART_ACK refresh words were not counted. The rule also claimed to hold under any credit rule.
     - serious
     - The link rule counts the refresh words (``2 * NUM_VC + 1`` per 1024 cycles) and the extra words of DR-38 over 2,048 cycles: at most 22, 20 and 16 one-word trickling frames in 2,048 cycles at NUM_VC = 2, 4 and 8 (specification, Budgets, Receive credit loop), and 12, 10 and 7 since DR-51.
     - the mixed case at NUM_VC = 2, 4 and 8 with trickling VCs that fit the link rule (recounted by DR-51)
   * - DR-32
     - At NUM_VC = 8 with three trickling VCs, a switch from busy VC 0 to VC 4 leaves VC 4 its own slot alone (12.5 words in 72) until the return of VC 0, and at NUM_VC = 4 with two trickling VCs the new VC has 5 credits (62 words in 72). The interface said about 50 words, and no dip at NUM_VC = 4.
     - minor
     - Not changed, because a RETURN started by another VC's demand would add a rule to vc_rx for a transient. The exception is restated with the trickling VCs and its figures (interface, Throughput).
     - vc-bench vc_switch for busy VCs alone; the switch beside trickling VCs has no bench case
   * - DR-33
     - A window end soon after a VC's first frame holds its climb for a loop, because the count of the new window must pass K first. Back-to-back sending starts 848 to 1,349 cycles after the first frame, not about 1,100, and the climb is one slot per accept, not a doubling per loop.
     - minor
     - Figures corrected to 848 to 1,344 cycles over every window phase (estimate from the loop figures, specification Budgets). Raising K at an accept was not taken, because it would let a trickling VC climb too.
     - no bench case; the mixed case gives the busy VC 2,000 cycles to climb and does not time it
   * - DR-34
     - A VC at its cap of 6 that stops 250 cycles after a window end, with 4 frames in that window, gets its RETURN at the next window end, 262 cycles after its last accept, against the 512 to 1,024 cycles stated.
     - minor
     - Ranges corrected: 238 to 750, 169 to 681 and 131 to 613 cycles after the last accept at NUM_VC = 8, 4 and 2, and the slots free 460 to 970 cycles after the last frame at 8.
     - vc-bench vc_switch (after the return); idle, where a VC that stops must get its first RETURN within two windows and 100 cycles of its last word
   * - DR-35
     - The spread of a trickling VC's accepts was taken as one busy frame ahead, but round robin can put a frame of every other VC ahead (204 cycles with three busy VCs at NUM_VC = 4), and the head-of-line wait on s_axis adds about 68.
     - minor
     - The spread counts the s_axis wait, a frame of every busy VC and 18 cycles for every other trickling VC. It is at most 272 cycles in the table's mixes from P = 200, so a window still holds at most 4 of their frames. Retries and the VC's own credit wait are not counted, as stated.
     - derivation; the mixed case, where a trickling packet waits on s_axis at most for the busy packet in progress
   * - DR-36
     - Frames of at least 35 words were said to be enough for full rate, but 6 credits carry 64 words in 72 only with frames of at least 48 words, and 7 credits with 37.
     - minor
     - Stated per NUM_VC (specification, Receive).
     - derivation only
   * - DR-37
     - A restart kept the allowances, so after a core reset of the far node VC 0 with an allowance of 7 was granted its cap at once, while new traffic on VC 4 got 4 credits, or 1 beside trickling VCs.
     - minor
     - A restart clears U and K of every VC and ends every RETURN wait.
     - credit model of the demand rule (restart rule); workload, the receive pools after the returns with a core reset of the far node during a fill
   * - DR-38
     - A trickling VC at P from 512 to 1,000 sees two window ends without an accept for up to (P - 512) / 512 of its frames. Its second slot is then asked back, and each such frame costs a RETURN, a RETURN_ACK and an extra FCT, three words each way.
     - minor
     - Not changed, because the VC's use is then below two slots. The words are counted in the link rule, where a frame at P above 512 counts 1.61 times (1.76 before DR-51).
     - the mixed case, whose P is drawn from 200 to 1,000 and counted so in its link rule
   * - DR-39
     - A return that leaves the VC with no slot in use and no credit outstanding was said to free one slot less, but the counts never produce it, because the sender keeps one credit.
     - minor
     - Rewritten: it applies only to a RETURN_ACK that raises CREDIT_OVERFLOW.
     - credit model of the demand rule (no CREDIT_OVERFLOW); the case itself is not reached at the model's cap
   * - DR-40
     - A VC whose frame comes in slowly on s_axis has its RETURN refused at every window end while a word waits, so it repeats every 512 cycles: two words per VC per 512 cycles each way, up to 2.25 words in 72 at NUM_VC = 8.
     - minor
     - Not fixed, because the receiver cannot tell a refused RETURN from a repeated answer, and the case lies outside the throughput conditions, which offer a frame's words back to back. Listed as an exception in the interface (Throughput).
     - none
   * - DR-41
     - The use registers were "clocked at the end of a window while the VC has use counted or a RETURN waits". Read as U not 0, the second window end after a stop leaves K as it was, and a VC at cap 6 that stopped after 7 frames in its last window holds 5 shared slots for good, leaving the next busy VC 4 credits (about 50 words in 72).
     - serious
     - The use registers are clocked at a window end while U or K is not 0.
     - credit model of the demand rule (once faults stop, a stopped VC with no accept for two window ends has its shared credit asked back, which the other reading fails)
   * - DR-42
     - "At least one slot in use or promised" read as a slot in use regrants shared credit only while a frame sits in the pool, and a trickling VC then runs a single-credit loop of 239 cycles, too slow for P = 200.
     - unclear
     - Stated: H counts slots in use and promised, the VC's own slot included, and at H = 0 the own slot is granted instead.
     - credit model of the demand rule
   * - DR-43
     - "Granted one at a time" said neither whether it was per VC or for all VCs, nor which VC wins.
     - unclear
     - One shared grant every other cycle for all VCs, to the highest allowance, round robin between equals.
     - credit model of the demand rule (grant order assertion)
   * - DR-44
     - "In every 72 core cycles" as a sliding window fails at any trickling frame (62.1 + 1 words in the 72 cycles of a 1-word frame), and the refresh words come together.
     - unclear
     - Averages over any 2,048 cycles beside trickling VCs, and over any 576 cycles with busy VCs alone (interface, Throughput).
     - workload and vc-bench measure over 2,880 and 5,760 cycles, and the mixed case over 4,096
   * - DR-45
     - A restart during a RETURN's wait: cleared, or kept to the next window end, which holds the VC's shared grants for up to 512 cycles?
     - unclear
     - The restart ends every RETURN wait.
     - credit model of the demand rule (restart rule)
   * - DR-46
     - After a restart at NUM_VC = 8 with 9 slots in use, the shared count of 8 goes to -1: signed, or wrapping to a count that grants far too many?
     - unclear
     - A signed count of 5 bits. No shared grant is made at 0 or below, and a frame without a slot is refused as a gap and replayed.
     - credit model of the demand rule (the shared count below 0 only by slots from before a restart); reset_core
   * - DR-47
     - "Link 0's refresh count" could be a free count or one that restarts with the 128-cycle repeats after a restart or a link coming up.
     - unclear
     - The 10-bit refresh count of link 0's data link layer, free from the end of the core reset. The repeats only read its low bits.
     - no bench case, because the far node cannot see the node's refresh count (testbench, Known weaknesses)
   * - DR-48
     - "More than one slot above its allowance" did not say whether the VC's own slot counts.
     - unclear
     - The bound counts every slot of the VC, its own included.
     - credit model of the demand rule (bound invariant)
   * - DR-49
     - The bound table did not say what the VCs outside a row may do, and DR-30 depends on it.
     - unclear
     - Every VC that is not busy and had a frame accepted in the last 1,024 cycles counts as trickling, and every other VC sends nothing.
     - the mixed case, in which the VCs outside the mix send nothing but one 1-word frame
   * - DR-50
     - Where P is measured decides whether the head-of-line wait on s_axis counts in the spread of DR-35.
     - unclear
     - P is counted where the processor offers the frame's first word on s_axis, so the wait is in the spread.
     - the mixed case, which counts P where the source offers the first word
   * - DR-51
     - At NUM_VC = 8 one busy VC beside three trickling VCs at 15.56 of the 16 one-word frames that the link rule allowed carried 63.83 words in 72 from the node (63.92 over 16,384 cycles), with the link full and the busy VC at its cap at the far node. In that run the node sent 143 ACKs beside 71 frames of its own: the copy of a frame on the later link arrives after the first ACK has left, and its ACK goes on its own, where the link word budget took it as coalesced.
     - serious
     - The budget counts two ACKs for each frame received, 69 link words for a full frame (66.3 data words in 72 cycles), and the link rule allows 12, 10 and 7 one-word trickling frames at NUM_VC = 2, 4 and 8, a frame at P above 512 counting 1.61 times (specification, Budgets; interface, Throughput). Three trickling VCs no longer fit at NUM_VC = 4, nor more than one at 8.
     - ``+test=mixed`` of ``make vc-bench`` at NUM_VC = 2, 4 and 8 and the mixed case of the release run, drawn under the recounted rule
   * - DR-52
     - The link rule counted ``ceil(2048 / P)`` frames at the s_axis offer, but the throughput holds over any 2,048 cycles on the link, where the frames arrive spread. At NUM_VC = 8 one trickling VC at P = 293 puts 8 frames on the link in some 2,048 cycles, not 7 (63.87 words in 72), and at NUM_VC = 4 two at P = 410 to 440 put 6 each (63.91).
     - serious
     - A VC at P counts ``ceil((2048 + s) / P)`` frames, s being the spread of Receive credit loop (specification, Budgets; interface, Throughput).
     - derivation; the mixed case draws its P by a count without the spread, so some of its mixes lie beyond the rule (testbench, Mixed traffic)
   * - DR-53
     - A VC at P up to 512 can still be asked back, because the spread can put ``P + s`` cycles between two accepts, a whole window without one. At NUM_VC = 4 two VCs at P = 500 at the limit of 10 carry 63.97 words in 72 with one frame asked back.
     - serious
     - Every frame of a VC counts 1.61 times once ``P + s`` is above 512.
     - derivation
   * - DR-54
     - The margin took 1,820 data words for 64 in 72 over 2,048 cycles, not 1,820.4, so it was 64.8 for 64.3.
     - minor
     - Corrected. The limits of 12, 10 and 7 frames stand and leave 64.01, 64.07 and 64.03 words in 72.
     - derivation
   * - DR-55
     - With busy VCs alone at NUM_VC = 8, 576 cycles hold 64.3 words in 72 on average but exactly 64.0 at the worst phase of ALIGN and SKIP.
     - minor
     - Stated.
     - derivation; workload and vc-bench measure over 2,880 and 5,760 cycles
   * - DR-56
     - The budget named a harness difference of 28 words for the workload run, where its links differ by about 2 words and still carry both ACKs, and it gave 67.2 words in 72 without its run.
     - minor
     - Corrected: the ACKs merge only while the first still waits, and 67.2 is vc-bench single_vc at NUM_VC = 2 in run 18.
     - vc-bench single_vc
   * - DR-57
     - Receive still said that at NUM_VC = 2 the link's limit of 35 words governs the frame length, which is 44 words with two ACKs and more with the refresh words, so the link governs at NUM_VC = 4 too.
     - minor
     - Corrected.
     - derivation
   * - DR-58
     - The RETURN timings of Credit return take frames 68.5 cycles apart, 69.5 with the second ACK, which moves them by up to 4 cycles (234 to 750 cycles at NUM_VC = 8, slots free 456 to 970).
     - minor
     - Not changed, because they are estimates and move by less than their stated spread.
     - vc-bench vc_switch (return cycles)
   * - DR-59
     - The table of mixes gave three trickling VCs beside a busy one at NUM_VC = 4 and 8, which the recounted link rule never allows.
     - minor
     - The specification and the interface say that the link sets the mixes, give those it allows with one busy VC, and keep the table as what the pool would carry.
     - the mixed case at NUM_VC = 2, 4 and 8 with one and two trickling VCs
   * - DR-60
     - At NUM_VC = 4 VCs 0 to 2 send 1- and 2-word frames back to back within their credit while VC 3's 64-word frame is copied into the pool. Five frames end during the copy, the four-entry accept queue of ``vc_rx`` is full, and the fifth, whose VC has a pool slot, is refused as a gap. Its replay comes back about 30 cycles later into the same copy and is refused again, the NACK hold-off keeps a second NACK back, and the direction stands still for 1,021 to 1,055 cycles until RETRY_TIMEOUT, at each of VC 3's frames. VC 3 carried 56.8 words in 72 on release 1.1 against 65.5 with a 16-entry queue. Release 1.0 fails the same way. No word was lost or repeated, and the specification's Merge did not state the queue.
     - serious
     - Fixed in release 2.0: the receive frame buffer of each link is a ring of 512 words with a fill pointer, a room check on every word against a keep pointer, rewinds for failed frames and a count of pending frames, and the accept queue of ``vc_rx`` has 16 entries, each standing for a committed pool slot, so a frame within credit always finds an entry. The copy work waiting at an accept is at most 64 cycles on one link's stream, 127 after a switch of the accepting link and 190 after two, and the ring then holds at most 145, 271 and 397 words (specification, Data link layer Receive, Merge, and Budgets, Receive frame buffer and accept queue, which gives the loss model). A refusal as a gap and RX_OVERFLOW remain only for a far node sending beyond its credit and after a restart. Not fixed in releases 1.0 and 1.1: a 1.1 trial with a 16-entry queue alone moved the loss to RX_OVERFLOW on link 1, and a far node of those releases still refuses short frames that a 2.0 node sends within its credit (interface, Link behaviour).
     - vc-bench short_frames and short_frames_lost_word at NUM_VC = 2, 4 and 8 (``make short-frames``), and the receive path model (``model/rxpath.m``, ``make model``); on release 1.1 short_frames fails at NUM_VC = 4 and 8, and on the 1.0 RTL at 2, 4 and 8; the trial is described in run record 21
   * - DR-61
     - A node sends frames of 1 word back to back on its VCs with 32 cycles of harness each way. Each frame holds a 64-word slot of both retry buffers until its ACK, about 87 cycles, and at most 15 frames are outstanding, so the direction carries about 12.4 words in 72 cycles where the link's framing allows 23.8 (24.5 against 35.7 for frames of 2 words, 36.4 against 42.9 for 3). The far node's receive pool, a 64-word slot per frame for its credit loop, holds such frames lower still, about 6.4 words in 72 for 1-word frames. The transmit VC slots (16 / NUM_VC per VC) are freed at the hand-over to the copy and set no rate of their own. The figures are derived, not measured, and the 64 words in 72 of the interface hold with full frames.
     - minor
     - Not fixed in release 2.0, because the sender's rules and link words stay those of release 1.1 so that a 2.0 node works with a 1.0 or 1.1 far node, and the retry window is not what DR-60 is about. Stated in the specification (Budgets, Short frames on the transmit side) and the interface (Throughput, Short frames).
     - derivation only; no bench case sends short frames from the node
   * - DR-62
     - At NUM_VC = 8 with ``m_axis_tready`` low and all 16 pool slots in use, the far node has three core resets and after each restart sends a 1-word frame on every VC within its new credit. The 16-entry queue takes them, and each restart sets the shared count to the shared slots less the slots in use, queued frames included, so the third gives 8 - 32 = -24, which the 5-bit signed count reads as +8. Shared grants then go out for slots that do not exist, frames within credit find the queue full and are refused as gaps, two frames per VC wait where Budgets said one, and P can reach 17.
     - serious
     - Fixed in release 2.0: the merge also refuses an accept, as a gap, when the accept queue together with a frame in the decision register would hold as many frames as there are free pool slots plus 4. Within credit this never binds. After a restart, while the pool is full and ``m_axis`` stalls, it holds the frames waiting for a slot to four, as the four-entry queue of releases 1.0 and 1.1 did, so the shared count stays at or above 16 - NUM_VC - 20 (-12 at NUM_VC = 8) and P within 0 to 16. Further frames sent on the new credit are refused as gaps, which is outside what credit covers (specification, Redundancy, Merge, Virtual channels and credit, Receive, and Budgets, Receive frame buffer and accept queue; interface, Link behaviour and Events).
     - reset_core (its reset_far_stalled case: three core resets of the far node with ``m_axis_tready`` low, at most four frames waiting for a slot, every accepted frame delivered once and in order afterwards)
   * - DR-63
     - Budgets, Short frames on the transmit side, said that the framing sets the rate from frames of 4 words, and the interface that only frames of 1 to 3 words go out below their framing rate. A far node of this design holds each frame in a pool slot for a loop of 178 + 3n cycles, so its 16 slots carry 24.25 words in 72 in 4-word frames against 47.6 for the framing, and stay below the framing up to 11 words (60.06 against 60.45). A single VC at its cap of 6 stays below it up to 54 words.
     - minor
     - Corrected: the rate is the lowest of the far node's pool limit, the retry window and the framing, and the framing takes over from 12 words at 16 slots and from 55 words for one VC at its cap of 6. Not changed otherwise, for the reason of DR-61.
     - document only
   * - DR-64
     - At NUM_VC = 4 with an idle pool a faulty far node sends two frames on VC 0 with its one credit. Merge's own rule accepts the second on a spare shared slot and raises CREDIT_OVERFLOW, but Merge's exception and the interface said that a frame sent beyond credit is refused as a gap.
     - minor
     - Corrected: a frame sent beyond credit is accepted on a spare shared slot while the shared count is at least 3, the rule of release 1.1 with three slots of margin, and is refused as a gap otherwise.
     - document only
   * - DR-65
     - 1-word frames with link 1 leading link 0 by 3 cycles. Frame E fails its CRC on link 1, and link 0's E and link 1's E + 1 are offered in one cycle. E + 1 is a gap by the rule of one accept per cycle, with SEQ_GAP and a NACK, and is accepted from link 0 three cycles later. The interface said that a frame within credit is accepted at its first arrival with a good CRC and D = 0, and that only a frame sent beyond credit is refused as a gap, which also read as excluding the ordinary gaps behind a lost word.
     - minor
     - Interface corrected: a frame within credit is accepted at its first offer whose CRC is good and whose sequence number is the expected one E when the merge decides it, an offer of E + 1 on link 1 in the cycle of link 0's accept of E is a gap and is taken later from link 0, and the gaps after a lost word are ordinary.
     - document only
   * - DR-66
     - Two nodes, each with a RESET of 16 cycles, a harness of 23 words towards the node and 21 back. rx_lock1 is low for one core cycle, and the far node's lane 1 resets 61 cycles later. Each end then reaches ACTIVE on INIT2 and IDLE words that the other sent before its latest RESET, and goes back to RESET when the other's INIT1 arrives. Lane 1 leaves ACTIVE 38 times in 2,000 cycles for as long as the run lasts, and link 0 never comes up. 16 of 51 spacings from -100 to +100 cycles livelock.
     - serious
     - Fixed in release 2.1: this node's RESET lasts 128 cycles, longer than the round trip of the harness (84 cycles with both ends' pipelines), so STARTED and CONNECTING never advance on words sent before the far lane's latest reset. A far lane may keep 16 (specification, Lane initialization; interface, Link behaviour).
     - lane_livelock (``make recovery``)
   * - DR-67
     - Both links up, fills at 2. rx_clk2 stands still for one cycle with bit lock held, twice. The elastic buffer absorbs each stop as one word less fill, and once deskewed every order is joint, so the fills sit at 1 and 3, a joint repeat makes them 2 and 4 and the next joint drop 1 and 3 again. With a slow far clock the lower lane runs dry (EB_OVERFLOW, LANE_DOWN). Deskew also locked at the first ALIGN pair whatever the fills, so a link coming back after its far lanes sent INIT1 for 20,000 cycles could start two apart.
     - serious
     - Fixed in release 2.1: deskew starts only while both lanes are level (each at fill 2 on its own SKIPs) and their fills are within one, and while deskewed a difference of two after an order has been carried out gets a repeat on the lower lane alone, which the deskew follows by one word at that SKIP. Stated and not fixed: a stop that comes while the fill stands at 1, or just before a drift step of a slow far clock, takes the fill to 0 before the next SKIP and raises EB_OVERFLOW (specification, Clock compensation).
     - fill_level (``make recovery``), the lane bench
   * - DR-68
     - Lane 1's deserializer slips one byte every 700 cycles while FCTs flow. Until lane 1's next comma, the upper half of every link word of link 0 is made of two lane words, an FCT's count and check byte both lie in that half, and about one made-up FCT in 256 passes its check: transmit credit 39 where the far node had granted 8, frames sent beyond the grant, and at ``NUM_VC`` = 8 a VC stalled for good after a made-up RETURN_ACK. A skew change of one word does the same.
     - serious
     - Fixed in release 2.1: an FCT or RETURN_ACK count moves the taken count only as far as a second count confirms it, the other link's while both links are live, else the same link's previous one (specification, Transmit and Credit return). A first rule that took the lesser of the last two counts from either link let the far node's back-to-back refresh, spliced the same way at every slip, confirm itself (spliced_returns). ACK, NACK, RESTART and RETURN carry their meaning in the lower lane and can only fail their check. Stated and not fixed: the echo of RESTART_ACK lies outside its check byte. The same link's previous count as a confirmation let an exactly repeating splice confirm itself, which release 2.2 fixes (DR-79).
     - spliced_words, spliced_returns (``make recovery``)
   * - DR-69
     - Traffic both ways, rx_lock0 to rx_lock3 low together for 20 to 5,000 cycles. The raw lock resets the ``rx_clkN`` side at once, while the core side sees it 3 to 4 cycles later, and a pulse between two core edges not at all. The read side reads on, its fill reaches 0 and EB_OVERFLOW is raised beside LANE_DOWN, in 1 or 2 of 80 drops and in every pulse of 0.1 to 2 ns.
     - minor
     - Fixed in release 2.1: a low ``rx_lockN`` resets a synchronizer on the core side at once, which holds any pulse until a second synchronizer has taken it, the read side stops in the cycle that the clear shows, a stop is reported one cycle late unless the clear explains it, and ``multilane`` passes nothing in a cycle in which a lane presents no word, which keeps out a word whose write the reset struck. The integration note gives 1 ns as the least low pulse.
     - lock_drop (``make recovery``)
   * - DR-70
     - RETRY_TIMEOUT = 1, three 64-word packets offered. The timeout fires every cycle, each firing empties the retry read queue before its first word can start a frame, and no SOF leaves in 5,000 cycles. Values 0 to 3 do the same.
     - minor
     - Fixed in release 2.1: after a timeout the timer holds until the replay's first frame starts, so frames leave at every value (specification, Transmit and replay).
     - short_retry (``make recovery``)
   * - DR-71
     - Deskew of link 0 is lost in mid-frame while a NACK waits in ``dlink``'s output register. The NACK was counted when it was picked and is dropped as ``link_up`` falls, so NACKS_SENT stays one ahead of the NACK words on the lanes. FRAMES_SENT did the same.
     - minor
     - Fixed in release 2.1: both count a word when the multi-lane layer takes it (interface, Registers).
     - sent_counts (``make recovery``)
   * - DR-72
     - Lane 0 receives an unknown K character in place of an IDLE while lane 1 carries IDLE. ``lane_rx`` counts it, and ``dlink`` counts the link word again for the K flag of lane 1's IDLE, so CODE_ERRORS 0 rises by 2.
     - minor
     - Fixed in release 2.1: ``dlink`` counts only a check byte that fails (specification, Unit interfaces, mib).
     - code_error_once (``make recovery``)
   * - DR-73
     - Both links live, then the far node's receive side of link 1 goes down (lane 3's harness towards it grows past its deskew). Its lanes stay ACTIVE and send IDLE, ALIGN and SKIP, so this node's link 1 stays up and heard, but no FCT comes on it. Each FCT from link 0 waited for a count of link 1 that never came, and no grant moved again: transmit stopped once credit was used up, where release 2.0 ran on link 0 alone. A first fix, a liveness window of about 1,100 cycles per link, left a count of one link alone waiting for the next count of its VC, which after a restart can be the 128-cycle refresh, and the sign-off bench's reset_core then carried 164 words on one link in 400 cycles where 192 are judged.
     - serious
     - Fixed in release 2.1, and replaced in release 2.2 by the vouch of an ALIGN pair (DR-79): a count is taken when a second count confirms it, from either link, or alone once it has been kept for 321 to 384 cycles on a steady link (up, heard, no code error on its lanes for 65 to 128 cycles), which is longer than a link can stay out of step unseen: a byte slip gives a code error at the next comma within 128 cycles and a skew change a deskew loss at the next ALIGN pair within about 260 (specification, Transmit). A link that is not steady drops its kept counts. There is no liveness window.
     - half_link, spliced_words, spliced_returns (``make recovery``), reset_core
   * - DR-74
     - A made-up count from link 1 is kept, the real count from link 0 is confirmed by it, and link 1's real copy, no longer ahead, leaves the made-up one kept, so a later made-up count of link 0 pairs with it and moves the grant past the far node's.
     - minor
     - Fixed in release 2.1: every count that passes its check becomes its link's kept count, ahead or not.
     - reasoning; spliced_words and spliced_returns run with the rule
   * - DR-75
     - LANE_RESET of lane 0 is set while a NACK is taken for link 0. The partner lane still takes words for two cycles, so the NACK leaves on lane 1 alone and is counted in NACKS_SENT.
     - minor
     - Stated: a word taken in the two cycles after a lane leaves ACTIVE goes out on the partner lane alone and is counted (interface, Registers).
     - document only
   * - DR-76
     - LANE_RESET set and cleared within about 80 cycles. The read side restarts at fill 2, deskew locks on the far lanes' ALIGN before the far lane has seen this node's INIT1, and the far lane's INIT1 then meets the partner's ALIGN, which raised DESKEW_ERROR although the interface says a lane reset raises none.
     - minor
     - Fixed in release 2.1: DESKEW_ERROR is raised only while both lanes are ACTIVE.
     - reasoning; lock_drop and reset_lane judge the flags
   * - DR-77
     - A link loses its deskew while both lanes run. The level mark was cleared while deskewed, so each lane needed a fresh SKIP at fill 2 before the link could lock, and the link came up after 318 and 374 cycles where release 2.0 took 62 and 118. The specification's Node restart figures assumed a far RESET of 16 cycles and an ALIGN wait of at most 256 cycles.
     - minor
     - Fixed in release 2.1: the level mark stays while deskewed. The specification gives 128 cycles for this node's RESET and up to about 640 cycles for a far node of this design whose fill must first be levelled, after which a link can be heard only at the 1024-cycle report repeat (Node restart).
     - the lane bench, reset_core, link_drop
   * - DR-78
     - RESTART_ACK's echo lies in Q outside its check byte, so a spliced RESTART_ACK can carry a made-up echo, which could end the node's restarting on a stale answer. The specification listed only ACK, NACK, RESTART and RETURN as words that a splice can only spoil.
     - minor
     - Stated in the specification (Transmit) as a limit, since a confirmation of the echo would change the restart exchange.
     - document only
   * - DR-79
     - Both links up, grant counts 8 + v. Just after an ALIGN or SKIP, lane 1 of link 0 slips one byte with bit lock held, and its next comma comes 128 words later. The far node sends its refresh of every VC on both links in mid-frame at the slip and 55 cycles later, between data words whose bits 31:24 are 0x2B. Every FCT of both refreshes on link 0 arrives as count 0x2B with a good check byte, and no code error marks the link. The second refresh is confirmed by the first, kept from the same link, and VC_STATUS reads transmit credit 43 where the far node granted 8 to 11. The same holds for RETURN_ACK counts.
     - serious
     - Fixed in release 2.2: a link's own earlier count never confirms a count of that link, since two counts of one link in one out-of-step stretch are not independent. A count is taken when the other link's pending count confirms it, or when an ALIGN pair in step follows it on its own link, which ``multilane`` marks in its place in the word stream; the 321 to 384-cycle age is gone. Working this out showed that a lane at offset 1 whose deserializer slipped realigned at its next comma without a code error, so nothing ended such a stretch; the aligner now writes that comma with a K flag on byte 1, as a slip the other way already gave it, and ``multilane`` marks such a word as a spoil in its place in the stream (specification, Comma alignment and Transmit).
     - spliced_refresh, spliced_refresh_returns, spliced_offset (``make recovery``), ``make model`` (count rule with spliced words)
   * - DR-80
     - Both links up, NUM_VC = 8. The far clock of link 0 runs at 10,100 ps for 4,851 cycles, the lanes run dry and restart and deskew is lost. Both lanes reach fill 3 before deskew and get a drop order, and the fills then fall to 1 and 2. Lane 0 passes its SKIP at fill 1, where ``lane_rx`` leaves it in place, so the order stays open and no later order is named. Neither lane becomes level and link 0 stays down 50,000 cycles after the clock came back, while the assertion on a drop ordered at fill 1 fires at every SKIP.
     - minor
     - Fixed in release 2.2: before deskew a lane's part of an order ends at that lane's next SKIP, carried out or not, so the next order starts from the fill the lane has (specification, Clock compensation). The assertion is removed, because a lane clock out of range can legitimately take the fill below 2 before the ordered SKIP.
     - open_order (``make recovery``)
   * - DR-81
     - Both links up, link 0's far side sends IDLE, ALIGN and SKIP but no FCT, both links' ALIGN pairs reach the node in one cycle, and one VC is granted new credit every ALIGN period on link 1 alone. At each common vouch link 1's count moved the VC first and link 0's last count X stayed pending, and nothing dropped it once the grant count had passed it. After the grant had moved 129 past X, X read as ahead and was taken: in the review's simulation the grant count went 20, 30, ..., 140 and then back to 10, after which every real count read as behind.
     - serious
     - Fixed in release 2.2 before its layout: at a vouch a pending count is taken, or dropped once it is not ahead, and only an ahead count whose VC another move takes in that cycle stays pending for the next vouch, by which time the grant has moved far less than 128 (specification, Transmit). The same review corrected the documents where they gave a bound of 260 cycles for every count, where ``vc_rx`` differs from ``vc_tx``, and on a SKIP that ends a slip.
     - half_swapped (``make recovery``)
