-- ============================================================================
-- lookup_pipeline.m    Acquire lookup pipeline A1 to A4, cycle level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WAYS      : 4;
  ENGINES   : 2;
  CONNS     : 3;
  COUNT_MAX : 2;

type
  Way       : 0..WAYS-1;
  Word      : 0..1;
  Field     : 0..1;
  Engine    : 0..ENGINES-1;
  Conn      : scalarset(CONNS);
  Count     : 0..COUNT_MAX;
  RefTotal  : 0..ENGINES;

  -- A failed fill is not kept as a state here. Its waiters are refused in the
  -- cycle of the fill error, so the slot leaves FAILED in that cycle.
  SlotState : enum { INVALID, FILLING, EVICTING, VALID };
  SlotFlops : record
    state : SlotState;
    count : Count;
    dirty : boolean;
  end;

-- ----------------------------------------------------------------------------
-- Pipeline registers and claim history
-- ----------------------------------------------------------------------------

  Request : record
    valid  : boolean;
    engine : Engine;
    conn   : Conn;
  end;

  -- Tag word as read in A1, both macros, indexed by way
  TagRead : array[Way] of Conn;

  StageA2 : record
    request : Request;
    tags    : TagRead;
  end;

  StageA3 : record
    request : Request;
    hit     : array[Way] of boolean;
    tags    : TagRead;
  end;

  TagWrite : record
    valid : boolean;
    word  : Word;
    way   : Way;
    data  : array[Field] of Conn;
  end;

  -- A3 result held in A4. The slot flops and the engine take it at the edge
  -- that ends A4.
  Outcome : enum { ANSWERED, JOINED, CLAIMED, REFUSED, PARKED };
  SlotWrite : record
    valid   : boolean;
    engine  : Engine;
    outcome : Outcome;
    way     : Way;
    count   : Count;
    state   : SlotState;
  end;

  ClaimRecord : record
    valid : boolean;
    way   : Way;
    conn  : Conn;
  end;

-- ----------------------------------------------------------------------------
-- Engines and cycle inputs
-- ----------------------------------------------------------------------------

  EngineState : enum { IDLE, ISSUED, REPLAY, WAITING, HOLDING };
  EngineRecord : record
    state : EngineState;
    conn  : Conn;
    way   : Way;
  end;

  Phase       : enum { INPUTS, CLOCK };
  Action      : enum { NO_ACTION, RELEASE, MARK_DIRTY };
  EventKind   : enum { NO_EVENT, FILL_OKAY, FILL_ERROR, BUFFERED };

var
  tag      : array[Way] of Conn;
  slot     : array[Way] of SlotFlops;
  a2       : StageA2;
  a3       : StageA3;
  a4_tag   : TagWrite;
  a4_slot  : SlotWrite;
  recent   : array[0..1] of ClaimRecord;
  engine   : array[Engine] of EngineRecord;

  -- ghost state for the checks
  owner    : array[Way] of Conn;
  marked   : array[Way] of boolean;

  phase    : Phase;
  in_req   : Request;
  in_event : EventKind;
  in_way   : Way;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function WordOf(w: Way): Word;
begin
  if w < 2 then
    return 0;
  end;
  return 1;
end;

function TagMatches(t: TagRead; w: Way; c: Conn): boolean;
begin
  if isundefined(t[w]) then
    return false;
  end;
  return t[w] = c;
end;

-- Slot write waiting in A4 for way w
function Written(w: Way): boolean;
begin
  return a4_slot.valid
         & (a4_slot.outcome = ANSWERED | a4_slot.outcome = JOINED | a4_slot.outcome = CLAIMED)
         & a4_slot.way = w;
end;

function Reclaimed(w: Way): boolean;
begin
  return Written(w) & a4_slot.outcome = CLAIMED;
end;

-- The slot flops are read as they stand after the edge that ends A2, which
-- is what the A2 read must give with that edge's events merged in. The write
-- still in A4 is forwarded on top.
function LiveState(w: Way): SlotState;
begin
  if Reclaimed(w) then
    return a4_slot.state;
  end;
  return slot[w].state;
end;

function LiveCount(w: Way): Count;
begin
  if Written(w) then
    return a4_slot.count;
  end;
  return slot[w].count;
end;

function LiveDirty(w: Way): boolean;
begin
  return slot[w].dirty & !Reclaimed(w);
