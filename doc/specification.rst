Birdwing-SFN specification
==========================

Birdwing-SFN is a dual-redundant SpaceFibre node for a spacecraft payload computer chip.
Four lanes from two pairs of external 2.0 Gbaud serializers arrive on their own recovered clocks.
Lanes 0 and 1 form link 0 (nominal) and lanes 2 and 3 form link 1 (redundant), and both links carry the same frames.
The payload processor sees four virtual channels (``NUM_VC``, 2, 4 or 8) on AXI4-Stream in each direction, and management on AXI4-Lite.
The block is implemented flat as ``birdwing_sfn`` on IHP SG13G2 at 100 MHz in the slow corner (1.08 V, 125 C).

What is seen at the ports and in the registers is in the Birdwing-SFN interface document.
This document explains how the node works inside, and derives its sizes and margins.

Data flow
---------

Transmit packets come in on ``s_axis``, are cut into frames of at most 64 words and wait in a transmit VC buffer.
A frame whose VC holds a credit is copied once into both retry buffers under one sequence number.
Each link sends from its own retry buffer, so a link that replays after a NACK never holds up the other.

Received words are aligned on commas, cross into ``core_clk`` through an elastic buffer per lane, and are deskewed into one 32-bit word per link per cycle.
Frames land in the link's receive frame buffer.
When a frame's CRC passes, the merge accepts it from whichever link completed it first and discards the other copy.
An accepted frame is copied into a slot of the receive pool and leaves on ``m_axis``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 64

   * - unit
     - count
     - clock
     - function
   * - ``lane_rx``
     - 4
     - ``rx_clkN``, ``core_clk``
     - input register, comma word alignment, elastic buffer write (``rx_clkN``) and read (``core_clk``)
   * - ``lane_ctrl``
     - 4
     - ``core_clk``
     - lane initialization, transmit word select, output registers, forwarded clock
   * - ``multilane``
     - 2
     - ``core_clk``
     - striping, ALIGN and SKIP insertion, deskew, clock compensation for both lanes together
   * - ``dlink``
     - 2
     - ``core_clk``
     - framing, CRC-16, receive frame buffer, ACK, NACK and FCT words, retry read and replay
   * - ``redundancy``
     - 1
     - ``core_clk``
     - copy into both retry buffers, frame table, release, merge by sequence
   * - ``vc_tx``
     - 1
     - ``core_clk``
     - ``s_axis``, transmit VC rings, transmit credit, frame hand-over
   * - ``vc_rx``
     - 1
     - ``core_clk``
     - receive pool, copy from the receive frame buffers, credit grants, ``m_axis``
   * - ``mib``
     - 1
     - ``cfg_clk``, ``core_clk``
     - AXI4-Lite, flags, counters, interrupt (``cfg_clk``), configuration registers (``core_clk``)

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 10 ns
     - chip reference
   * - ``cfg_clk``
     - 20 ns
     - ``core_clk`` divided by two outside the block, rising edges aligned, timed with ``core_clk``
   * - ``rx_clk0`` to ``rx_clk3``
     - 9.999 to 10.001 ns
     - asynchronous to every other clock, absent until bit lock
   * - ``tx_clk0`` to ``tx_clk3``
     - 10 ns
     - ``core_clk`` forwarded through a clock gate beside the lane's output registers

In the ``shift`` mode every clock runs at 40 ns, ``test_mode`` and ``scan_en`` are 1, and each scan chain stays inside one clock domain.

Resets
------

Resets assert and release through a synchronizer in each domain.
The core and management resets are synchronized on both edges: a port reset reaches the flip-flops two cycles of their own clock after it changes.
This keeps an asynchronous reset from changing a signal that running logic in the other synchronous domain samples, since ``core_clk`` and ``cfg_clk`` flip-flops read each other over timed paths.

Each lane domain has two resets.
The lane reset asserts asynchronously, from ``rx_lockN`` low, from LANE_RESET, or from the core reset, and is released two ``rx_clkN`` cycles later.
It clears the input register, the comma aligner, the elastic buffer entries and the status handshake.
The base reset comes from the core reset alone and clears only the write pointer and the code error count.
Both are Gray counters whose every change is a single bit, and because a lane reset leaves them alone, a lost lane clock can never make them jump.

On the core side a low ``rx_lockN`` resets a pair of ``core_clk`` flip-flops at once, which hold it until two edges after it rises, so a pulse that falls between two edges is kept too.
A second two-flop synchronizer takes their output, because it changes asynchronously, and the result is ORed with LANE_RESET and registered as ``lane_clear``.
The read side stops in the cycle in which the synchronized clear shows, one cycle before ``lane_clear``, sets its read pointer to the synchronized write pointer (fill 0), passes nothing, and starts reading when the fill reaches 2.
A stopped writer empties the buffer at most a cycle before the clear shows, so a stop of the read side is reported as EB_OVERFLOW one cycle late, and not at all if the clear has shown by then.
A word whose buffer write the lane reset struck can reach the read side in the cycle before the clear shows, and ``multilane`` passes no aligned word in a cycle in which either lane presents none.
A lane reset therefore never passes a stale word on, and the lane status reads its reset value while it lasts.

In ``test_mode`` every domain reset comes from its port through a bypass around the synchronizer, a kit mux cell that synthesis keeps as it is, so that ``test_mode`` cuts the port reset in functional mode, and ``rx_lockN``, LANE_RESET and every other internal reset source are gated off.
A shifted bit can then never reset a chain in the middle of its own shift.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``core_rst_n``
     - the core domain, both lane resets and every buffer; sequence numbers, credits and frames start again from 0, and the restart exchange (Node restart) brings the far node back to 0 with them; the management domain keeps its flags and counters and answers core-domain writes with SLVERR until the core domain is out of reset
   * - ``cfg_rst_n``
     - the AXI4-Lite slave, flags, counters, masks and ``irq``; configuration, links and traffic run on; the event receivers take their first sample after the reset as history, so no event is counted for the reset itself
   * - lane N
     - lane N goes to RESET and retrains, its link goes down if it was up, the other link carries all traffic; counters and flags see only the LANE_DOWN and LINK_DOWN events

Lane layer
----------

Comma alignment
~~~~~~~~~~~~~~~

The input register takes ``rx_dataN`` and ``rx_kN`` on every ``rx_clkN`` edge.
A comma is the byte ``0xBC`` with its K flag.
The aligner keeps the upper byte of the previous word, so it can form the word at offset 0 (``{cur[15:8], cur[7:0]}``) and at offset 1 (``{cur[7:0], prev[15:8]}``), K flags alike.
A comma in the low byte of the current word selects offset 0 from that word on, and a comma in the high byte selects offset 1 from the next word on.
The lane counts as aligned from its first comma after reset.
The aligned word is written into the elastic buffer in the same cycle, so a word is in the buffer two ``rx_clkN`` edges after it is at the port.
A K flag on a byte other than the aligned byte 0, or a byte-0 K character that the interface does not define, is a code error.
Once aligned, a comma at the other offset means that the deserializer slipped a byte and that the words since the last comma were made of two words' halves.
Going from offset 0 to 1 that comma word carries its K flag on byte 1 anyway. Going from 1 to 0 it would be a clean word, so the aligner sets the K flag of byte 1 on it as well, and either way it is written as a code error.
For example, ALIGN at offset 1 followed by a slip reaches the buffer as ``0x44BC`` with K flags ``11`` rather than as ALIGN, and the link loses its deskew at that ALIGN.
A SKIP marked this way is no SKIP for clock compensation either, so a joint order that names it is carried out by the other lane alone, and the deskew is lost at the next ALIGN pair.

Elastic buffer
~~~~~~~~~~~~~~

The buffer holds eight entries in flip-flops, written every ``rx_clkN`` cycle once the lane is aligned.
An entry is 16 data bits, 2 K flags and an idle flag.
An IDLE word writes only the idle flag, so the data flip-flops of the entry are not clocked, and the read side rebuilds the IDLE word.
Only the write pointer crosses, as four bits of Gray code (three address bits and a wrap bit), through a two-flop synchronizer.
The entries are read in ``core_clk`` at the synchronized pointer, so they are stable for at least one cycle before they are read.

The read side reads one word per cycle while it runs and keeps the fill (synchronized write pointer minus read pointer) between 1 and 3 around a target of 2.
It stops when its fill reaches 6 or falls to 0, raises EB_OVERFLOW unless a lane reset explains the stop (Resets), and waits for the fill to reach 2 again.
Clock compensation takes place only on SKIP words, as ``multilane`` decides for both lanes of a link.
To drop, the read side consumes the SKIP and the word after it in one cycle and presents the second.
To repeat, it presents the SKIP and leaves the read pointer where it is.

Lane initialization
~~~~~~~~~~~~~~~~~~~

``lane_ctrl`` runs the state machine of the interface document in ``core_clk`` on the words that the read side presents.
RESET lasts 128 cycles and leaves when the lane is not cleared, its link is enabled and AUTO_START or LANE_START is set.
It must outlast the round trip to the far lane, so that every word the far lane sent before our INIT1 reset it has arrived before STARTED looks for INIT1 and INIT2 again.
With 32 cycles of harness each way, 9 cycles from the port to the state register at each end (input register, buffer write, 3 of synchronizer, 3 of fill, state register) and 1 to the output register, the round trip is ``2 * (32 + 9 + 1) = 84`` cycles, and 128 leaves 44 cycles for a far node with longer pipelines.
The transmit word is INIT1 in RESET and STARTED, INIT2 in CONNECTING, and the word from ``multilane`` in ACTIVE.
The timeout of STARTED and CONNECTING is 4096 cycles.

Multi-lane layer
----------------

Transmit
~~~~~~~~

``multilane`` stripes each 32-bit link word over its two lanes.
A counter of 256 cycles inserts ALIGN on both lanes at count 0 and SKIP at count 128, holding the data link layer for that cycle.
When the data link layer has nothing to send, IDLE goes out.
While a lane is not ACTIVE its partner still sends IDLE, ALIGN and SKIP, and the link is down.
The partner goes over to those words within two cycles of the lane leaving ACTIVE, so an end word can leave on one lane alone only in those cycles.

Deskew
~~~~~~

Each lane has a deskew queue of six words.
Once both lanes are level (Clock compensation), an ALIGN that reaches the head of one lane makes that lane wait, and its queue fill, until ALIGN reaches the head of the other; both then leave together.
From then on both queues are read in every cycle, and a lane that lags passes straight through its deskew register.
A repeat ordered for one lane alone (Clock compensation) delays that lane's words by one, and the deskew moves with it at that SKIP.
If the repeating lane passes straight through, the other lane waits one word longer from its own SKIP on, and starts to read its queue if it passed straight through as well.
If the repeating lane reads its queue, it steps over the doubled SKIP in the cycle in which the other lane consumes its SKIP, and passes straight through once it no longer waits.
Either way the two SKIPs stay in one link word, so no word is lost, doubled or split.
The queue depth covers four words of harness skew, one word of synchronizer uncertainty and one word of fill band (see the derivation below).
When ALIGN words no longer arrive in the same cycle at both heads, a queue overflows, or a lane that already waits six words has to wait one longer, deskew starts again, and DESKEW_ERROR is raised if both lanes are ACTIVE. A lane that is not ACTIVE, for example after a short lane reset while the far lane still sends ALIGN, takes the link down by itself and raises no DESKEW_ERROR.
The link is up while both lanes are ACTIVE and deskewed.
The aligned word register holds the deskewed 32-bit word with its four K flags.
ALIGN, SKIP, IDLE and INIT words stop there, and every other word goes to ``dlink``.

Clock compensation
~~~~~~~~~~~~~~~~~~

