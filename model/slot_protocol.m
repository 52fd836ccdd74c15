-- ============================================================================
-- slot_protocol.m    Slot protocol, message-level model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  WAYS         : 2;
  ENGINES      : 2;
  CONNS        : 3;
  HOLD_MAX     : 2;
  COUNT_MAX    : 2;
  OPS_DEPTH    : 1;
  REL_DEPTH    : 1;
  WB_ENTRIES   : 2;
  RESET_BUDGET : 1;

type
  Way         : scalarset(WAYS);
  Engine      : scalarset(ENGINES);
  Conn        : scalarset(CONNS);
  Row         : 0..1;
  WbIndex     : 0..WB_ENTRIES-1;
  Count       : 0..COUNT_MAX;
  RefTotal    : 0..16;
  HoldCount   : 0..HOLD_MAX;
  OpCount     : 0..OPS_DEPTH;
  RelCount    : 0..REL_DEPTH;

-- ----------------------------------------------------------------------------
-- Slots, tracker and write-back table
-- ----------------------------------------------------------------------------

  SlotState   : enum { INVALID, FILLING, EVICTING, VALID, FAILED };

  -- A row copy names the connection whose data it holds and whether that data
  -- is the latest written. An undefined connection is a row with no context.
  Copy : record
    conn  : Conn;
    fresh : boolean;
  end;

  Slot : record
    state  : SlotState;
    tag    : Conn;
    count  : Count;
    dirty  : boolean;
    landed : array[Row] of boolean;
    fault  : boolean;
    rows   : array[Row] of Copy;
  end;

  -- Tracker entry number equals the row it fetches, because a claim always
  -- takes both entries at this size.
  FetchState  : enum { FETCH_FREE, FETCH_HELD, FETCH_SENT, FETCH_ORPHAN };
  Fetch : record
    state : FetchState;
    way   : Way;
    conn  : Conn;
  end;

  WbState     : enum { WB_FREE, WB_READING, WB_BUFFERED, WB_WAIT_B, WB_FAILED };
  Writeback : record
    state  : WbState;
    conn   : Conn;
    way    : Way;
    read   : array[Row] of boolean;
    buffer : array[Row] of Copy;
  end;

-- ----------------------------------------------------------------------------
-- Engines
-- ----------------------------------------------------------------------------

  PendState   : enum { NONE, REQUEST, WAITING, ANSWERED, REFUSED };
  Pending : record
    state : PendState;
    conn  : Conn;
    way   : Way;
  end;

  Holding : record
    count : HoldCount;
    conn  : Conn;
  end;

  OpKind      : enum { UPDATE, READ };
  Op : record
    kind : OpKind;
    way  : Way;
    conn : Conn;
    row  : Row;
  end;

  Release : record
    way   : Way;
    fence : OpCount;
  end;

  EngineState : record
    pend  : Pending;
    held  : array[Way] of Holding;
    ops   : array[0..OPS_DEPTH-1] of Op;
    nops  : OpCount;
    rels  : array[0..REL_DEPTH-1] of Release;
    nrels : RelCount;
  end;

var
  slot        : array[Way] of Slot;
  fetch       : array[Row] of Fetch;
  writeback   : array[WbIndex] of Writeback;
  engine      : array[Engine] of EngineState;
  host        : array[Conn] of array[Row] of boolean;
  resets_left : 0..RESET_BUDGET;

-- ----------------------------------------------------------------------------
-- Queries
-- ----------------------------------------------------------------------------

function Resident(c: Conn): boolean;
begin
  return exists w: Way do slot[w].state != INVALID & slot[w].tag = c end;
end;

function InWritebackTable(c: Conn): boolean;
begin
  return exists i: WbIndex do writeback[i].state != WB_FREE & writeback[i].conn = c end;
end;

function WritebackPending(c: Conn): boolean;
begin
  return exists i: WbIndex do
    writeback[i].state != WB_FREE & writeback[i].state != WB_FAILED & writeback[i].conn = c
  end;
end;

