-- Restart exchange after a core reset of one node, by link word

const
  SEQ_MOD: 2;
  HALF: 1;
  TAG_MOD: 2 * SEQ_MOD;
  WINDOW: 1;
  POOL: 1;
  DEPTH: 1;
  COUNT_MOD: 4;
  RESETS: 1;
  LOSSES: 1;

type
  -- node 0 sends the frames and node 1 takes them
  Node: 0..1;
  Link: scalarset(2);
  Seq: 0..SEQ_MOD-1;
  Tag: 0..TAG_MOD-1;
  Count: 0..COUNT_MOD-1;

  -- A frame is one word. FRAME and ACK carry the frame count modulo
  -- TAG_MOD, and the protocol reads only its low bit, the sequence number.
  -- The count is also the credit count, since one VC carries every frame.
  -- FCT carries the grant count of node 1 and nothing from node 0, since no
  -- frames go to node 0. RESTART_ACK carries the restart count.
  Kind: enum { RESTART, RESTART_ACK, FCT, FRAME, ACK };
  Word: record
    kind: Kind;
    value: Tag;
    -- sent before the latest restart or core reset of either node
    old: boolean;
  end;

  Channel: record
    words: array [0..DEPTH-1] of Word;
    used: 0..DEPTH;
  end;

  Flags: record
    restarting: boolean;
    restartable: boolean;
    holding: boolean;
    heard: array [Link] of boolean;
    count: Count;
    recorded: Count;
    -- waiting RESTART_ACK and FCT of each link
    restart_ack: array [Link] of boolean;
    fct: array [Link] of boolean;
  end;

var
  up: array [Link] of boolean;
  channel: array [Node] of array [Link] of Channel;
  node: array [Node] of Flags;

  -- sender, node 0
  wr: Tag;
  rel: Tag;
  rd: array [Link] of Tag;
  grant: Tag;

  -- receiver, node 1
  expected: Tag;
  granted: Tag;
  pool: 0..POOL;

  -- for the checks only
  synced: array [Node] of array [Link] of boolean;
  restarted: array [Node] of boolean;
  sent: array [Node] of boolean;
  resets_left: 0..RESETS;
  losses_left: 0..LOSSES;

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

function outstanding(): Seq;
begin
  return dist(wr, rel);
end;

function far(n: Node): Node;
begin
  return 1 - n;
end;

-- Channels

function room(n: Node; l: Link): boolean;
begin
  return up[l] & channel[n][l].used < DEPTH;
end;

