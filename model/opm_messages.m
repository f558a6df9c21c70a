-- ============================================================================
-- opm_messages.m
-- Lanes, block and load-store unit as message processes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  BANKS        : 2;
  ROWS         : 2;
  DEPTH        : 2;
  SLOTS        : 2;
  SETS         : 8;      -- (ROWS + 1) ^ BANKS - 1 nonempty row sets
  BEATS        : 4;      -- BANKS * ROWS beats, each of one bank (half the banks)

  -- rule switches, each set as decided for the design
  LOAD_COMPARE    : true;   -- a load waits while one of its rows is in flight
  BEAT_AFTER_DATA : true;   -- a beat counts only against sets already sent

  -- environment options
  STRAY_BEATS  : true;   -- lanes may send a beat while no sent set waits
  STRAY_HELD   : false;  -- the stray beat may wait in the channel

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  bank_t  : 0..BANKS-1;
  row_t   : 0..ROWS-1;
  cell_t  : 0..ROWS;             -- ROWS marks a bank the set does not use
  rowset_t: array [bank_t] of cell_t;
  data_t  : array [bank_t] of boolean;
  count_t : 0..DEPTH;
  index_t : 0..DEPTH-1;
  slots_t : 0..SLOTS;
  unloads_t: 0..SLOTS+1;
  state_t : enum { READ, SENT, WRITE };

  entry_t: record
    rows  : rowset_t;
    state : state_t;
    result: data_t;     -- value the write-back must store
  end;

  -- operand data and write-back beats, the set's rows standing in for its sideband
  beat_t: record
    stray : boolean;
    rows  : rowset_t;
    value : data_t;
  end;

  port_t: record
    valid: boolean;
    load : boolean;
    rows : rowset_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- bank macros and the reference memory in request order
  memory      : array [bank_t] of array [row_t] of boolean;
  reference   : array [bank_t] of array [row_t] of boolean;

  -- block
  running     : boolean;
  count       : count_t;
  tracker     : array [index_t] of entry_t;
  request     : port_t;
  reserved    : slots_t;

  -- channels
  opd_req     : boolean;
  opd_data    : array [index_t] of beat_t;
  opd_count   : count_t;
  wb          : array [index_t] of beat_t;
  wb_count    : count_t;
  ls_req      : port_t;
  ls_rsp      : slots_t;

  -- lanes and load-store unit
  outstanding : count_t;
  unloads     : unloads_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function decode(pick: 1..SETS): rowset_t;
var
  set : rowset_t;
  code: 0..SETS;
begin
  code := pick - 1;
  for b: bank_t do
    set[b] := code % (ROWS + 1);
    code := code / (ROWS + 1);
  end;
  return set;
end;

function decode_beat(pick: 1..BEATS): rowset_t;
var
  set: rowset_t;
begin
  for b: bank_t do
    set[b] := ROWS;
  end;
  set[(pick - 1) / ROWS] := (pick - 1) % ROWS;
  return set;
end;

function overlap(a: rowset_t; b: rowset_t): boolean;
begin
  for k: bank_t do
    if a[k] != ROWS & a[k] = b[k] then
      return true;
    end;
  end;
  return false;
end;

function owned(rows: rowset_t): boolean;
begin
  for i: index_t do
    if i < count then
      if overlap(rows, tracker[i].rows) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Values are compared only for equality within one row, so every value of a
-- row is flipped together until its bank holds false.
procedure normalize();
begin
  for b: bank_t do
    for r: row_t do
      if memory[b][r] then
        memory[b][r] := false;
        reference[b][r] := !reference[b][r];
        for i: index_t do
          if i < count then
            if tracker[i].rows[b] = r then
              tracker[i].result[b] := !tracker[i].result[b];
            end;
          end;
          if i < opd_count then
            if opd_data[i].rows[b] = r then
              opd_data[i].value[b] := !opd_data[i].value[b];
            end;
          end;
          if i < wb_count then
            if !wb[i].stray then
              if wb[i].rows[b] = r then
                wb[i].value[b] := !wb[i].value[b];
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure release(index: index_t);
begin
  for i: index_t do
    if i >= index & i + 1 < count then
      tracker[i] := tracker[i + 1];
    end;
  end;
  undefine tracker[count - 1];
  count := count - 1;
