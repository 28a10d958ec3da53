-- Retry, release and merge of one traffic direction over two links, by message

const
  SEQ_MOD: 6;
  HALF: 3;
  SLOTS: 3;
  WINDOW: 2;

  -- Every sequence value is held with one bit above the sequence number.
  -- The protocol reads only the sequence number, and the checks read the
  -- whole tag to tell a frame from its namesake one wrap earlier.
  TAG_MOD: 2 * SEQ_MOD;

type
  Link: scalarset(2);
  Seq: 0..SEQ_MOD-1;
  Tag: 0..TAG_MOD-1;
  Slot: 0..SLOTS-1;

  -- Frames are two data words long. SOF carries the first word, because
  -- the link issues that read before it sends SOF, and LAST carries the
  -- second word with the end word. A frame cut short is SOF then EOF.
  WordKind: enum { SOF, LAST, EOF, BAD };
  Word: record
    kind: WordKind;
    data: Tag;
    seq: Tag;
  end;

  TxPhase: enum { TX_IDLE, TX_BODY, TX_END };
  TxLink: record
    up: boolean;
    rd: Tag;
    phase: TxPhase;
    frame: Tag;
    replay: Tag;
  end;

  RxLink: record
    in_frame: boolean;
    first: Tag;
    -- waiting ACK and NACK, which stand for the whole reverse channel
    ack: Tag;
    nack: Tag;
  end;

var
  -- sender
  wr: Tag;
  rel: Tag;
  retry: array [Slot] of Tag;
  tx: array [Link] of TxLink;

  -- one word in flight on each link
  channel: array [Link] of Word;

  -- receiver
  expected: Tag;
  rx: array [Link] of RxLink;

  calm: boolean;

-- Sequence arithmetic

function seq(t: Tag): Seq;
begin
  return t % SEQ_MOD;
end;

-- (a - b) mod SEQ_MOD, the distance the protocol sees
function dist(a: Tag; b: Tag): Seq;
begin
  return (seq(a) + SEQ_MOD - seq(b)) % SEQ_MOD;
end;

-- (a - b) mod TAG_MOD, the distance only the checks see
function span(a: Tag; b: Tag): Tag;
begin
  return (a + TAG_MOD - b) % TAG_MOD;
end;

function advance(t: Tag; n: Tag): Tag;
begin
  return (t + n) % TAG_MOD;
end;

function outstanding(): Seq;
begin
  return dist(wr, rel);
end;

-- Channel delay bound
--
-- The harness delay is a fraction of a frame and a link ends a frame within
-- a few cycles, so no sequence number in flight is ever half a sequence
-- space old. An untimed channel or link can hold one for ever, so the copy
-- of a new frame waits until every number in flight is within HALF frames
-- of it.

function recent(t: Tag): boolean;
begin
  return isundefined(t) | span(advance(wr, 1), t) <= HALF;
end;

function in_flight_recent(): boolean;
begin
  for l: Link do
    if !recent(channel[l].seq)
       | !recent(tx[l].frame) | !recent(tx[l].replay)
       | !recent(rx[l].ack) | !recent(rx[l].nack) then
      return false;
    end;
  end;
  return true;
end;

-- Sender link

procedure send(l: Link; k: WordKind; d: Tag; s: Tag);
begin
  assert isundefined(channel[l].kind) "word sent into a busy channel";
  channel[l].kind := k;
  if k = SOF | k = LAST then
    channel[l].data := d;
  end;
  if k = LAST | k = EOF then
    channel[l].seq := s;
  end;
end;

procedure tx_idle(l: Link);
begin
  tx[l].phase := TX_IDLE;
  undefine tx[l].frame;
  undefine tx[l].replay;
end;

procedure replay_from(l: Link; t: Tag);
begin
  if dist(t, rel) >= HALF then
    tx[l].rd := rel;
  elsif dist(t, rel) < dist(tx[l].rd, rel) then
    tx[l].rd := advance(rel, dist(t, rel));
  end;
end;

procedure end_frame(l: Link);
var target: Tag;
begin
  if seq(tx[l].rd) = seq(tx[l].frame) then
    tx[l].rd := advance(tx[l].rd, 1);
  end;
  if !isundefined(tx[l].replay) then
    target := tx[l].replay;
    replay_from(l, target);
  end;
  tx_idle(l);
end;

-- A release that passes a link's rd ends the frame it is sending at once.
procedure release_through(t: Tag);
begin
  rel := advance(rel, dist(t, rel) + 1);
  for l: Link do
    if tx[l].up then
      if dist(tx[l].rd, rel) > outstanding() then
        tx[l].rd := rel;
        if tx[l].phase = TX_BODY then
          tx[l].phase := TX_END;
        end;
      end;
    end;
  end;
end;

-- Receiver and merge

procedure drop_frame(l: Link);
begin
  rx[l].in_frame := false;
  undefine rx[l].first;
end;

procedure ack_both();
begin
  for l: Link do
    rx[l].ack := advance(expected, TAG_MOD - 1);
  end;
end;

procedure offer(l: Link; s: Tag; whole: boolean);
var d: Seq;
begin
  d := dist(s, expected);
  if d = 0 then
    assert whole "short or spliced frame accepted";
    assert rx[l].first = expected "frame accepted twice or out of order";
    expected := advance(expected, 1);
    ack_both();
  elsif d >= HALF then
    ack_both();
  else
    rx[l].nack := expected;
  end;
end;