end;

function LiveOwner(w: Way): Conn;
begin
  if Reclaimed(w) then
    return engine[a4_slot.engine].conn;
  end;
  return owner[w];
end;

function Candidate(w: Way): boolean;
begin
  return LiveState(w) = INVALID | (LiveState(w) = VALID & LiveCount(w) = 0);
end;

function AnyReplay(): boolean;
begin
  return exists e: Engine do engine[e].state = REPLAY end;
end;

function Refs(w: Way): RefTotal;
var n: RefTotal;
begin
  n := 0;
  for e: Engine do
    if (engine[e].state = WAITING | engine[e].state = HOLDING) & engine[e].way = w then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A stale match on a claimed way becomes a miss, and the claimed connection
-- becomes a hit on its new way.
procedure Forward(var hit: array[Way] of boolean; c: Conn; claim: ClaimRecord);
begin
  if claim.valid then
    if claim.conn = c then
      for w: Way do
        hit[w] := (w = claim.way);
      end;
    else
      hit[claim.way] := false;
    end;
  end;
end;

-- Slot state that A3 sees, with a fill completion of this cycle forwarded
function SeenState(w: Way): SlotState;
begin
  if in_event != NO_EVENT & in_way = w then
    switch in_event
    case FILL_OKAY:
      return VALID;
    case FILL_ERROR:
      return INVALID;
    case BUFFERED:
      return FILLING;
    else
    end;
  end;
  return LiveState(w);
end;

-- Way that the request in A3 hits, or WAYS for a miss. A2 has already
-- applied the claim two cycles ahead, so A3 applies only the claim one cycle
-- ahead and keeps the victim pick path short.
function A3HitWay(): 0..WAYS;
var hit: array[Way] of boolean;
    result: 0..WAYS;
begin
  hit := a3.hit;
  Forward(hit, a3.request.conn, recent[0]);
  result := WAYS;
  for w: Way do
    if hit[w] & (SeenState(w) != INVALID | (in_event = FILL_ERROR & in_way = w)) then
      assert result = WAYS "lookup hits two ways";
      result := w;
    end;
  end;
  return result;
end;

function A3Claims(): boolean;
begin
  return a3.request.valid & A3HitWay() = WAYS;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine tag;
  undefine owner;
  for w: Way do
    slot[w].state := INVALID;
    slot[w].count := 0;
    slot[w].dirty := false;
    marked[w] := false;
  end;
  undefine a2;
  a2.request.valid := false;
  undefine a3;
  a3.request.valid := false;
  undefine a4_tag;
  a4_tag.valid := false;
  undefine a4_slot;
  a4_slot.valid := false;
  undefine recent;
  recent[0].valid := false;
  recent[1].valid := false;
  for e: Engine do
    engine[e].state := IDLE;
    undefine engine[e].conn;
    undefine engine[e].way;
  end;
  phase := INPUTS;
  undefine in_req;
  in_req.valid := false;
  in_event := NO_EVENT;
  undefine in_way;
end;

-- ----------------------------------------------------------------------------
-- Cycle inputs: A1 request and slot event
-- ----------------------------------------------------------------------------

-- A1 order: claim tag write, replay, new acquire. Hints take the same path
-- as acquires and are left out, see the findings.
ruleset kind: 0..1; e: Engine; c: Conn; event: EventKind; w: Way do
  rule "cycle inputs"
    phase = INPUTS
    & (kind = 0
       | (kind = 1 & !a4_tag.valid
          & ((engine[e].state = REPLAY & engine[e].conn = c)
             | (engine[e].state = IDLE & !AnyReplay()))))
    & (kind = 0 -> (a4_tag.valid | !AnyReplay()))
    & ((event = NO_EVENT & w = 0)
       | ((event = FILL_OKAY | event = FILL_ERROR) & slot[w].state = FILLING)
       | (event = BUFFERED & slot[w].state = EVICTING))
  ==>
  begin
    if kind = 0 then
      undefine in_req;
      in_req.valid := false;
    else
      in_req.valid := true;
      in_req.conn := c;
      in_req.engine := e;
      engine[e].state := ISSUED;
      engine[e].conn := c;
    end;
    in_event := event;
    if event = NO_EVENT then
      undefine in_way;
    else
      in_way := w;
    end;
    phase := CLOCK;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