end;

procedure pop_wb();
begin
  for i: index_t do
    if i + 1 < wb_count then
      wb[i] := wb[i + 1];
    end;
  end;
  undefine wb[wb_count - 1];
  wb_count := wb_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

rule "lanes: request an operand set"
  !opd_req & outstanding < DEPTH
==>
begin
  opd_req := true;
end;

rule "lanes: compute and return a write-back"
  opd_count > 0
==>
var
  beat: beat_t;
begin
  if outstanding = 0 then
    error "operand data that the lanes did not request";
  end;
  beat := opd_data[0];
  for b: bank_t do
    if beat.rows[b] != ROWS then
      beat.value[b] := !beat.value[b];
    end;
  end;
  for i: index_t do
    if i + 1 < opd_count then
      opd_data[i] := opd_data[i + 1];
    end;
  end;
  undefine opd_data[opd_count - 1];
  opd_count := opd_count - 1;
  if wb_count = DEPTH then
    error "write-back channel overflow";
  end;
  wb[wb_count] := beat;
  wb_count := wb_count + 1;
  outstanding := outstanding - 1;
end;

-- A lane that kept a beat across a core reset sends it while no set whose
-- data was sent waits for its beat. The block takes every beat on the edge it
-- is presented, so the beat is taken at once.
rule "lanes: stray write-back"
  STRAY_BEATS & wb_count = 0
  & !exists i: index_t do i < count & tracker[i].state = SENT endexists
==>
begin
  if STRAY_HELD then
    wb[0].stray := true;
    undefine wb[0].rows;
    undefine wb[0].value;
    wb_count := 1;
  elsif !BEAT_AFTER_DATA
        & exists i: index_t do i < count & tracker[i].state = READ endexists then
    error "stray write-back taken for a set whose data was not sent";
  end;
end;

-- ----------------------------------------------------------------------------
-- Load-store unit
-- ----------------------------------------------------------------------------

ruleset pick: 1..2*BEATS do
rule "load-store unit: request"
  !ls_req.valid
==>
begin
  ls_req.valid := true;
  ls_req.load := pick > BEATS;
  ls_req.rows := decode_beat(ls_req.load ? pick - BEATS : pick);
  if !ls_req.load then
    unloads := unloads + 1;
  end;
end;
end;

rule "load-store unit: take a response"
  ls_rsp > 0
==>
begin
  if unloads = 0 then
    error "unload response that the load-store unit did not request";
  end;
  ls_rsp := ls_rsp - 1;
  unloads := unloads - 1;
  reserved := reserved - 1;
end;

-- ----------------------------------------------------------------------------
-- Block, operand side
-- ----------------------------------------------------------------------------

rule "block: start a transform"
  !running & count = 0
==>
begin
  running := true;
end;

rule "block: transform ends"
  running
==>
begin
  running := false;
end;

ruleset pick: 1..SETS do
rule "block: accept an operand request"
  running & opd_req & count < DEPTH
  & !owned(decode(pick))
  & !(request.valid & request.load & overlap(decode(pick), request.rows))
==>
var
  fresh: entry_t;
begin
  opd_req := false;
  outstanding := outstanding + 1;
  fresh.rows := decode(pick);
  fresh.state := READ;
  for b: bank_t do
    if fresh.rows[b] != ROWS then
      fresh.result[b] := !reference[b][fresh.rows[b]];
      reference[b][fresh.rows[b]] := fresh.result[b];
    else
      undefine fresh.result[b];
    end;
  end;
  tracker[count] := fresh;
  count := count + 1;
end;
end;

ruleset i: index_t do
rule "block: read the macros and send operand data"
  i < count & tracker[i].state = READ
  & forall k: index_t do k < i -> tracker[k].state != READ endforall
