-- Copy, retry read, merge decision and release, one core_clk cycle a rule

const
  SEQ_MOD: 6;
  HALF: 3;
  SLOTS: 3;
  WINDOW: 2;
  MAX_LEN: 2;
  TAG_MOD: 2 * SEQ_MOD;

type
  Link: 0..1;
  Seq: 0..SEQ_MOD-1;
  Tag: 0..TAG_MOD-1;
  Slot: 0..SLOTS-1;
  WordIndex: 0..MAX_LEN-1;
  Length: 1..MAX_LEN;
  Count: 0..MAX_LEN;

  WordKind: enum { SOF, DATA, EOF, BAD };
  Word: record
    kind: WordKind;
    data: Tag;
    seq: Tag;
  end;

  -- One cycle's choice of the environment
  Fault: enum { NO_FAULT, CORRUPT, TIMEOUT };
  Handover: enum { NO_FRAME, FRAME_1, FRAME_2 };

  TxLink: record
    rd: Tag;
    sending: boolean;
    frame: Tag;
    next: Count;
    cut: boolean;
    -- retry buffer read data, issued one and two cycles ago
    pipe: array [0..1] of Tag;
  end;

  RxLink: record
    in_frame: boolean;
    first: Tag;
    words: Count;
    mixed: boolean;
    offer: boolean;
    offer_seq: Tag;
    -- the frame holds exactly the words of the frame it names
    offer_whole: boolean;
    ack_wait: Tag;
  end;

  Decision: enum { NONE, ACCEPT, DUPLICATE, GAP };

  State: record
    -- sender: copy, frame table, retry buffers, release
    wr: Tag;
    rel: Tag;
    -- rel as the links saw it in the last cycle, for the checks only
    rel_seen: Tag;
    copying: boolean;
    copy_word: WordIndex;
    copy_len: Length;
    frame_len: array [Slot] of Length;
    tx: array [Link] of TxLink;

    -- link words, registered on the way
    channel: array [Link] of Word;

    -- receiver: offers, merge decision register
    rx: array [Link] of RxLink;
    expected: Tag;
    decision: array [Link] of Decision;
    ack_request: boolean;
    expected_out: Tag;
  end;

var
  s: State;
  -- frames handed to vc_rx so far, for the checks only
  delivered: Tag;

-- Sequence arithmetic

function seq(t: Tag): Seq;
begin
  return t % SEQ_MOD;
end;

function dist(a: Tag; b: Tag): Seq;
begin
  return (seq(a) + SEQ_MOD - seq(b)) % SEQ_MOD;
end;

function span(a: Tag; b: Tag): Tag;
begin
  return (a + TAG_MOD - b) % TAG_MOD;
end;

function advance(t: Tag; n: Tag): Tag;
begin
  return (t + n) % TAG_MOD;
end;

-- reading: a read of the retry buffer may still be issued for this frame
function reading(var o: State; l: Link): boolean;
begin
  return o.tx[l].sending & !o.tx[l].cut
         & o.tx[l].next < o.frame_len[o.tx[l].frame % SLOTS];
end;

-- Both retry buffers hold the same words. Each slot holds the last frame
-- copied into it, and the slot being copied holds the new frame's words up
-- to copy_word. The words are worked out here rather than kept as state.
function retry_word(var o: State; slot: Slot; word: WordIndex): Tag;
var last: Tag;
begin
  last := advance(o.wr, TAG_MOD - 1 - dist(advance(o.wr, TAG_MOD - 1), slot) % SLOTS);
  if o.copying & slot = o.wr % SLOTS then
    if word < o.copy_word then
      return o.wr;
    end;
    return advance(o.wr, TAG_MOD - SLOTS);
  end;
  return last;
end;

-- A frame table entry is cleared once its frame is released and no link
-- sends it, so that the table holds no history.
function slot_live(var o: State; slot: Slot): boolean;
begin
  if o.copying & slot = o.wr % SLOTS then
    return true;
  end;
  for k := 0 to WINDOW - 1 do
    if k < span(o.wr, o.rel) & advance(o.rel, k) % SLOTS = slot then
      return true;
    end;
  end;
  return exists l: Link do o.tx[l].sending & o.tx[l].frame % SLOTS = slot end;
end;

-- Channel delay bound, as in the message model
function recent(var o: State; t: Tag): boolean;
begin
  return isundefined(t) | span(advance(o.wr, 1), t) <= HALF;
end;

function in_flight_recent(var o: State): boolean;
begin
  for l: Link do
    if !recent(o, o.channel[l].seq)
       | !recent(o, o.tx[l].frame) | !recent(o, o.rx[l].offer_seq)
       | !recent(o, o.rx[l].ack_wait) then
      return false;
    end;
  end;
  return true;
