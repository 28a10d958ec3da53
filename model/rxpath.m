-- Receive frame buffer rings, merge, accept queue and copy into the pool,
-- one core_clk cycle a rule

const
  LONG: 4;
  RING: 11;
  POOL: 3;
  QUEUE: POOL;
  LOSSES: 2;

type
  Link: 0..1;
  Length: 1..LONG;
  Count: 0..LONG;
  -- distance back from F, in words
  Distance: 0..RING;
  -- sequence number less the frames that have left m_axis; -1 stands for any
  -- frame before E, which can only be a duplicate from then on
  Seq: -1..POOL;
  Slot: 0..POOL-1;
  Slots: 0..POOL;
  Word: 0..LONG+1;

  -- A frame whose words lie in a ring, by the distance from F back to the
  -- word after its last one
  Frame: record
    link: Link;
    after: Distance;
    length: Length;
    seq: Seq;
  end;

  Offer: record
    valid: boolean;
    after: Distance;
    length: Length;
    seq: Seq;
  end;

  Sender: record
    sending: boolean;
    seq: Seq;
    length: Length;
    -- next word: 1 to length data, length + 1 the end word
    word: Word;
    rd: Seq;
    nack: boolean;
  end;

  Receiver: record
    in_frame: boolean;
    words: Count;
    offer: Offer;
    pending: 0..QUEUE+2;
    -- words from the keep register K up to F, RING when F has reached K
    kept: Distance;
  end;

var
  -- far node: frames [0, sent_to) written, lengths of those not yet accepted
  sent_to: Seq;
  length: array [Slot] of Length;
  losses: 0..LOSSES;
  tx: array [Link] of Sender;

  rx: array [Link] of Receiver;
  expected: Seq;

  -- decision register, accept queue, copy and pool
  decided: boolean;
  decision: Frame;
  queue: array [0..QUEUE-1] of Frame;
  queued: 0..QUEUE;
  copying: boolean;
  copy: Frame;
  copy_read: Count;
  copied: Seq;
  reported: boolean;
  report: Frame;
  filled: Slots;

-- Distances on a ring move with its F

procedure advance_frame(var f: Frame; l: Link; n: Distance);
begin
  if f.link = l then
    assert f.after + n <= RING "distance past the ring";
    f.after := f.after + n;
  end;
end;

procedure rewind_frame(var f: Frame; l: Link; n: Count);
begin
  if f.link = l then
    assert f.after >= n "pending frame behind a rewind";
    f.after := f.after - n;
  end;
end;

-- Words of a frame that the copy has yet to read, the word read in this
-- cycle included
function unread_back(f: Frame; read: Count): Distance;
begin
  return f.after + f.length - read;
end;

-- A write at F lands on the word at distance RING.
procedure check_write(l: Link);
begin
  if rx[l].offer.valid then
    assert rx[l].offer.after + rx[l].offer.length < RING "offered frame overwritten";
  end;
  if decided & decision.link = l then
    assert unread_back(decision, 0) < RING "accepted frame overwritten";
  end;
  for i: 0..QUEUE-1 do
    if i < queued then
      if queue[i].link = l then
        assert unread_back(queue[i], 0) < RING "queued frame overwritten";
      end;
    end;
  end;
  if copying & copy.link = l then
    assert unread_back(copy, copy_read) < RING "frame overwritten before its copy read it";
  end;
end;

procedure shift_link(l: Link; n: Distance; forward: boolean);
begin
  if forward then
    if rx[l].offer.valid then
      rx[l].offer.after := rx[l].offer.after + n;
    end;
    if decided then
      advance_frame(decision, l, n);
    end;
    for i: 0..QUEUE-1 do
      if i < queued then
        advance_frame(queue[i], l, n);
      end;
    end;
    if copying then
      advance_frame(copy, l, n);
    end;
    if reported then
      advance_frame(report, l, n);
    end;
    if rx[l].pending > 0 then
      rx[l].kept := rx[l].kept + n;
    end;
  else
    if rx[l].offer.valid then
      rx[l].offer.after := rx[l].offer.after - n;
    end;
    if decided then
      rewind_frame(decision, l, n);
    end;
    for i: 0..QUEUE-1 do
      if i < queued then
        rewind_frame(queue[i], l, n);
      end;
    end;
    if copying then
      rewind_frame(copy, l, n);
    end;
    if reported then
      rewind_frame(report, l, n);
    end;
    if rx[l].pending > 0 then
      assert rx[l].kept >= n "keep point inside the frame being received";
      rx[l].kept := rx[l].kept - n;
    end;
  end;
end;

procedure clear_offer(var o: Offer);
begin
  o.valid := false;
  undefine o.after;
  undefine o.length;
  undefine o.seq;
end;

procedure fail_frame(l: Link);
begin
  shift_link(l, rx[l].words, false);
  rx[l].in_frame := false;
  undefine rx[l].words;
  tx[l].nack := true;
end;

-- Sequence numbers are held from the oldest frame not yet out of the pool,
-- and every frame before E counts as one old frame.
procedure age(var q: Seq);
begin
  if !isundefined(q) then
    if q <= expected then
      if q < expected then
        q := -1;
      end;
    end;
  end;