function in_flight(n: Node; l: Link; k: Kind): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < channel[n][l].used then
      if channel[n][l].words[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push(n: Node; l: Link; k: Kind; v: Tag; valued: boolean);
var i: 0..DEPTH-1;
begin
  assert channel[n][l].used < DEPTH "word sent into a full channel";
  i := channel[n][l].used;
  channel[n][l].words[i].kind := k;
  if valued then
    channel[n][l].words[i].value := v;
  end;
  channel[n][l].words[i].old := false;
  channel[n][l].used := channel[n][l].used + 1;
end;

procedure pop(n: Node; l: Link);
begin
  for i: 0..DEPTH-1 do
    if i < DEPTH-1 then
      channel[n][l].words[i] := channel[n][l].words[i + 1];
    end;
  end;
  undefine channel[n][l].words[DEPTH-1];
  channel[n][l].used := channel[n][l].used - 1;
end;

procedure mark_old();
begin
  for n: Node do
    for l: Link do
      for i: 0..DEPTH-1 do
        if i < channel[n][l].used then
          channel[n][l].words[i].old := true;
        end;
      end;
    end;
  end;
end;

procedure clear_link(l: Link);
begin
  for n: Node do
    undefine channel[n][l].words;
    channel[n][l].used := 0;
    node[n].restart_ack[l] := false;
    node[n].fct[l] := false;
  end;
end;

-- Channel delay bound
--
-- The harness delay is a fraction of a frame, so no number in flight is
-- ever half a sequence space old. An untimed channel can hold one for
-- ever, so the copy of a new frame waits until every frame and ACK in
-- flight is within HALF frames of it, and a grant waits until every FCT in
-- flight carries the present count.

function recent(k: Kind; n: Node; limit: Tag): boolean;
begin
  for l: Link do
    for i: 0..DEPTH-1 do
      if i < channel[n][l].used then
        if channel[n][l].words[i].kind = k & !channel[n][l].words[i].old
           & span(advance(wr, 1), channel[n][l].words[i].value) > limit then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function fct_current(): boolean;
begin
  for l: Link do
    for i: 0..DEPTH-1 do
      if i < channel[1][l].used then
        if channel[1][l].words[i].kind = FCT & !channel[1][l].words[i].old
           & channel[1][l].words[i].value != granted then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Reset values

procedure reset_sender();
begin
  wr := 0;
  rel := 0;
  for l: Link do
    if up[l] then
      rd[l] := 0;
    else
      undefine rd[l];
    end;
  end;
  grant := 1;
end;

procedure reset_receiver();
begin
  expected := 0;
  granted := 1;
end;

procedure core_reset(n: Node);
begin
  for l: Link do
    up[l] := false;
    clear_link(l);
  end;
  node[far(n)].restartable := true;

  node[n].restarting := true;
  node[n].restartable := true;
  node[n].holding := false;
  for l: Link do
    node[n].heard[l] := false;
  end;
  node[n].count := 0;
  undefine node[n].recorded;
  if n = 0 then
    reset_sender();
  else
    reset_receiver();
    pool := 0;
  end;

  for l: Link do
    synced[n][l] := false;
  end;
  restarted[n] := false;
  restarted[far(n)] := false;
  sent[n] := false;
end;

-- Restart

procedure send_restart_ack(n: Node);
begin
  for l: Link do
    if up[l] then
      node[n].restart_ack[l] := true;
    end;
  end;
end;

procedure restart(n: Node);
begin
  assert !(restarted[n] & sent[n])
    "node restarted twice for one core reset after sending";
  restarted[n] := true;
  sent[n] := false;
  mark_old();
  for l: Link do
    synced[far(n)][l] := false;
  end;

  node[n].count := (node[n].count + 1) % COUNT_MOD;
  node[n].restartable := false;
  node[n].holding := true;
  if n = 0 then
    reset_sender();
  else
    reset_receiver();
  end;
  send_restart_ack(n);
end;

-- Sender

procedure take_ack(t: Tag);
begin
  if dist(t, rel) < outstanding() then
    rel := advance(rel, dist(t, rel) + 1);
    for l: Link do
      if up[l] then
        if dist(rd[l], rel) > outstanding() then
          rd[l] := rel;
        end;
      end;
    end;
    assert span(expected, rel) <= span(wr, rel)
      "frame released before it was taken";
  end;
end;

procedure take_fct(t: Tag);
begin
  if span(t, grant) >= 1 & span(t, grant) < TAG_MOD / 2 then
    grant := t;
  end;
end;

-- Receiver

-- An ACK that finds its channel full is lost. The next duplicate brings
-- another.
procedure ack_up_links();
begin
  for l: Link do
    if room(1, l) then
      push(1, l, ACK, advance(expected, TAG_MOD - 1), true);
    end;
  end;
end;

-- A frame without a pool slot is not answered, and the retry timeout
-- replays it.
procedure take_frame(t: Tag);
begin
  if dist(t, expected) = 0 then
    assert span(granted, expected) > 0 "frame beyond the receiver's grant";
    if pool < POOL then
      assert t = expected "frame taken twice or out of order";
      expected := advance(expected, 1);
      pool := pool + 1;
      ack_up_links();
    end;
  elsif dist(t, expected) >= HALF then
    ack_up_links();
  end;
end;

-- Received words

procedure take_word(m: Node; l: Link; w: Word);
begin
  switch w.kind
  case RESTART:
    if !node[m].restarting & node[m].restartable then
      restart(m);
    end;
    node[m].restart_ack[l] := true;

  case RESTART_ACK:
    if node[m].restarting then
      node[m].recorded := w.value;
      node[m].heard[l] := true;
      node[m].restarting := false;
      for k: Link do
        if up[k] then
          node[m].fct[k] := true;
        end;
      end;
      -- Leaving restarting ends restartable. Without it a RESTART that
      -- the far node sent before it took our RESTART_ACK restarts this
      -- node after it has sent frames.
      if node[m].restartable then
        node[m].restartable := false;
        send_restart_ack(m);
      end;
      if !w.old then
        synced[m][l] := true;
      end;
    elsif w.value = node[m].recorded then
      node[m].heard[l] := true;
      if !w.old then
        synced[m][l] := true;
      end;
    end;

  else
    if !node[m].restarting & node[m].heard[l] then
      if w.kind = FRAME then
        assert !w.old "frame sent before a restart taken after it";
      end;
      assert synced[m][l] "word taken from a link before its RESTART_ACK";

      switch w.kind
      case FCT:
        if m = 0 then
          take_fct(w.value);
        end;
        node[m].holding := false;
        if node[m].restartable then
          node[m].restartable := false;
          send_restart_ack(m);
        end;
      case FRAME:
        take_frame(w.value);
      case ACK:
        take_ack(w.value);
      end;
    end;
  end;
end;

startstate "power-up"
begin
  undefine channel;
  undefine rd;
  for l: Link do
    up[l] := false;
  end;
  for n: Node do
    core_reset(n);
  end;
  pool := 0;
  resets_left := RESETS;
  losses_left := LOSSES;
end;

-- Both nodes

ruleset n: Node; l: Link do

  -- RESTART carries nothing, so a second one in flight on a link adds
  -- nothing that one RESTART sent later does not.
  rule "send RESTART"
    node[n].restarting & room(n, l) & !in_flight(n, l, RESTART)
  ==>
  begin
    push(n, l, RESTART, 0, false);
  end;

  rule "send RESTART_ACK"
    node[n].restart_ack[l] & room(n, l)
  ==>
  begin
    push(n, l, RESTART_ACK, node[n].count, true);
    node[n].restart_ack[l] := false;
  end;

  rule "send FCT"
    node[n].fct[l] & !node[n].restarting & !node[n].holding & room(n, l)
  ==>
  begin
    push(n, l, FCT, granted, n = 1);
    node[n].fct[l] := false;
    sent[n] := true;
  end;

  rule "receive word"
    channel[n][l].used > 0
  ==>
  var w: Word;
  begin
    w := channel[n][l].words[0];
    pop(n, l);
    take_word(far(n), l, w);
  end;

end;

ruleset n: Node do

  rule "core reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    mark_old();
    core_reset(n);
  end;

end;

-- Sender, copy and links

rule "copy frame"
  outstanding() < WINDOW & span(grant, wr) > 0
  & recent(FRAME, 0, HALF) & recent(ACK, 1, HALF + 1)
==>
begin
  wr := advance(wr, 1);
end;

ruleset l: Link do

  -- Waiting link control words go out ahead of frames.
  rule "send frame"
    !node[0].restarting & !node[0].holding & room(0, l)
    & !node[0].restart_ack[l] & !node[0].fct[l]
    & dist(rd[l], rel) < outstanding()
  ==>
  begin
    push(0, l, FRAME, rd[l], true);
    rd[l] := advance(rd[l], 1);
    sent[0] := true;
  end;

  rule "retry timeout"
    up[l] & outstanding() != 0 & seq(rd[l]) = seq(wr)
  ==>
  begin
    rd[l] := rel;
  end;

end;

-- Receiver grants and m_axis

rule "grant"
  span(granted, expected) + pool < POOL & fct_current()
==>
begin
  granted := advance(granted, 1);
  for l: Link do
    if up[l] then
      node[1].fct[l] := true;
    end;
  end;
end;

rule "deliver"
  pool > 0
==>
begin
  pool := pool - 1;
end;

-- Links

ruleset l: Link do

  rule "link down"
    losses_left > 0 & up[l]
  ==>
  begin
    losses_left := losses_left - 1;
    up[l] := false;
    clear_link(l);
    undefine rd[l];
    if forall k: Link do !up[k] end then
      for n: Node do
        node[n].restartable := true;
      end;
    end;
  end;

  rule "link up"
    !up[l]
  ==>
  begin
    up[l] := true;
    rd[l] := rel;

    -- This FCT stands in for the FCT refresh.
    for n: Node do
      node[n].fct[l] := true;
      if !node[n].restartable then
        node[n].restart_ack[l] := true;
      end;
    end;
  end;

end;

-- Checks

invariant "outstanding frames within the window"
  span(wr, rel) <= WINDOW;