Both lanes of a link come from one far-end clock, so their fills drift together.
Compensation is a link decision, so that the lanes never slip against each other.
``multilane`` counts the SKIP words that each lane's read side consumes, modulo 4.
When both fills are 3 or more, or either is 4 or more, it orders a drop; when either fill is 1 or less, a repeat.
A repeat waits for the lower lane, because a fill of 0 already stops the read side.
Before deskew each lane is brought to fill 2 on its own next SKIP.
Before deskew a lane's part of an order ends at that lane's next SKIP, whether it was carried out or not.
A drop needs the word after the SKIP in the buffer, so a lane whose fill has fallen to 1 by then, under a lane clock far out of range, keeps the SKIP, and the next order starts from the fill that the lane has.
A lane counts as level when its read side starts, at fill 2, and after a SKIP that it passes at fill 2 or drops at fill 3, and no longer after any other SKIP or once its fill leaves 1 to 3.
The mark stays while deskewed, so a link that loses its deskew with both lanes level locks again at the next ALIGN pair.
Deskew starts only while both lanes are level and their fills are within one, so the two fills are at most one apart when the lanes lock, whatever the fills did before.
Orders are cancelled at every ALIGN pair and whenever deskew is lost, and the SKIP counts restart at each ALIGN pair.
The order names SKIP number ``max(count0, count1) + 1``, which neither lane has passed, and each lane carries it out when it reaches that SKIP.
SKIP words are 256 cycles apart and the skew is at most six words, so the number is never ambiguous.
Once deskewed, a lane clock that stands still for a cycle, or a phase step of one lane clock, moves that lane's fill against the other without moving its words, and a joint order keeps such a difference.
So when the fills are two or more apart and no order is open, ``multilane`` orders a repeat for the lower lane alone, ahead of any joint order, and the deskew follows it (Deskew).
For example, fills of 1 and 3 become 2 and 3 at the next SKIP, where joint orders alone would take them to 2 and 4 and back to 1 and 3 for ever.
Once deskewed, an order is open from the cycle in which it is named until each lane has carried it out or, for a one-lane order, has passed the SKIP that it names.
The two fills can read two apart for a few cycles between the two lanes' executions of a joint order, and that transient therefore never starts a one-lane order.
A stop still empties the buffer and raises EB_OVERFLOW when it takes a lane's fill down by two before that lane's next SKIP together with the drift of a slow far clock, that is, when it comes while the fill stands at 1 or shortly before a drift step from 2 to 1.
At 100 ppm such a drift step comes once in 10,000 cycles, and the repeat that answers it follows at the next SKIP, up to 256 cycles later.

Data link layer
---------------

Receive
~~~~~~~

``dlink`` parses the aligned words into frames and writes the data words of each frame into its receive frame buffer, a 512x32 SRAM used as a ring of words.
A fill pointer F of 9 bits gives the address of the next data word, and the words of a frame go to F, F+1 and on, modulo 512.
The frame's CRC is computed 32 bits at a time as its words arrive.
At the end word the frame is offered to the merge with its sequence number, start address, length, VC and last flag, if its CRC is good.
A frame with a bad CRC, a code error inside it, more than 64 words or a link loss is dropped, F returns to the frame's start so that its words are free at once, and NACK E is sent on the link.
A SOF inside a frame drops the old frame in the same way and starts the new one at the old one's start.
An end word with no data word before it is never offered, and the frame is dropped as one with a bad CRC is, so an empty frame never becomes pending.

Each link counts its pending frames P, those that the merge has accepted and whose copy into the receive pool has not yet ended, from 0 to 16.
The words from the keep point up to F are kept.
While P is 0 the keep point is the start of the frame being received, or F between frames, so nothing before that frame is kept.
While P is above 0 the keep point is a register K of 9 bits.
When a frame of the link is accepted while P is 0 (not counting a copy of the link that ends in the same cycle), K takes the frame's start.
When the copy of a frame of the link ends and other frames of the link remain pending, K takes the address just after that frame, its start plus its length.
``vc_rx`` reports the end of every copy to the frame's link with that address.
K is conservative: the duplicates and gaps that lie between two pending frames stay until the later one has been copied.
Duplicates and gaps free nothing, because their words lie behind the keep point or are passed when P returns to 0.
A link that goes down and comes up again, and the lane and link resets of the management registers, leave P, K and the words of the pending frames alone, and the pending frames of a link that went down are still copied.
Only a core reset clears them.

While P is above 0 the room is checked for every data word.
A word whose address is K would overwrite the oldest kept word, so the ring is full.
Its frame is then dropped, F returns to the frame's start and RX_OVERFLOW is raised, as for a frame that found no free slot in releases 1.0 and 1.1.
The ring can therefore keep all 512 words.
No frame waits for room at its SOF.
Within credit and the loss model of Budgets, Receive frame buffer and accept queue, the ring never fills.
Releases 1.0 and 1.1 divided the buffer into eight slots of 64 words, one per frame.

Transmit and replay
~~~~~~~~~~~~~~~~~~~

Each link keeps a read sequence number ``rd`` between the release pointer ``rel`` and the write pointer ``wr`` of the retry buffers.
All three are eight-bit sequence numbers, and frame S lives in slot ``S mod 16`` at word address ``64 * (S mod 16)``.
At most 15 frames are outstanding (``wr - rel <= 15``).
The link reads frame ``rd`` from its retry buffer, sends SOF, the data words and EOF or EOS with its CRC, and moves on to ``rd + 1``.

The sequence number of a frame is latched at its SOF.
When a release passes ``rd`` while the frame is being sent, the link stops reading at once, ends the frame under its latched number with a CRC over the words it sent, and jumps to ``rel``.
The far node has already accepted that number, so it discards the short frame as a duplicate.
Ending the frame this way keeps words of a reused slot out of any frame, because the copy into a slot waits while a link is still reading it.

A NACK S with S in ``[rel, rd)`` sets ``rd = S`` after the current frame ends; with S before ``rel`` it sets ``rd = rel``; with S at or after ``rd`` it is ignored.
A NACK that names the frame being sent, arriving in mid-frame, is judged against ``rd`` before ``rd`` moves on, so it is ignored.
After RETRY_TIMEOUT cycles with frames outstanding on an up link and no release, and whenever the link comes up, ``rd`` is set to ``rel``.
The retry timer then holds at 0 until the replay's first SOF is picked, because a timeout during the four cycles that the emptied read queue takes to refill would empty it again, and values of RETRY_TIMEOUT below 4 would then stop the link for good.

ACK, NACK, FCT, RESTART_ACK, RETURN and RETURN_ACK words wait in single-entry registers and go out between any two words, ahead of frame words.
A new ACK or FCT for the same VC replaces the waiting one, since the counts are cumulative.

Node restart
~~~~~~~~~~~~

A core reset of one node alone returns its sequence numbers, retry state and credit counts to their reset values, while the far node keeps its own.
The two nodes agree again by a restart exchange on the links before any frame or FCT is taken.
Two link words serve it, RESTART and RESTART_ACK (Birdwing-SFN interface, Lane words).
Every one of them carries the sender's epoch, and a RESTART_ACK also echoes the epoch of the RESTART it answers or of the far node it reports to.
A RESTART_ACK is an answer, sent in reply to a RESTART, or a report, sent on its own.

The epoch is a 7-bit count in the core domain that survives a core reset, held in a register of the top level.
It is cleared only by the power-up reset, which is asserted while ``core_rst_n`` and ``cfg_rst_n`` are both low and reaches the register through a synchronizer of its own, like the other resets.
The epoch advances by one at every release of the core reset, in the second ``core_clk`` cycle after it, long before a lane can be up, so its value just after power-up is 0 or 1, which makes no difference.
Two successive core resets of a node alone therefore never give the same epoch, and an answer meant for the earlier one is refused by the later one.
A repeated epoch (128 core resets, or a core reset while ``cfg_rst_n`` is also low) is harmless, because a node answers without restarting only while it is still in its reset state, as shown below, and then an answer taken by mistake leaves both nodes in agreement.

A node keeps these flags and counts:

* ``restarting``: set by the core reset, cleared by the first answer taken that echoes the node's own epoch.
* ``far_epoch``: the far node's epoch, taken from the answer that ends ``restarting`` and from the RESTART that causes a restart.
* ``answering``: set by a restart and by leaving ``restarting``, cleared by the first word taken through the ``heard`` gate below (a frame word, ACK, NACK, FCT, RETURN or RETURN_ACK, whether or not its count moves anything).
  While it is set the node has taken nothing from the far node since it last returned to its reset state, so it may answer a RESTART of the far node's current epoch without restarting.
