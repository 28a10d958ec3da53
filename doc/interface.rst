Birdwing-SFN interface
======================

Birdwing-SFN is a dual-redundant SpaceFibre node with four lanes and two links.
This document gives what is seen at the ports and in the registers, fully enough to build a testbench from it.
The reasons behind the numbers are in the Birdwing-SFN specification.

Ports
-----

Lane N belongs to link N/2, so lanes 0 and 1 form link 0 and lanes 2 and 3 form link 1.
Every output apart from the forwarded clocks and the scan outputs is driven straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     -
     - 100 MHz core clock, also the lane transmit word rate
   * - ``cfg_clk``
     - in
     -
     - 50 MHz management clock, ``core_clk`` divided by two outside the block, rising edges aligned
   * - ``core_rst_n``
     - in
     - async
     - core domain and lane reset, active low
   * - ``cfg_rst_n``
     - in
     - async
     - management reset, active low
   * - ``rx_clkN`` (N = 0..3)
     - in
     -
     - recovered clock of lane N, 100 MHz within 100 ppm, may stand still
   * - ``rx_dataN[15:0]``, ``rx_kN[1:0]``
     - in
     - ``rx_clkN``
     - received lane word, byte 0 in bits 7:0; ``rx_kN[b]`` marks byte b as a K character
   * - ``rx_lockN``
     - in
     - async
     - bit lock of the deserializer; low holds lane N in reset
   * - ``tx_clkN``
     - out
     -
     - forwarded copy of ``core_clk``; held low from two ``core_clk`` cycles after ``core_rst_n`` falls until about three cycles after it rises, and at power-up until the first release of ``core_rst_n``, and every other edge is forwarded
   * - ``tx_dataN[15:0]``, ``tx_kN[1:0]``
     - out
     - ``tx_clkN``
     - transmitted lane word, same layout as the receive word
   * - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdest[2:0]``
     - in
     - ``core_clk``
     - transmit stream from the payload processor
   * - ``s_axis_tready``
     - out
     - ``core_clk``
     - transmit stream ready
   * - ``m_axis_tdata[31:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdest[2:0]``
     - out
     - ``core_clk``
     - receive stream to the payload processor; ``m_axis_tlast`` is set on the last word of a packet, that is of a frame ended by EOF, and never on a frame ended by EOS
   * - ``m_axis_tready``
     - in
     - ``core_clk``
     - receive stream ready
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_bready``, ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - ``cfg_clk``
     - AXI4-Lite slave inputs
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bresp[1:0]``, ``s_axil_arready``, ``s_axil_rvalid``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out
     - ``cfg_clk``
     - AXI4-Lite slave outputs
   * - ``irq``
     - out
     - ``cfg_clk``
     - interrupt, high while a sticky flag enabled in its mask is set
   * - ``test_mode``
     - in
     - static
     - 1 in scan test: every reset comes from its port, internal reset sources are off
   * - ``scan_en``
     - in
     - all
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - all
     - scan chain ends; ``scan_out`` is 0 in functional RTL and driven by the chains after insertion

Functional mode needs ``test_mode`` and ``scan_en`` at 0.
``NUM_VC`` (2, 4 or 8, default 4) is the number of virtual channels.
``tdest`` is always three bits wide.

Lane words
----------

A lane word is 16 bits with two K flags.
A link word is 32 bits with four K flags, made of two lane words: lane 2L carries bits 15:0 and K flags 1:0, lane 2L+1 carries bits 31:16 and K flags 3:2.
Byte 0 of every control word holds a K character and every other byte is data (K flag 0).

Lane control words are the same on both lanes of a link.
Byte 0 is the comma K28.5 (``0xBC``) and byte 1 gives the type.

.. list-table::
   :header-rows: 1

   * - word
     - byte 1
     - sent
   * - INIT1
     - ``0x11``
     - lane in RESET or STARTED
   * - INIT2
     - ``0x22``
     - lane in CONNECTING
   * - IDLE
     - ``0x33``
     - active lane with nothing else to send
   * - ALIGN
     - ``0x44``
     - on both lanes of a link in the same cycle, every 256 cycles
   * - SKIP
     - ``0x55``
     - on both lanes of a link in the same cycle, every 256 cycles, 128 cycles after ALIGN

Link control words span both lanes.
Lane 2L carries the K character in byte 0 and an 8-bit parameter P in byte 1.
Lane 2L+1 carries a 16-bit parameter Q with no K flag.

.. list-table::
   :header-rows: 1

   * - word
     - K character
     - P
     - Q
   * - SOF, start of frame
     - K27.7 ``0xFB``
     - ``{5'b0, vc}``
     - ``16'h0000``
   * - EOF, end of frame and packet
     - K29.7 ``0xFD``
     - sequence number
     - CRC-16
   * - EOS, end of frame, packet continues
     - K30.7 ``0xFE``
     - sequence number
     - CRC-16
   * - ACK
     - K28.3 ``0x7C``
     - sequence number
     - ``{8'h00, ~P}``
   * - NACK
     - K28.4 ``0x9C``
     - sequence number
     - ``{8'h00, ~P}``
   * - FCT
     - K28.6 ``0xDC``
     - ``{5'b0, vc}``
     - ``{~(count ^ P ^ 8'hDC), count}``
   * - RETURN
     - K28.6 ``0xDC``
     - ``{2'b01, 3'b0, vc}``
     - ``{~(P ^ 8'hDC), 8'h00}``
   * - RETURN_ACK
     - K28.6 ``0xDC``
     - ``{2'b10, 3'b0, vc}``
     - ``{~(count ^ P ^ 8'hDC), count}``
   * - RESTART
     - K28.0 ``0x1C``
     - ``{1'b0, epoch}``
     - ``{8'h00, ~P ^ 8'h1C}``
   * - RESTART_ACK
     - K28.2 ``0x5C``
     - ``{answer, epoch}``: 1 for an answer to a RESTART, 0 for a report
     - ``{1'b0, echo, ~P ^ 8'h5C}``, echo being the epoch answered or reported to

The check bytes of FCT, RETURN, RETURN_ACK, RESTART and RESTART_ACK also cover their K character and P, so that one corrupted byte cannot turn an ACK, a NACK or another control word into one of them, or move a count to another VC.

A data word has all four K flags at 0.
A control word whose check byte is wrong, an unknown K character, or a K flag outside byte 0 of a lane word is a code error.
It is counted and otherwise ignored, and inside a frame it also ends the frame as failed.

Frames
------

A frame is SOF, 1 to 64 data words, then EOF or EOS.
Control words other than SOF, EOF and EOS may appear between any two words of a frame and are not part of it.
A packet from ``s_axis`` of more than 64 words is sent as several frames on its VC, all but the last ended by EOS.

The CRC is CRC-16/CCITT-FALSE (polynomial ``0x1021``, initial value ``0xFFFF``, no reflection, no final XOR).
It covers, in this order, the SOF's P byte, every data word as four bytes from bits 31:24 down to 7:0, the end word's P byte (the sequence number), and the end word's K character byte (``0xFD`` or ``0xFE``).

Sequence numbers are eight bits and count frames from 0 after ``core_rst_n``.
Both links carry every frame under the same number.
A received sequence number S is compared with the expected number E as ``D = (S - E) mod 256``: 0 is the next frame, 1 to 127 is a gap, and 128 to 255 is an old frame (duplicate).
ACK S acknowledges every frame up to and including S.
NACK S asks the link that carried it to send again from frame S.
FCT carries the total number of receive slots granted to the VC since reset, modulo 256, and RETURN_ACK the total number of credits that the sender has given back for the VC, modulo 256.
An FCT word with P[7:3] other than 0, 8 or 16 is a code error.
An epoch is seven bits, kept across a core reset and advanced by each one.

Link behaviour
--------------

This is what a far node sees on each link, and what it must do for the node to work.

* Lane initialization: a lane sends INIT1 in RESET (at least 16 cycles) and STARTED.
  This node's RESET lasts 128 cycles, longer than the round trip of the harness (Birdwing-SFN specification, Lane initialization), and a far lane may keep 16.
  Two INIT1 or INIT2 words in a row move it to CONNECTING, where it sends INIT2.
  Four INIT2 words in a row, or an IDLE, ALIGN or SKIP word after at least one INIT2, move it to ACTIVE.
  STARTED and CONNECTING return to RESET after 4096 cycles without progress.
  An active lane returns to RESET when it receives INIT1, loses bit lock, its elastic buffer stops, its link is disabled or reset, or LANE_RESET is written.
* A link is up when both its lanes are ACTIVE and their words are deskewed on ALIGN.
* Every frame is sent on both links under one sequence number.
  A link replays from the frame that a NACK names, or from the oldest unacknowledged frame if that one is already acknowledged.
  It replays from the oldest unacknowledged frame after ``RETRY_TIMEOUT`` cycles without an acknowledgment while frames are outstanding, and after it comes back up.
  After a timeout the count starts again when the first frame of the replay starts, so frames leave at every value of ``RETRY_TIMEOUT``, 0 included.
* A received frame with a good CRC and D = 0 is accepted, whichever link brought it first, if its VC has a receive pool slot and the node's accept queue has a free entry; otherwise it counts as a gap.
  D is taken against the expected number E when the merge decides the frame, and the merge accepts one frame per cycle, link 0 first.
  Every frame that the far node sends within its credit, of any length from 1 to 64 words and on any mix of VCs, finds both and is accepted at its first offer whose CRC is good and whose sequence number is E when the merge decides it.
  An offer of E + 1 on link 1 in the cycle that link 0's E is accepted is a gap by the rule of one accept per cycle, and is taken later from link 0. The gaps behind a lost word are ordinary gaps.
  Apart from the case after a restart below, an offer with a good CRC and D = 0 is refused as a gap only for a frame sent beyond credit, and only when the node has no spare shared slot for it. The node accepts such a frame on a spare shared slot while at least three shared slots are spare, and raises CREDIT_OVERFLOW.
  After a node restart, while pool slots are still held by frames from before it and ``m_axis`` stalls, at most four accepted frames wait for a slot, and further frames sent on the new credit are refused as gaps.
  A frame is dropped for a full receive frame buffer (RX_OVERFLOW) only in that case or under a burst of losses beyond the specification's loss model.
  A link that goes down keeps its accepted frames, which are still delivered.
  Every accepted frame and every duplicate is answered with ACK E-1 on both links.
  A frame with a bad CRC, or with a gap, is answered with NACK E on its own link, at most once per 512 cycles for the same E.
* Node restart: after its core reset a node sends RESTART with its epoch on its up links, at least once every 16 cycles, answers every RESTART it receives on the link that brought it, and takes nothing else until an answer arrives that echoes its epoch.
  A node that has left that state answers a RESTART of the far node's recorded epoch as long as it has taken no other word from the far node since it last went back to its reset state. Any other RESTART makes it restart, except within 128 cycles of leaving its restart state, of a restart or of the first word taken, when it drops the RESTART.
  A restart returns its sequence numbers, unacknowledged frames and credit counts to their reset values and sends an answer on every up link; the node then sends no frame or FCT until it takes an FCT.
  A node sends RESTART_ACK reports on its up links every 16 cycles until 128 cycles after it takes its first word following a restart or its restart state, every 1024 cycles after that, and every 16 cycles for 512 cycles after a link comes up.
  For 1024 cycles after it leaves its restart state, and after it takes its first FCT following a restart, it sends its FCTs every 128 cycles.
  It takes frames, ACK, NACK, FCT, RETURN and RETURN_ACK from a link only after that link has brought a RESTART_ACK with the far node's recorded epoch and an echo of its own.
  It takes no RESTART_ACK, other than the answer that ends its restart state, in the first 128 cycles after a restart or after leaving that state until it has taken a word.
  The epoch advances at every core reset and returns to 0 only when ``cfg_rst_n`` is low too.
  The specification's section Node restart gives every rule.
* A VC may start a frame only while the sender holds a credit for it.
  The node grants one receive slot to every VC at reset and grants the rest of its 16 slots as FCTs, a shared slot only to a VC whose accepted frames show that it uses what it holds, and first to the VC whose use shows the most (Throughput).
  The FCT of every changed VC is sent on both links, and every VC's FCT is sent again on each link at least every 1024 cycles.
  A sender moves its grant count for a VC only to a count that the other link confirms or that an ALIGN pair in step has since followed on its own link, because two counts of one link can be made up alike while a lane is out of step.
  This node keeps, for each VC and link, the latest count from that link that passed its check as pending, while the link is up, the node takes its words (above) and neither of its lanes has had a code error in the last 65 to 128 cycles.
  On a count that is ahead of the grant count by 1 to 127 it moves to the lesser of that count and the other link's pending count, if that is ahead too. Counts of one VC from both links in one cycle confirm each other. A link's own earlier counts never confirm a count of that link.
  The next ALIGN pair in step on a link, other than the pair that locks its deskew, takes the link's pending counts that are ahead (Birdwing-SFN specification, Virtual channels and credit, Transmit).
  With both links up the copy on the other link confirms an FCT within the links' skew. Otherwise a count is taken at its link's next ALIGN pair, normally within about 260 cycles of its arrival while its link has no code error and stays up, so a link whose far side sends nothing while its lanes run is not waited for.
* Credit return: a node sends RETURN for a VC on both links when the VC holds more slots, in use or promised and its own slot included, than its bound (Throughput), has no slot in use and more than one credit outstanding, and again at every window end while that lasts.
  A VC that has stopped at full rate gets it 238 to 750 cycles after its last accepted frame at ``NUM_VC`` = 8, 169 to 681 at 4 and 131 to 613 at 2, once its frames have left ``m_axis``.
  A trickling VC with P above 512 can get one between any two of its frames.
  The far node gives up all but one of its credits for the VC if no word of that VC waits, and answers with RETURN_ACK carrying its returned count on both links in every case. It sends the RETURN_ACK of every VC that has returned credit again with its FCT refresh.
  The node takes RETURN_ACK counts by the rule for FCT counts above, with the last count taken in place of the grant count, and frees as many shared slots as the count moved, never more than the VC has outstanding.
  Until a RETURN_ACK is confirmed the VC's credit shows as outstanding, so a RETURN can repeat at a window end in that time.
* Releases: the link words of release 2.2 are those of releases 1.0, 1.1, 2.0 and 2.1. Release 2.1 takes an FCT or RETURN_ACK count when a second count confirms it, or once it has been kept for 321 to 384 cycles, and release 2.2 when the other link's count confirms it or an ALIGN pair in step follows it (above). This asks nothing new of the far node, since every release sends each FCT and RETURN_ACK on both links and repeats them with its refresh. The other sender's rules are unchanged, so a node of any of these releases works with a far node of any other.
  What a node refuses is decided by its own receive path.
  A node of release 2.0, 2.1 or 2.2 accepts every frame sent to it within credit, as above.
  A far node of release 1.0 or 1.1 still refuses, as a gap, short frames that this node sends to it within its credit behind the copy of a long frame, and this node replays them (Throughput, Short frames).

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - both links end a frame with a good CRC in one cycle
     - link 0 is judged first against E and link 1 against the E that follows; two copies of one frame give accept on link 0 and duplicate on link 1; a different frame E+1 on link 1 is treated as a gap (NACK E+1 on link 1), because one frame a cycle enters the receive pool
   * - ACKs arrive on both links in one cycle
     - the later of the two (by D against the release pointer) releases; the other is covered by it
   * - an ACK releases the frame that a link is sending
     - that link ends the frame at once with EOF or EOS under the frame's own number and a CRC over the words sent, then goes on from the oldest unreleased frame; the far node discards it as a duplicate
   * - a NACK names a frame that is already released
     - the link replays from the oldest unreleased frame
   * - a NACK names a frame not yet sent on that link
     - ignored
   * - a retry buffer write and read of one address in one cycle
     - never issued: a frame is not copied into the slot of a frame that either link is reading
   * - W1C of a flag and a new event of that flag in one cycle
     - the flag stays set
   * - a counter write and an event in one cycle
     - the counter takes the count of the events of that cycle (0, 1 or 2)
   * - AXI4-Lite write and read in one cycle
     - the write is served first and the read returns the written value
   * - a write to a core-domain register or command while ``core_rst_n`` is asserted or not yet released into ``cfg_clk``
     - SLVERR, no effect; reads meanwhile are answered OKAY with the registers' reset values (NODE_STATUS [24] reads 0)
   * - ``s_axis`` word while ``core_rst_n`` is asserted
     - the core reset reaches the core domain two ``core_clk`` cycles after the port falls; ``s_axis_tready`` is 0 from then until the first cycle after the core domain leaves reset, and words taken in the two cycles before are lost with the rest of the traffic in flight

Registers
---------

The AXI4-Lite slave takes one transaction at a time, with 12-bit byte addresses of aligned 32-bit registers.
``wstrb`` enables bytes of RW registers, and a W1C write acts only on its enabled bytes.
RC marks a counter: a read leaves its count unchanged, and a write with any byte enabled clears the whole counter, whichever bytes are enabled.
Reads of unmapped addresses return 0 with OKAY, and writes to them or to read-only registers are ignored with OKAY.
The domain column says which reset clears the register: core registers are cleared by ``core_rst_n`` alone and management registers by ``cfg_rst_n`` alone.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 54

   * - offset
     - name
     - access
     - domain
     - fields (reset value)
   * - ``0x000``
     - ID
     - RO
     -
     - ``0x53464E01``
   * - ``0x004``
     - CAPS
     - RO
     -
     - [3:0] NUM_VC, [7:4] lanes (4), [11:8] links (2), [16:12] receive pool slots (16)
   * - ``0x008``
     - CMD
     - WO
     - core
     - [0] LINK_RESET0, [1] LINK_RESET1: a 1 gives one core_clk pulse, which sends both lanes of the link to RESET; reads 0
   * - ``0x00C``
     - RETRY_TIMEOUT
     - RW
     - core
     - [15:0] cycles without acknowledgment before a replay (1024)
   * - ``0x010``
     - LINK_CTRL
     - RW
     - core
     - [0] LINK0_EN (1), [1] LINK1_EN (1); 0 holds both lanes of the link in RESET
   * - ``0x020 + 4N``
     - LANE_CTRL N
     - RW
     - core
     - [0] LANE_RESET (0), [1] AUTO_START (1), [2] LANE_START (0)
   * - ``0x040 + 4N``
     - LANE_STATUS N
     - RO
     - core
     - [1:0] state (0 RESET, 1 STARTED, 2 CONNECTING, 3 ACTIVE), [2] bit lock, [3] elastic buffer running, [7:4] fill, [8] comma aligned, [9] word offset
   * - ``0x060 + 4L``
     - LINK_STATUS L
     - RO
     - core
     - [0] up, [1] deskewed, [15:8] next sequence number to send on the link, [23:16] expected sequence number E
   * - ``0x070``
     - NODE_STATUS
     - RO
     - core
     - [7:0] next sequence number to write, [15:8] oldest unreleased sequence number, [20:16] receive pool slots that hold no frame (16 at rest), [24] core domain ready, [25] restarting, set by the core reset and cleared by the first answer taken that echoes the node's epoch
   * - ``0x080 + 4V``
     - VC_STATUS V
     - RO
     - core
     - [7:0] transmit credit, [15:8] receive slots granted and neither used nor returned; 0 for V at or above NUM_VC
   * - ``0x100``
     - LANE_FLAGS
     - W1C
     - mgmt
     - lane N: [4N] CODE_ERROR, [4N+1] EB_OVERFLOW, [4N+2] LANE_DOWN, [4N+3] INIT_TIMEOUT
   * - ``0x104``
     - LINK_FLAGS
     - W1C
     - mgmt
     - link L: [8L] CRC_ERROR, [8L+1] SEQ_GAP, [8L+2] NACK_RECEIVED, [8L+3] DESKEW_ERROR, [8L+4] LINK_DOWN, [8L+5] RETRY_TIMEOUT, [8L+6] RX_OVERFLOW, [8L+7] CREDIT_OVERFLOW; [16] TDEST_INVALID
   * - ``0x108``
     - LANE_IRQ_MASK
     - RW
     - mgmt
     - [15:0] enables of LANE_FLAGS (0)
   * - ``0x10C``
     - LINK_IRQ_MASK
     - RW
     - mgmt
     - [16:0] enables of LINK_FLAGS (0)
   * - ``0x110``
     - IRQ_STATUS
     - RO
     - mgmt
     - [0] a masked lane flag is set, [1] a masked link flag is set
   * - ``0x200 + 4N``
     - CODE_ERRORS N
     - RC
     - mgmt
     - [15:0] saturating count of code errors on lane N (Birdwing-SFN specification, Comma alignment)
   * - ``0x210 + 4N``
     - LANE_DOWNS N
     - RC
     - mgmt
     - [15:0] times lane N left ACTIVE
   * - ``0x220 + 4L``
     - CRC_ERRORS L
     - RC
     - mgmt
     - [15:0] frames with a bad CRC on link L
   * - ``0x228 + 4L``
     - NACKS_SENT L
     - RC
     - mgmt
     - [15:0] NACKs sent on link L
   * - ``0x230 + 4L``
     - REPLAYS L
     - RC
     - mgmt
     - [15:0] replays started on link L (NACK or timeout)
   * - ``0x238 + 4L``
     - FRAMES_SENT L
     - RC
     - mgmt
     - [15:0] frames ended on link L, replays included
   * - ``0x240 + 4L``
     - FRAMES_ACCEPTED L
     - RC
     - mgmt
     - [15:0] frames accepted from link L
   * - ``0x248 + 4L``
     - DUPLICATES L
     - RC
     - mgmt
     - [15:0] duplicates discarded on link L

RC counters saturate at ``0xFFFF``.
NACKS_SENT and FRAMES_SENT count a NACK or end word when the multi-lane layer takes it for the link, so a word dropped because the link went down counts nothing. A word taken in the two cycles after a lane of the link leaves ACTIVE goes out on the partner lane alone and is still counted.
Flags set on the event and clear on a write of 1.
IRQ_STATUS and ``irq`` follow the flags and masks one cycle later.

Events
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - when
   * - CODE_ERROR
     - a K character that is not one of the words above, or a bad check byte, arrives on the lane
   * - EB_OVERFLOW
     - the elastic buffer's fill reaches 6 or falls to 0 while running. It also sets on a lane whose far end stays in RESET, STARTED or CONNECTING for long, because INIT words carry no SKIP to compensate on: at 100 ppm the fill reaches 0 or 6 within some 20,000 to 40,000 cycles
   * - LANE_DOWN
     - the lane leaves ACTIVE
   * - INIT_TIMEOUT
     - STARTED or CONNECTING times out
   * - CRC_ERROR
     - a frame ends with a bad CRC, or is ended early by a code error or a link loss, or is dropped as one with a bad CRC: more than 64 data words, no data word, or a frame cut by a SOF
   * - SEQ_GAP
     - a good frame arrives with a gap; a NACK is sent for it unless the NACK hold-off of 512 cycles holds it back
   * - NACK_RECEIVED
     - a NACK arrives on the link
   * - DESKEW_ERROR
     - ALIGN words of the two lanes do not line up after deskew, or deskew overflows, while both lanes are ACTIVE
   * - LINK_DOWN
     - the link leaves the up state
   * - RETRY_TIMEOUT
     - the retry timeout starts a replay
   * - RX_OVERFLOW
     - a data word of a frame finds the link's receive frame buffer full, and the frame is dropped; frames sent within credit never cause it, and it can occur only after a node restart, while pool slots are still held by frames from before it and accepted frames wait for them, or under a burst of losses on both links beyond the specification's loss model (Birdwing-SFN specification, Budgets, Receive frame buffer and accept queue); a frame sent beyond credit is accepted on a spare shared slot or refused as a gap instead, and after a restart frames beyond the four that may wait for a slot are refused as gaps
   * - CREDIT_OVERFLOW
     - a frame is accepted on a VC that had no credit outstanding, or a RETURN_ACK returns more credit than the VC has outstanding
   * - TDEST_INVALID
     - an ``s_axis`` packet names a ``tdest`` at or above NUM_VC; its words are accepted and dropped

Resets
------

``core_rst_n`` resets the core domain and every lane, and a core reset aborts all frames and empties the retry and VC buffers.
A core reset raises no LANE_DOWN and no LINK_DOWN.
``cfg_rst_n`` resets the AXI4-Lite interface, the flags, counters, masks and ``irq`` only.
The configuration (CMD, RETRY_TIMEOUT, LINK_CTRL, LANE_CTRL) is held in the core domain, so ``cfg_rst_n`` alone never changes it.
A lane reset (``rx_lockN`` low or LANE_RESET set) sends lane N to RESET, makes its status read its reset value, and leaves every counter and flag unchanged apart from the events it causes.
It raises LANE_DOWN if the lane was ACTIVE and LINK_DOWN if its link was up, never EB_OVERFLOW or DESKEW_ERROR.
A frame that the link was receiving then ends with CRC_ERROR, and a frame that arrives with a gap once the link is back raises SEQ_GAP.
The far node sees the link go down too, so NACK_RECEIVED and RETRY_TIMEOUT can follow.
While the lane reset lasts, LANE_STATUS N reads state RESET and fill, running, comma aligned and word offset 0, and its lock bit follows ``rx_lockN``.
While ``test_mode`` is 1 every reset comes straight from its port, and ``rx_lockN`` and LANE_RESET have no effect.

Throughput
----------

``m_axis`` carries whole frames, and frames of different VCs may interleave between frames of one packet, so the processor must sort packets by ``tdest``.

With both links up and the far node within 100 ppm, the node moves at least 64 data words in every 72 ``core_clk`` cycles in each direction, with ``m_axis_tready`` held high and ``s_axis_tvalid`` held high, on one VC or on several.
With busy VCs alone this holds as the average over any 576 cycles.
The transmit figure counts data words as they leave on the links. ``s_axis`` takes the same on average, but in bursts as ring slots free, down to about 49 words in 72 over 576 cycles with seven busy VCs at ``NUM_VC`` = 8.
Beside trickling VCs it holds as the average over any 2,048 cycles, counting their words in the 64, for the mixes below.
A busy VC sends full frames back to back.
A trickling VC sends a frame of 1 to 16 words every P cycles, P from 200 to 1,000, counted where the far node's processor offers its first word on ``s_axis``, and offers the frame's words back to back.
Traffic is alike in both directions.
Every VC that is not busy and has had a frame accepted in the last 1,024 cycles counts as trickling, even if it sent one frame only, and every other VC sends nothing.
The mixes are those of release 1.1, whose receiver grants shared slots by use (Birdwing-SFN specification, Virtual channels and credit).
A node of release 1.0 carries busy VCs alone as stated, but beside two VCs that each send a frame at least every 1024 cycles a busy third VC gets one or two credits and carries far less.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - busy VCs
     - trickling VCs from P = 200
     - trickling VCs from P = 430
   * - 2
     - 1
     - 1
     - 1
   * - 4
     - 1, 2 or 3
     - every other VC
     - every other VC
   * - 8
     - 1
     - 3
     - every other VC
   * - 8
     - 2 or more
     - none
     - every other VC

The trickling VCs' words must also fit on the link.
A trickling VC at P puts at most ``ceil((2048 + s) / P)`` frames on the link in any 2,048 cycles, s being the spread of its frames on the way, ``68 + 68 * nb + 18 * (nt - 1)`` cycles for nb busy and nt trickling VCs (Birdwing-SFN specification, Budgets, Receive credit loop), and each counts 1.61 times once ``P + s`` is above 512.
The sum over the trickling VCs must be at most 12 at ``NUM_VC`` = 2, 10 at 4 and 7 at 8, which holds for frames of every length from 1 word.
With one busy VC that allows one trickling VC at any P from 200 at ``NUM_VC`` = 2, one from P = 219 or two from P = 734 at ``NUM_VC`` = 4, and one at P from 312 to 376 or from 546 at ``NUM_VC`` = 8, so the link allows fewer trickling VCs than the table above.
The rule counts two ACKs for each frame that the node receives, one for each copy, because the copy on the later link arrives after the first ACK has left when the harnesses differ (Birdwing-SFN specification, Budgets).

The receive pool grants by use, in windows of 512 cycles that end when the low nine bits of the free-running refresh count of link 0 are 0, so every second window ends with the 1024-cycle FCT refresh.
That count starts at the end of the core reset, and neither a restart nor a link coming up moves it.
A frame of n words accepted in a window counts ``ceil(n / 16)`` quarter slots for its VC.
The VC's allowance is the quarters of the current window or of the last one, whichever is more, divided by 4 and rounded up, and its bound is its allowance plus one slot, at most its cap of 8, 7 or 6 at ``NUM_VC`` = 2, 4 or 8.
The bound counts every slot of the VC in use or promised, its own included (VC_STATUS shows the promised part).
A shared slot goes only to a VC that holds at least one slot and no more than its allowance, and among those, to the VC with the highest allowance, round robin between equals.
A trickling VC therefore holds at most 2 slots, unless credit granted before its use fell is still being returned.
A restart of either node clears every VC's use, and a VC then climbs again from its own slot.

There are four exceptions (Birdwing-SFN specification, Credit return and Budgets, Receive credit loop).
A VC that starts from its own slot climbs by one slot per accept, and sends back to back from 850 to 1,350 cycles after its first frame, depending on where the window ends fall (estimate).
When one busy VC stops and another starts, the new VC gets only the shared slots that are left until the stopped VC's return, 460 to 970 cycles after the stopped VC's last frame at ``NUM_VC`` = 8.
With busy VCs alone that is 4 credits and about 50 words in 72 at ``NUM_VC`` = 8, and no dip at 2 and 4.
Beside trickling VCs it is less: at ``NUM_VC`` = 4 with two trickling VCs the new VC has 5 credits (about 62 words in 72), and at ``NUM_VC`` = 8 with three it has its own slot alone (about 12.5 words in 72), and then climbs as above once the slots come back.
A VC whose frame comes in slowly on ``s_axis`` and that holds more than its bound gets a RETURN at every window end while the frame is open, two link words in every 512 cycles on each link, up to 2.25 words in 72 at ``NUM_VC`` = 8.
After a node restart or a core reset of either node, and after a link comes up, the RESTART_ACK reports every 16 cycles (for up to 512 cycles) and the FCT repeats every 128 cycles (for 1024 cycles) take 2 to 4 words in 72 from the frames, so a link then carries 58 to 66 words in 72 until they end (testbench, reset_core).

Short frames
~~~~~~~~~~~~

A frame of n words takes ``n + 2`` link words, so frames of a few words carry fewer data words in 72 cycles than full frames.
The node accepts every frame that the far node sends within its credit at its first offer whose CRC is good and whose sequence number is E when the merge decides it, whatever its length and VC, so the receive direction carries what the far node's link carries.
The 64 words in 72 above hold with full frames, and short frames cost their framing.

In the testbench's short-frame mix the far node sends on each of VCs 0 to ``NUM_VC`` - 2 frames of 1, 2, ..., 10 words in turn (5.5 words on average) back to back as its credit allows, and on VC ``NUM_VC`` - 1 full 64-word frames back to back.
Traffic goes one way only: the node sends nothing, so the far node's link carries its frames, ALIGN and SKIP (2 of every 256 cycles) and its refresh words, ``2 * NUM_VC + 1`` in every 1,024 cycles.
ALIGN and SKIP leave 1,016 link words in 1,024 cycles, and the refresh takes X_r = 5, 9 and 17 of them at ``NUM_VC`` = 2, 4 and 8, so the link carries ``71.4375 * (1016 - X_r) / 1016`` link words in 72 cycles.
With every VC served once per round, a round takes ``(NUM_VC - 1) * 7.5 + 66`` link words and carries ``(NUM_VC - 1) * 5.5 + 64`` data words, of which 64 are on the busy VC.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - link words in 72
     - link words per round
     - data words per round
     - direction, words in 72
     - busy VC, words in 72
   * - 2
     - 71.09
     - 73.5
     - 69.5
     - 67.22
     - 61.90
   * - 4
     - 70.80
     - 88.5
     - 80.5
     - 64.40
     - 51.20
   * - 8
     - 70.24
     - 118.5
     - 102.5
     - 60.76
     - 37.94

The figures are derived, not measured, and hold as averages over whole refresh periods of 1,024 cycles.
A short VC that is short of credit is skipped by the round robin, which leaves fewer short frames in a round and raises both figures, so they are lower bounds that the direction and the busy VC must reach.
The busy VC sends one frame per round, so with a credit loop of about 370 cycles it needs 5.0, 4.2 and 3.1 credits at ``NUM_VC`` = 2, 4 and 8, and its use earns it at least 7, 6 and 5 slots.
One lost word on one link does not lower the figures: the other link brings the frame, and the replay takes only words of the link that lost it.
At ``NUM_VC`` = 4 and 8 the direction's figure lies below 64 words in 72.

Releases 1.0 and 1.1 refuse frames of such mixes that the far node had credit for, because their accept queue holds four frames behind the copy of a full frame, and the direction then stands still until the far node's ``RETRY_TIMEOUT`` (design review, DR-60).
A far node of those releases keeps that limit for the frames that this node sends to it.
For the frames that this node sends, the rate of short frames is the lowest of the far node's receive pool limit, the retry window and the framing.
Each frame holds a 64-word slot of the far node's pool for its credit loop and a 64-word retry slot of this node until its acknowledgment.
At a far node of this design that gives all 16 slots to these frames, the pool sets the rate for frames of 1 to 11 words (6.36 words in 72 for 1-word frames, 24.25 for 4-word frames), and the framing takes over from 12 words. A single VC at its cap of 6 slots (``NUM_VC`` = 8) stays below the framing up to 54 words (Birdwing-SFN specification, Budgets, Short frames on the transmit side; design review, DR-61 and DR-63).