startstate "reset"
begin
  wr := 0;
  rel := 0;
  undefine retry;
  for l: Link do
    tx[l].up := true;
    tx[l].rd := 0;
    tx_idle(l);
    undefine channel[l];
    drop_frame(l);
    undefine rx[l].ack;
    undefine rx[l].nack;
  end;
  expected := 0;
  calm := false;
end;

-- Copy into both retry buffers

rule "copy frame"
  outstanding() < WINDOW
  & forall l: Link do
      !(tx[l].phase = TX_BODY & seq(tx[l].rd) % SLOTS = seq(wr) % SLOTS)
    end
  & in_flight_recent()
==>
begin
  for l: Link do
    assert !(tx[l].phase = TX_BODY & tx[l].frame % SLOTS = wr % SLOTS)
      "retry slot written while a link reads it";
  end;
  retry[wr % SLOTS] := wr;
  wr := advance(wr, 1);
end;

ruleset l: Link do

  -- Transmit

  rule "send SOF"
    tx[l].up & tx[l].phase = TX_IDLE & seq(tx[l].rd) != seq(wr)
    & isundefined(channel[l].kind)
  ==>
  begin
    send(l, SOF, retry[tx[l].rd % SLOTS], 0);
    tx[l].frame := tx[l].rd;
    tx[l].phase := TX_BODY;
  end;

  rule "send last word"
    tx[l].up & tx[l].phase = TX_BODY & isundefined(channel[l].kind)
  ==>
  begin
    send(l, LAST, retry[tx[l].frame % SLOTS], tx[l].frame);
    end_frame(l);
  end;

  rule "send EOF"
    tx[l].up & tx[l].phase = TX_END & isundefined(channel[l].kind)
  ==>
  begin
    send(l, EOF, 0, tx[l].frame);
    end_frame(l);
  end;

  rule "retry timeout"
    tx[l].up & tx[l].phase = TX_IDLE & outstanding() != 0
    & seq(tx[l].rd) != seq(rel)
  ==>
  begin
    tx[l].rd := rel;
  end;

  -- ACK and NACK at the sender

  rule "receive ACK"
    tx[l].up & !isundefined(rx[l].ack)
  ==>
  var t: Tag;
  begin
    t := rx[l].ack;
    undefine rx[l].ack;
    if dist(t, rel) < outstanding() then
      release_through(t);
    else
      assert dist(t, rel) >= HALF "ACK of a frame never sent";
    end;
  end;

  rule "receive NACK"
    tx[l].up & !isundefined(rx[l].nack)
  ==>
  var t: Tag;
  begin
    t := rx[l].nack;
    undefine rx[l].nack;
    assert dist(t, rel) >= HALF | dist(t, rel) <= outstanding()
      "NACK of a frame never sent";
    if dist(t, rel) >= HALF | dist(t, rel) < dist(tx[l].rd, rel) then
      if tx[l].phase = TX_IDLE then
        replay_from(l, t);
      else
        tx[l].replay := t;
      end;
    end;
  end;

  -- Receive and merge

  rule "receive word"
    !isundefined(channel[l].kind)
  ==>
  var w: Word;
  begin
    w := channel[l];
    undefine channel[l];
    switch w.kind
    case SOF:
      if rx[l].in_frame then
        rx[l].nack := expected;
      end;
      rx[l].in_frame := true;
      rx[l].first := w.data;
    case LAST:
      if rx[l].in_frame then
        offer(l, w.seq, w.data = rx[l].first);
        drop_frame(l);
      end;
    case EOF:
      if rx[l].in_frame then
        offer(l, w.seq, false);
        drop_frame(l);
      end;
    case BAD:
      if rx[l].in_frame then
        rx[l].nack := expected;
        drop_frame(l);
      end;
    end;
  end;

  -- Channel faults

  rule "corrupt word"
    !calm & !isundefined(channel[l].kind) & channel[l].kind != BAD
  ==>
  begin
    undefine channel[l];
    channel[l].kind := BAD;
  end;

  rule "lose ACK"
    !calm & !isundefined(rx[l].ack)
  ==>
  begin
    undefine rx[l].ack;
  end;

  rule "lose NACK"
    !calm & !isundefined(rx[l].nack)
  ==>
  begin
    undefine rx[l].nack;
  end;

  -- A link going down clears its waiting ACK and NACK. The frame it cuts
  -- needs no NACK, because the far node replays from rel on link up.
  rule "link down"
    !calm & tx[l].up
  ==>
  begin
    tx[l].up := false;
    undefine tx[l].rd;
    tx_idle(l);
    undefine channel[l];
    drop_frame(l);
    undefine rx[l].ack;
    undefine rx[l].nack;
  end;

  rule "link up"
    !tx[l].up
  ==>
  begin
    tx[l].up := true;
    tx[l].rd := rel;
  end;

end;

rule "channels stop failing"
  !calm
==>
begin
  calm := true;
end;

-- Checks

invariant "outstanding frames within the window"
  span(wr, rel) <= WINDOW;

invariant "rel <= E <= wr"
  span(expected, rel) <= span(wr, rel);

invariant "rel <= rd <= wr"
  forall l: Link do tx[l].up -> dist(tx[l].rd, rel) <= outstanding() end;

invariant "rd is the frame it names"
  forall l: Link do tx[l].up -> span(tx[l].rd, rel) <= span(wr, rel) end;

invariant "a link reads only unreleased frames"
  forall l: Link do
    tx[l].phase = TX_BODY -> span(tx[l].frame, rel) < span(wr, rel)
  end;

liveness "every copied frame delivered and released"
  rel = wr & expected = wr;