* ``holding``: set by a restart, cleared by the first FCT taken through the ``heard`` gate. While it is set the node sends no frame and no FCT.
* ``heard[L]`` for each link: cleared by the core reset and by a restart, set by a RESTART_ACK taken on link L.
* ``quiet``: a count of 128 cycles, started by a restart, by leaving ``restarting`` and when ``answering`` clears, which runs in the 128 cycles after the one of the event.
  A word lives at most about 55 cycles from the far node's link layer to this node's (harness 32, receive path 15, the far node's output registers), so once ``quiet`` has run out no word sent before the event that started it can still arrive.
  The time covers two word lives, 110 cycles: a RESTART that the far node sent before it took this node's last answer or word can arrive up to a word life after that answer or word reached it, which was itself up to a word life after the event.
  The lanes of a node that has had a core reset send INIT1 for at least 16 cycles (128 at this node) and take at least about 60 cycles to come up again with the far node, and a link needs an ALIGN on both lanes, up to 256 cycles, so no word of a new epoch can overtake a word sent before the reset, and a link that stays up at the far node for a while after the reset goes down there before either link comes up again.

The core reset clears ``restarting``'s partners: ``answering``, ``holding`` and ``heard`` are 0 and ``quiet`` has run out.

The rules:

* While ``restarting``, the node sends RESTART on every up link at least once every 16 cycles, and answers, and nothing else from the data link layer: no frame, ACK, NACK, FCT or report.
  It takes no received word other than RESTART and answers.
* A ``restarting`` node answers every RESTART on the link that brought it, echoing the RESTART's epoch.
  It takes an answer whose echo is its own epoch: it records the sender's epoch as ``far_epoch``, sets ``heard`` for that link, leaves ``restarting`` and sends the FCT of every VC on both links.
  An answer with any other echo was meant for an earlier core reset of this node and is refused.
  When both links bring such an answer in one cycle, link 0's is taken, and link 1 is heard only if its answer carries the same sender's epoch.
* A node that is not ``restarting`` and receives RESTART on link L:

  * answers it on link L if ``answering`` is set and the RESTART carries ``far_epoch``, since the far node has not yet taken an answer for this epoch;
  * otherwise restarts if ``quiet`` has run out;
  * otherwise drops it. It is either still on its way from an exchange that has ended, or it comes from a new core reset of the far node, which sends RESTART again within 16 cycles and is taken once ``quiet`` has run out.

* A restart records the RESTART's epoch as ``far_epoch``, clears ``heard``, sets ``answering`` and ``holding``, starts ``quiet``, and returns the sequence numbers (``wr``, ``rel``, ``rd`` of both links and E), the frame table and both credit counts of every VC to their reset values.
  Its unacknowledged frames are lost, as the far node lost its receive state with its reset; frames already accepted, in its receive pool or in the accept queue of ``vc_rx``, are still delivered, and a frame that finds no slot for its VC, or finds four frames already waiting beyond the free pool slots, is treated as a gap (Redundancy, Merge).
  The restart waits until no frame is being copied into the retry buffers or into the receive pool, and takes one cycle. It then sends an answer on every up link.
  While it waits, a RESTART is not answered, and one with another epoch replaces ``far_epoch``. A RESTART that arrives in the cycle of the restart itself is dropped.
* A node that is not ``restarting`` takes a RESTART_ACK, answer or report, on link L only if it carries ``far_epoch`` and echoes the node's own epoch, and not while ``answering`` is set and ``quiet`` runs.
  Taking it sets ``heard[L]``.
  The wait keeps out a report that the far node sent before a core reset of its own that this node has not yet seen, which can still be on the slower link when this node restarts.
* Reports go out on every up link every 16 cycles while ``answering`` is set or ``quiet`` runs, every 1024 cycles otherwise, and every 16 cycles for 512 cycles after a link comes up, but never while ``restarting``. The far node's side of a link can come up up to 256 cycles later than this node's (it waits for an ALIGN), and a far node of this design up to about 640 cycles later when a fill must first be levelled on a SKIP (Clock compensation), so a single report sent as the link comes up can be lost, and the link would then be heard only at the 1024-cycle repeat. The 512 cycles of reports cover the first case, and in the second the link can still be heard only at that repeat, which costs time on that link and loses no frame. The 16-cycle reports go on for the 128 cycles after ``answering`` clears, because the far node refuses reports during its own quiet time after leaving ``restarting``, which can end after this node has taken its first word.
  For 1024 cycles after leaving ``restarting``, and after ``holding`` clears, the FCT of every VC also goes out on both links every 128 cycles, so that a far node that dropped the first FCTs while it was still ``restarting`` takes one soon after it has heard the link, without waiting for the 1024-cycle refresh.
* Every other received word of the data link layer (SOF to EOS, ACK, NACK, FCT and the credit return words) is taken from link L only while ``heard[L]`` is set.
  Words that the far node sent on the slower link before it restarted can therefore never be taken.
  The redundancy unit judges the restart words of both links from a register behind each link's decode stage, so ``heard[L]`` is set two cycles after the RESTART_ACK leaves that stage, and the link word right behind it is not yet taken.
* An answer waits in a register of its own on each link, with its echo latched when it is queued, and goes out ahead of a waiting report, so an answer is never replaced or held back by a report.
  A waiting answer is dropped when ``answering`` clears, since the node has then left its reset state. A waiting ACK or NACK is dropped by a restart.
* From the RESTART that causes a restart until the restart takes effect, the node starts no copy and takes no word through the ``heard`` gate. A frame that either link is receiving at the restart is dropped and its words freed, and a merge offer of that cycle is dropped with it.
  The redundancy unit closes the gate in the cycle in which it judges the RESTART, so the word right behind it is not taken, and since a frame can only end on a word taken, no merge offer reaches the restart cycle itself.
  The dropped frame raises no CRC_ERROR and sends no NACK.
* An answer that the far node sent just before a second core reset of its own can still arrive on the slower link and end ``restarting`` with the far node's old epoch. The far node's next RESTART carries its new epoch and restarts the node once ``quiet`` has run out, and the node has taken nothing in between, because the far node sends nothing but RESTART while it is ``restarting``.
* A plain link loss changes none of this: the node keeps its state, and a link that comes back up brings the report that sets ``heard`` again.

Why a node may answer without restarting while ``answering`` is set: a node that has taken no word through the ``heard`` gate since its restart or since leaving ``restarting`` has accepted no frame and no credit, so it has sent no frame either, and its receive and transmit state is the reset state.
A far node that takes its answer, for whichever of its own core resets, therefore agrees with it.
Once ``answering`` has cleared and ``quiet`` has run out, no RESTART of the exchange that has ended can still arrive, because the far node sent its last RESTART before leaving ``restarting`` and sends every other word after that, and every RESTART is then a new core reset of the far node.

At power-up both nodes are ``restarting``. Each answers the other's RESTART, and each leaves ``restarting`` on the first answer that echoes its own epoch and sends its FCTs.
A RESTART still on its way then finds the far node ``answering`` with the right ``far_epoch`` and is only answered, so neither node restarts at power-up.

When both nodes are reset at nearly the same time, a node can leave ``restarting`` on an answer from a far node that is still ``restarting``. It sends its FCTs, which the far node drops while it is still ``restarting``, and the 128-cycle FCT repeat brings them again once the far node has left ``restarting`` and heard the link.
A waiting FCT register holds a request only, and the count is read when the word goes out, so an FCT that waits across a restart carries the new grant count.

The restart model in ``model/`` (``make model``) checks these rules, and its sizes and limits are given in Protocol models, Node restart model.

Redundancy
----------

Copy and release
~~~~~~~~~~~~~~~~

The copy takes a frame from ``vc_tx`` and writes its words into both retry buffers at the slot of ``wr`` in the same cycles.
It starts a frame only when ``wr - rel < 15`` and neither link is reading slot ``wr mod 16``, and then takes one word per cycle without a stall.
A frame table of 16 entries, indexed by ``S mod 16``, keeps each frame's length, VC and last flag.
An ACK S from either link with S in ``[rel, wr)`` sets ``rel = S + 1`` for both retry buffers in the same cycle.

Merge
~~~~~

The merge takes the end-of-frame offers of both links and decides in one cycle.
With ``D = (S - E) mod 256``, an offer with D = 0 is accepted and moves E on, an offer with D from 128 to 255 is a duplicate, and an offer with D from 1 to 127 is a gap.
When both links offer in one cycle, link 0 is judged first, and link 1 against the E that follows.
Only one frame is handed to the receive pool per cycle, so an offer of E+1 on link 1 in the cycle that link 0's E is accepted counts as a gap and is replayed.
An accepted frame goes to ``vc_rx``, and a duplicate or a gap frees nothing (Data link layer, Receive).
After each accept or duplicate, both links send ACK E-1; after a gap, its own link sends NACK E.
An accept needs a receive pool slot committed to its VC, as credit outstanding or as a spare shared slot; without one the offer is treated as a gap, so that the far node replays it.
An accepted frame waits in the accept queue of ``vc_rx`` until its copy into the pool begins, so an accept also needs a free entry there, and an offer that finds the queue full is treated as a gap in the same way.
The queue has 16 entries.
Every entry stands for a committed pool slot, and the pool has 16 slots, so a frame sent within credit always finds an entry, whatever the lengths and VCs of the frames around it.
An offer is also treated as a gap, as for a full queue, when the accept queue together with a frame in the decision register would hold as many frames as there are free pool slots plus 4.
Within credit the queue never holds more frames than there are free pool slots, so this rule never binds.
After a restart, while the pool is full and ``m_axis`` stalls, the rule holds the frames that wait for a slot to four, as the four-entry queue of releases 1.0 and 1.1 did.
The shared count (5 bits, signed) then stays at or above ``16 - NUM_VC - 20``, which is -12 at ``NUM_VC`` = 8, and P of each link stays within 0 to 16 (Virtual channels and credit, Receive).
The copy of a frame of n words takes n cycles, back to back with the next, and frames from one link end at least ``n + 2`` cycles apart, so the copy keeps up with either link.
Within the loss model the work waiting for it is at most 190 cycles (Budgets, Receive frame buffer and accept queue).

Every frame that the far node sends within its credit, of any length from 1 to 64 words and in any mix of VCs at ``NUM_VC`` = 2, 4 and 8, therefore finds room in the receive frame buffers of both links and is accepted at its first offer whose CRC is good and whose sequence number is the expected one E when the merge decides it.
The offer of E + 1 on link 1 in the cycle of link 0's accept of E is a gap by the rule of one accept per cycle above, and the frame is taken later from link 0.
A refusal as a gap and RX_OVERFLOW stay only for what credit does not cover:

* A frame that the far node sends beyond its credit is accepted on a spare shared slot, as by the merge rule of release 1.1, while the shared count is at least 3, a margin of three slots, and it raises CREDIT_OVERFLOW. Otherwise it finds no pool slot and is refused as a gap and replayed. The frames behind it on the link are gaps until the replay, and their words stay in the receive frame buffer only for the time bounded in Budgets.
* After a restart the shared count can stand below 0 (Virtual channels and credit, Receive), and a queued copy can then wait for a pool slot while words keep arriving, so the receive frame buffer can fill (RX_OVERFLOW). While ``m_axis`` stalls, up to four frames wait for a slot, even after repeated restarts, and further frames that the far node sends on its new credit are refused as gaps by the rule above.

Losses beyond the loss model of Budgets, Receive frame buffer and accept queue, are not covered either.
Releases 1.0 and 1.1 had a four-entry queue and eight slots of 64 words in each receive frame buffer, and this was their limit (design review, DR-60).
Five frames of about ten words or fewer that ended during the copy of a long frame filled the queue, and the far node replayed a frame for which it had credit, usually into the same copy, and after the NACK hold-off waited for ``RETRY_TIMEOUT``.
A deeper queue alone did not remove it, because the credit lets up to 16 frames travel at once and behind a long copy they overran the eight slots of a receive frame buffer.

Rules settled by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models in ``model/`` (``make model``) check the retry, release and merge rules message by message and cycle by cycle, and they needed these rules stated:

* An ACK whose ``(S - rel) mod 256`` lies in ``[wr - rel, 128)`` or a NACK in ``(wr - rel, 128)`` names a frame never sent and is ignored, and 128 to 255 counts as before ``rel``.
* A NACK that arrives in mid-frame waits in one register, a newer one replaces it, and it is judged against ``rel`` and ``rd`` at the frame end. The retry timeout also acts only between frames.
* SOF goes out only after the read of word 0 is issued, and reads already issued are still sent when a release cuts the frame, so a cut frame has at least one word. "Stops reading at once" means no read from the cycle the link sees the new ``rel``.
* At a frame end ``rd`` moves to the next frame only if it still names the frame that ended, so a jump to ``rel`` is never undone.
* ``rel`` is a register, so a link jumps one cycle after a release and its ``rd`` lies behind ``rel`` for that cycle.
* ``wr`` moves on when the copy writes the frame's last word.
* Every duplicate is answered with ACK E-1, which liveness needs after ACKs are lost.
* No sequence number in flight is ever half a sequence space older than ``wr``, apart from a NACK that waited while its link was down. An ACK takes E at the moment it is sent, so a waiting ACK is never stale. A NACK waiting while its link is down can be old when it leaves, and it then causes at most a replay, whose frames are duplicates, or is ignored.

The models leave out lanes, CRC, VCs, credit and the NACK rate limit, and the cycle model has no link loss or NACK. Their sizes, run times and the broken rules that each check was seen to fail on are given in Protocol models.

Rules settled by the receive path model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rxpath.m`` follows the receive path of release 2.0 one cycle at a time: both links' rings with F, P and K, the merge decision register, the accept queue, the copy and the pool, with frames of 1 and 4 words, a ring of 11 words per link, 3 pool slots and 3 queue entries, one VC and two bad CRCs in a run.
Within credit no frame is refused at an offer of E, no RX_OVERFLOW is raised, no word of a pending frame is overwritten before the copy reads it, frames are copied and leave ``m_axis`` in order, each once, and every frame written leaves.
The model settled these rules: the room check reads P and K as registered, so a copy end frees nothing until the next word; the merge counts the queue entries and the decision register, not the entry that a starting copy takes; an accept at P = 0, less a copy of the link reported ended in the same cycle, sets K to the frame's start even when that copy end is reported in the same cycle, which happens at every frame of a run of equal lengths; an offer of E + 1 on link 1 in the cycle of link 0's accept of E is a gap, not a frame refused within credit, and is accepted from link 0 later.
It needs no data word between a frame's end word and its decision, which holds because the decision takes one cycle and the next frame's SOF fills it.
As in ``dlink``, P and K are written one cycle after the merge decision, from the decision register, so the first data word of the next frame is checked against P and K from before the accept, which is safe because that word lands after the accepted frame.
With that timing the model runs clean in 93,093 states and 13 s with 4 verifier threads (Protocol models, Receive path model).
At 4-word frames the least ring that runs clean is 11 words, below the bound of Budgets (13 words for one stream and 19 for one switch at the model's timing), and 3 words above the least ring in which no pending word is overwritten, because K keeps the frame being copied whole until its copy end is reported.
An accept queue of one entry fewer than the pool's slots never fills, since the frame being copied holds a slot and no entry.
The model leaves out more than one VC and the credit rules, the refusal at four frames beyond the free pool slots, link loss, restart, code errors, a SOF inside a frame, the cut of a frame that a release passes, the retry timeout, the NACK rate limit, a release that lags E, and more than one switch of the accepting link, so it checks the ring within the bound of Budgets rather than at it.

Virtual channels and credit
---------------------------

Transmit
~~~~~~~~

``s_axis`` words enter a four-entry queue, whose ``tready`` is registered and falls when two entries or fewer are free.
Each VC owns a ring of 64-word frame slots in a transmit VC buffer: the lower half of the VCs in ``u_txvc0`` and the upper half in ``u_txvc1``, ``1024 / NUM_VC`` words, that is ``16 / NUM_VC`` slots, per VC.
A frame closes at ``tlast`` or at its 64th word, and packets of different VCs may interleave word by word.
Frames of one VC leave in order, VCs are served round robin, and a frame leaves only while its VC has credit.

The sender keeps for each VC the grant count G (from FCT) and the count of frames handed to the copy S.
Its credit is ``(G - S - R) mod 256``, R being the credit it has given back (Credit return).
An FCT's count and check byte lie on the upper lane alone, and a count made of two link words' halves passes the 8-bit check once in 256, for example while the upper lane is a byte or a word out of step after a slip or a skew change.
The far node's refresh repeats the same words, so while a lane stays out of step every refresh can bring the same made-up count again, and two counts of one link are never taken as confirming each other.
G moves only to a count that the other link confirms or that an ALIGN pair in step has since followed on its own link.

For each VC and each link the sender keeps the latest count from that link as its pending count.
An FCT whose count is 1 to 127 ahead of G sets G to the lesser of that count and the other link's pending count, if the other link has one for the VC and it is ahead of G too.
When both links bring a count of one VC that is ahead in the same cycle, the two confirm each other and G moves to the lesser.
A vouch of a link takes every pending count of that link: G moves to it if it is ahead, and the count is no longer pending.
Two moves of one VC in a cycle are not made. When an FCT moves the VC in the cycle of a vouch, or both links are vouched in one cycle and link 1's count of the VC is ahead, the other vouched count stays pending for its link's next vouch if it is still ahead, and is dropped if it is not.

``multilane`` marks two events in the word stream of each link, in the cycle in which the aligned word register would take the word:

* vouch: an ALIGN pair that arrives in step while the link is deskewed, other than the pair that locked the deskew
* spoil: a lane word with a K flag on byte 1 while the link is ready

``dlink`` takes two cycles from the aligned word register to an FCT or RETURN_ACK, so ``vc_tx`` delays both marks by two cycles.
A vouch then falls after every count that came before its ALIGN pair in the stream and before every count that came after it, since a count in its own cycle only becomes pending at the end of that cycle.

Counts are kept pending only from a steady link: ``link_up`` set, the link ``heard`` (Node restart), and no code error on either of its lanes and no spoil in the last 65 to 128 cycles.
The code errors are those that CODE_ERRORS counts for the link's two lanes, from ``lane_rx`` and from the check byte in ``dlink``.
A link that is not steady drops all its pending counts, and reset and restart drop every pending count.
A count that arrives while its link is not steady still moves G against the other link's pending count, but it is not kept.
The hold after a code error covers the words that were already on their way, because a lane's code error reaches ``vc_tx`` about 6 cycles after the lane port, and the link words in front of it take up to 20 (the lane path with a full deskew queue, and ``dlink``).
``vc_tx`` counts the hold in ticks of 64 cycles of a free-running count and passes the steady state and the delayed vouch of each link to ``vc_rx``.

A vouched count was sent in step.
After a byte slip of the upper lane, its next comma word (IDLE, ALIGN or SKIP, at most 128 cycles apart because ALIGN and SKIP each come every 256 cycles) arrives with a K flag on byte 1 (Comma alignment), which spoils the words before it in their place in the stream, before any later ALIGN pair can vouch them. If that comma is the ALIGN, the pair is not in step.
After a change of skew, the next ALIGN pair no longer reaches both deskew heads in one cycle, the link goes down and drops its pending counts, and the pair that locks the deskew again vouches nothing.
A link vouches every 256 cycles, and at each vouch every pending count of the link is taken, or dropped once it is behind G, unless another move of its VC in that cycle comes first. G needs far longer than 256 cycles to move by 128, since the far node grants at most its 16 slots per credit loop of at least 178 cycles (Receive credit loop), so a pending count that has fallen behind G is dropped before it could look ahead of G again after a wrap of 256.

G therefore never passes a grant of the far node while at most one link is out of step.
A count taken by confirmation is the lesser of two counts from different links, and made-up counts come from one lane of one link, so the lesser is at most a count that the far node sent unless both links are out of step at once.
A byte slip lasts until the lane's next comma, as a slip of the deserializer does while bit lock holds. Two slips that cancel each other between two commas would leave the lane aligned with no comma at the other offset, and like two links out of step at once this is outside the rule.

Copies and repeats are harmless. With both links in step the copy on the other link confirms an FCT within the links' skew.
A count that gets no copy, because the other link is down, has just had a code error or has a far side that cannot send, is taken at its own link's next vouch, normally within about 260 cycles of its arrival if its link stays steady, so a link whose far side cannot send while its lanes stay ACTIVE (for example after the far node's receive side of that link has lost deskew) is not waited for.
With one link alone, G follows the far node's grant of a VC by up to one ALIGN period.
The K character and P of a link control word are one lane word of the lower lane, and a byte slip of that lane puts a K flag on byte 1, which is a code error, so ACK, NACK, RESTART and RETURN, whose Q is fixed by P, can only fail their check.
The echo of a RESTART_ACK lies in Q as well, outside its check byte, and it is not confirmed. A spliced RESTART_ACK whose Q comes from another RESTART_ACK of the same P gives back an echo that the far node sent, so a made-up echo needs a word whose Q passes the check by chance, and it matters only while a restart exchange runs, when it could end the node's restarting early. This stays a limit.

Receive
~~~~~~~

The receive pool is 16 slots of 64 words: slots 0 to 7 in ``u_rxvc0`` and 8 to 15 in ``u_rxvc1``.
An accepted frame is copied from the receive frame buffer into a free slot, one word per cycle, and the slot is queued on its VC.
Until its copy begins the frame waits in the accept queue, whose 16 entries each hold a frame's link, its start address in that link's receive frame buffer, its length, its VC and its last flag.
An entry is written at the accept and read in order by the copy, which picks the pool slot at the start of the copy and reads the frame's words from the start address on, modulo 512.
The merge refuses an accept when the queue and the decision register would hold as many frames as there are free pool slots plus 4 (Redundancy, Merge), which binds only after a restart, while the pool is full and ``m_axis`` stalls.
``m_axis`` sends whole frames, the frames of a VC in order, and frees each slot when its last word is read into the output stages of ``m_axis``.
Those stages hold up to five words, so while ``m_axis`` stalls the grants can exceed the 16 pool slots by the frames held there.
Between frames it moves round robin to the next VC with a frame waiting, so a packet of several frames can interleave with frames of other VCs, told apart by ``tdest``.
Holding one VC until ``tlast`` would deadlock: a packet whose next frame waits for credit would block the frames that return that credit.
The receiver keeps for each VC its grant count G and its accepted count A.
Every VC holds one slot for itself, and G is raised as soon as a VC has neither a slot in use nor credit outstanding.
The other ``16 - NUM_VC`` slots are shared, and a VC gets them only as far as its accepted frames show that it uses them.
This is the rule of release 1.1, which an ECO brings to the layout of release 1.0.
The RTL of release 1.0 (commit 445f55e) grants a shared slot to any VC that accepted a frame in the last 1024 cycles and holds fewer slots than its cap, and asks for shared credit back only after 1024 cycles without an accept, so two VCs that each send a short frame every few hundred cycles keep their cap and leave a busy third VC one or two credits (design review, DR-27).
``credit.m`` models that rule, and ``credit_share.m`` this one.

The receiver measures use in windows of 512 cycles, which end together for every VC when the low nine bits of link 0's refresh count are 0.
That count is the 10-bit count of link 0's data link layer that times the FCT refresh.
It runs freely from the end of the core reset, and the 16-cycle and 128-cycle repeats of Node restart only read its low bits, so neither a restart nor a link coming up moves it.
In each window the receiver adds up the frames that it accepts for a VC in quarter slots, a frame of n words counting ``ceil(n / 16)``: 1 for a frame of up to 16 words and 4 for a full frame.
The VC's allowance is the larger of ``ceil(U / 4)``, for the count U of the current window, and the figure K kept from the last window.
At the end of a window K takes ``ceil(U / 4)`` and U starts again from 0, and a frame accepted in that cycle counts in the new window.
A VC's allowance is therefore 0 from the second window end after its last accept.

A VC's bound is its allowance plus one slot, and never more than its cap (Credit return).
The bound counts every slot that the VC holds, its own slot included, in use or promised (H below).
A VC with an allowance of 1 holds at most 2 slots.

A VC may take a shared slot while all of these hold:

* it holds at least one slot (H of at least 1; at H = 0 it is granted its own slot instead),
* H is below its cap and at most its allowance, so that the grant leaves it at most at its bound,
* it does not wait for the answer to a RETURN,
* the shared count is above 0.

The receiver makes at most one shared grant every other cycle for all VCs together, so that each decision sees the last one applied.
The grant goes to the VC with the highest allowance among those that may take one, and between VCs of equal allowance it goes round robin from the VC served last.
A busy VC therefore gets a freed shared slot before a VC whose use shows less demand, for example a VC that sent a single short frame in the last two windows.
A VC that sends as fast as its credit allows gets a frame accepted for every credit in every loop, so each accept past the first K of a window lets it climb by one slot until its cap.
Two examples at ``NUM_VC`` = 4:

* A VC that sends full frames back to back on 3 credits gets about 4 of them accepted in a window, one per credit in each loop of about 370 cycles (Budgets, Receive credit loop). Its allowance of 4 lets it hold 5, and it climbs on in the same way to its cap of 7.
* A VC that sends an 8-word housekeeping frame every 200 cycles gets at most 4 of them accepted in a window, 4 quarters, so its allowance is 1 and it holds its own slot and at most one shared slot. Two slots carry its frames at that rate unless they wait behind a busy VC's frames at every stage of their loop (Budgets, Receive credit loop).

Counting whole frames would not tell these two apart, because a VC with a short frame every 200 cycles gets as many frames accepted as a VC waiting on 2 or 3 credits.
A VC that needs the pool for throughput sends long frames.
On the 6 credits of its cap at ``NUM_VC`` = 8 a VC reaches 64 data words in 72 cycles only with frames of at least 48 words, on 7 credits at ``NUM_VC`` = 4 with at least 37, and at ``NUM_VC`` = 2 and 4 the link's limit of 44 words governs, more once the refresh words count (Budgets, Receive credit loop).

The window is long enough to hold more than one credit loop, so that a VC limited by its credit never shows less use than it has credits, and short enough that a VC with a short frame every 200 cycles gets no more than four of them into one window (Budgets, Receive credit loop).

The use state adds these registers for each VC.
U and K of a VC sit behind a clock gate of their own and are clocked only at an accept of that VC, at the end of a window while U or K is not 0, at a restart and by the core reset.
The shared-slot clock that feeds those gates runs while any VC has U or K above 0, as the 1.0 accept timers kept it running for 1024 cycles after an accept, so a VC that may take a shared grant always finds it running.
The window end is decoded from the registers of link 0's refresh count and needs no register of its own, and the grant's order needs none beyond the round-robin pointer that the shared grants already have.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - register
     - bits
     - function
   * - U, use of the current window
     - 5
     - quarter slots accepted, saturating at 28 (seven full frames, the most that the cap of 8 reads)
   * - K, allowance of the last window
     - 3
     - ``ceil(U / 4)`` at the end of the window, 0 to 7

The accept timer of 1024 cycles that each VC had for the credit return is not needed, because two window ends without an accept bring the allowance to 0.
A restart clears U and K of every VC and ends every wait for a RETURN's answer, since the far node's grant starts again from one slot per VC and the use from before says nothing about the traffic after it.
A VC that stops gives its shared slots back through the credit return below.

The shared count is a signed count of 5 bits.
A restart sets it to the shared slots less the slots still in use, which can be below 0 (at ``NUM_VC`` = 8 with 9 slots in use after a restart it is -1).
The frames still in the accept queue count as slots in use here, because each of them takes a slot when its copy starts.
After a restart the copy at the head of the queue can therefore find no free slot, and it and the copies behind it wait until ``m_axis`` frees one.
The merge keeps at most four frames waiting beyond the free pool slots, so the count never falls below ``16 - NUM_VC - 20`` (Redundancy, Merge), that is -6, -8 and -12 at ``NUM_VC`` = 2, 4 and 8, which 5 bits hold.
No shared grant is made while it is 0 or less.
A frame sent beyond credit takes a spare shared slot only while the count is at least 3, and a frame that finds no slot for its VC is refused as a gap and replayed, as in Merge.

Credit return
~~~~~~~~~~~~~

Shared credit granted to a VC stays with the far node until that VC uses it, so a VC whose use falls, or that stops, keeps slots that another VC needs.
Two rules keep this from costing throughput.
The cap on slots in use or promised per VC is 8 at ``NUM_VC`` = 2, 7 at 4 and 6 at 8, the most that leaves a second busy VC its own full cap at ``NUM_VC`` = 2 and 4 while the first still holds all it was given, and never below the 6 credits that one VC needs (Budgets, Receive credit loop).
With busy VCs alone, a switch from one VC to another therefore never waits for a return at ``NUM_VC`` = 2 and 4, and at ``NUM_VC`` = 8 the second VC gets 4 credits, about 50 words in 72 cycles, until the return frees the first VC's shared slots.
Trickling VCs hold shared slots too, and then the second VC gets only what is left until the return (Budgets, Receive credit loop).
The credit return gives back the shared credit that a VC holds beyond its use (Receive), so that a busy VC finds the shared slots free again.
The receiver asks for it, and grants those slots to other VCs only after the sender has given them up and said so.
Two link words serve it (Birdwing-SFN interface, Lane words): RETURN, from the receiver, names a VC, and RETURN_ACK, from the sender, carries the VC's returned count.

The sender keeps for each VC, next to G and S, the returned count R: the total number of credits it has given up since its reset, modulo 256.
Its credit is ``(G - S - R) mod 256``.
The receiver keeps for each VC the last returned count it has taken, R', next to its G and A.

* A VC is due a RETURN when H is above its bound (Receive), it has no slot in use and more than one credit outstanding, and it does not wait for the answer to an earlier RETURN. The receiver then sends RETURN for that VC on both links and waits for the answer.
  The wait ends at an accept of the VC, at a RETURN_ACK after which the VC has a slot in use or at most one credit outstanding, at the end of every window and at a restart, so the RETURN repeats every 512 cycles while it is due.
* A sender that takes RETURN for a VC gives up all but one of its credits for that VC, adding ``credit - 1`` to R, if the credit is above 1 and no word of that VC is in its transmit ring or being handed to the copy.
  It then sends RETURN_ACK with R on both links, whether R moved or not. A RETURN on both links in one cycle counts once.
* The receiver takes RETURN_ACK counts by the rule for FCT counts at the sender (Transmit), with R' in place of G and the steady state and vouches of the links from ``vc_tx``. A vouch marks the link's pending counts, which are then taken one per cycle, link 0's before link 1's, in cycles without a RETURN_ACK and while their link stays steady, a few cycles after the vouch. A marked count whose link stops being steady first is dropped, and the next RETURN_ACK of the VC or its refresh brings the count again. It lowers the VC's outstanding credit by the difference that R' moves, which frees that many shared slots. A vouched count moves R' in the place of its link's RETURN_ACK, in a cycle that brings none. A count equal to R' or behind it is a copy or a repeat and changes nothing.
  Until a RETURN_ACK is confirmed the credit stays outstanding, so a RETURN can repeat at a window end meanwhile. A difference above the VC's outstanding credit lowers it to 0 and raises CREDIT_OVERFLOW, which the rules never allow.
* RETURN_ACK waits in a single-entry register per VC, like FCT, and the count is read when the word goes out. RETURN waits in a register per VC too.
  The RETURN_ACK of every VC that has given back credit since the latest reset or restart goes out again on both links with the FCT refresh every 1024 cycles. A flag per VC records this, because R itself comes back to 0 after 256 credits given back.
  The two words go after FCT in the order of waiting words, and neither is sent while the node is ``restarting`` or ``holding``.
* A RETURN or RETURN_ACK for a VC at or above ``NUM_VC`` is ignored, like such an FCT.
* The shared slot count is worked out from the counts after every change in the cycle, so a return and a release of the same VC in one cycle free exactly the slots they give up.

A VC that stops at its cap gets its RETURN at the first window end at which H is above its bound and its frames have left the pool.
That is the first window end after its last accept if the window of that accept held at most cap - 2 of its frames, and the second otherwise, when the allowance is 0.
At full rate, frames 68.5 cycles apart with the last one leaving ``m_axis`` about 130 cycles after its accept, the RETURN goes out 238 to 750 cycles after the last accept at ``NUM_VC`` = 8, 169 to 681 at 4 and 131 to 613 at 2.
The RETURN_ACK frees the shared slots about 100 cycles later, 460 to 970 cycles after the last frame left the far node at ``NUM_VC`` = 8.
A VC whose use falls, from bulk data to housekeeping frames say, gets it at the first window end that leaves it above its bound.
Since the sender gives back all but one credit, a return takes the VC down to one credit, and the grants then bring it back up to its bound.
A busy sender keeps its credit, because words of the VC wait in its transmit ring, and the return then costs only its two words on each link.

Two cases cost link words without freeing slots, and Budgets, Receive credit loop, counts the first.
A trickling VC with P above 512 can see two window ends between two of its frames, so its allowance falls to 0 and its second slot is asked back.
That frame then costs a RETURN, a RETURN_ACK and one more FCT, three link words in each direction when the traffic is alike both ways.
A VC whose frame comes in slowly on ``s_axis`` keeps a word in the sender's ring, so the sender refuses each RETURN and answers with an unchanged count.
The RETURN then repeats at every window end while the frame stays open and the VC is above its bound, two link words per VC in every 512 cycles on each link, up to 2.25 words in 72 cycles at ``NUM_VC`` = 8.
The throughput conditions of the interface offer every frame's words back to back, so this second case lies outside them, and it is not fixed because the receiver cannot tell a refused RETURN from a repeated answer.

In ``vc_rx`` a RETURN_ACK is judged in the cycle after ``dlink`` takes it, its counts move one cycle later, and the shared slots it frees join the shared count in the cycle after that.
A return never leaves a VC with nothing committed, because the sender keeps one credit and the receiver's outstanding credit is never below the sender's.
Only a RETURN_ACK that raises CREDIT_OVERFLOW can, and it then frees one slot less, because the VC is granted its own slot again at once and that slot is not a shared one.
The allowance is read from its registers, so a grant or a RETURN decided in the cycle of an accept or of a window end still sees the allowance from before it.

Each VC keeps one credit, so its own slot is never returned and a VC that starts again can send at once.
The counts only move forward, so a RETURN_ACK lost on one link, carried by both, or delivered twice can never free more slots than the sender gave up.
A lost RETURN is covered by its repeat at the next window end, and a lost RETURN_ACK by its refresh, even when the VC has started again.
A frame that the sender hands over in the same cycle as a RETURN is counted in S before the return is worked out, so a credit is never both used and returned.
The receiver's outstanding credit is never below the sender's credit, because frames in flight are counted in S before they reach A and FCTs in flight in G at the receiver first, so the difference it takes is never more than it has outstanding.

A restart, or a core reset of either node, returns R and R' to 0 together with the other credit counts (G and S to 0 at the sender, G to 1 and one credit outstanding per VC at the receiver), and drops waiting RETURN and RETURN_ACK words.
Returns sent before it are kept out by the ``heard`` gate of Node restart, as FCTs are.
A restart clears the use registers and the RETURN waits of every VC (Receive), so a VC that was busy before it climbs again from its own slot.

The grants by use change only the receiver's grants and RETURNs.
The link words and the sender's rules are those of the earlier rule, under which a shared slot went to any VC with an accept in the last 1024 cycles and the RETURN waited for 1024 cycles without one, so a far node that still grants that way works with this node in both directions.
Under that rule a VC that sent a short frame every few hundred cycles kept up to its cap, and at ``NUM_VC`` = 4 two such VCs left a busy third one 1 or 2 credits.
Now such a VC holds at most two slots and yields a freed shared slot to a busy VC, and Budgets, Receive credit loop, gives the mixes of busy and trickling VCs that the pool and the link carry.

The credit models in ``model/`` (``make model``) check these rules with lost, repeated and reordered words on two links and a restart during a return.
Their sizes and limits are given in Protocol models, Credit model and Credit model of the demand rule.

Memories
--------

All eight memories are IHP two-port SRAMs on ``core_clk``.
Port A writes and port B reads.
Read data is registered in the wrapper at the macro pins with no logic in between, so data read in cycle t is in the wrapper register in cycle t+2.
The wrappers tie the BIST inputs off, tie A_DLY and B_DLY to 1, keep every enable low without an access, and assert that no read and write of one address are issued in one cycle.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_retry0``, ``u_retry1``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
     - retry buffer of each link, 16 slots of 64 words
   * - ``u_rxfb0``, ``u_rxfb1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - receive frame buffer of each link, a ring of 512 words
   * - ``u_txvc0``, ``u_txvc1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - transmit VC rings
   * - ``u_rxvc0``, ``u_rxvc1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - receive pool, 8 slots each

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - signal
     - scheme
     - receiver
   * - elastic buffer write pointer, 4 bits Gray
     - synchronizer
     - lane read side, two flip-flops
   * - elastic buffer entries
     - qualified
     - read only at a synchronized pointer
   * - code error count, 2 bits Gray
     - synchronizer
     - lane core side, event per step, first sample after ``lane_clear`` taken as history
   * - rx status ``{offset, aligned}``
     - request and acknowledge handshake
     - lane core side keeps its last transferred value
   * - ``rx_lockN``
     - reset of a two-flop hold in ``core_clk``, then a synchronizer
     - lane core side, which sees every low pulse (Resets); also a lane reset source
   * - core and management
     - timed, synchronous
     - commands as toggles, events as two-bit counts, configuration and status read over the timed path

Commands from ``cfg_clk`` change a toggle, and the core side turns each change into one ``core_clk`` pulse.
Events cross the other way as a two-bit count per event, which the management side samples every ``cfg_clk`` cycle and adds to its flags and counters (at most two events a cycle).
A configuration write holds its strobe for one ``cfg_clk`` cycle and writes the same value on both ``core_clk`` edges inside it.

Unit interfaces
---------------

All units use ``clk`` for ``core_clk`` and ``rst_n`` for the synchronized core reset (active low, reaching the flip-flops as the interface's asynchronous reset input).
Single-cycle pulses are marked (p).
Names ending in ``_o`` are not used; direction is in the table.

``lane_rx``
~~~~~~~~~~~

.. code-block:: systemverilog

   module lane_rx (
     input  logic        rx_clk, input logic [15:0] rx_data, input logic [1:0] rx_k, input logic rx_lock,
     input  logic        clk, input logic rst_n,
     input  logic        rst_port_n,      // core_rst_n port, for the test_mode bypass
     input  logic        test_mode,
     input  logic        scan_en,
     input  logic        lane_reset,      // LANE_RESET, core domain level
     output logic        lane_clear,      // core, registered
     output logic        lock_sync,       // rx_lock synchronized
     input  logic        comp_drop, input logic comp_repeat,  // levels from multilane
     output logic        comp_done,       // (p) the ordered SKIP was dropped or repeated
     output logic        skip_seen,       // (p) a SKIP entry was consumed
     output logic [15:0] word_data, output logic [1:0] word_k,
     output logic        word_valid,      // a word is presented this cycle (running)
     output logic [3:0]  fill, output logic running,
     output logic        overflow_event,  // (p) fill reached 6 or fell to 0 while running
     output logic        code_error_event,// (p)
     output logic [1:0]  rx_status        // {offset, aligned}, last transferred value
   );

``word_data``, ``word_k`` and ``word_valid`` come from the buffer's read mux, and ``multilane`` registers them.

``lane_ctrl``
~~~~~~~~~~~~~

.. code-block:: systemverilog

   module lane_ctrl (
     input  logic        clk, input logic rst_n, input logic scan_en,
     input  logic        lane_clear, input logic auto_start, input logic lane_start,
     input  logic        link_enable, input logic link_reset,        // link_reset (p)
     input  logic [15:0] rx_word_data, input logic [1:0] rx_word_k, input logic rx_word_valid, input logic rx_running,
     input  logic [15:0] tx_word_data, input logic [1:0] tx_word_k,  // from multilane
     output logic [1:0]  state, output logic active,
     output logic        lane_down_event, output logic init_timeout_event,   // (p)
     output logic        tx_clk, output logic [15:0] tx_data, output logic [1:0] tx_k
   );

``multilane``
~~~~~~~~~~~~~

.. code-block:: systemverilog

   module multilane (
     input  logic             clk, input logic rst_n, input logic scan_en,
     input  logic [1:0]       lane_active,
     input  logic [1:0][15:0] lane_word_data, input logic [1:0][1:0] lane_word_k, input logic [1:0] lane_word_valid,
     input  logic [1:0][3:0]  lane_fill,
     output logic [1:0]       comp_drop, output logic [1:0] comp_repeat,
     input  logic [1:0]       comp_done, input logic [1:0] skip_seen,
     output logic [31:0]      rx_data, output logic [3:0] rx_k, output logic rx_valid,  // aligned word register
     output logic             rx_vouch, output logic rx_spoil,                          // (p) stream marks (Transmit)
     output logic             link_up, output logic deskewed,
     output logic             deskew_error_event,                                       // (p)
     input  logic [31:0]      tx_data, input logic [3:0] tx_k, input logic tx_valid,
     output logic             tx_ready,
     output logic [1:0][15:0] tx_lane_data, output logic [1:0][1:0] tx_lane_k
   );

``tx_ready`` is high when the word offered in this cycle is taken.

``dlink``
~~~~~~~~~

.. code-block:: systemverilog

   module dlink #(parameter int NUM_VC = 4) (
     input  logic clk, input logic rst_n, input logic scan_en,
     input  logic [31:0] rx_data, input logic [3:0] rx_k, input logic rx_valid, input logic link_up,
     output logic [31:0] tx_data, output logic [3:0] tx_k, output logic tx_valid, input logic tx_ready,
     // receive frame buffer, port A
     output logic rxfb_we, output logic [8:0] rxfb_waddr, output logic [31:0] rxfb_wdata,
     input  logic rxfb_free, input logic [8:0] rxfb_free_addr,       // (p) a copy of this link ended; address after the frame
     // offer to the merge and its decision one cycle later
     output logic offer_valid, output logic [7:0] offer_seq, output logic [8:0] offer_start,
     output logic [6:0] offer_len, output logic [2:0] offer_vc, output logic offer_last,
     input  logic merge_accept, input logic merge_duplicate, input logic merge_gap,   // (p)
     input  logic [7:0] expected_seq, input logic ack_request,                          // (p)
     // received control words
     output logic ack_valid, output logic [7:0] ack_seq,                               // (p)
     output logic fct_valid, output logic [2:0] fct_vc, output logic [7:0] fct_count,  // (p)
     output logic word_taken,                         // (p) any word taken through the heard gate
     // credit grants to send
     input  logic [NUM_VC-1:0][7:0] grant_count, input logic [NUM_VC-1:0] grant_update,
     // credit return: received words, whose VC and count are in fct_vc and fct_count, and words to send
     output logic return_valid, output logic return_ack_valid,                          // (p)
     input  logic [NUM_VC-1:0] return_request, input logic [NUM_VC-1:0] return_ack_request,  // (p)
     input  logic [NUM_VC-1:0][7:0] return_count,
     input  logic [NUM_VC-1:0] return_given,          // VCs whose RETURN_ACK the refresh repeats
     // retry buffer, port B, and the frame table
     output logic retry_re, output logic [9:0] retry_raddr, input logic [31:0] retry_rdata,
     input  logic [7:0] wr_seq, input logic [7:0] rel_seq,
     input  logic [15:0][6:0] frame_len, input logic [15:0][2:0] frame_vc, input logic [15:0] frame_last,
     output logic [7:0] rd_seq, output logic reading,               // reading: a retry slot read may be in flight
     input  logic [15:0] retry_timeout,
     output logic crc_error_event, output logic seq_gap_event, output logic nack_rx_event,
     output logic retry_timeout_event, output logic rx_overflow_event, output logic link_down_event,
     output logic nack_tx_event, output logic replay_event, output logic frame_tx_event, output logic code_error_event,
     // node restart (Node restart): flags and epochs from redundancy, received restart words to it
     input  logic restart, input logic restarting, input logic answering, input logic holding,  // restart (p)
     input  logic quiet_running,                      // 16-cycle reports while this or answering is set
     input  logic fct_window,                         // FCT of every VC every 128 cycles
     input  logic heard, input logic restart_hold,    // frame and control words are taken while heard and not held
     input  logic [6:0] epoch, input logic [6:0] far_epoch,
     input  logic answer_send, input logic [6:0] answer_echo,                           // answer_send (p)
     output logic restart_valid, output logic restart_ack_valid,                        // (p)
     output logic restart_ack_answer,                 // P[7] of the RESTART_ACK
     output logic [6:0] restart_epoch,                // sender's epoch of either word
     output logic [6:0] restart_echo                  // echo of the RESTART_ACK
   );

``redundancy``
~~~~~~~~~~~~~~

.. code-block:: systemverilog

   module redundancy #(parameter int NUM_VC = 4) (
     input  logic clk, input logic rst_n, input logic scan_en,
     // frame hand-over from vc_tx; words follow one per cycle after the hand-over, without a stall
     input  logic txf_valid, input logic [2:0] txf_vc, input logic [6:0] txf_len, input logic txf_last,
     output logic txf_ready,                       // (p) frame taken; its first word comes two cycles later
     input  logic txw_valid, input logic [31:0] txw_data,
     // retry buffers, port A of both
     output logic retry_we, output logic [9:0] retry_waddr, output logic [31:0] retry_wdata,
     output logic [7:0] wr_seq, output logic [7:0] rel_seq,
     output logic [15:0][6:0] frame_len, output logic [15:0][2:0] frame_vc, output logic [15:0] frame_last,
     input  logic [1:0][7:0] rd_seq, input logic [1:0] reading,
     input  logic [1:0] ack_valid, input logic [1:0][7:0] ack_seq,
     // merge
     input  logic [1:0] offer_valid, input logic [1:0][7:0] offer_seq, input logic [1:0][8:0] offer_start,
     input  logic [1:0][6:0] offer_len, input logic [1:0][2:0] offer_vc, input logic [1:0] offer_last,
     input  logic [NUM_VC-1:0] slot_available,     // vc_rx can take a frame of this VC
     output logic [1:0] merge_accept, output logic [1:0] merge_duplicate, output logic [1:0] merge_gap,
     output logic [7:0] expected_seq, output logic ack_request,
     output logic acc_valid, output logic acc_link, output logic [8:0] acc_start,
     output logic [6:0] acc_len, output logic [2:0] acc_vc, output logic acc_last,
     output logic [1:0] frame_rx_event, output logic [1:0] duplicate_event,
     // node restart: the node's flags, and the one-cycle restart pulse to both dlinks, vc_tx and vc_rx
     input  logic [1:0] link_up, input logic [1:0] fct_valid, input logic [1:0] word_taken,
     input  logic [6:0] epoch,                     // from the epoch register of the top level
     input  logic [1:0] restart_valid, input logic [1:0] restart_ack_valid, input logic [1:0] restart_ack_answer,
     input  logic [1:0][6:0] restart_epoch, input logic [1:0][6:0] restart_echo,
     input  logic pool_copying,                    // vc_rx is copying a frame into the pool
     output logic restart, output logic restarting, output logic answering, output logic holding,  // restart (p)
     output logic quiet_running, output logic fct_window,
     output logic restart_hold,                    // from the RESTART that causes a restart up to the pulse
     output logic [1:0] heard, output logic [6:0] far_epoch,
     output logic [1:0] answer_send, output logic [1:0][6:0] answer_echo                 // answer_send (p)
   );