==>
begin
  for b: bank_t do
    if tracker[i].rows[b] != ROWS then
      if memory[b][tracker[i].rows[b]] = tracker[i].result[b] then
        error "operand read returned a value out of order";
      end;
      opd_data[opd_count].value[b] := memory[b][tracker[i].rows[b]];
    else
      undefine opd_data[opd_count].value[b];
    end;
  end;
  opd_data[opd_count].stray := false;
  opd_data[opd_count].rows := tracker[i].rows;
  opd_count := opd_count + 1;
  tracker[i].state := SENT;
end;
end;

rule "block: take a write-back"
  wb_count > 0
==>
var
  target: count_t;
begin
  target := count;
  for i: index_t do
    if i < count & target = count then
      if tracker[i].state = SENT | (!BEAT_AFTER_DATA & tracker[i].state = READ) then
        target := i;
      end;
    end;
  end;
  if target = count then
    -- discarded, sticky error flag set
  else
    if wb[0].stray then
      error "stray write-back taken for a set in flight";
    end;
    if wb[0].rows != tracker[target].rows then
      error "write-back taken for another set";
    end;
    for b: bank_t do
      if wb[0].rows[b] != ROWS & wb[0].value[b] != tracker[target].result[b] then
        error "write-back carries a value out of order";
      end;
    end;
    tracker[target].state := WRITE;
  end;
  pop_wb();
end;

rule "block: write back to the macros"
  count > 0 & tracker[0].state = WRITE
==>
begin
  for b: bank_t do
    if tracker[0].rows[b] != ROWS then
      memory[b][tracker[0].rows[b]] := tracker[0].result[b];
    end;
  end;
  release(0);
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Block, load/unload side
-- ----------------------------------------------------------------------------

rule "block: accept a port request"
  ls_req.valid & !request.valid & (ls_req.load | reserved < SLOTS)
==>
begin
  request := ls_req;
  if !request.load then
    reserved := reserved + 1;
  end;
  ls_req.valid := false;
  undefine ls_req.load;
  undefine ls_req.rows;
end;

-- The macro read follows two edges after issue, before any later load or
-- write-back can reach the row, so issue and read are one step here.
rule "block: issue an unload and read the macros"
  request.valid & !request.load & !owned(request.rows)
==>
begin
  for b: bank_t do
    if request.rows[b] != ROWS then
      if memory[b][request.rows[b]] != reference[b][request.rows[b]] then
        error "unload returned a value out of order";
      end;
    end;
  end;
  request.valid := false;
  undefine request.load;
  undefine request.rows;
  if ls_rsp = SLOTS then
    error "response slot overflow";
  end;
  ls_rsp := ls_rsp + 1;
end;

rule "block: load writes the macros"
  request.valid & request.load
  & !(LOAD_COMPARE & owned(request.rows))
==>
begin
  for b: bank_t do
    if request.rows[b] != ROWS then
      reference[b][request.rows[b]] := !reference[b][request.rows[b]];
      memory[b][request.rows[b]] := reference[b][request.rows[b]];
    end;
  end;
  request.valid := false;
  undefine request.load;
  undefine request.rows;
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Reset state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for b: bank_t do
    for r: row_t do
      memory[b][r] := false;
      reference[b][r] := false;
    end;
  end;
  running := false;
  count := 0;
  undefine tracker;
  request.valid := false;
  undefine request.load;
  undefine request.rows;
  reserved := 0;
  opd_req := false;
  undefine opd_data;
  opd_count := 0;
  undefine wb;
  wb_count := 0;
  ls_req.valid := false;
  undefine ls_req.load;
  undefine ls_req.rows;
  ls_rsp := 0;
  outstanding := 0;
  unloads := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership: no row held by two sets in flight"
  forall i: index_t do forall j: index_t do
    (i < j & j < count) -> !overlap(tracker[i].rows, tracker[j].rows)
  endforall endforall;

invariant "data: banks match request order outside rows in flight"
  forall b: bank_t do forall r: row_t do
    (!exists i: index_t do i < count & tracker[i].rows[b] = r endexists)
    -> memory[b][r] = reference[b][r]
  endforall endforall;

invariant "order: lanes hold no more sets than the tracker"
  outstanding <= count;

liveness "deadlock: tracker and port can drain"
  count = 0 & !request.valid & !ls_req.valid & ls_rsp = 0;
