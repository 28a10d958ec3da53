-- Credit grants that follow each VC's use, and the credit return, of one
-- traffic direction over two links

const
  POOL: 3;
  SHARED: POOL - 2;
  CAP: 2;
  COUNT_MOD: 4;
  HALF: COUNT_MOD / 2;
  FRAMES: POOL;

type
  VC: scalarset(2);
  Link: scalarset(2);
  Count: 0..COUNT_MOD-1;
  Slots: 0..POOL;
  Credit: 0..CAP;
  -- Slots that the VC's use in the current or the last window stands for.
  -- The grant bound reads only 0 and 1 at this cap, and the shared
  -- arbitration also tells 1 from 2, which stands for 2 or more.
  Allowance: 0..CAP;
  Spare: -POOL..SHARED;

  -- FCT and RETURN go from the receiver to the sender, RETURN_ACK back.
  -- RETURN is a keyword of the language, so that word is CREDIT_RETURN
  -- here. It carries no count.
  Kind: enum { FCT, CREDIT_RETURN, RETURN_ACK };
  Word: record
    kind: Kind;
    vc: VC;
    count: Count;
  end;

  -- Words of one VC in the transmit ring. A frame that is still open keeps
  -- the credit as a closed one does and is handed over no sooner, so one
  -- state stands for both.
  Ring: enum { NO_WORD, FRAME };

var
  up: array [Link] of boolean;
  -- one word in flight each way on each link
  to_sender: array [Link] of Word;
  to_receiver: array [Link] of Word;

  -- sender
  grant: array [VC] of Count;
  sent: array [VC] of Count;
  returned: array [VC] of Count;
  given_up: array [VC] of boolean;
  ring: array [VC] of Ring;

  -- Frames handed over and not yet accepted, in sequence order. The merge
  -- takes one copy of each and discards the other as a duplicate, so one
  -- copy stands for both links.
  frames: array [0..FRAMES-1] of VC;
  frame_count: 0..FRAMES;

  -- receiver
  granted: array [VC] of Count;
  return_taken: array [VC] of Count;
  outstanding: array [VC] of Credit;
  in_use: array [VC] of Slots;
  allowance: array [VC] of Allowance;
  return_wait: array [VC] of boolean;
  -- the shared count, kept step by step as the receiver keeps it
  spare: Spare;
  credit_overflow: boolean;

  -- For the checks only: slots still in use from before the latest
  -- restart, and the slots that a VC held above its allowance and one when
  -- the allowance fell or the restart came (0 when it holds no more).
  leftover: array [VC] of Slots;
  held_over: array [VC] of 0..POOL+CAP;
  -- For the checks only: window ends since the stopped VC's last accept or
  -- since the faults stopped, up to 2
  idle_windows: 0..2;

  -- Set once faults stop. The VC named in stopped then opens no more
  -- frames and the other goes on, so a state in which no rule can fire is
  -- one in which a VC holds a closed frame that it can never send.
  calm: boolean;
  stopped: VC;

-- Count arithmetic

function ahead(a: Count; b: Count): Count;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function plus(a: Count; n: Count): Count;
begin
  return (a + n) % COUNT_MOD;
end;

function credit(v: VC): Count;
begin
  return (grant[v] + 2 * COUNT_MOD - sent[v] - returned[v]) % COUNT_MOD;
end;

-- Receive pool

function committed(v: VC): 0..POOL+CAP;
begin
  return in_use[v] + outstanding[v];
end;

function shared_held(): 0..2*(POOL+CAP);
var total: 0..2*(POOL+CAP);
begin
  total := 0;
  for v: VC do
    if committed(v) > 1 then
      total := total + committed(v) - 1;
    end;
  end;
  return total;
end;

function pool_used(): 0..2*POOL;
var total: 0..2*POOL;
begin
  total := 0;
  for v: VC do
    total := total + in_use[v];
  end;
  return total;
end;

function leftovers(): 0..2*POOL;
var total: 0..2*POOL;
begin
  total := 0;
  for v: VC do
    total := total + leftover[v];
  end;
  return total;
end;

-- The most slots that the VC may be granted up to
function bound(v: VC): 0..CAP;
begin
  if allowance[v] + 1 < CAP then
    return allowance[v] + 1;
  end;
  return CAP;
end;

-- The ghost follows what the VC holds above its bound, which may only
-- come down.
procedure settle(v: VC);
begin
  if committed(v) <= bound(v) then
    held_over[v] := 0;
  elsif committed(v) < held_over[v] then
    held_over[v] := committed(v);
  end;
end;