``vc_tx``
~~~~~~~~~

.. code-block:: systemverilog

   module vc_tx #(parameter int NUM_VC = 4) (
     input  logic clk, input logic rst_n, input logic scan_en,
     input  logic [31:0] s_axis_tdata, input logic s_axis_tvalid, input logic s_axis_tlast,
     input  logic [2:0] s_axis_tdest, output logic s_axis_tready,
     output logic [1:0] txvc_we, output logic [1:0][8:0] txvc_waddr, output logic [1:0][31:0] txvc_wdata,
     output logic [1:0] txvc_re, output logic [1:0][8:0] txvc_raddr, input logic [1:0][31:0] txvc_rdata,
     output logic txf_valid, output logic [2:0] txf_vc, output logic [6:0] txf_len, output logic txf_last,
     input  logic txf_ready,
     output logic txw_valid, output logic [31:0] txw_data,
     input  logic [1:0] fct_valid, input logic [1:0][2:0] fct_vc, input logic [1:0][7:0] fct_count,
     input  logic [1:0] link_up,                     // link_up and heard of each link
     input  logic [1:0] link_disturbed,              // (p) code error on either lane of link L
     input  logic [1:0] link_vouch, input logic [1:0] link_spoil,   // (p) multilane's stream marks
     output logic [1:0] link_steady, output logic [1:0] link_vouched,   // to vc_rx; link_vouched (p) delayed vouch
     input  logic [1:0] return_valid,                // (p) RETURN taken on link L, its VC in fct_vc[L]
     output logic [NUM_VC-1:0] return_ack_request,   // (p) to both dlinks, one cycle after each RETURN
     output logic [NUM_VC-1:0][7:0] return_count,    // R, read by dlink when RETURN_ACK goes out
     output logic [NUM_VC-1:0] return_given,         // credit given back since the reset or restart
     output logic [NUM_VC-1:0][7:0] tx_credit,       // (G - S - R) mod 256
     output logic tdest_invalid_event,
     input  logic restart                          // (p) G, S and R of every VC to 0; a frame on offer is withdrawn
   );