function WritebackFailed(c: Conn): boolean;
begin
  return exists i: WbIndex do writeback[i].state = WB_FAILED & writeback[i].conn = c end;
end;

function WritebackFree(): boolean;
begin
  return exists i: WbIndex do writeback[i].state = WB_FREE end;
end;

function TrackerFree(): boolean;
begin
  return forall r: Row do fetch[r].state = FETCH_FREE end;
end;

function Candidate(w: Way): boolean;
begin
  return slot[w].state = INVALID | (slot[w].state = VALID & slot[w].count = 0);
end;

function CanClaim(w: Way): boolean;
begin
  return Candidate(w) & TrackerFree()
       & (slot[w].state != VALID | !slot[w].dirty | WritebackFree());
end;

-- Reference count rebuilt from what the engines hold, wait for or release
function Refs(w: Way): RefTotal;
var n: RefTotal;
begin
  n := 0;
  for e: Engine do
    n := n + engine[e].held[w].count;
    if (engine[e].pend.state = WAITING | engine[e].pend.state = ANSWERED)
       & engine[e].pend.way = w then
      n := n + 1;
    end;
    for k := 0 to REL_DEPTH-1 do
      if k < engine[e].nrels then
        if engine[e].rels[k].way = w then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function HeldTotal(e: Engine): RefTotal;
var n: RefTotal;
begin
  n := 0;
  for w: Way do
    n := n + engine[e].held[w].count;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Updates
-- ----------------------------------------------------------------------------

procedure ClearSlot(w: Way);
begin
  slot[w].state := INVALID;
  slot[w].count := 0;
  slot[w].dirty := false;
  slot[w].fault := false;
  undefine slot[w].tag;
  for r: Row do
    slot[w].landed[r] := false;
    undefine slot[w].rows[r];
  end;
end;

procedure FreeFetch(r: Row);
begin
  fetch[r].state := FETCH_FREE;
  undefine fetch[r].way;
  undefine fetch[r].conn;
end;

procedure FreeWriteback(i: WbIndex);
begin
  writeback[i].state := WB_FREE;
  undefine writeback[i].conn;
  undefine writeback[i].way;
  undefine writeback[i].read;
  undefine writeback[i].buffer;
end;

procedure ClearEngine(e: Engine);
begin
  engine[e].pend.state := NONE;
  undefine engine[e].pend.conn;
  undefine engine[e].pend.way;
  for w: Way do
    engine[e].held[w].count := 0;
    undefine engine[e].held[w].conn;
  end;
  undefine engine[e].ops;
  engine[e].nops := 0;
  undefine engine[e].rels;
  engine[e].nrels := 0;
end;

procedure ClearPending(e: Engine);
begin
  engine[e].pend.state := NONE;
  undefine engine[e].pend.conn;
  undefine engine[e].pend.way;
end;

-- An update that lands makes every other copy of its row stale
procedure Overwrite(w: Way; c: Conn; r: Row);
begin
  host[c][r] := false;
  for i: WbIndex do
    switch writeback[i].state
    case WB_READING:
      if writeback[i].conn = c & writeback[i].read[r] then
        writeback[i].buffer[r].fresh := false;
      end;
    case WB_BUFFERED, WB_WAIT_B:
      if writeback[i].conn = c then
        writeback[i].buffer[r].fresh := false;
      end;
    else
    end;
  end;
  for v: Way do
    if !isundefined(slot[v].rows[r].conn) then
      if slot[v].rows[r].conn = c then
        slot[v].rows[r].fresh := false;
      end;
    end;
  end;
  slot[w].rows[r].conn := c;
  slot[w].rows[r].fresh := true;
end;

-- Data that no surviving copy holds is lost, so the host copy becomes the
-- latest again.
procedure Rebaseline();
var kept: boolean;
begin
  for c: Conn do
    for r: Row do
      kept := false;
      for i: WbIndex do
        if writeback[i].state = WB_BUFFERED | writeback[i].state = WB_WAIT_B then
          if writeback[i].conn = c & writeback[i].buffer[r].fresh then
            kept := true;
          end;
        end;
      end;
      if !kept then
        host[c][r] := true;
      end;
    end;
  end;