-- Channel delay bound
--
-- A word lives about 55 cycles on a link, far less than the time for a
-- count to move half its range, so no count in flight is ever half a range
-- behind the count it was read from. An untimed channel can hold a word for
-- ever, so a count moves only while every word in flight that carries it
-- stays less than HALF behind the new value.

function fresh(k: Kind; v: VC; next: Count): boolean;
begin
  for l: Link do
    if !isundefined(to_sender[l].kind) then
      if to_sender[l].kind = k & to_sender[l].vc = v
         & ahead(next, to_sender[l].count) >= HALF then
        return false;
      end;
    end;
    if !isundefined(to_receiver[l].kind) then
      if to_receiver[l].kind = k & to_receiver[l].vc = v
         & ahead(next, to_receiver[l].count) >= HALF then
        return false;
      end;
    end;
  end;
  -- The far end's own count is a copy too.
  if k = FCT & ahead(next, grant[v]) >= HALF then
    return false;
  end;
  if k = RETURN_ACK & ahead(next, return_taken[v]) >= HALF then
    return false;
  end;
  return true;
end;

procedure move(var c: Count; next: Count);
begin
  assert ahead(next, c) < HALF "count moved backward";
  c := next;
end;

-- Counts relative to G and R'
--
-- Every rule reads the counts only as differences, except the credit,
-- which reads G - S - R. After G or R' moves, both spaces are shifted so
-- that G and R' are 0, with S moved so that the credit stays, which keeps
-- states that differ only in where the counts stand from being told
-- apart. Whether R has moved since the reset is kept in given_up.

procedure shift(var c: Count; offset: Count);
begin
  c := (c + COUNT_MOD - offset) % COUNT_MOD;
end;

procedure rebase_grant(v: VC);
var offset: Count;
begin
  offset := grant[v];
  shift(grant[v], offset);
  shift(granted[v], offset);
  shift(sent[v], offset);
  for l: Link do
    if !isundefined(to_sender[l].kind) then
      if to_sender[l].kind = FCT & to_sender[l].vc = v then
        shift(to_sender[l].count, offset);
      end;
    end;
  end;
end;

procedure rebase_return(v: VC);
var offset: Count;
begin
  offset := return_taken[v];
  shift(return_taken[v], offset);
  shift(returned[v], offset);
  sent[v] := plus(sent[v], offset);
  for l: Link do
    if !isundefined(to_receiver[l].kind) then
      if to_receiver[l].kind = RETURN_ACK & to_receiver[l].vc = v then
        shift(to_receiver[l].count, offset);
      end;
    end;
  end;
end;

-- Links

function is_word(w: Word; k: Kind): boolean;
begin
  if isundefined(w.kind) then
    return false;
  end;
  return w.kind = k;
end;

procedure send(var w: Word; k: Kind; v: VC; c: Count; counted: boolean);
begin
  assert isundefined(w.kind) "word sent into a busy channel";
  w.kind := k;
  w.vc := v;
  if counted then
    w.count := c;
  end;
end;

procedure clear_channels();
begin
  undefine to_sender;
  undefine to_receiver;
end;

-- Reset values, at power-up and at a restart of either node. A restart
-- also clears the use of every VC, because the far node's grant starts
-- again from one slot.

procedure reset_counts();
begin
  for v: VC do
    allowance[v] := 0;
    grant[v] := 0;
    sent[v] := 0;
    returned[v] := 0;
    given_up[v] := false;
    granted[v] := 1;
    return_taken[v] := 0;
    outstanding[v] := 1;
    return_wait[v] := false;
    leftover[v] := in_use[v];
    if committed(v) > bound(v) then
      held_over[v] := committed(v);
    else
      held_over[v] := 0;
    end;
  end;
  spare := SHARED - pool_used();
  undefine frames;
  frame_count := 0;
end;

-- Sender

procedure take_fct(v: VC; c: Count);
begin
  if ahead(c, grant[v]) >= 1 & ahead(c, grant[v]) < HALF then
    move(grant[v], c);
    rebase_grant(v);
  end;
end;

procedure hand_over(v: VC);
begin
  assert frame_count < FRAMES "retry window exceeded";
  sent[v] := plus(sent[v], 1);
  frames[frame_count] := v;
  frame_count := frame_count + 1;
  ring[v] := NO_WORD;
end;

-- The answer goes straight into the channel of each up link that has
-- room. On a busy link it waits in its register, and goes out later with
-- the count of that time, as the refresh rule sends it.
procedure answer_return(v: VC);
begin
  for l: Link do
    if up[l] & isundefined(to_receiver[l].kind) then
      send(to_receiver[l], RETURN_ACK, v, returned[v], true);
    end;
  end;