``vc_rx``
~~~~~~~~~

.. code-block:: systemverilog

   module vc_rx #(parameter int NUM_VC = 4) (
     input  logic clk, input logic rst_n, input logic scan_en,
     input  logic acc_valid, input logic acc_link, input logic [8:0] acc_start,
     input  logic [6:0] acc_len, input logic [2:0] acc_vc, input logic acc_last,
     output logic [1:0] rxfb_re, output logic [1:0][8:0] rxfb_raddr, input logic [1:0][31:0] rxfb_rdata,
     output logic [1:0] rxfb_free, output logic [1:0][8:0] rxfb_free_addr,   // (p) copy ended, per link, address after the frame
     output logic [1:0] rxvc_we, output logic [1:0][8:0] rxvc_waddr, output logic [1:0][31:0] rxvc_wdata,
     output logic [1:0] rxvc_re, output logic [1:0][8:0] rxvc_raddr, input logic [1:0][31:0] rxvc_rdata,
     output logic [31:0] m_axis_tdata, output logic m_axis_tvalid, output logic m_axis_tlast,
     output logic [2:0] m_axis_tdest, input logic m_axis_tready,
     output logic [NUM_VC-1:0] slot_available,
     output logic [NUM_VC-1:0][7:0] grant_count, output logic [NUM_VC-1:0] grant_update,
     output logic [NUM_VC-1:0][7:0] grant_outstanding,
     input  logic [1:0] return_ack_valid,           // (p) RETURN_ACK taken on link L
     input  logic [1:0][2:0] return_ack_vc, input logic [1:0][7:0] return_ack_count,   // dlink's fct_vc, fct_count
     input  logic [1:0] link_steady, input logic [1:0] link_vouched,   // from vc_tx
     output logic [NUM_VC-1:0] return_request,      // (p) RETURN due, to both dlinks
     output logic [4:0] free_slots,
     output logic [1:0] credit_overflow_event,      // (p) on the link of the frame or the RETURN_ACK
     input  logic restart,                         // (p) G = 1, R' = 0 and one outstanding grant per VC; pool slots in use stay
     output logic pool_copying
   );