end;

procedure Claim(w: Way; c: Conn; references: Count);
var index: WbIndex;
    found: boolean;
begin
  assert Candidate(w) "victim is not a candidate";
  assert Refs(w) = 0 "victim has a nonzero count";

  -- dirty victim
  if slot[w].state = VALID & slot[w].dirty then
    found := false;
    for i: WbIndex do
      if !found & writeback[i].state = WB_FREE then
        index := i;
        found := true;
      end;
    end;
    assert found "dirty victim without a write-back entry";
    writeback[index].state := WB_READING;
    writeback[index].conn := slot[w].tag;
    writeback[index].way := w;
    for r: Row do
      writeback[index].read[r] := false;
    end;
    undefine writeback[index].buffer;
    slot[w].state := EVICTING;
  else
    slot[w].state := FILLING;
    undefine slot[w].rows;
  end;

  -- new connection
  slot[w].tag := c;
  slot[w].count := references;
  slot[w].dirty := false;
  slot[w].fault := false;
  for r: Row do
    slot[w].landed[r] := false;
    fetch[r].state := FETCH_HELD;
    fetch[r].way := w;
    fetch[r].conn := c;
  end;
end;

-- Fill completion after both rows have returned
procedure FinishFill(w: Way);
begin
  if slot[w].fault then
    slot[w].state := FAILED;
    if slot[w].count = 0 then
      ClearSlot(w);
    end;
  else
    slot[w].state := VALID;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for w: Way do
    ClearSlot(w);
  end;
  for r: Row do
    FreeFetch(r);
  end;
  for i: WbIndex do
    FreeWriteback(i);
  end;
  for e: Engine do
    ClearEngine(e);
  end;
  for c: Conn do
    for r: Row do
      host[c][r] := true;
    end;
  end;
  resets_left := RESET_BUDGET;
end;

-- ----------------------------------------------------------------------------
-- Engine requests
-- ----------------------------------------------------------------------------

ruleset e: Engine; c: Conn do
  rule "engine sends acquire"
    engine[e].pend.state = NONE & HeldTotal(e) < HOLD_MAX
  ==>
  begin
    engine[e].pend.state := REQUEST;
    engine[e].pend.conn := c;
  end;
end;

-- Updates go to row 0 only. Row 1 takes the same path, and allowing both
-- multiplies the state space by about four.
ruleset e: Engine; w: Way; r: 0..0 do
  rule "engine posts row update"
    engine[e].held[w].count > 0 & engine[e].nops < OPS_DEPTH
  ==>
  begin
    engine[e].ops[engine[e].nops].kind := UPDATE;
    engine[e].ops[engine[e].nops].way := w;
    engine[e].ops[engine[e].nops].conn := engine[e].held[w].conn;
    engine[e].ops[engine[e].nops].row := r;
    engine[e].nops := engine[e].nops + 1;
  end;
end;

ruleset e: Engine; w: Way do
  rule "engine sends read"
    engine[e].held[w].count > 0 & engine[e].nops < OPS_DEPTH
  ==>
  begin
    engine[e].ops[engine[e].nops].kind := READ;
    engine[e].ops[engine[e].nops].way := w;
    engine[e].ops[engine[e].nops].conn := engine[e].held[w].conn;
    undefine engine[e].ops[engine[e].nops].row;
    engine[e].nops := engine[e].nops + 1;
  end;

  rule "engine sends release"
    engine[e].held[w].count > 0 & engine[e].nrels < REL_DEPTH
  ==>
  begin
    engine[e].rels[engine[e].nrels].way := w;
    engine[e].rels[engine[e].nrels].fence := engine[e].nops;
    engine[e].nrels := engine[e].nrels + 1;
    engine[e].held[w].count := engine[e].held[w].count - 1;
    if engine[e].held[w].count = 0 then
      undefine engine[e].held[w].conn;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Acquire lookup