end;

procedure clear_rx_frame(var r: RxLink);
begin
  r.in_frame := false;
  undefine r.first;
  undefine r.words;
  undefine r.mixed;
end;

procedure clear_offer(var r: RxLink);
begin
  r.offer := false;
  undefine r.offer_seq;
  undefine r.offer_whole;
end;

procedure tx_idle(var t: TxLink);
begin
  t.sending := false;
  undefine t.frame;
  undefine t.next;
  undefine t.cut;
end;

startstate "reset"
begin
  undefine s;
  s.wr := 0;
  s.rel := 0;
  s.rel_seen := 0;
  s.copying := false;
  for l: Link do
    s.tx[l].rd := 0;
    tx_idle(s.tx[l]);
    clear_rx_frame(s.rx[l]);
    clear_offer(s.rx[l]);
    s.decision[l] := NONE;
  end;
  s.expected := 0;
  s.ack_request := false;
  delivered := 0;
end;

ruleset fault: Fault; where: Link; handover: Handover;
        deliver0: boolean; deliver1: boolean do
rule "cycle"
  (fault = NO_FAULT -> where = 0)
  & (fault = CORRUPT -> !isundefined(s.channel[where].kind)
                        & s.channel[where].kind != BAD)
  & (fault = TIMEOUT -> !s.tx[where].sending
                        & s.wr != s.rel & seq(s.tx[where].rd) = seq(s.wr))
  & (deliver0 -> !isundefined(s.rx[0].ack_wait))
  & (deliver1 -> !isundefined(s.rx[1].ack_wait))
  & (handover != NO_FRAME -> !s.copying)
==>
var
  o: State;
  e: Tag;
  d: Seq;
  best: Tag;
  found: boolean;
  jumped: boolean;
  w: Word;
  read_slot: array [Link] of Slot;
  read_word: array [Link] of WordIndex;
  read_issued: array [Link] of boolean;
  deliver: array [Link] of boolean;