``acc_valid`` comes from the merge's decision register.
Both receive frame buffers are read through ``vc_rx``'s copy, and only one copy runs at a time.
``acc_start`` and ``offer_start`` are the 9-bit start address of the frame in its link's receive frame buffer, in place of the 3-bit slot of releases 1.0 and 1.1.
``slot_available`` of a VC needs credit outstanding or at least three spare shared slots, and room in the accept queue by the rule of Merge.

``mib``
~~~~~~~

.. code-block:: systemverilog

   module mib #(parameter int NUM_VC = 4) (
     input  logic cfg_clk, input logic cfg_rst_n,      // cfg_rst_n synchronized on both edges
     input  logic clk, input logic rst_n, input logic scan_en,
     // AXI4-Lite
     input  logic [11:0] s_axil_awaddr, input logic s_axil_awvalid, output logic s_axil_awready,
     input  logic [31:0] s_axil_wdata, input logic [3:0] s_axil_wstrb, input logic s_axil_wvalid,
     output logic s_axil_wready, output logic [1:0] s_axil_bresp, output logic s_axil_bvalid,
     input  logic s_axil_bready,
     input  logic [11:0] s_axil_araddr, input logic s_axil_arvalid, output logic s_axil_arready,
     output logic [31:0] s_axil_rdata, output logic [1:0] s_axil_rresp, output logic s_axil_rvalid,
     input  logic s_axil_rready,
     output logic irq,
     // configuration, core domain
     output logic [3:0] lane_reset, output logic [3:0] auto_start, output logic [3:0] lane_start,
     output logic [1:0] link_enable, output logic [1:0] link_reset,   // link_reset (p)
     output logic [15:0] retry_timeout,
     // status, core domain
     input  logic [3:0][1:0] lane_state, input logic [3:0] lane_lock, input logic [3:0] lane_running,
     input  logic [3:0][3:0] lane_fill, input logic [3:0][1:0] lane_rx_status,
     input  logic [1:0] link_up, input logic [1:0] link_deskewed, input logic [1:0][7:0] link_rd_seq,
     input  logic [7:0] expected_seq, input logic [7:0] wr_seq, input logic [7:0] rel_seq,
     input  logic [4:0] free_slots, input logic restarting,
     input  logic [NUM_VC-1:0][7:0] tx_credit, input logic [NUM_VC-1:0][7:0] grant_outstanding,
     // events, core domain pulses
     input  logic [3:0] ev_code_error, input logic [3:0] ev_eb_overflow, input logic [3:0] ev_lane_down,
     input  logic [3:0] ev_init_timeout,
     input  logic [1:0] ev_crc_error, input logic [1:0] ev_seq_gap, input logic [1:0] ev_nack_rx,
     input  logic [1:0] ev_deskew_error, input logic [1:0] ev_link_down, input logic [1:0] ev_retry_timeout,
     input  logic [1:0] ev_rx_overflow, input logic [1:0] ev_credit_overflow,
     input  logic [1:0] ev_nack_tx, input logic [1:0] ev_replay, input logic [1:0] ev_frame_tx,
     input  logic [1:0] ev_frame_rx, input logic [1:0] ev_duplicate,
     input  logic ev_tdest_invalid
   );