end;

-- A VC with any word in the ring, a frame not yet closed included, keeps
-- its credit.
function gives_up(v: VC): boolean;
begin
  return ring[v] = NO_WORD & credit(v) > 1;
end;

procedure take_return(v: VC);
begin
  if gives_up(v) then
    returned[v] := plus(returned[v], credit(v) - 1);
    given_up[v] := true;
  end;
  answer_return(v);
end;

function return_fresh(v: VC): boolean;
begin
  if gives_up(v) then
    return fresh(RETURN_ACK, v, plus(returned[v], credit(v) - 1));
  end;
  return true;
end;

-- Receiver

-- The RETURN waits for no slot in use and more than one credit
-- outstanding, as before, and is due once the VC holds more than its
-- bound.
function return_idle(v: VC): boolean;
begin
  return in_use[v] = 0 & outstanding[v] > 1;
end;

function return_due(v: VC): boolean;
begin
  return return_idle(v) & committed(v) > bound(v) & !return_wait[v];
end;

function may_grant_shared(v: VC): boolean;
begin
  return committed(v) != 0 & committed(v) < CAP & committed(v) <= allowance[v]
         & !return_wait[v] & spare > 0;
end;

function offered_shared(v: VC): boolean;
begin
  return may_grant_shared(v) & fresh(FCT, v, plus(granted[v], 1));
end;

-- A shared slot goes to the VC with the highest allowance among those that
-- may take one. Round robin between equals is left free here.
function outranked(v: VC): boolean;
begin
  return exists w: VC do w != v & offered_shared(w) & allowance[w] > allowance[v] end;
end;

procedure grant_slot(v: VC);
begin
  if committed(v) != 0 then
    assert forall w: VC do
      w = v | !(offered_shared(w) & allowance[w] > allowance[v])
    end "shared slot granted past a VC whose use shows more demand";
    spare := spare - 1;
  end;
  granted[v] := plus(granted[v], 1);
  outstanding[v] := outstanding[v] + 1;
  assert committed(v) <= bound(v) "grant above the VC's use";
end;

-- A step that leaves the VC with nothing committed frees one slot less,
-- because that slot is the VC's own.
procedure take_return_ack(v: VC; c: Count);
var difference: Count;
var before: 0..POOL+CAP;
begin
  difference := ahead(c, return_taken[v]);
  if difference >= 1 & difference < HALF then
    before := committed(v);
    if difference > outstanding[v] then
      outstanding[v] := 0;
      credit_overflow := true;
    else
      outstanding[v] := outstanding[v] - difference;
    end;
    if before > 1 then
      if committed(v) >= 1 then
        spare := spare + before - committed(v);
      else
        spare := spare + before - 1;
      end;
    end;
    if !return_idle(v) then
      return_wait[v] := false;
    end;
    move(return_taken[v], c);
    rebase_return(v);
    settle(v);
  end;
end;

startstate "power-up"
begin
  for l: Link do
    up[l] := true;
  end;
  clear_channels();
  for v: VC do
    ring[v] := NO_WORD;
    in_use[v] := 0;
  end;
  reset_counts();
  credit_overflow := false;
  calm := false;
  undefine stopped;
  undefine idle_windows;
end;

-- Sender

ruleset v: VC do

  rule "frame written"
    ring[v] = NO_WORD & !(calm & stopped = v)
  ==>
  begin
    ring[v] := FRAME;
  end;

  rule "hand over frame"
    ring[v] = FRAME & credit(v) > 0 & frame_count < FRAMES
  ==>
  begin
    hand_over(v);
  end;

end;

ruleset l: Link; v: VC do

  -- A frame handed over in the step that takes a RETURN for its VC is
  -- counted in S first, and the VC keeps its credit.
  rule "hand over frame with RETURN"
    ring[v] = FRAME & credit(v) > 0 & frame_count < FRAMES
    & is_word(to_sender[l], CREDIT_RETURN) & to_sender[l].vc = v
  ==>
  begin
    hand_over(v);
    undefine to_sender[l];
    answer_return(v);
  end;

end;

