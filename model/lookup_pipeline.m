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
  a4       : TagWrite;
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

function Candidate(w: Way): boolean;
begin
  return slot[w].state = INVALID | (slot[w].state = VALID & slot[w].count = 0);
end;

function AnyCandidate(): boolean;
begin
  return exists w: Way do Candidate(w) end;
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
  return slot[w].state;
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
  undefine a4;
  a4.valid := false;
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
       | (kind = 1 & !a4.valid
          & ((engine[e].state = REPLAY & engine[e].conn = c)
             | (engine[e].state = IDLE & !AnyReplay()))))
    & (kind = 0 -> (a4.valid | !AnyReplay()))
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
      delta     : array[Way] of 0..4;
      decrement : array[Way] of 0..4;
      claimed   : ClaimRecord;
      next_a2   : StageA2;
      next_a3   : StageA3;
      next_a4   : TagWrite;
      action    : Action;
      c         : Conn;
      base      : Way;
  begin
    for w: Way do
      delta[w] := 0;
      decrement[w] := 0;
    end;

    -- waiters registered before this edge
    for e: Engine do
      waiting[e] := in_event != NO_EVENT & engine[e].state = WAITING & engine[e].way = in_way;
    end;
    undefine claimed;
    claimed.valid := false;
    undefine next_a4;
    next_a4.valid := false;

    -- A3 apply
    if a3.request.valid then
      c := a3.request.conn;
      hit_way := A3HitWay();
      if hit_way < WAYS then
        assert owner[hit_way] = c "lookup hits a stale tag";
        switch SeenState(hit_way)
        case VALID:
          delta[hit_way] := 1;
          engine[a3.request.engine].state := HOLDING;
          engine[a3.request.engine].way := hit_way;
        case FILLING, EVICTING:
          delta[hit_way] := 1;
          engine[a3.request.engine].state := WAITING;
          engine[a3.request.engine].way := hit_way;
        case INVALID:
          engine[a3.request.engine].state := IDLE;
          undefine engine[a3.request.engine].conn;
        end;
      elsif granted then
        assert Candidate(victim) "victim is not a candidate";
        assert Refs(victim) = 0 "victim has a nonzero count";
        claimed.valid := true;
        claimed.way := victim;
        claimed.conn := c;
        delta[victim] := 1;
        engine[a3.request.engine].state := WAITING;
        engine[a3.request.engine].way := victim;
      else
        engine[a3.request.engine].state := REPLAY;
      end;
    end;

    -- A3 tag write word, merged with the last two claims
    if claimed.valid then
      next_a4.valid := true;
      next_a4.word := WordOf(victim);
      next_a4.way := victim;
      base := 2 * WordOf(victim);
      for f: Field do
        if isundefined(a3.tags[base + f]) then
          undefine next_a4.data[f];
        else
          next_a4.data[f] := a3.tags[base + f];
        end;
        for k := 1 to 0 by -1 do
          if recent[k].valid then
            if recent[k].way = base + f then
              next_a4.data[f] := recent[k].conn;
            end;
          end;
        end;
      end;
      next_a4.data[victim - base] := claimed.conn;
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
    if a4.valid then
      for f: Field do
        if isundefined(a4.data[f]) then
          undefine tag[2 * a4.word + f];
        else
          tag[2 * a4.word + f] := a4.data[f];
        end;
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

    -- slot merge
    for w: Way do
      if claimed.valid & claimed.way = w then
        if slot[w].state = VALID & slot[w].dirty then
          slot[w].state := EVICTING;
        else
          slot[w].state := FILLING;
        end;
        slot[w].dirty := false;
        marked[w] := false;
        owner[w] := claimed.conn;
      end;
      assert slot[w].count + delta[w] >= decrement[w] "count underflow";
      assert slot[w].count + delta[w] - decrement[w] <= COUNT_MAX "count overflow";
      slot[w].count := slot[w].count + delta[w] - decrement[w];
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
    a4 := next_a4;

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
    (slot[w].state != INVALID & !(a4.valid & a4.way = w))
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
