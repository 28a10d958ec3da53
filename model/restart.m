-- Restart exchange after a core reset of one node, by link word

const
  SEQ_MOD: 2;
  HALF: 1;
  TAG_MOD: 2 * SEQ_MOD;
  WINDOW: 1;
  POOL: 1;
  DEPTH: 1;
  COUNT_MOD: 4;
  RESETS: 2;
  LOSSES: 0;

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
  -- frames go to node 0. A RESTART_ACK is an answer or a report, and
  -- carries the restart count.
  Kind: enum { RESTART, ANSWER, REPORT, FCT, FRAME, ACK };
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

  -- down_seen, fresh and answering are undefined while restarting, since
  -- leaving restarting sets all three.
  Flags: record
    restarting: boolean;
    down_seen: array [Link] of boolean;
    fresh: array [Link] of boolean;
    answering: boolean;
    holding: boolean;
    heard: array [Link] of boolean;
    count: Count;
    known: boolean;
    recorded: Count;
    -- waiting answer and FCT of each link
    answer: array [Link] of boolean;
    fct: array [Link] of boolean;
  end;

var
  up: array [Link] of boolean;
  -- A core reset can leave one link up at the far node for a while. The
  -- reset node sees it down, and its words from before the reset still
  -- reach the far node.
  late: array [Link] of boolean;
  late_node: Node;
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
  owed: array [Node] of boolean;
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

function ahead(a: Count; b: Count): Count;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

-- Links

function sees_up(n: Node; l: Link): boolean;
begin
  return up[l] & !(late[l] & late_node = n);
end;

function restartable(n: Node): boolean;
begin
  return forall l: Link do node[n].down_seen[l] end;
end;

-- down_seen stays set while its link is down
procedure clear_down_seen(n: Node);
begin
  for l: Link do
    node[n].down_seen[l] := !sees_up(n, l);
  end;
end;

-- Channels

function room(n: Node; l: Link): boolean;
begin
  return up[l] & !late[l] & channel[n][l].used < DEPTH;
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

-- A RESTART_ACK left on a late link by a core reset answers for a node
-- that is restarting now, so it still counts for the RESTART_ACK check.
procedure mark_old(reset: boolean);
begin
  for n: Node do
    for l: Link do
      for i: 0..DEPTH-1 do
        if i < channel[n][l].used
           & !(reset & (channel[n][l].words[i].kind = ANSWER
                        | channel[n][l].words[i].kind = REPORT)) then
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
    node[n].answer[l] := false;
    node[n].fct[l] := false;
  end;
end;

-- A node that saw a late link go down at its core reset sees no second
-- edge when the far node does.
procedure link_down(l: Link);
begin
  for n: Node do
    if sees_up(n, l) & !node[n].restarting then
      node[n].down_seen[l] := true;
      node[n].fresh[l] := true;
    end;
  end;
  up[l] := false;
  late[l] := false;
  clear_link(l);
  undefine rd[l];
  if !exists k: Link do late[k] end then
    late_node := 0;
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

-- nothing sent and no count moved since the latest restart or core reset
function untouched(n: Node): boolean;
begin
  if n = 0 then
    return !sent[0] & rel = 0 & grant = 1;
  else
    return !sent[1] & expected = 0 & granted = 1;
  end;
end;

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

-- A link that stays up at the far node for a while only loses the words
-- that the far node sends on it.
procedure reset_links(n: Node; slow: Link; delayed: boolean);
begin
  for l: Link do
    if delayed & l = slow & up[l] & (!late[l] | late_node = n) then
      late[l] := true;
      late_node := n;
      undefine channel[far(n)][l].words;
      channel[far(n)][l].used := 0;
      node[n].answer[l] := false;
      node[n].fct[l] := false;
    elsif up[l] then
      link_down(l);
    end;
  end;
end;

procedure core_reset(n: Node);
begin
  owed[n] := false;
  node[n].restarting := true;
  node[n].holding := false;
  undefine node[n].down_seen;
  undefine node[n].fresh;
  undefine node[n].answering;
  for l: Link do
    node[n].heard[l] := false;
  end;
  node[n].count := 0;
  node[n].known := false;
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

procedure answer_up_links(n: Node);
begin
  for l: Link do
    if sees_up(n, l) then
      node[n].answer[l] := true;
    end;
  end;
end;

-- Reports go out at any time, so leaving restarting and a restart send
-- none of their own.
procedure begin_answering(n: Node);
begin
  clear_down_seen(n);
  for l: Link do
    node[n].fresh[l] := false;
  end;
  node[n].answering := true;
end;