ruleset l: Link do

  rule "sender takes word"
    !isundefined(to_sender[l].kind)
    & (to_sender[l].kind != CREDIT_RETURN
       | return_fresh(to_sender[l].vc))
  ==>
  var w: Word;
  begin
    w := to_sender[l];
    undefine to_sender[l];
    switch w.kind
    case FCT:
      take_fct(w.vc, w.count);
    case CREDIT_RETURN:
      take_return(w.vc);
    else
      error "word of the wrong direction";
    end;
  end;

  rule "receiver takes word"
    !isundefined(to_receiver[l].kind)
  ==>
  var w: Word;
  begin
    w := to_receiver[l];
    undefine to_receiver[l];
    assert w.kind = RETURN_ACK "word of the wrong direction";
    take_return_ack(w.vc, w.count);
  end;

end;

-- Both links in one step. RETURNs of one VC count once, and of two
-- RETURN_ACKs of one VC the count further ahead of R' is taken. Words of
-- different VCs are the same as two steps.

ruleset a: Link; b: Link do

  rule "sender takes RETURN on both links"
    a != b
    & is_word(to_sender[a], CREDIT_RETURN) & is_word(to_sender[b], CREDIT_RETURN)
    & to_sender[a].vc = to_sender[b].vc
    & return_fresh(to_sender[a].vc)
  ==>
  var v: VC;
  begin
    v := to_sender[a].vc;
    undefine to_sender[a];
    undefine to_sender[b];
    take_return(v);
  end;

  rule "receiver takes RETURN_ACK on both links"
    a != b
    & is_word(to_receiver[a], RETURN_ACK) & is_word(to_receiver[b], RETURN_ACK)
    & to_receiver[a].vc = to_receiver[b].vc
  ==>
  var v: VC;
  var c: Count;
  begin
    v := to_receiver[a].vc;
    c := to_receiver[a].count;
    if ahead(to_receiver[b].count, return_taken[v]) > ahead(c, return_taken[v]) then
      c := to_receiver[b].count;
    end;
    undefine to_receiver[a];
    undefine to_receiver[b];
    take_return_ack(v, c);
  end;

end;

-- Merge and receive pool

-- Any accept gives the window a use of at least one slot. The frame's
-- length decides whether it raises the use by one more slot or leaves it,
-- so both are taken. Use of 2 is reached only by the VC that goes on once
-- the faults stop, where it meets the stopped VC in the arbitration.
ruleset rise: boolean do

  rule "accept frame"
    frame_count > 0 & exists l: Link do up[l] end
  ==>
  var v: VC;
  begin
    v := frames[0];
    assert outstanding[v] > 0 "frame arrived without a slot promised to its VC";
    if pool_used() < POOL then
      for i: 0..FRAMES-2 do
        if i + 1 < frame_count then
          frames[i] := frames[i + 1];
        end;
      end;
      undefine frames[frame_count - 1];
      frame_count := frame_count - 1;
      outstanding[v] := outstanding[v] - 1;
      in_use[v] := in_use[v] + 1;
      if allowance[v] = 0 then
        allowance[v] := 1;
      elsif rise & allowance[v] < CAP & calm & stopped != v then
        allowance[v] := allowance[v] + 1;
      end;
      if calm & stopped = v then
        idle_windows := 0;
      end;
      return_wait[v] := false;
      settle(v);
    else
      -- Refused as a gap, and replayed later
      assert leftovers() > 0 "receive pool overflow";
    end;
  end;

end;

ruleset v: VC do

  rule "deliver frame"
    in_use[v] > 0
  ==>
  begin
    if committed(v) > 1 then
      spare := spare + 1;
    end;
    in_use[v] := in_use[v] - 1;
    if leftover[v] > 0 then
      leftover[v] := leftover[v] - 1;
    end;
    settle(v);
  end;

  rule "grant own slot"
    committed(v) = 0 & fresh(FCT, v, plus(granted[v], 1))
  ==>
  begin
    grant_slot(v);
  end;

  rule "grant shared slot"
    offered_shared(v) & !outranked(v)
  ==>
  begin
    grant_slot(v);
  end;

end;

-- A window passes. The allowance of the window that ended may be lower
-- than the VC's allowance up to now, down to 0 after a window without an
-- accept, and the window also ends the wait for a RETURN's answer. The
-- chip ends the windows of all VCs together, and one VC at a time covers
-- that.
--
-- Once the faults stop, the windows of the stopped VC are counted as the
-- chip counts them: the first window end after its last accept may keep
-- its allowance, and the second brings it to 0, because the use registers
-- are clocked while the use or the kept figure is not 0.

function window_level(v: VC; level: Allowance): boolean;
begin
  if calm & stopped = v & idle_windows = 1 then
    return level = 0;
  end;
  return true;
end;

