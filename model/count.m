-- FCT and RETURN_ACK counts taken by the vouch rule of release 2.2, from two
-- links whose word streams may carry made-up counts while out of step

const
  COUNT_MOD: 8;
  HALF: COUNT_MOD / 2;
  -- the most that the far node's count runs ahead of the taken count
  POOL: 2;
  -- words on their way on one link
  DEPTH: 2;

type
  Link: scalarset(2);
  Count: 0..COUNT_MOD-1;
  Slot: 0..DEPTH-1;
  Fill: 0..DEPTH;

  -- OUT_OF_STEP: a byte slip or a skew change, so the link's words may
  -- carry any count. DOWN: the deskew is lost and waits for the next ALIGN
  -- pair. LOST: down for good, for the liveness property.
  Lane: enum { IN_STEP, OUT_OF_STEP, DOWN, LOST };

  -- VOUCH is an ALIGN pair in step, SPOIL the comma that ends a byte slip
  Kind: enum { COUNT, VOUCH, SPOIL };

  Word: record
    kind: Kind;
    count: Count;
    -- for the checks only
    made_up: boolean;
  end;

  Pending: record
    held: boolean;
    count: Count;
    made_up: boolean;
  end;

var
  lane: array [Link] of Lane;
  words: array [Link] of array [Slot] of Word;
  fill: array [Link] of Fill;

  -- Every count is held as its distance ahead of the taken count G (R'
  -- for RETURN_ACK), which is therefore always 0.
  far: Count;
  pending: array [Link] of Pending;

  -- A hold lasts at least until the words that were on their way when it
  -- began have arrived, and then ends at any step.
  hold: array [Link] of boolean;
  covered: array [Link] of Fill;

-- Counts

function is_ahead(c: Count): boolean;
begin
  return c >= 1 & c < HALF;
end;

function lesser(a: Count; b: Count): Count;
begin
  if a < b then
    return a;
  end;
  return b;
end;

procedure shift(var c: Count; step: Count);
begin
  c := (c + COUNT_MOD - step) % COUNT_MOD;
end;

procedure take(step: Count);
begin
  assert is_ahead(step) "count moved backward";
  shift(far, step);
  for l: Link do
    if pending[l].held then
      shift(pending[l].count, step);
    end;
    for s: Slot do
      if s < fill[l] & words[l][s].kind = COUNT then
        shift(words[l][s].count, step);
      end;
    end;
  end;
end;

-- The far node sends a count only while every count that it sent and that
-- is still pending or on its way stays less than HALF behind. In the chip
-- a count is pending for at most about 260 cycles, in which the far node
-- grants at most 32 counts, against the half range of 128.
function behind(c: Count): boolean;
begin
  return (far + 1 + COUNT_MOD - c) % COUNT_MOD >= HALF;
end;

function fresh(): boolean;
begin
  for l: Link do
    if pending[l].held & !pending[l].made_up & behind(pending[l].count) then
      return false;
    end;
    for s: Slot do
      if s < fill[l] then
        if words[l][s].kind = COUNT & !words[l][s].made_up & behind(words[l][s].count) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Word streams

procedure push(l: Link; kind: Kind; c: Count; made_up: boolean);
begin
  words[l][fill[l]].kind := kind;
  if kind = COUNT then
    words[l][fill[l]].count := c;
    words[l][fill[l]].made_up := made_up;
  end;
  fill[l] := fill[l] + 1;
end;

procedure pop(l: Link);
begin
  for s: Slot do
    if s + 1 < fill[l] then
      words[l][s] := words[l][s + 1];
    end;
  end;
  fill[l] := fill[l] - 1;
  undefine words[l][fill[l]];
  if covered[l] > 0 then
    covered[l] := covered[l] - 1;
  end;
end;

procedure empty(l: Link);
begin
  undefine words[l];
  fill[l] := 0;
  covered[l] := 0;
end;

-- A link out of step, or one whose made-up words or the spoil that ends
-- them are still on their way
function unsettled(l: Link): boolean;
begin
  if lane[l] = OUT_OF_STEP then
    return true;
  end;
  for s: Slot do
    if s < fill[l] then
      if words[l][s].kind = SPOIL | (words[l][s].kind = COUNT & words[l][s].made_up) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Receiver

function up(l: Link): boolean;
begin
  return lane[l] = IN_STEP | lane[l] = OUT_OF_STEP;
end;

function steady(l: Link): boolean;
begin
  return up(l) & !hold[l];
end;

procedure drop(l: Link);
begin
  undefine pending[l];
  pending[l].held := false;
end;

procedure start_hold(l: Link);
begin
  drop(l);
  hold[l] := true;
  covered[l] := fill[l];
end;

