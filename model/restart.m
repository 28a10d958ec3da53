-- Node restart by epochs: the exchange and the heard gate, two nodes and two links, by link word

-- The faults are run in five configurations (model/Makefile sets the last
-- four constants): two core resets of node 0, two of node 1, one of each,
-- and one core reset of either node with one link loss.
const
  DEPTH: 1;
  EPOCH_MOD: 2;
  RESETS: 2;
  NODE0_RESETS: 1;
  NODE1_RESETS: 1;
  LOSSES: 1;

type
  -- node 0 sends the frames and node 1 takes them
  Node: 0..1;
  Link: scalarset(2);
  Epoch: 0..EPOCH_MOD-1;

  -- Counts are left out. Node 0 copies one frame in each reset state, on
  -- the grant of one slot that node 1 gives at its reset, and node 1 gives
  -- no further grant, so FRAME, ACK and FCT carry no number. The frame
  -- numbers and counts between two exchanges are the messages and credit
  -- models' part.
  Kind: enum { RESTART, ANSWER, REPORT, FCT, FRAME, ACK };
  Word: record
    kind: Kind;
    epoch: Epoch;
    echo: Epoch;
    -- in flight towards its node when that node's quiet started, and in
    -- flight from its node when that node's quiet started
    marked: boolean;
    back: boolean;
    -- for the checks only: sent before the latest restart of either node,
    -- and sent before the latest core reset of its sender
    old: boolean;
    prior: boolean;
  end;

  Channel: record
    words: array [0..DEPTH-1] of Word;
    used: 0..DEPTH;
  end;

  -- far_epoch and answering are undefined while restarting, since leaving
  -- restarting sets both.
  Flags: record
    epoch: Epoch;
    far_epoch: Epoch;
    restarting: boolean;
    answering: boolean;
    holding: boolean;
    quiet: boolean;
    heard: array [Link] of boolean;
    -- waiting answer and FCT of each link, and whether each was queued
    -- before the far node's quiet started
    answer: array [Link] of boolean;
    echo: array [Link] of Epoch;
    answer_marked: array [Link] of boolean;
    answer_back: array [Link] of boolean;
  end;

  Ghost: record
    -- the node copied, sent, accepted or released a frame or took a grant
    -- since its latest restart or core reset
    moved: boolean;
    -- a frame or FCT of this node's present state taken by the far node
    frame_taken: boolean;
    fct_taken: boolean;
    -- a core reset of the far node that this node has to restart for
    cause: boolean;
    -- this node moved on before that reset, or took a word sent before it
    owed: boolean;
    -- the link brought a RESTART_ACK sent after the latest restart
    synced: array [Link] of boolean;
    -- the far node took an FCT of this node since the latest event that
    -- the FCT refresh follows
    fed: boolean;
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

  -- sender, node 0: the grant taken, the frame copied and released
  credit: boolean;
  copied: boolean;
  released: boolean;

  -- receiver, node 1: the frame accepted
  accepted: boolean;

  -- for the checks only
  ghost: array [Node] of Ghost;
  flowing: boolean;
  rest: boolean;
  resets_left: 0..RESETS;
  node_resets_left: array [Node] of 0..RESETS;
  losses_left: 0..LOSSES;

function far(n: Node): Node;
begin
  return 1 - n;
end;

function next_epoch(e: Epoch): Epoch;
begin
  return (e + 1) % EPOCH_MOD;
end;

-- Links

function sees_up(n: Node; l: Link): boolean;
begin
  return up[l] & !(late[l] & late_node = n);
end;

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

function word(k: Kind): Word;
var w: Word;
begin
  undefine w;
  w.kind := k;
  w.marked := false;
  w.back := false;
  w.old := false;
  w.prior := false;
  return w;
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
  for n: Node do
    for l: Link do
      ghost[n].synced[l] := false;
    end;
  end;
end;

procedure clear_registers(n: Node; l: Link);
begin
  node[n].answer[l] := false;
  undefine node[n].echo[l];
  node[n].answer_marked[l] := false;
  node[n].answer_back[l] := false;
end;

procedure clear_link(l: Link);
begin
  for n: Node do
    undefine channel[n][l].words;
    channel[n][l].used := 0;
    clear_registers(n, l);
  end;
end;

procedure link_down(l: Link);
begin
  up[l] := false;
  late[l] := false;
  clear_link(l);
  if !exists k: Link do late[k] end then
    late_node := 0;
  end;