A lane's CODE_ERROR event is its ``lane_rx`` event, ORed on the lower lane of each link with ``dlink``'s code error event, which is raised only for a link control word whose check byte fails.
A K flag or an unknown K character in a lane word is counted by ``lane_rx`` alone, so one bad lane word counts once. An IDLE or other lane control word on the upper lane beside a word of the lower lane is no code error and is not counted, and the two events of one lane never come from the same link word.
CREDIT_OVERFLOW of link L is ``vc_rx``'s event for a frame accepted from link L, or for a RETURN_ACK from link L that returns more credit than the VC has outstanding.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - ports and function
   * - ``sram_2p_1024x32``, ``sram_2p_512x32``
     - ``clk``, ``scan_en``, ``we``, ``waddr``, ``wdata``, ``re``, ``raddr``, ``rdata``; the kit macro with the read data register, clocked through a gate only in the cycle after a read
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``; sg13g2_slgcp_1
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``; two flip-flops, parameter WIDTH for independent bits
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``; parameter ASYNC_ASSERT: 1 asserts at once, 0 asserts after two edges; bypassed in ``test_mode``

Budgets
-------

Lane to aligned word
~~~~~~~~~~~~~~~~~~~~

The budget is written for the worst case: the ``rx_clkN`` at either end of its range, the synchronizer taking three cycles and the fill at the top of its band.

.. list-table::
   :header-rows: 1

   * - stage
     - worst case, cycles
   * - input register (``rx_clkN``)
     - 1
   * - comma alignment with the buffer write (``rx_clkN``)
     - 1
   * - write pointer through the two-flop synchronizer
     - 3
   * - wait behind the words ahead, fill 1 to 3
     - 3
   * - buffer read into the deskew register, lanes in step
     - 1
   * - aligned word register
     - 1
   * - total
     - 10

The limit is 12.
The wait is the only stage that varies, so ``lane_rx`` asserts on every word it presents that the fill is at most 5, which is the limit itself (1 + 1 + 3 + 5 + 2 = 12).
A fill of 6 stops the read side and raises EB_OVERFLOW, so a lane clock far outside its range (1% fast, say) is reported and never breaks the bound.
The band of 1 to 3 is what compensation keeps, and the testbench checks that EB_OVERFLOW never sets in normal running.

Link word budget
~~~~~~~~~~~~~~~~

A full frame is 66 link words (SOF, 64 data words, EOF).
With traffic both ways each frame also brings two ACKs and one FCT in the same direction, for 69 words.
The node sends an ACK on both links at the accept of a frame's first copy and again at the copy that arrives later as a duplicate. An ACK leaves at the next word, so the two merge only while the first still waits, and the testbench's workload harness, whose links differ by about 2 words, already carries both.
ALIGN and SKIP take 2 of every 256 cycles, so 72 cycles carry ``72 * 254 / 256 = 71.44`` link words.
That gives ``64 * 71.44 / 69 = 66.3`` data words in 72 cycles, 3.5% above the 64 required.
A far node 100 ppm slow delivers 0.9999 of that, 66.3 words, and a fast one cannot deliver more than the receive path takes, because the read side drops a SKIP whenever the fill rises.
Where they merge, a link carries up to 67.2, as ``+test=single_vc`` of ``make vc-bench`` measured at ``NUM_VC`` = 2 in run 18 with 32 words of harness on every lane.

Receive credit loop
~~~~~~~~~~~~~~~~~~~

The harness delay, one way, is at most 32 cycles (serializers and cable).
A credit goes round as follows: the far node sends a frame (68 cycles), the harness (32), the lane and link receive path (15), the merge and the copy into the pool (67), ``m_axis`` (64), the FCT waiting and leaving (5), the harness (32) and the far node's receive path (15).
That is 298 cycles, or 4.4 frames of 68 words.
Two nodes of this design joined with 32 cycles of harness each way measured more: with 2 credits a VC carried 23 to 27 words in 72 cycles, a loop of about 370 cycles, or 5.4 frames, so one VC needs 6 credits to keep full rate.
The pool has 16 slots, of which ``NUM_VC`` are held one per VC, leaving 8 shared at NUM_VC = 8; a single busy VC can hold up to its cap of 8, 7 or 6 (Credit return), which covers the loop at every NUM_VC.
The credit return frees the shared slots of a VC that stops 460 to 970 cycles after its last frame at ``NUM_VC`` = 8 (Credit return).