ruleset tx: Action; rx: Action; victim: Way; granted: boolean do
  rule "clock"
    phase = CLOCK
    & (tx != NO_ACTION -> engine[0].state = HOLDING)
    & (rx != NO_ACTION -> engine[1].state = HOLDING)
    & (A3Claims()
       -> ((granted & Candidate(victim)) | (!granted & victim = 0)))
    & (!A3Claims() -> (granted & victim = 0))
  ==>
  var hit_way   : 0..WAYS;
      waiting   : array[Engine] of boolean;
      releases  : array[Way] of 0..ENGINES;
      decrement : array[Way] of 0..4;
      claimed   : ClaimRecord;
      next_a2   : StageA2;
      next_a3   : StageA3;
      next_tag  : TagWrite;
      next_slot : SlotWrite;
      action    : Action;
      c         : Conn;
      base      : Way;
      w4        : Way;
      e4        : Engine;
  begin
    for w: Way do
      releases[w] := 0;
      decrement[w] := 0;
    end;
    if tx = RELEASE then
      releases[engine[0].way] := releases[engine[0].way] + 1;
    end;
    if rx = RELEASE then
      releases[engine[1].way] := releases[engine[1].way] + 1;
    end;

    -- waiters registered before this edge
    for e: Engine do
      waiting[e] := in_event != NO_EVENT & engine[e].state = WAITING & engine[e].way = in_way;
    end;
    undefine claimed;
    claimed.valid := false;
    undefine next_tag;
    next_tag.valid := false;
    undefine next_slot;
    next_slot.valid := false;

    -- A3 decision into the A4 registers
    if a3.request.valid then
      c := a3.request.conn;
      next_slot.valid := true;
      next_slot.engine := a3.request.engine;
      hit_way := A3HitWay();
      if hit_way < WAYS then
        assert LiveOwner(hit_way) = c "lookup hits a stale tag";
        switch SeenState(hit_way)
        case VALID:
          next_slot.outcome := ANSWERED;
        case FILLING, EVICTING:
          next_slot.outcome := JOINED;
        case INVALID:
          next_slot.outcome := REFUSED;
        end;
        -- A release of the same slot at this edge cancels the increment
        if next_slot.outcome != REFUSED then
          assert LiveCount(hit_way) + 1 - releases[hit_way] <= COUNT_MAX "count overflow";
          next_slot.way := hit_way;
          next_slot.count := LiveCount(hit_way) + 1 - releases[hit_way];
        end;
      elsif granted then
        assert Candidate(victim) "victim is not a candidate";
        assert Refs(victim) = 0 "victim has a nonzero count";
        claimed.valid := true;
        claimed.way := victim;
        claimed.conn := c;
        next_slot.outcome := CLAIMED;
        next_slot.way := victim;
        next_slot.count := 1;
        if LiveState(victim) = VALID & LiveDirty(victim) then
          next_slot.state := EVICTING;
        else
          next_slot.state := FILLING;
        end;
      else
        next_slot.outcome := PARKED;
      end;
    end;

    -- A3 tag write word, merged with the last two claims
    if claimed.valid then
      next_tag.valid := true;
      next_tag.word := WordOf(victim);
      next_tag.way := victim;
      base := 2 * WordOf(victim);
      for f: Field do
        if isundefined(a3.tags[base + f]) then
          undefine next_tag.data[f];
        else
          next_tag.data[f] := a3.tags[base + f];
        end;
        for k := 1 to 0 by -1 do
          if recent[k].valid then
            if recent[k].way = base + f then
              next_tag.data[f] := recent[k].conn;
            end;
          end;
        end;
      end;
      next_tag.data[victim - base] := claimed.conn;
    end;

    -- A2 compare
    next_a3.request := a2.request;
    if a2.request.valid then
      for w: Way do
        next_a3.hit[w] := TagMatches(a2.tags, w, a2.request.conn);
      end;
      Forward(next_a3.hit, a2.request.conn, recent[0]);
      next_a3.tags := a2.tags;
    else
      undefine next_a3;
      next_a3.request.valid := false;
    end;

    -- A1 tag read
    next_a2.request := in_req;
    if in_req.valid then
      next_a2.tags := tag;
    else
      undefine next_a2;
      next_a2.request.valid := false;
    end;

    -- A4 tag write
    if a4_tag.valid then
      for f: Field do
        if isundefined(a4_tag.data[f]) then
          undefine tag[2 * a4_tag.word + f];
        else
          tag[2 * a4_tag.word + f] := a4_tag.data[f];
        end;
      end;
    end;

    -- A4 slot write and response
    if a4_slot.valid then
      e4 := a4_slot.engine;
      switch a4_slot.outcome
      case ANSWERED:
        w4 := a4_slot.way;
        slot[w4].count := a4_slot.count;
        engine[e4].state := HOLDING;
        engine[e4].way := w4;
      case JOINED, CLAIMED:
        w4 := a4_slot.way;
        if a4_slot.outcome = CLAIMED then
          assert (slot[w4].state = INVALID | slot[w4].state = VALID) & slot[w4].count = 0
                 "victim is not a candidate";
          assert Refs(w4) = 0 "victim has a nonzero count";
          slot[w4].state := a4_slot.state;
          slot[w4].dirty := false;
          marked[w4] := false;
          owner[w4] := engine[e4].conn;
        end;
        slot[w4].count := a4_slot.count;
        engine[e4].state := WAITING;
        engine[e4].way := w4;
        waiting[e4] := in_event != NO_EVENT & in_way = w4;
      case REFUSED:
        engine[e4].state := IDLE;
        undefine engine[e4].conn;
        undefine engine[e4].way;
      case PARKED:
        engine[e4].state := REPLAY;
      end;
    end;

    -- fill completion and write-back buffer events
    if in_event != NO_EVENT then
      switch in_event
      case FILL_OKAY:
        slot[in_way].state := VALID;
        for e: Engine do
          if waiting[e] then
            engine[e].state := HOLDING;
          end;
        end;
      case FILL_ERROR:
        for e: Engine do
          if waiting[e] then
            engine[e].state := IDLE;
            undefine engine[e].conn;
            undefine engine[e].way;
            decrement[in_way] := decrement[in_way] + 1;
          end;
        end;
      case BUFFERED:
        slot[in_way].state := FILLING;
      else
      end;
    end;

    -- releases and dirty marks of both engines
    for e: Engine do
      if e = 0 then
        action := tx;
      else
        action := rx;
      end;
      switch action
      case RELEASE:
        decrement[engine[e].way] := decrement[engine[e].way] + 1;
        engine[e].state := IDLE;
        undefine engine[e].conn;
        undefine engine[e].way;
      case MARK_DIRTY:
        slot[engine[e].way].dirty := true;
        marked[engine[e].way] := true;
      else
      end;
    end;

    -- Releases and a fill error land on top of the A4 write, because both
    -- were formed with its count already forwarded.
    for w: Way do
      assert slot[w].count >= decrement[w] "count underflow";
      slot[w].count := slot[w].count - decrement[w];
      if in_event = FILL_ERROR & in_way = w then
        assert slot[w].count = 0 "failed slot keeps a reference";
        slot[w].state := INVALID;
      end;
    end;

    -- pipeline advance
    recent[1] := recent[0];
    recent[0] := claimed;
    a2 := next_a2;
    a3 := next_a3;
    a4_tag := next_tag;
    a4_slot := next_slot;

    undefine in_req;
    in_req.valid := false;
    in_event := NO_EVENT;
    undefine in_way;
    phase := INPUTS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "count equals references"
  forall w: Way do slot[w].count = Refs(w) end;

invariant "one connection in one way"
  forall v: Way do forall w: Way do
    (v != w & slot[v].state != INVALID & slot[w].state != INVALID)
    -> owner[v] != owner[w]
  end end;

-- Only the way whose claim is still in A4 may differ from its owner
invariant "tag macro holds every live tag"
  forall w: Way do
    (slot[w].state != INVALID & !(a4_tag.valid & a4_tag.way = w))
    -> (!isundefined(tag[w]) & tag[w] = owner[w])
  end;

invariant "dirty marks are kept"
  forall w: Way do slot[w].dirty = marked[w] end;

invariant "no acquire waits on a valid slot"
  forall e: Engine do
    engine[e].state = WAITING
    -> (slot[engine[e].way].state = FILLING | slot[engine[e].way].state = EVICTING)
  end;

ruleset e: Engine do
  liveness "waiting acquire is answered"
    engine[e].state = IDLE | engine[e].state = HOLDING;
end;