end;

-- Quiet
--
-- The model has no time. A word lives at most 55 cycles, so within the 128
-- cycles of quiet every word that was on its way at the start arrives or
-- is lost, in either direction. A word that the far node sends before one
-- of those reaches it arrives within 110 cycles, so it is marked too.

procedure start_quiet(n: Node);
begin
  node[n].quiet := true;
  for l: Link do
    for i: 0..DEPTH-1 do
      if i < channel[far(n)][l].used then
        channel[far(n)][l].words[i].marked := true;
      end;
      if i < channel[n][l].used then
        channel[n][l].words[i].back := true;
      end;
    end;
    node[far(n)].answer_marked[l] := node[far(n)].answer[l];
    node[n].answer_back[l] := node[n].answer[l];
  end;
end;

-- words from node n that were on their way when the far node's quiet
-- started
function back_pending(n: Node): boolean;
begin
  for l: Link do
    if node[n].answer_back[l] then
      return true;
    end;
    for i: 0..DEPTH-1 do
      if i < channel[n][l].used then
        if channel[n][l].words[i].back then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- a word that node n queues now reaches the far node before its quiet
-- runs out
function inside_quiet(n: Node): boolean;
begin
  return node[far(n)].quiet & back_pending(far(n));
end;

function nothing_marked(n: Node): boolean;
begin
  if back_pending(n) then
    return false;
  end;
  for l: Link do
    if node[far(n)].answer_marked[l] then
      return false;
    end;
    for i: 0..DEPTH-1 do
      if i < channel[far(n)][l].used then
        if channel[far(n)][l].words[i].marked then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure push(n: Node; l: Link; w: Word);
var v: Word;
begin
  assert channel[n][l].used < DEPTH "word sent into a full channel";
  v := w;
  if inside_quiet(n) then
    v.marked := true;
  end;
  channel[n][l].words[channel[n][l].used] := v;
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

function current(w: Word): boolean;
begin
  return !w.old & !w.prior;
end;

-- Reset values

function moved_on(n: Node): boolean;
begin
  return !node[n].answering | ghost[n].moved;
end;

procedure reset_sender();
begin
  credit := false;
  copied := false;
  released := false;
end;

procedure reset_receiver();
begin
  accepted := false;
end;

-- The events after which the FCT refresh runs again
procedure refresh_again();
begin
  for n: Node do
    ghost[n].fed := false;
  end;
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
      clear_registers(n, l);
    elsif up[l] then
      link_down(l);
    end;
  end;
end;

procedure core_reset(n: Node);
begin
  node[n].epoch := next_epoch(node[n].epoch);
  node[n].restarting := true;
  undefine node[n].far_epoch;
  undefine node[n].answering;
  node[n].holding := false;
  node[n].quiet := false;
  for l: Link do
    node[n].heard[l] := false;
    clear_registers(n, l);
    node[far(n)].answer_marked[l] := false;
  end;
  if n = 0 then
    reset_sender();
  else
    reset_receiver();
  end;
  flowing := false;
  refresh_again();

  ghost[n].moved := false;
  ghost[n].frame_taken := false;
  ghost[n].fct_taken := false;
  ghost[n].cause := false;
  ghost[n].owed := false;
  for l: Link do
    ghost[n].synced[l] := false;
  end;
end;

-- Restart

procedure queue_answer(n: Node; l: Link; e: Epoch);
begin
  node[n].answer[l] := true;
  node[n].echo[l] := e;
  node[n].answer_marked[l] := inside_quiet(n);
  node[n].answer_back[l] := false;
end;

procedure end_answering(n: Node);
begin
  node[n].answering := false;
  start_quiet(n);
  for l: Link do
    node[n].answer[l] := false;
    undefine node[n].echo[l];
    node[n].answer_marked[l] := false;
    node[n].answer_back[l] := false;
  end;
end;

procedure restart(n: Node; e: Epoch);
begin
  assert ghost[n].cause | !(ghost[n].frame_taken | ghost[n].fct_taken)
    "node restarted again for one core reset after its frame or FCT was taken";
  ghost[n].cause := false;
  ghost[n].owed := false;
  ghost[n].frame_taken := false;
  ghost[n].fct_taken := false;
  ghost[n].moved := false;
  mark_old();

  node[n].far_epoch := e;
  node[n].answering := true;
  node[n].holding := true;
  for l: Link do
    node[n].heard[l] := false;
  end;
  start_quiet(n);
  if n = 0 then
    reset_sender();
  else
    reset_receiver();
  end;
  flowing := false;
  refresh_again();
  for l: Link do
    if sees_up(n, l) then
      queue_answer(n, l, e);
    end;
  end;