Shared slots follow each VC's use (Receive).
A busy VC limited by its credit has each credit accepted once per loop.
A window of 512 cycles is 1.38 loops, so it holds at least c frames of a VC on c credits, and the VC's allowance reaches c, which earns it one more slot.
Within a window every accept past the first K lets the VC climb by one slot.
After a window end U starts again from 0, and the VC climbs again only once its count in the new window passes K, so a window end can hold the climb for up to one loop.
We worked the climb through cycle by cycle with the loop figures above (151 cycles from a frame leaving the far node to its accept, 128 more to the slot's release, 88 from a grant to the FCT at the far node, and 68 cycles a frame on the link), for every phase of the window ends.
A VC that starts from its own slot then sends back to back from 848 to 1,344 cycles after its first frame, 848 when no window end falls in the climb.
These figures are estimates until the bench cases of the demand rule measure them.
At full rate the link carries 66.3 to 67.2 words in 72 cycles, 7.36 to 7.47 full frames in a window, so the allowance stays at 7 and the VC keeps its cap of 8, 7 or 6.
The window leaves room for a loop of up to 512 cycles before a VC limited by credit shows less use than it has credits.

A trickling VC sends a frame of 1 to 16 words every P cycles, P from 200 to 1,000, counted where the far node's processor offers the frame's first word on ``s_axis``.
Its accepts then spread by the waits on the way, at most 68 cycles on ``s_axis`` behind a busy VC's full ring, one full frame (68 cycles) of every busy VC ahead on the link and 18 cycles for a frame of every other trickling VC.
A window holds at most ``ceil((512 + s) / P)`` of its frames for a spread s.
In every mix of the table below, s is at most 272 cycles for the VCs that send from P = 200 (three busy VCs and one trickling VC at ``NUM_VC`` = 4), so a window holds at most 4 of their frames, 16 cycles short of a fifth.
For the VCs that send from P = 430, s is at most 544 cycles and a window holds at most 3.
Each trickling VC therefore has a use of at most 4 quarters, an allowance of at most 1, and holds at most 2 slots, its own and one shared.
Retries and a trickling VC's own wait for credit are not counted in s.
The loop of a frame of n words is about ``370 - 3 * (64 - n)`` cycles, because the frame's own time on the link, in the copy and on ``m_axis`` shrinks with it, which gives 226 cycles for 16 words.
Behind a busy VC's full frames it can wait up to 68, 67 and 64 cycles more at those three stages, 425 cycles in all.
Two slots therefore carry a frame every 113 cycles without waits and every 213 cycles when every stage waits, so a trickling VC at P = 200 falls behind only while its frames meet a busy VC's frame at all three stages.
Its own slot alone carries a frame every 425 cycles at worst, so a trickling VC that holds no shared slot keeps its rate from P = 430.

The shared grants favour the highest allowance (Receive), so the busy VCs climb to their bounds first and the trickling VCs share what is left, one slot each at most.
The link carries at most 8 full frames in a window, shared round robin by the nb busy VCs once each of them sends back to back, so a busy VC's allowance is then at most ``ceil(8 / nb)`` and it takes at most ``min(cap, ceil(8 / nb) + 1) - 1`` shared slots.
Every VC that is neither busy nor idle for the last two windows counts as trickling, because it can hold a shared slot, and a VC that sent a single frame counts too.
The trickling VCs that find no shared slot left run on their own slot, and since the round robin between equals does not say which, all of them then need P of at least 430.
Together the busy VCs need the 6 credits of one busy VC, and their bounds give them at least that in every mix.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - shared slots
     - busy VCs
     - shared slots the busy VCs take at most
     - trickling VCs from P = 200
     - trickling VCs from P = 430
   * - 2
     - 14
     - 1
     - 7
     - 1
     - 1
   * - 2
     - 14
     - 2
     - 8
     - no other VC
     - no other VC
   * - 4
     - 12
     - 1, 2 or 3
     - 6, 8 or 9
     - every other VC
     - every other VC
   * - 4
     - 12
     - 4
     - 8
     - no other VC
     - no other VC
   * - 8
     - 8
     - 1
     - 5
     - 3
     - every other VC
   * - 8
     - 8
     - 2 or more
     - 8
     - none
     - every other VC

The trickling VCs' frames and the refresh words also take link words, and the throughput is measured as the average over 2,048 cycles, two refresh periods, so that the refresh words count at their mean.
In 2,048 cycles a link carries ``2048 * 254 / 256 = 2032`` words, and 64 data words in 72 cycles make 1,820.4 data words.
A frame of n words takes ``n + 2`` words of its link, and with traffic both ways alike it brings the two ACKs and the FCT of the far node's frame into the same direction, ``n + 5`` in all (Link word budget).
Frames of one size alone carry ``71.44 * n / (n + 5)`` data words in 72 cycles, so 64 need frames of at least 44 words.
The refresh of every 1024 cycles sends on each link the FCT of every VC, the RETURN_ACK of every VC that has returned credit and one RESTART_ACK report, up to ``2 * NUM_VC + 1`` words, so X_r = 10, 18 or 34 words in 2,048 cycles at ``NUM_VC`` = 2, 4 or 8.
With trickling frames taking X_t link words and carrying D_t data words, the busy VCs carry ``64 / 69 * (2032 - X_r - X_t)`` data words, and the direction keeps 1,820.4 while ``0.928 * (X_r + X_t) - D_t <= 64.3``.
A trickling frame of n words costs ``0.928 * (n + 5) - n`` of that margin, 4.57 for one word, and a frame at P above 512 that is also asked back (Credit return) costs ``0.928 * (n + 8) - n``, 7.35 for one word, 1.61 times as much.
Frames of one word are the worst case.
The margin left after the refresh, 55.0, 47.6 and 32.8, then holds 12, 10 and 7 one-word frames in 2,048 cycles at ``NUM_VC`` = 2, 4 and 8, which leaves the direction 64.01, 64.07 and 64.03 words in 72 at the limit.
The frames are counted on the link, where they arrive spread by up to s cycles (the spread of Receive credit loop, ``68 + 68 * nb + 18 * (nt - 1)`` for nb busy and nt trickling VCs), so a VC at P puts at most ``ceil((2048 + s) / P)`` frames into any 2,048 cycles.
Its frames can then be ``P + s`` cycles apart, so they all count 1.61 times once ``P + s`` is above 512, although only some are asked back.
With one busy VC this allows one trickling VC at any P from 200 at ``NUM_VC`` = 2, one from P = 219 or two from P = 734 at ``NUM_VC`` = 4, and one at P from 312 to 376 or from 546 at ``NUM_VC`` = 8.
Three trickling VCs never fit beside a busy VC, nor two at ``NUM_VC`` = 8, so the link, not the pool, sets the mixes, and the table above gives only what the pool would carry.
The link rule was first counted with one ACK per frame, 22, 20 and 16 frames, and the mixed case of the testbench at ``NUM_VC`` = 8 then carried 63.83 words in 72 at 15.56 of 16 (design review DR-51).
With busy VCs alone the refresh words take at most ``2 * NUM_VC + 1`` words of any 576 cycles, which leaves them 64.3 words in 72 on average at ``NUM_VC`` = 8 and exactly 64.0 at the worst phase of the ALIGN and SKIP words, so 64 in 72 also holds over any 576 cycles.

Receive frame buffer and accept queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We count the copy's work in cycles, one per word.
Let W be the copy work outstanding just after an accept: the rest of the copy in progress, the frames waiting in the accept queue and the accepted frame itself.
A frame's copy then ends at most ``W + p`` cycles after its accept, p being the pipeline from the accept to the last write of the copy and the report of its end.
The credit loop above counts 3 cycles for the merge and the copy beyond the frame's words, and we take p = 8 for margin.
The figures below are derived, not measured.

One link's stream.
Frames from one link end at least ``n + 2`` cycles apart, n being the later frame's length (its SOF, n data words and its end word), and ALIGN, SKIP and control words only spread them further.
Between two accepts from one link the copy therefore does ``n + 2`` cycles of work or runs dry, while the new frame brings n.
W after an accept is at most the larger of the new frame's n and the previous W less 2, so on one link's stream W never exceeds the largest frame, 64 cycles.
For example, in the testbench's mix at ``NUM_VC`` = 4 a 64-word frame of VC 3 is accepted at cycle 0 (W = 64), and frames of 1, 2 and 3 words of VCs 0 to 2 are accepted at cycles 3, 7 and 12 (W = 62, 60 and 58).
VC 3's next full frame is accepted at cycle 78, when the copy has been idle since cycle 70, and W is 64 again.
Frames of 1 word back to back bring 1 cycle of work every 3 cycles, so behind a full frame they only bring W down.

Switch of the accepting link.
Both links carry every frame, and the merge takes each one from the link that completes it first.
When both links bring frame k intact, neither link can bring frame k + 1 within ``n + 2`` cycles of the earlier one, so the merged stream keeps the spacing of one link.
It loses that spacing only where the link that brings frame k + 1 first lost frame k, and frame k came late from the other link.
One lost word on the leading link does this: frame k comes from the other link as many cycles late as that link lags, and the leading link's frame k + 1 can follow from one cycle after it.
The lag is the difference of the two links' harness delays and receive paths, up to 32 cycles and a few more, and the switch raises W to at most 64 cycles plus the lag less 2.
While the other link lags further, because it replays after a lost word of its own, frame k can come up to a whole frame late and frame k + 1 then follows within a cycle, so a switch adds at most one frame: W is at most ``64 + 64 - 1 = 127`` cycles.

An example with full frames back to back and link 1 lagging link 0 by 32 cycles: frame k fails on link 0 with its end word at cycle 0.
Link 1 brings frame k with its end word at cycle 32, it is accepted at 33, and its copy into the pool ends by 105.
Link 0's frame k + 1 ends at 66 and is accepted at 67, when 30 cycles of frame k's copy remain, which gives W = 30 + 64 = 94, that is ``64 + 32 - 2``, and its copy ends by 169.
Had link 1 lagged by 64 cycles after a replay of its own, frame k would have been accepted at 65 and frame k + 1 at 67, with W = 126.

A replay after a lost word or a retry timeout sends the frames of the retry buffer back to back, at least ``n + 2`` cycles apart, which is the stream assumed above, so a replay bunches frames only through a switch of the accepting link.
W falls by at least 2 cycles at every accepted frame and by 1 in every cycle in which the copy is idle.
With full frames back to back at full rate, one frame of bunching takes about 32 frames, some 2,100 cycles, to clear, and in the testbench's short-frame mixes at most 16, 8 and 4 rounds at ``NUM_VC`` = 2, 4 and 8.
Each further switch of the same kind before that adds at most one frame more.
The bound is stated for at most two such switches in one busy period of the copy, W of at most ``64 + 2 * 63 = 190`` cycles.
A switch that adds close to a whole frame needs lost words on both links, so two of them need lost words on both links twice within about 2,000 cycles.

Queue depth.
Every entry of the accept queue stands for a committed pool slot, so the queue holds at most 16 entries less the pool slots in use, and a frame within credit always finds one.
It is the credit, not the copy's work, that bounds the count.
Behind a 64-cycle copy, 1-word frames that end every 3 cycles could add 21 entries.
At ``NUM_VC`` = 8 in the testbench's mix the busy VC holds up to its cap of 6 slots and the seven short VCs the other 10, so up to 10 short frames and a full frame can wait behind one copy, 11 entries, where releases 1.0 and 1.1 had 4.

Ring occupancy.
While P of a link is 0 the link keeps only the frame it receives, at most 64 words.
Once P is above 0 it keeps the words from the end of its last copied frame, or from the start of its first pending frame, up to F.
Take the link's next pending frame j.
If j was accepted after the copy of the link's previous frame had ended, P was 0 in between and K is j's own start.
Otherwise the ring holds at most the words that arrive on the link from the end word of the last copied frame to the end of j's copy.
That copy ended at most ``W + p`` cycles after its accept, which came one cycle after its end word, and j's copy ends at most ``W + p`` cycles after that, since j was already queued.
A link writes at most one data word per cycle, so the ring holds at most ``2 * (W + p) + 1`` words.

.. list-table::
   :header-rows: 1

   * - case
     - W, cycles
     - ring, words
   * - one link's stream
     - 64
     - 145
   * - one switch of the accepting link
     - 127
     - 271
   * - two switches in one busy period
     - 190
     - 397

All three lie below 512.
The bound counts every word that arrives on the link, duplicates, gaps and frames sent beyond credit included, so it holds whatever the far node sends.
In the example above link 0 keeps frame k + 1 from cycle 2 until its copy ends at 169, with frames k + 2 and k + 3 behind it, 164 words, and link 1 keeps frame k from cycle -32 until 105, with the duplicates behind it, 134 words.

Outside the bound:

* A far node that sends beyond its credit. The frame is accepted on a spare shared slot while the shared count is at least 3 (Redundancy, Merge), and is otherwise refused as a gap and replayed, and its words stay in the ring only for the time above.
* A restart. The frames in the accept queue count as slots in use and the shared count can stand below 0, so a copy can wait for a pool slot while words keep arriving. While ``m_axis`` stalls, the merge lets at most four frames wait beyond the free pool slots, after one restart or after several (Redundancy, Merge), and further frames that the far node sends on its new credit are refused as gaps, which is outside what credit covers. For example, at ``NUM_VC`` = 8 with ``m_axis_tready`` low and all 16 pool slots in use when the far node resets, each VC has one credit after the restart, and the far node can send eight 64-word frames. The first four, all first on link 0, are accepted and wait for slots, and the other four are refused as gaps. Their words stay behind the waiting frames, so link 0 keeps 512 words, the whole ring, and the replays of the refused frames are dropped with RX_OVERFLOW until ``m_axis`` frees a slot.
* A core reset of this node during a copy. It clears the receive frame buffers' pointers, the accept queue and the counts with every frame in flight (Resets), so nothing is left to bound. A core reset of the far node reaches this node as a restart, which waits for the copy in progress to end.
* More than two switches of the accepting link in one busy period of the copy, a burst of losses on both links beyond the model above. W can then pass 250 cycles and the ring can fill (RX_OVERFLOW), and the frame is replayed.

Retry window
~~~~~~~~~~~~

The retry loop is a frame (68), the harness twice (64), the receive path and the ACK (20): about 150 cycles, or 2.2 frames.
Fifteen outstanding frames allow a harness round trip of about 900 cycles before the retry buffer limits throughput.

Short frames on the transmit side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 leaves the transmit side as it was.
A frame of n words holds a 64-word slot of each retry buffer from its copy until an ACK releases it, and at most 15 frames are outstanding.
With 32 cycles of harness each way its loop is the retry loop above with its own length, about ``n + 86`` cycles, so the retry window carries about ``15 * 72 * n / (n + 86)`` data words in 72 cycles.
At a far node of this design each frame also holds a 64-word slot of the receive pool for its credit loop, about ``370 - 3 * (64 - n) = 178 + 3n`` cycles (Receive credit loop), so 16 slots carry ``1152 * n / (178 + 3n)`` words in 72.
The link's framing allows ``71.44 * n / (n + 2)`` in one direction (Link word budget).
The rate is the lowest of the three.

.. list-table::
   :header-rows: 1

   * - frame, words
     - far node's pool, 16 slots, words in 72
     - retry window, words in 72
     - framing, words in 72
   * - 1
     - 6.36
     - 12.4
     - 23.8
   * - 2
     - 12.52
     - 24.5
     - 35.7
   * - 3
     - 18.48
     - 36.4
     - 42.9
   * - 4
     - 24.25
     - 48.0
     - 47.6
   * - 11
     - 60.06
     - 122.5
     - 60.45
   * - 12
     - 64.60
     - 132.2
     - 61.23

The retry window never sets the rate, because the far node's pool lies below it at every length.
The pool sets it for frames of 1 to 11 words, and the framing takes over from 12 words, and only when the far node gives all 16 slots to these frames.
A single VC at its cap of 6 slots (``NUM_VC`` = 8) gets ``432 * n / (178 + 3n)`` words in 72, which stays below the framing up to 54 words, so for it the framing takes over from 55 words.
These figures are derived, not measured, and a longer loop, as the credit loop turned out to be, moves the crossings to longer frames.
The transmit VC slots (``16 / NUM_VC`` per VC) are held only from ``s_axis`` until the frame is handed to the copy, so they fill only behind the credit or the retry window and then hold ``s_axis`` for their VC, and they set no rate of their own.
The 64 words in 72 of the requirements hold with full frames.
The limit is listed in the design review (DR-61, corrected in DR-63), and it is not changed, because the sender's rules and link words stay those of release 1.1 so that a node of release 2.0 works with a far node of 1.0 or 1.1.

Deskew depth
~~~~~~~~~~~~

The harness gives up to four words of skew between the lanes of a link.
The two synchronizers can differ by one cycle, and the two fills, within their band, by one more.
Six words per lane cover all three.