-- ----------------------------------------------------------------------------

ruleset e: Engine do
  rule "acquire finds connection"
    engine[e].pend.state = REQUEST
    & (Resident(engine[e].pend.conn) | WritebackFailed(engine[e].pend.conn))
  ==>
  var c: Conn;
  begin
    c := engine[e].pend.conn;
    if WritebackFailed(c) then
      engine[e].pend.state := REFUSED;
    else
      for w: Way do
        if slot[w].state != INVALID & slot[w].tag = c then
          switch slot[w].state
          case VALID:
            if slot[w].count < COUNT_MAX then
              slot[w].count := slot[w].count + 1;
              engine[e].pend.state := ANSWERED;
              engine[e].pend.way := w;
            end;
          case FILLING, EVICTING:
            if slot[w].count < COUNT_MAX then
              slot[w].count := slot[w].count + 1;
              engine[e].pend.state := WAITING;
              engine[e].pend.way := w;
            end;
          case FAILED:
            engine[e].pend.state := REFUSED;
          else
            error "acquire meets an unexpected slot state";
          end;
        end;
      end;
    end;
  end;
end;

ruleset e: Engine; w: Way do
  rule "acquire claims victim"
    engine[e].pend.state = REQUEST
    & !Resident(engine[e].pend.conn) & !WritebackFailed(engine[e].pend.conn)
    & CanClaim(w)
  ==>
  begin
    Claim(w, engine[e].pend.conn, 1);
    engine[e].pend.state := WAITING;
    engine[e].pend.way := w;
  end;
end;

-- ----------------------------------------------------------------------------
-- Hints
-- ----------------------------------------------------------------------------

-- A hint that cannot claim is dropped, which leaves no trace in the state.
ruleset c: Conn; w: Way do
  rule "hint claims victim"
    !Resident(c) & !InWritebackTable(c) & CanClaim(w)
  ==>
  begin
    Claim(w, c, 0);
  end;
end;

-- ----------------------------------------------------------------------------
-- Acquire responses
-- ----------------------------------------------------------------------------