end;

procedure lower(var q: Seq);
begin
  if !isundefined(q) then
    if q >= 0 then
      q := q - 1;
    end;
  end;
end;

procedure drain_one();
begin
  sent_to := sent_to - 1;
  expected := expected - 1;
  copied := copied - 1;
  for i: 0..POOL-2 do
    if isundefined(length[i + 1]) then
      undefine length[i];
    else
      length[i] := length[i + 1];
    end;
  end;
  undefine length[POOL - 1];
  for l: Link do
    lower(tx[l].seq);
    lower(tx[l].rd);
    lower(rx[l].offer.seq);
  end;
  if decided then
    decision.seq := decision.seq - 1;
  end;
  for i: 0..QUEUE-1 do
    if i < queued then
      queue[i].seq := queue[i].seq - 1;
    end;
  end;
  if copying then
    copy.seq := copy.seq - 1;
  end;
  if reported then
    report.seq := report.seq - 1;
  end;
end;

startstate "reset"
begin
  undefine length;
  undefine tx;
  undefine rx;
  undefine decision;
  undefine queue;
  undefine copy;
  undefine copy_read;
  undefine report;
  sent_to := 0;
  losses := LOSSES;
  for l: Link do
    tx[l].sending := false;
    tx[l].rd := 0;
    tx[l].nack := false;
    rx[l].in_frame := false;
    clear_offer(rx[l].offer);
    rx[l].pending := 0;
  end;
  expected := 0;
  decided := false;
  queued := 0;
  copying := false;
  copied := 0;
  reported := false;
  filled := 0;
end;

-- One cycle: each link may start a frame or stay idle between frames, may
-- take its waiting NACK at that point, and may end a frame with a bad CRC;
-- the far node may write a new frame; m_axis may free a slot.
ruleset go0: boolean; go1: boolean; take0: boolean; take1: boolean;
        bad0: boolean; bad1: boolean; write: 0..2; drain: boolean do
rule "cycle"
  (take0 -> tx[0].nack & go0 & !tx[0].sending)
  & (take1 -> tx[1].nack & go1 & !tx[1].sending)
  & (bad0 -> tx[0].sending & tx[0].word = tx[0].length + 1 & losses > 0)
  & (bad1 -> tx[1].sending & tx[1].word = tx[1].length + 1 & losses > 0)
  & !(bad0 & bad1 & losses < 2)
  & (go0 -> !tx[0].sending & (take0 ? expected : tx[0].rd) < sent_to)
  & (go1 -> !tx[1].sending & (take1 ? expected : tx[1].rd) < sent_to)
  & (write != 0 -> sent_to < POOL)
  & (drain -> filled > 0)
==>
var
  go: array [Link] of boolean;
  take: array [Link] of boolean;
  bad: array [Link] of boolean;
  kind: array [Link] of enum { NO_WORD, SOF, DATA, EOF_GOOD, EOF_BAD };
  word_seq: array [Link] of Seq;
  new_offer: array [Link] of Offer;
  was_pending: array [Link] of 0..QUEUE+2;
  ended: array [Link] of boolean;
  accepted: array [Link] of boolean;
  joined: array [Link] of boolean;
  e: Seq;
  taken: boolean;
  was_copying: boolean;
  was_queued: 0..QUEUE;
  was_decided: boolean;
  had_report: boolean;
  was_filled: Slots;
  old_report: Frame;
  old_decision: Frame;