end;

procedure leave_restarting(m: Node; l: Link; w: Word);
begin
  node[m].restarting := false;
  node[m].far_epoch := w.epoch;
  node[m].answering := true;
  node[m].heard[l] := true;
  start_quiet(m);
  refresh_again();
  if !w.old then
    ghost[m].synced[l] := true;
  end;
end;

-- Sender

procedure take_ack(w: Word);
begin
  if copied & !released then
    assert w.prior | ghost[0].frame_taken "frame released before it was taken";
    released := true;
    ghost[0].moved := true;
    flowing := true;
  end;
end;

procedure take_fct();
begin
  if !credit then
    credit := true;
    ghost[0].moved := true;
  end;
end;

-- Receiver

-- An ACK that finds its channel full is lost. A later copy of the frame
-- brings another.
procedure ack_up_links();
var w: Word;
begin
  w := word(ACK);
  for l: Link do
    if room(1, l) then
      push(1, l, w);
    end;
  end;
end;

procedure take_frame(w: Word);
begin
  if !accepted then
    accepted := true;
    ghost[1].moved := true;
    if current(w) then
      ghost[0].frame_taken := true;
    end;
  end;
  ack_up_links();
end;

-- Received words

procedure take_restart_ack(m: Node; l: Link; w: Word);
begin
  if w.epoch = node[m].far_epoch & w.echo = node[m].epoch
     & !(node[m].answering & node[m].quiet) then
    node[m].heard[l] := true;
    if !w.old then
      ghost[m].synced[l] := true;
    end;
  end;
end;

procedure take_word(m: Node; l: Link; w: Word);
begin
  switch w.kind
  case RESTART:
    if node[m].restarting then
      queue_answer(m, l, w.epoch);
    elsif node[m].answering & w.epoch = node[m].far_epoch then
      assert !ghost[m].moved "answer without a restart outside the reset state";
      assert !ghost[m].owed | !current(w)
        "answer without a restart after a word of a reset far node was taken";
      queue_answer(m, l, w.epoch);
    elsif !node[m].quiet then
      restart(m, w.epoch);
    end;

  case ANSWER:
    if node[m].restarting then
      if w.echo = node[m].epoch then
        leave_restarting(m, l, w);
      end;
    else
      take_restart_ack(m, l, w);
    end;

  case REPORT:
    if !node[m].restarting then
      take_restart_ack(m, l, w);
    end;

  else
    if !node[m].restarting & node[m].heard[l] then
      if w.kind = FRAME then
        assert !w.old "frame sent before a restart taken after it";
      else
        assert !w.old "FCT or ACK sent before a restart taken after it";
      end;
      assert ghost[m].synced[l] "word taken from a link before its RESTART_ACK";
      assert !ghost[m].owed | w.prior
        "word of a reset far node taken before this node restarted";
      assert !current(w) | node[m].far_epoch = node[far(m)].epoch
        "word taken from a far node whose epoch the node has not recorded";
      -- A node that still has to restart may take the far node's words
      -- from before its core reset, and its restart discards them.
      if w.prior then
        ghost[m].owed := true;
      end;
      if node[m].answering then
        end_answering(m);
      end;

      switch w.kind
      case FCT:
        if m = 0 then
          take_fct();
        end;
        if current(w) then
          ghost[far(m)].fct_taken := true;
        end;
        if node[m].holding then
          node[m].holding := false;
          refresh_again();
        end;
        ghost[far(m)].fed := true;
      case FRAME:
        take_frame(w);
      case ACK:
        take_ack(w);
      end;
    end;
  end;
end;

startstate "power-up"
begin
  undefine channel;
  for l: Link do
    up[l] := false;
    late[l] := false;
    clear_link(l);
  end;
  late_node := 0;
  for n: Node do
    node[n].epoch := EPOCH_MOD - 1;
    core_reset(n);
  end;
  flowing := false;
  rest := false;
  resets_left := RESETS;
  node_resets_left[0] := NODE0_RESETS;
  node_resets_left[1] := NODE1_RESETS;
  losses_left := LOSSES;