procedure restart(n: Node);
begin
  assert !(restarted[n] & sent[n])
    "node restarted twice for one core reset after sending";
  restarted[n] := true;
  sent[n] := false;
  owed[n] := false;
  mark_old(false);
  for l: Link do
    synced[far(n)][l] := false;
  end;

  node[n].count := (node[n].count + 1) % COUNT_MOD;
  begin_answering(n);
  node[n].holding := true;
  node[n].known := false;
  undefine node[n].recorded;
  if n = 0 then
    reset_sender();
  else
    reset_receiver();
  end;
  answer_up_links(n);
end;

-- Sender

procedure take_ack(t: Tag; old: boolean);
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
    assert old | span(expected, rel) <= span(wr, rel)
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

-- A node that is not restarting takes the recorded count or a newer one
procedure take_count(m: Node; l: Link; w: Word);
begin
  if !node[m].known | ahead(w.value, node[m].recorded) < COUNT_MOD / 2 then
    node[m].known := true;
    node[m].recorded := w.value;
    node[m].heard[l] := true;
    if !w.old then
      synced[m][l] := true;
    end;
  else
    assert w.old "RESTART_ACK sent after the latest restart refused";
  end;
end;

procedure take_word(m: Node; l: Link; w: Word);
begin
  switch w.kind
  case RESTART:
    if node[m].restarting then
      node[m].answer[l] := true;
    elsif restartable(m) & node[m].fresh[l] then
      restart(m);
    elsif node[m].answering then
      node[m].answer[l] := true;
    end;

  case ANSWER:
    if node[m].restarting then
      node[m].known := true;
      node[m].recorded := w.value;
      node[m].heard[l] := true;
      node[m].restarting := false;
      for k: Link do
        if sees_up(m, k) then
          node[m].fct[k] := true;
        end;
      end;
      begin_answering(m);
      if !w.old then
        synced[m][l] := true;
      end;
    else
      take_count(m, l, w);
    end;

  case REPORT:
    if !node[m].restarting then
      take_count(m, l, w);
    end;

  else
    if !node[m].restarting & node[m].heard[l] then
      -- A node that still has to restart may take the far node's words
      -- from before its core reset, and its restart discards them.
      if w.old & late[l] & late_node = far(m) then
        owed[m] := true;
      end;
      if w.kind = FRAME then
        assert !w.old | owed[m] "frame sent before a restart taken after it";
      end;
      assert !owed[m] | w.old
        "word of a reset far node taken before this node restarted";
      assert synced[m][l] "word taken from a link before its RESTART_ACK";

      switch w.kind
      case FCT:
        if m = 0 then
          take_fct(w.value);
        end;
        node[m].holding := false;
        node[m].answering := false;
        node[m].fresh[l] := true;
        node[m].down_seen[l] := false;
      case FRAME:
        take_frame(w.value);
      case ACK:
        take_ack(w.value, w.old);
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
    late[l] := false;
    clear_link(l);
  end;
  late_node := 0;
  for n: Node do
    core_reset(n);
    owed[n] := false;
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

  rule "send answer"
    node[n].answer[l] & room(n, l)
  ==>
  begin
    push(n, l, ANSWER, node[n].count, true);
    node[n].answer[l] := false;
  end;

  -- Reports stand for those sent when restartable clears, on a link that
  -- comes up and every 1024 cycles. One in flight on a link at a time is
  -- enough, since a later one carries the same count or a newer one.
  rule "send report"
    !node[n].restarting & room(n, l) & !in_flight(n, l, REPORT)
  ==>
  begin
    push(n, l, REPORT, node[n].count, true);
  end;

  -- The FCT refresh every 1024 cycles
  rule "refresh FCT"
    !node[n].restarting & !node[n].holding & room(n, l) & !node[n].fct[l]
    & !in_flight(n, l, FCT)
  ==>
  begin
    node[n].fct[l] := true;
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

ruleset n: Node; slow: Link; delayed: boolean do

  rule "core reset"
    resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    mark_old(true);
    reset_links(n, slow, delayed);
    -- A node that is restarting has taken nothing since its last core
    -- reset, so a second reset owes the far node no new restart.
    if !node[n].restarting then
      owed[far(n)] := !node[far(n)].restarting & !untouched(far(n));
    end;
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
    & !node[0].answer[l] & !node[0].fct[l]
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
    losses_left > 0 & up[l] & !late[l]
  ==>
  begin
    losses_left := losses_left - 1;
    link_down(l);
  end;

  rule "late link down"
    late[l]
  ==>
  begin
    link_down(l);
  end;

  rule "link up"
    !up[l]
  ==>
  begin
    up[l] := true;
    rd[l] := rel;
  end;

end;

-- Checks

invariant "outstanding frames within the window"
  span(wr, rel) <= WINDOW;