ruleset e: Engine do
  rule "waiting acquire answered"
    engine[e].pend.state = WAITING & slot[engine[e].pend.way].state = VALID
  ==>
  begin
    engine[e].pend.state := ANSWERED;
  end;

  rule "waiting acquire refused"
    engine[e].pend.state = WAITING & slot[engine[e].pend.way].state = FAILED
  ==>
  var w: Way;
  begin
    w := engine[e].pend.way;
    engine[e].pend.state := REFUSED;
    undefine engine[e].pend.way;
    slot[w].count := slot[w].count - 1;
    if slot[w].count = 0 then
      ClearSlot(w);
    end;
  end;

  rule "engine takes handle"
    engine[e].pend.state = ANSWERED
  ==>
  var w: Way;
      c: Conn;
  begin
    w := engine[e].pend.way;
    c := engine[e].pend.conn;
    assert slot[w].state = VALID & slot[w].tag = c "handle given for another connection";
    for r: Row do
      assert slot[w].landed[r] "handle given before both rows landed";
      assert !isundefined(slot[w].rows[r].conn) "handle given for an empty row";
      assert slot[w].rows[r].conn = c & slot[w].rows[r].fresh "handle given with stale rows";
    end;
    if engine[e].held[w].count > 0 then
      assert engine[e].held[w].conn = c "one handle held for two connections";
    end;
    engine[e].held[w].count := engine[e].held[w].count + 1;
    engine[e].held[w].conn := c;
    ClearPending(e);
  end;

  rule "engine takes error"
    engine[e].pend.state = REFUSED
  ==>
  begin
    ClearPending(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank traffic and releases
-- ----------------------------------------------------------------------------

ruleset e: Engine do
  rule "bank serves engine request"
    engine[e].nops > 0
  ==>
  var w: Way;
      c: Conn;
  begin
    w := engine[e].ops[0].way;
    c := engine[e].ops[0].conn;
    assert slot[w].state = VALID & slot[w].tag = c "bank request on a slot of another connection";

    switch engine[e].ops[0].kind
    case UPDATE:
      Overwrite(w, c, engine[e].ops[0].row);
      slot[w].dirty := true;
    case READ:
      for r: Row do
        assert !isundefined(slot[w].rows[r].conn) "read of an empty row";
        assert slot[w].rows[r].conn = c & slot[w].rows[r].fresh "read returns stale data";
      end;
    end;

    -- pop and release fences
    for k := 0 to OPS_DEPTH-1 do
      if k < OPS_DEPTH-1 then
        engine[e].ops[k] := engine[e].ops[k+1];
      end;
    end;
    undefine engine[e].ops[OPS_DEPTH-1];
    engine[e].nops := engine[e].nops - 1;
    for k := 0 to REL_DEPTH-1 do
      if k < engine[e].nrels then
        if engine[e].rels[k].fence > 0 then
          engine[e].rels[k].fence := engine[e].rels[k].fence - 1;
        end;
      end;
    end;
  end;

  rule "release takes effect"
    engine[e].nrels > 0 & engine[e].rels[0].fence = 0
  ==>
  var w: Way;
  begin
    w := engine[e].rels[0].way;
    assert slot[w].state = VALID "release of a slot that is not valid";
    assert slot[w].count > 0 "release of a slot with count 0";
    slot[w].count := slot[w].count - 1;

    for k := 0 to REL_DEPTH-1 do
      if k < REL_DEPTH-1 then
        engine[e].rels[k] := engine[e].rels[k+1];
      end;
    end;
    undefine engine[e].rels[REL_DEPTH-1];
    engine[e].nrels := engine[e].nrels - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fetch tracker and host reads
-- ----------------------------------------------------------------------------

ruleset r: Row do
  rule "tracker issues fetch"
    fetch[r].state = FETCH_HELD
    & slot[fetch[r].way].state = FILLING
    & !InWritebackTable(fetch[r].conn)
  ==>
  begin
    fetch[r].state := FETCH_SENT;
  end;
end;

-- A refetch that waits for a failed write-back ends as a row error, but only
-- once its slot is FILLING. Failing it while EVICTING would free a slot whose
-- old rows are not yet buffered.
ruleset r: Row do
  rule "tracker fails refetch"
    fetch[r].state = FETCH_HELD
    & slot[fetch[r].way].state = FILLING
    & WritebackFailed(fetch[r].conn)
  ==>
  var w: Way;
  begin
    w := fetch[r].way;
    slot[w].fault := true;
    slot[w].landed[r] := true;
    FreeFetch(r);
    if slot[w].landed[0] & slot[w].landed[1] then
      FinishFill(w);
    end;
  end;
end;

ruleset r: Row; okay: boolean do
  rule "host returns row"
    fetch[r].state = FETCH_SENT | fetch[r].state = FETCH_ORPHAN
  ==>
  var w: Way;
      c: Conn;
  begin
    if fetch[r].state = FETCH_ORPHAN then
      FreeFetch(r);
    else
      w := fetch[r].way;
      c := fetch[r].conn;

      -- host side
      assert !InWritebackTable(c) "refetch before the write-back response";
      assert host[c][r] "refetch reads a host copy older than the last write-back";

      -- block side
      if slot[w].state != FILLING | slot[w].tag != c | slot[w].landed[r] then
        error "fill data for a slot that does not expect it";
      end;
      if okay then
        slot[w].rows[r].conn := c;
        slot[w].rows[r].fresh := host[c][r];
      else
        slot[w].fault := true;
      end;
      slot[w].landed[r] := true;
      FreeFetch(r);
      if slot[w].landed[0] & slot[w].landed[1] then
        FinishFill(w);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Write-back unit and host writes
-- ----------------------------------------------------------------------------

ruleset i: WbIndex; r: Row do
  rule "write-back reads victim row"
    writeback[i].state = WB_READING & !writeback[i].read[r]
  ==>
  var w: Way;
  begin
    w := writeback[i].way;
    if slot[w].state != EVICTING then
      error "write-back reads a slot that is not evicting";
    end;
    assert !isundefined(slot[w].rows[r].conn) "write-back reads an empty row";
    assert slot[w].rows[r].conn = writeback[i].conn "write-back reads another connection";
    writeback[i].buffer[r] := slot[w].rows[r];
    writeback[i].read[r] := true;

    -- both rows buffered
    if writeback[i].read[0] & writeback[i].read[1] then
      writeback[i].state := WB_BUFFERED;
      undefine writeback[i].way;
      undefine writeback[i].read;
      slot[w].state := FILLING;
      undefine slot[w].rows;
    end;
  end;
end;

ruleset i: WbIndex do
  rule "write-back sends burst"
    writeback[i].state = WB_BUFFERED
  ==>
  begin
    writeback[i].state := WB_WAIT_B;
  end;
end;

ruleset i: WbIndex; okay: boolean do
  rule "host answers write-back"
    writeback[i].state = WB_WAIT_B
  ==>
  var c: Conn;
  begin
    c := writeback[i].conn;
    for r: Row do
      assert writeback[i].buffer[r].conn = c & writeback[i].buffer[r].fresh
        "write-back carries stale data";
    end;

    if okay then
      for r: Row do
        host[c][r] := true;
      end;
      FreeWriteback(i);
    else
      writeback[i].state := WB_FAILED;
      undefine writeback[i].buffer;
    end;
  end;

  rule "software clears failed write-back"
    writeback[i].state = WB_FAILED
  ==>
  var c: Conn;
  begin
    c := writeback[i].conn;
    FreeWriteback(i);
    for r: Row do
      host[c][r] := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

-- Resets are limited in number, so the liveness check also sees every state
-- after the budget is spent, where no reset can answer a waiting acquire.
rule "core reset alone"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w: Way do
    ClearSlot(w);
  end;
  for e: Engine do
    ClearEngine(e);
  end;

  -- host interface kept
  for r: Row do
    switch fetch[r].state
    case FETCH_SENT:
      fetch[r].state := FETCH_ORPHAN;
      undefine fetch[r].way;
      undefine fetch[r].conn;
    case FETCH_HELD:
      FreeFetch(r);
    else
    end;
  end;
  for i: WbIndex do
    if writeback[i].state = WB_READING then
      FreeWriteback(i);
    end;
  end;
  Rebaseline();
end;

rule "host reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for w: Way do
    ClearSlot(w);
  end;
  for e: Engine do
    ClearEngine(e);
  end;
  for r: Row do
    FreeFetch(r);
  end;
  for i: WbIndex do
    FreeWriteback(i);
  end;
  Rebaseline();
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "count equals references"
  forall w: Way do slot[w].count = Refs(w) end;

invariant "held handle keeps its connection"
  forall e: Engine do forall w: Way do
    engine[e].held[w].count > 0
    -> (slot[w].state = VALID & slot[w].tag = engine[e].held[w].conn)
  end end;

invariant "one connection in one way"
  forall v: Way do forall w: Way do
    (v != w & slot[v].state != INVALID & slot[w].state != INVALID)
    -> slot[v].tag != slot[w].tag
  end end;

invariant "failed slot has waiters"
  forall w: Way do slot[w].state = FAILED -> slot[w].count > 0 end;

-- ----------------------------------------------------------------------------
-- Data and order
-- ----------------------------------------------------------------------------

invariant "valid slot holds the latest data"
  forall w: Way do forall r: Row do
    slot[w].state = VALID
    -> (!isundefined(slot[w].rows[r].conn)
        & slot[w].rows[r].conn = slot[w].tag & slot[w].rows[r].fresh)
  end end;

invariant "no fetch outstanding while a write-back is pending"
  forall r: Row do
    fetch[r].state = FETCH_SENT -> !InWritebackTable(fetch[r].conn)
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

ruleset e: Engine do
  liveness "every acquire is answered"
    engine[e].pend.state = NONE;
end;