end;

-- Both nodes

ruleset n: Node; l: Link do

  -- RESTART carries the same epoch all through restarting, so a second
  -- one in flight on a link adds nothing that one sent later does not.
  rule "send RESTART"
    node[n].restarting & room(n, l) & !in_flight(n, l, RESTART)
  ==>
  var w: Word;
  begin
    w := word(RESTART);
    w.epoch := node[n].epoch;
    push(n, l, w);
  end;

  rule "send answer"
    node[n].answer[l] & room(n, l)
  ==>
  var w: Word;
  begin
    w := word(ANSWER);
    w.epoch := node[n].epoch;
    w.echo := node[n].echo[l];
    w.marked := node[n].answer_marked[l];
    w.back := node[n].answer_back[l];
    push(n, l, w);
    node[n].answer[l] := false;
    undefine node[n].echo[l];
    node[n].answer_marked[l] := false;
    node[n].answer_back[l] := false;
  end;

  -- Reports stand for those sent every 16 or 1024 cycles and on a link
  -- that comes up. One in flight on a link at a time is enough, since a
  -- later one carries the same epochs, and none is sent while the far
  -- node has heard the link, since it could only set heard again.
  rule "send report"
    !node[n].restarting & !node[n].answer[l] & room(n, l)
    & !in_flight(n, l, REPORT) & !node[far(n)].heard[l]
  ==>
  var w: Word;
  begin
    w := word(REPORT);
    w.epoch := node[n].epoch;
    w.echo := node[n].far_epoch;
    push(n, l, w);
  end;

  -- FCTs on leaving restarting and the refresh every 128 or 1024 cycles,
  -- until the far node has taken an FCT of this node since the latest event
  rule "send FCT"
    !node[n].restarting & !node[n].holding & room(n, l) & !in_flight(n, l, FCT)
    & !ghost[n].fed
  ==>
  begin
    push(n, l, word(FCT));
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

  rule "quiet runs out"
    node[n].quiet & nothing_marked(n)
  ==>
  begin
    node[n].quiet := false;
  end;

end;

ruleset n: Node; slow: Link; delayed: boolean do

  rule "core reset"
    resets_left > 0 & node_resets_left[n] > 0
  ==>
  begin
    resets_left := resets_left - 1;
    node_resets_left[n] := node_resets_left[n] - 1;
    for l: Link do
      for i: 0..DEPTH-1 do
        if i < channel[n][l].used then
          channel[n][l].words[i].prior := true;
          channel[n][l].words[i].back := false;
        end;
      end;
    end;
    reset_links(n, slow, delayed);
    if !node[far(n)].restarting then
      ghost[far(n)].cause := true;
      if moved_on(far(n)) then
        ghost[far(n)].owed := true;
      end;
    end;
    core_reset(n);
  end;

end;

-- Sender, copy and links

rule "copy frame"
  credit & !copied
==>
begin
  copied := true;
  ghost[0].moved := true;
end;

ruleset l: Link do

  -- Waiting link control words go out ahead of frames. The frame goes on
  -- either link until it is released, which stands for the copy on both
  -- links and for the replays.
  rule "send frame"
    !node[0].restarting & !node[0].holding & room(0, l)
    & !node[0].answer[l]
    & copied & !released & !in_flight(0, l, FRAME)
  ==>
  begin
    push(0, l, word(FRAME));
  end;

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

  -- Lane initialization after a core reset takes far longer than the
  -- harness delay, so the late link is down before any link comes up.
  rule "link up"
    !up[l] & !exists k: Link do late[k] end
  ==>
  begin
    up[l] := true;
    refresh_again();
  end;

end;

-- Faults stop for the rest of the run, for the liveness property
rule "faults stop"
  resets_left > 0 | losses_left > 0
==>
begin
  resets_left := 0;
  node_resets_left[0] := 0;
  node_resets_left[1] := 0;
  losses_left := 0;
end;

-- Once the faults have stopped and the nodes have settled, the cut
-- refreshes and reports leave nothing to send. This rule keeps such a state
-- from counting as a deadlock, and only such a state.
rule "at rest"
  resets_left = 0 & losses_left = 0
  & !node[0].restarting & !node[1].restarting & flowing
==>
begin
  rest := !rest;
end;

-- Checks

liveness "both nodes out of restarting and frames flowing"
  !node[0].restarting & !node[1].restarting & flowing;