begin
  o := s;
  s.rel_seen := o.rel;
  deliver[0] := deliver0;
  deliver[1] := deliver1;

  -- Merge decision, link 0 first
  e := o.expected;
  for l: Link do
    s.decision[l] := NONE;
    if o.rx[l].offer then
      d := dist(o.rx[l].offer_seq, e);
      if d = 0 then
        assert o.rx[l].offer_seq = delivered "frame accepted twice or out of order";
        assert o.rx[l].offer_whole "short or spliced frame accepted";
        s.decision[l] := ACCEPT;
        delivered := advance(delivered, 1);
        e := advance(e, 1);
      elsif d >= HALF then
        s.decision[l] := DUPLICATE;
      else
        s.decision[l] := GAP;
      end;
    end;
  end;
  s.expected := e;
  s.expected_out := e;
  s.ack_request := exists l: Link do
    s.decision[l] = ACCEPT | s.decision[l] = DUPLICATE end;

  -- ACK words wait on both links
  for l: Link do
    if deliver[l] then
      undefine s.rx[l].ack_wait;
    end;
    if o.ack_request then
      s.rx[l].ack_wait := advance(o.expected_out, TAG_MOD - 1);
    end;
  end;

  -- Release on the later of both ACKs
  found := false;
  for l: Link do
    if deliver[l] then
      d := dist(o.rx[l].ack_wait, o.rel);
      if d < dist(o.wr, o.rel) then
        if !found then
          best := o.rx[l].ack_wait;
          found := true;
        elsif d > dist(best, o.rel) then
          best := o.rx[l].ack_wait;
        end;
      else
        assert d >= HALF "ACK of a frame never sent";
      end;
    end;
  end;
  if found then
    s.rel := advance(o.rel, dist(best, o.rel) + 1);
  end;

  -- Retry read and transmit
  for l: Link do
    read_issued[l] := false;
    if isundefined(o.tx[l].pipe[0]) then
      undefine s.tx[l].pipe[1];
    else
      s.tx[l].pipe[1] := o.tx[l].pipe[0];
    end;
    undefine s.tx[l].pipe[0];
    undefine s.channel[l];

    jumped := false;
    if dist(o.tx[l].rd, o.rel) > dist(o.wr, o.rel) then
      s.tx[l].rd := o.rel;
      jumped := true;
      if o.tx[l].sending then
        s.tx[l].cut := true;
      end;
    elsif fault = TIMEOUT & where = l then
      s.tx[l].rd := o.rel;
      jumped := true;
    end;

    if o.tx[l].sending then
      if !isundefined(o.tx[l].pipe[1]) then
        s.channel[l].kind := DATA;
        s.channel[l].data := o.tx[l].pipe[1];
      elsif isundefined(o.tx[l].pipe[0]) & !reading(o, l) then
        s.channel[l].kind := EOF;
        s.channel[l].seq := o.tx[l].frame;
        if seq(s.tx[l].rd) = seq(o.tx[l].frame) then
          s.tx[l].rd := advance(o.tx[l].frame, 1);
        end;
        tx_idle(s.tx[l]);
      end;
      if reading(o, l) & !jumped then
        read_issued[l] := true;
        read_slot[l] := o.tx[l].frame % SLOTS;
        read_word[l] := o.tx[l].next;
        s.tx[l].pipe[0] := retry_word(o, read_slot[l], read_word[l]);
        s.tx[l].next := o.tx[l].next + 1;
      end;
    elsif !jumped & seq(o.tx[l].rd) != seq(o.wr) then
      s.channel[l].kind := SOF;
      s.tx[l].sending := true;
      s.tx[l].frame := o.tx[l].rd;
      s.tx[l].cut := false;
      read_issued[l] := true;
      read_slot[l] := o.tx[l].rd % SLOTS;
      read_word[l] := 0;
      s.tx[l].pipe[0] := retry_word(o, read_slot[l], 0);
      s.tx[l].next := 1;
    end;
  end;

  -- Copy into both retry buffers
  if o.copying then
    for l: Link do
      if read_issued[l] then
        assert !(read_slot[l] = o.wr % SLOTS & read_word[l] = o.copy_word)
          "retry buffer read and written at one address";
      end;
      assert !(reading(o, l) & o.tx[l].frame % SLOTS = o.wr % SLOTS)
        "retry slot written while a link reads it";
    end;
    if o.copy_word + 1 = o.copy_len then
      s.copying := false;
      undefine s.copy_word;
      undefine s.copy_len;
      s.wr := advance(o.wr, 1);
    else
      s.copy_word := o.copy_word + 1;
    end;
  elsif handover != NO_FRAME
        & dist(o.wr, o.rel) < WINDOW
        & in_flight_recent(o)
        & forall l: Link do
            !(reading(o, l) & seq(o.tx[l].rd) % SLOTS = seq(o.wr) % SLOTS)
          end then
    s.copying := true;
    s.copy_word := 0;
    s.copy_len := (handover = FRAME_1 ? 1 : 2);
    s.frame_len[o.wr % SLOTS] := s.copy_len;
  end;

  -- Receive and offer
  for l: Link do
    clear_offer(s.rx[l]);
    if !isundefined(o.channel[l].kind) then
      w := o.channel[l];
      if fault = CORRUPT & where = l then
        undefine w;
        w.kind := BAD;
      end;
      switch w.kind
      case SOF:
        s.rx[l].in_frame := true;
        undefine s.rx[l].first;
        s.rx[l].words := 0;
        s.rx[l].mixed := false;
      case DATA:
        if o.rx[l].in_frame then
          assert o.rx[l].words < MAX_LEN "frame longer than its length";
          if o.rx[l].words = 0 then
            s.rx[l].first := w.data;
          else
            s.rx[l].mixed := o.rx[l].mixed | w.data != o.rx[l].first;
          end;
          s.rx[l].words := o.rx[l].words + 1;
        end;
      case EOF:
        if o.rx[l].in_frame & o.rx[l].words > 0 then
          s.rx[l].offer := true;
          s.rx[l].offer_seq := w.seq;
          if isundefined(o.frame_len[w.seq % SLOTS]) then
            s.rx[l].offer_whole := false;
          else
            s.rx[l].offer_whole := !o.rx[l].mixed & o.rx[l].first = w.seq
              & o.rx[l].words = o.frame_len[w.seq % SLOTS];
          end;
        end;
        clear_rx_frame(s.rx[l]);
      case BAD:
        clear_rx_frame(s.rx[l]);
      end;
    end;
  end;

  for slot: Slot do
    if !slot_live(s, slot) then
      undefine s.frame_len[slot];
    end;
  end;
end;
end;

-- Checks

invariant "outstanding frames within the window"
  span(s.wr, s.rel) <= WINDOW;

invariant "rel <= E <= wr"
  span(s.expected, s.rel) <= span(s.wr, s.rel);

-- rel is a register, so a link jumps in the cycle after a release passes its
-- rd. Each rd is checked against the rel that its link saw.
invariant "rel <= rd <= wr"
  forall l: Link do
    dist(s.tx[l].rd, s.rel_seen) <= dist(s.wr, s.rel_seen)
  end;

invariant "rd is the frame it names"
  forall l: Link do
    span(s.tx[l].rd, s.rel_seen) <= span(s.wr, s.rel_seen)
  end;