ruleset v: VC; level: Allowance do

  rule "window passes"
    level <= allowance[v] & window_level(v, level)
    & (level < allowance[v] | return_wait[v]
       | (calm & stopped = v & idle_windows < 2))
  ==>
  begin
    allowance[v] := level;
    return_wait[v] := false;
    if calm & stopped = v & idle_windows < 2 then
      idle_windows := idle_windows + 1;
    end;
    if committed(v) > bound(v) & committed(v) > held_over[v] then
      held_over[v] := committed(v);
    end;
  end;

end;

-- FCT and RETURN go straight into the channel. The count of an FCT is read
-- as it goes out, as from its waiting register, and a RETURN carries
-- nothing, so a wait in the register is no different from a wait in the
-- channel.

ruleset l: Link; v: VC do

  -- After a grant and every 1024 cycles. A repeat of the count that the
  -- sender already holds changes nothing there, so it is left out.
  rule "send FCT"
    granted[v] != grant[v] & up[l] & isundefined(to_sender[l].kind)
  ==>
  begin
    send(to_sender[l], FCT, v, granted[v], true);
  end;

  -- A waiting answer, and the refresh with the FCT refresh every 1024
  -- cycles. A repeat of the count that the receiver already holds changes
  -- nothing there, so it is left out.
  rule "refresh RETURN_ACK"
    given_up[v] & returned[v] != return_taken[v]
    & up[l] & isundefined(to_receiver[l].kind)
  ==>
  begin
    send(to_receiver[l], RETURN_ACK, v, returned[v], true);
  end;

end;

-- The RETURN goes on every up link with room, and again in a later window
-- while it is still due. A link without room loses it, which the repeat
-- covers.
ruleset v: VC do

  rule "send RETURN"
    return_due(v) & exists l: Link do up[l] & isundefined(to_sender[l].kind) end
  ==>
  begin
    for l: Link do
      if up[l] & isundefined(to_sender[l].kind) then
        send(to_sender[l], CREDIT_RETURN, v, 0, false);
      end;
    end;
    return_wait[v] := true;
  end;

end;

-- Faults

ruleset l: Link do

  rule "lose word to sender"
    !calm & !isundefined(to_sender[l].kind)
  ==>
  begin
    undefine to_sender[l];
  end;

  rule "lose word to receiver"
    !calm & !isundefined(to_receiver[l].kind)
  ==>
  begin
    undefine to_receiver[l];
  end;

  rule "link down"
    !calm & up[l]
  ==>
  begin
    up[l] := false;
    undefine to_sender[l];
    undefine to_receiver[l];
  end;

  rule "link up"
    !up[l]
  ==>
  begin
    up[l] := true;
  end;

end;

-- Words sent before a restart never pass the heard gate after it, so the
-- restart drops every word in flight.
rule "restart"
  !calm
==>
begin
  clear_channels();
  reset_counts();
end;

ruleset v: VC do

  -- Faults stop only while no word is in flight. A word in flight at that
  -- moment could as well have arrived or been lost before it.
  rule "faults stop"
    !calm
    & forall l: Link do
        isundefined(to_sender[l].kind) & isundefined(to_receiver[l].kind)
      end
  ==>
  begin
    calm := true;
    stopped := v;
    idle_windows := 0;
  end;

end;

-- Checks of the return

invariant "sender credit within the receiver's outstanding credit"
  forall v: VC do credit(v) <= outstanding[v] end;

invariant "shared slots promised within the pool"
  shared_held() <= SHARED + leftovers();

invariant "no CREDIT_OVERFLOW"
  !credit_overflow;

-- Checks of the grants by use

invariant "shared count kept step by step equals the slots held"
  spare = SHARED - shared_held();

invariant "shared count within 0 and the shared slots"
  spare <= SHARED & spare + leftovers() >= 0;

invariant "no VC above its bound but by credit held from before its allowance fell"
  forall v: VC do
    committed(v) <= bound(v) | committed(v) <= held_over[v]
  end;

invariant "a VC with demand is refused a shared slot only for a reason of the rule"
  forall v: VC do
    (committed(v) != 0 & committed(v) < CAP & committed(v) <= allowance[v]
     & !return_wait[v] & shared_held() < SHARED)
    -> may_grant_shared(v)
  end;

invariant "a stopped VC with no accept for two window ends has its shared credit asked back"
  calm ->
  ((idle_windows = 2 & in_use[stopped] = 0 & committed(stopped) > 1)
   -> (return_due(stopped) | return_wait[stopped]));

invariant "counts never half a range apart"
  forall v: VC do
    ahead(granted[v], grant[v]) < HALF & ahead(returned[v], return_taken[v]) < HALF
  end;