-- To the lesser of c and the other link's pending count, if both are
-- ahead. The link's own pending count never confirms c.
function confirmed(l: Link; c: Count): Count;
var step: Count;
begin
  step := 0;
  if is_ahead(c) then
    for o: Link do
      if o != l & pending[o].held then
        if is_ahead(pending[o].count) then
          step := lesser(c, pending[o].count);
        end;
      end;
    end;
  end;
  return step;
end;

procedure keep(l: Link; c: Count; made_up: boolean);
begin
  if steady(l) then
    pending[l].held := true;
    pending[l].count := c;
    pending[l].made_up := made_up;
  end;
end;

procedure count_arrives(l: Link; c: Count; made_up: boolean);
var step: Count;
begin
  step := confirmed(l, c);
  keep(l, c, made_up);
  if step != 0 then
    take(step);
  end;
end;

procedure vouch_arrives(l: Link);
var step: Count;
begin
  if steady(l) & pending[l].held then
    step := 0;
    if is_ahead(pending[l].count) then
      step := pending[l].count;
    end;
    drop(l);
    if step != 0 then
      take(step);
    end;
  end;
end;

startstate "links in step"
begin
  for l: Link do
    lane[l] := IN_STEP;
    empty(l);
    drop(l);
    hold[l] := false;
  end;
  far := 0;
end;

-- Far node

rule "far node moves its count"
  far < POOL & fresh()
==>
begin
  far := far + 1;
end;

ruleset l: Link do

  rule "count sent in step"
    lane[l] = IN_STEP & fill[l] < DEPTH
  ==>
  begin
    push(l, COUNT, far, false);
  end;

  rule "ALIGN pair in step"
    lane[l] = IN_STEP & fill[l] < DEPTH
  ==>
  begin
    push(l, VOUCH, 0, false);
  end;

end;

ruleset l: Link; c: Count do

  rule "made-up count"
    lane[l] = OUT_OF_STEP & fill[l] < DEPTH
  ==>
  begin
    push(l, COUNT, c, true);
  end;

end;

-- Lanes
--
-- At most one link at a time is out of step or has made-up words on their
-- way, which the rule assumes.

ruleset l: Link do

  rule "slip or skew change"
    lane[l] = IN_STEP
    & forall o: Link do o = l | !unsettled(o) end
  ==>
  begin
    lane[l] := OUT_OF_STEP;
  end;

  -- the lane's next comma after a byte slip
  rule "spoilt comma"
    lane[l] = OUT_OF_STEP & fill[l] < DEPTH
  ==>
  begin
    push(l, SPOIL, 0, false);
    lane[l] := IN_STEP;
  end;

  -- An ALIGN pair out of step after a skew change, or a lane reset. The
  -- link goes down at once, ahead of the words still on their way.
  rule "deskew lost"
    up(l)
  ==>
  begin
    lane[l] := DOWN;
    start_hold(l);
  end;

  -- the pair that relocks vouches nothing
  rule "deskew relocks"
    lane[l] = DOWN
  ==>
  begin
    lane[l] := IN_STEP;
  end;

  rule "link lost for good"
    lane[l] != LOST & forall o: Link do o = l | lane[o] != LOST end
  ==>
  begin
    lane[l] := LOST;
    empty(l);
    drop(l);
  end;

end;

-- Receiver

ruleset l: Link do

  rule "word arrives"
    fill[l] > 0
  ==>
  var word: Word;
  begin
    word := words[l][0];
    pop(l);
    switch word.kind
    case COUNT:
      count_arrives(l, word.count, word.made_up);
    case VOUCH:
      vouch_arrives(l);
    case SPOIL:
      start_hold(l);
    end;
  end;

  rule "hold ends"
    hold[l] & covered[l] = 0
  ==>
  begin
    hold[l] := false;
  end;

end;

-- Two ahead counts in one cycle confirm each other, and G takes the lesser.
-- With one of them not ahead, the other is judged against the pending
-- counts as they were, which is the same as taking it first.
ruleset a: Link; b: Link do

  rule "ahead counts arrive on both links"
    a != b & fill[a] > 0 & fill[b] > 0
    & words[a][0].kind = COUNT & words[b][0].kind = COUNT
    & is_ahead(words[a][0].count) & is_ahead(words[b][0].count)
  ==>
  var ca: Word;
  var cb: Word;
  begin
    ca := words[a][0];
    cb := words[b][0];
    pop(a);
    pop(b);
    keep(a, ca.count, ca.made_up);
    keep(b, cb.count, cb.made_up);
    take(lesser(ca.count, cb.count));
  end;

end;

-- A restart returns both counts to their reset values, and no word sent
-- before it passes the heard gate after it. It is left out once a link is
-- lost, where the liveness property asks for the vouches of one link.
rule "restart"
  forall l: Link do lane[l] != LOST end
==>
begin
  for l: Link do
    empty(l);
    drop(l);
  end;
  far := 0;
end;

-- Checks

invariant "G never passes the far node's count"
  far <= POOL;

liveness "G reaches the far node's count"
  far = 0;