begin
  go[0] := go0; go[1] := go1;
  take[0] := take0; take[1] := take1;
  bad[0] := bad0; bad[1] := bad1;

  -- Far node sends
  for l: Link do
    kind[l] := NO_WORD;
    undefine word_seq[l];
    if tx[l].sending then
      word_seq[l] := tx[l].seq;
      if tx[l].word <= tx[l].length then
        kind[l] := DATA;
        tx[l].word := tx[l].word + 1;
      else
        if bad[l] then
          kind[l] := EOF_BAD;
          losses := losses - 1;
        else
          kind[l] := EOF_GOOD;
        end;
        tx[l].sending := false;
        undefine tx[l].seq;
        undefine tx[l].length;
        undefine tx[l].word;
      end;
    elsif go[l] then
      -- The far node releases as soon as the merge accepts, so rd never
      -- lies before E at a frame start.
      if take[l] | tx[l].rd < expected then
        tx[l].rd := expected;
      end;
      if take[l] then
        tx[l].nack := false;
      end;
      if tx[l].rd < sent_to then
        kind[l] := SOF;
        tx[l].sending := true;
        tx[l].seq := tx[l].rd;
        word_seq[l] := tx[l].rd;
        tx[l].length := length[tx[l].rd];
        tx[l].word := 1;
        tx[l].rd := tx[l].rd + 1;
      end;
    end;
  end;

  -- Receive: data words into the ring, frame ends to offers
  for l: Link do
    clear_offer(new_offer[l]);
    switch kind[l]
    case SOF:
      if rx[l].in_frame then
        fail_frame(l);
      end;
      rx[l].in_frame := true;
      rx[l].words := 0;
    case DATA:
      if rx[l].in_frame then
        if rx[l].pending > 0 & rx[l].kept = RING then
          error "RX_OVERFLOW for a frame within credit";
        end;
        check_write(l);
        shift_link(l, 1, true);
        rx[l].words := rx[l].words + 1;
      end;
    case EOF_GOOD:
      if rx[l].in_frame then
        new_offer[l].valid := true;
        new_offer[l].after := 0;
        new_offer[l].length := rx[l].words;
        new_offer[l].seq := word_seq[l];
        rx[l].in_frame := false;
        undefine rx[l].words;
      end;
    case EOF_BAD:
      if rx[l].in_frame then
        fail_frame(l);
      end;
    end;
  end;

  -- Copy, one word a cycle, back to back
  was_copying := copying;
  was_queued := queued;
  was_decided := decided;
  had_report := reported;
  was_filled := filled;
  old_report := report;
  reported := false;
  undefine report;
  if was_copying then
    copy_read := copy_read + 1;
  elsif was_queued > 0 then
    assert filled < POOL "no pool slot at the copy start";
    assert queue[0].seq = copied "copy out of sequence order";
    copying := true;
    copy := queue[0];
    copy_read := 1;
    copied := copied + 1;
    for i: 0..QUEUE-1 do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queued - 1];
    queued := queued - 1;
  end;
  if copying then
    if copy_read = copy.length then
      reported := true;
      report := copy;
      copying := false;
      undefine copy;
      undefine copy_read;
      filled := filled + 1;
    end;
  end;

  -- Merge decision, link 0 first, one accept a cycle
  e := expected;
  taken := false;
  for l: Link do
    accepted[l] := false;
    if rx[l].offer.valid then
      if rx[l].offer.seq = e & !taken then
        assert was_queued + (was_decided ? 1 : 0) < QUEUE
          "accept queue full for a frame within credit";
        assert was_filled + (was_copying ? 1 : 0) + was_queued + (was_decided ? 1 : 0) < POOL
          "no pool slot for a frame within credit";
        accepted[l] := true;
        taken := true;
        e := e + 1;
      elsif rx[l].offer.seq = -1 | rx[l].offer.seq < e then
      else
        tx[l].nack := true;
      end;
    end;
  end;

  -- Queue write from the decision register
  undefine old_decision;
  if was_decided then
    old_decision := decision;
    queue[queued] := decision;
    queued := queued + 1;
  end;
  decided := false;
  undefine decision;
  for l: Link do
    if accepted[l] then
      decided := true;
      decision.link := l;
      decision.after := rx[l].offer.after;
      decision.length := rx[l].offer.length;
      decision.seq := rx[l].offer.seq;
    end;
  end;

  -- Pending count and keep register, from the decision register and the end
  -- of a copy reported in the cycle before
  for l: Link do
    ended[l] := had_report & old_report.link = l;
    joined[l] := was_decided & old_decision.link = l;
    was_pending[l] := rx[l].pending;
    if joined[l] & was_pending[l] - (ended[l] ? 1 : 0) = 0 then
      rx[l].kept := old_decision.after + old_decision.length;
    elsif ended[l] & was_pending[l] - 1 + (joined[l] ? 1 : 0) > 0 then
      rx[l].kept := old_report.after;
    end;
    rx[l].pending := was_pending[l] - (ended[l] ? 1 : 0) + (joined[l] ? 1 : 0);
    if rx[l].pending = 0 then
      undefine rx[l].kept;
    end;
  end;
  expected := e;

  -- Offers for the next cycle
  for l: Link do
    rx[l].offer := new_offer[l];
  end;

  -- m_axis and the credit that it returns
  if drain then
    filled := filled - 1;
    drain_one();
  end;

  -- Far node writes a frame within its credit
  if write != 0 then
    length[sent_to] := (write = 1 ? 1 : LONG);
    sent_to := sent_to + 1;
  end;

  for i: Slot do
    if i < expected then
      undefine length[i];
    end;
  end;
  for l: Link do
    age(tx[l].seq);
    age(rx[l].offer.seq);
    if tx[l].rd < expected then
      tx[l].rd := expected;
    end;
  end;
end;
end;

-- Checks

function link_frames(l: Link): 0..QUEUE+3;
var n: 0..QUEUE+3;
begin
  n := 0;
  if decided then
    if decision.link = l then n := n + 1; end;
  end;
  for i: 0..QUEUE-1 do
    if i < queued then
      if queue[i].link = l then n := n + 1; end;
    end;
  end;
  if copying then
    if copy.link = l then n := n + 1; end;
  end;
  if reported then
    if report.link = l then n := n + 1; end;
  end;
  return n;
end;

-- The frame in the decision register joins P one cycle later.
invariant "pending count of each link equals its accepted frames not yet copied"
  forall l: Link do
    rx[l].pending + (decided & decision.link = l ? 1 : 0) = link_frames(l)
  end;

liveness "every frame written leaves m_axis"
  sent_to = 0;
