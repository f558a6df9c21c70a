-- ============================================================================
-- opm_pipeline.m
-- Hazard tracker pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  BANKS        : 2;
  ROWS         : 2;
  DEPTH        : 2;
  SLOTS        : 2;
  ROUND_TRIP   : 8;
  SETS         : 8;      -- (ROWS + 1) ^ BANKS - 1 nonempty row sets
  BEATS        : 4;      -- BANKS * ROWS beats, each of one bank (half the banks)

  -- ready drops one cycle in ECO_PERIOD while a load or unload waits (0: off)
  ECO_PERIOD   : 0;
  -- port with the RTL's delays: issue from the third edge after the take, a
  -- registered compare, and sets held from the second cycle
  PORT_DELAYS  : false;
  -- longest waits of a load or unload checked (ECO A)
  STARVATION   : false;
  -- lanes accept at most READS_WHILE_WAITING sets that read a row of the
  -- waiting request, counted from the second edge after its take
  READ_BUDGET         : false;
  READS_WHILE_WAITING : 1;

  -- longest waits in edges from take to issue, for a drop period P, a round
  -- trip R and K = READS_WHILE_WAITING:
  -- P * (ceil((R + 8) / P) + K * ceil((R + 7) / P)) + 1 for an unload and
  -- (K + 1) * (R * P + 8) for a load
  DIVISOR      : ECO_PERIOD = 0 ? 1 : ECO_PERIOD;
  FIRST_DROPS  : (ROUND_TRIP + 7 + DIVISOR) / DIVISOR;
  READ_DROPS   : (ROUND_TRIP + 6 + DIVISOR) / DIVISOR;
  UNLOAD_LIMIT : ECO_PERIOD * (FIRST_DROPS + READS_WHILE_WAITING * READ_DROPS) + 1;
  LOAD_LIMIT   : (READS_WHILE_WAITING + 1) * (ROUND_TRIP * ECO_PERIOD + 8);
  WAIT_MAX     : LOAD_LIMIT > UNLOAD_LIMIT ? LOAD_LIMIT : UNLOAD_LIMIT;
  COUNT_WAIT   : PORT_DELAYS | STARVATION | READ_BUDGET;

  -- rule switches, each set as decided for the design
  COUNT_TAKEN       : true;   -- ready input sees the set and load taken on its edge
  LOAD_COMPARE      : true;   -- a load waits while one of its rows is in flight
  BEAT_AFTER_DATA   : true;   -- a beat counts only against sets already sent
  LOAD_BLOCKS_SET   : true;   -- a set waits while a load of one of its rows waits
  UNLOAD_BLOCKS_SET : true;   -- a set waits while an unload of one of its rows waits
  LOAD_READ_DELAY   : true;   -- a load waits for a read of its row on its write edge
  LOAD_AT_ISSUE     : false;  -- reference orders a load at its issue edge, not its write

  -- environment options
  STRAY_BEATS  : true;   -- lanes may send a beat while no sent set waits

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  bank_t  : 0..BANKS-1;
  row_t   : 0..ROWS-1;
  cell_t  : 0..ROWS;             -- ROWS marks a bank the set does not use
  pick_t  : 0..SETS;
  rowset_t: array [bank_t] of cell_t;
  data_t  : array [bank_t] of boolean;
  phase_t : enum { READ0, READ1, READ2, READ3, READ4, LANES, WB_IN, WB_DATA };
  count_t : 0..DEPTH;
  index_t : 0..DEPTH-1;
  trip_t  : 0..ROUND_TRIP-1;
  slots_t : 0..SLOTS;
  eco_t   : 0..15;
  wait_t  : 0..WAIT_MAX;
  reads_t : 0..READS_WHILE_WAITING+1;

  entry_t: record
    rows  : rowset_t;
    phase : phase_t;
    trip  : trip_t;     -- edges since the lanes sampled opd_valid
    result: data_t;     -- value the write-back will store
  end;

  port_t: record
    valid: boolean;
    load : boolean;
    rows : rowset_t;
  end;

  unload_t: record
    valid : boolean;
    rows  : rowset_t;
    expect: data_t;
  end;

  load_write_t: record
    valid: boolean;
    rows : rowset_t;
    value: data_t;      -- value ordered at issue (LOAD_AT_ISSUE)
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- bank macros and the reference memory in request order
  memory    : array [bank_t] of array [row_t] of boolean;
  reference : array [bank_t] of array [row_t] of boolean;

  -- operand side
  running   : boolean;
  offered   : rowset_t;
  opd_ready : boolean;
  count     : count_t;
  tracker   : array [index_t] of entry_t;

  -- load/unload side
  ls_ready  : boolean;
  request   : port_t;
  unload    : array [0..1] of unload_t;
  load_write: load_write_t;
  reserved  : slots_t;
  responses : slots_t;
  eco_phase : eco_t;
  waited    : wait_t;
  reads     : reads_t;
  dropped   : boolean;

  -- environment stops new requests until the block is empty
  draining  : boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function decode(pick: pick_t): rowset_t;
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

function overlap(a: rowset_t; b: rowset_t): boolean;
begin
  for k: bank_t do
    if a[k] != ROWS & a[k] = b[k] then
      return true;
    end;
  end;
  return false;
end;

function owned(rows: rowset_t; first: count_t; last: count_t): boolean;
begin
  for i: index_t do
    if i >= first & i < last then
      if overlap(rows, tracker[i].rows) then
        return true;
      end;
    end;
  end;
  return false;
end;

function sent(phase: phase_t): boolean;
begin
  return !(phase = READ0 | phase = READ1 | phase = READ2 | phase = READ3 | phase = READ4);
end;

function rank(entry: entry_t): 0..ROUND_TRIP+7;
begin
  switch entry.phase
    case READ0: return 0;
    case READ1: return 1;
    case READ2: return 2;
    case READ3: return 3;
    case READ4: return 4;
    case LANES: return 5 + entry.trip;
    case WB_IN: return ROUND_TRIP + 5;
    case WB_DATA: return ROUND_TRIP + 6;
  end;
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

procedure clear_unload(var stage: unload_t);
begin
  stage.valid := false;
  undefine stage.rows;
  undefine stage.expect;
end;

-- Values are compared only for equality within one row, so every value of a
-- row is flipped together until its bank holds false, which divides the
-- state count by up to 2 ^ (BANKS * ROWS) without losing any behavior.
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
        end;
        for k: 0..1 do
          if unload[k].valid then
            if unload[k].rows[b] = r then
              unload[k].expect[b] := !unload[k].expect[b];
            end;
          end;
        end;
        if LOAD_AT_ISSUE & load_write.valid then
          if load_write.rows[b] = r then
            load_write.value[b] := !load_write.value[b];
          end;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Every input is chosen per edge. A choice that cannot matter in the current
-- state is pinned to one value, to keep the branching small.

ruleset valid: boolean; pick: pick_t; beat: boolean; stray: boolean;
        ls_pick: 0..2*BEATS; rsp_ready: boolean do
rule "clock edge"
  -- drain mode
  (!draining | (!valid & pick = 0 & ls_pick = 0 & !stray & (rsp_ready | responses = 0)))
  -- load/unload request and response
  & (ls_pick = 0 | ls_ready)
  & (!rsp_ready | responses > 0)
  -- operand request and the set after it
  & (running | !valid)
  & (pick = 0 | (running & valid & opd_ready) | (!running & count = 0))
  -- write-back beat, forced at the end of the round trip
  & (!stray | (STRAY_BEATS & !beat
               & !exists i: index_t do i < count & tracker[i].phase = LANES endexists))
  & (!beat | exists i: index_t do i < count & tracker[i].phase = LANES endexists)
  & (beat | !exists i: index_t do
                i < count & tracker[i].phase = LANES & tracker[i].trip = ROUND_TRIP-1
              endexists)
==>
var
  accept     : boolean;
  release    : boolean;
  issue_load : boolean;
  issue_unld : boolean;
  lanes_head : count_t;
  read_index : count_t;
  write_rows : rowset_t;
  fresh      : entry_t;
  taken_load : boolean;
  eligible   : boolean;
  first      : count_t;
  dropping   : boolean;
  before     : array [bank_t] of array [row_t] of boolean;
begin
  before := memory;
  accept := running & valid & opd_ready;

  -- The turn is decided from the count before this edge, so it also follows
  -- an edge that issues the request.
  dropping := false;
  if ECO_PERIOD > 0 & request.valid then
    dropping := eco_phase = ECO_PERIOD - 1;
  end;

  -- what is at the macros on this edge
  release := count > 0 & tracker[0].phase = WB_DATA;
  read_index := count;
  lanes_head := count;
  for i: index_t do
    if i < count then
      if tracker[i].phase = READ1 then
        read_index := i;
      end;
      if tracker[i].phase = LANES & lanes_head = count then
        lanes_head := i;
      end;
    end;
  end;

  -- port arbitration
  -- With the port's delays the compare is registered one edge early, so an
  -- entry released on this edge still counts.
  issue_unld := false;
  issue_load := false;
  eligible := request.valid & (!PORT_DELAYS | waited >= 2);
  first := (release & !PORT_DELAYS) ? 1 : 0;
  if eligible & !request.load then
    issue_unld := !accept & !owned(request.rows, first, count);
  end;
  if eligible & request.load then
    issue_load := true;
    for i: index_t do
      if i < count then
        if tracker[i].phase = WB_IN then
          issue_load := false;
        end;
        if LOAD_READ_DELAY & tracker[i].phase = READ0
           & overlap(request.rows, tracker[i].rows) then
          issue_load := false;
        end;
      end;
    end;
    if LOAD_READ_DELAY & unload[0].valid & overlap(request.rows, unload[0].rows) then
      issue_load := false;
    end;
    if LOAD_COMPARE & owned(request.rows, first, count) then
      issue_load := false;
    end;
  end;

  -- macro writes
  if release & load_write.valid then
    error "write-back and load write the banks on one edge";
  end;
  if release then
    for b: bank_t do
      if tracker[0].rows[b] != ROWS then
        memory[b][tracker[0].rows[b]] := tracker[0].result[b];
      end;
    end;
  end;
  if load_write.valid then
    for b: bank_t do
      if load_write.rows[b] != ROWS then
        if LOAD_AT_ISSUE then
          memory[b][load_write.rows[b]] := load_write.value[b];
        else
          reference[b][load_write.rows[b]] := !reference[b][load_write.rows[b]];
          memory[b][load_write.rows[b]] := reference[b][load_write.rows[b]];
        end;
      end;
    end;
    if unload[0].valid & overlap(load_write.rows, unload[0].rows) then
      error "load overtook an earlier unload of its row";
    end;
  end;
  write_rows := release ? tracker[0].rows : load_write.rows;

  -- macro reads
  if read_index < count then
    if (release | load_write.valid) & overlap(write_rows, tracker[read_index].rows) then
      error "operand read and write of one row on one edge";
    end;
    for b: bank_t do
      if tracker[read_index].rows[b] != ROWS then
        if before[b][tracker[read_index].rows[b]] = tracker[read_index].result[b] then
          error "operand read returned a value out of order";
        end;
      end;
    end;
  end;
  if unload[1].valid then
    if (release | load_write.valid) & overlap(write_rows, unload[1].rows) then
      error "unload read and write of one row on one edge";
    end;
    if read_index < count then
      error "operand and unload read the banks on one edge";
    end;
    for b: bank_t do
      if unload[1].rows[b] != ROWS then
        if before[b][unload[1].rows[b]] != unload[1].expect[b] then
          error "unload returned a value out of order";
        end;
      end;
    end;
    responses := responses + 1;
  end;
  load_write.valid := false;
  undefine load_write.rows;
  undefine load_write.value;

  -- release and advance the tracker
  if release then
    for i: index_t do
      if i + 1 < count then
        tracker[i] := tracker[i + 1];
      end;
    end;
    undefine tracker[count - 1];
    count := count - 1;
    lanes_head := lanes_head - 1;
  end;
  for i: index_t do
    if i < count then
      switch tracker[i].phase
        case READ0: tracker[i].phase := READ1;
        case READ1: tracker[i].phase := READ2;
        case READ2: tracker[i].phase := READ3;
        case READ3: tracker[i].phase := READ4;
        case READ4:
          tracker[i].phase := LANES;
          tracker[i].trip := 0;
        case LANES:
          if beat & i = lanes_head then
            tracker[i].phase := WB_IN;
            undefine tracker[i].trip;
          else
            tracker[i].trip := tracker[i].trip + 1;
          end;
        case WB_IN: tracker[i].phase := WB_DATA;
        case WB_DATA: error "write-back behind the oldest set";
      end;
    end;
  end;

  -- beat with no set waiting for it
  if stray then
    if !BEAT_AFTER_DATA & exists i: index_t do i < count & !sent(tracker[i].phase) endexists then
      error "stray write-back beat taken for a set whose data was not sent";
    end;
  end;

  -- unload read pipeline and load write-data register
  unload[1] := unload[0];
  clear_unload(unload[0]);
  if issue_unld then
    unload[0].valid := true;
    unload[0].rows := request.rows;
    for b: bank_t do
      if request.rows[b] != ROWS then
        unload[0].expect[b] := reference[b][request.rows[b]];
      else
        undefine unload[0].expect[b];
      end;
    end;
  end;
  if issue_load then
    load_write.valid := true;
    load_write.rows := request.rows;
    if LOAD_AT_ISSUE then
      for b: bank_t do
        if request.rows[b] != ROWS then
          reference[b][request.rows[b]] := !reference[b][request.rows[b]];
          load_write.value[b] := reference[b][request.rows[b]];
        end;
      end;
    end;
  end;

  -- port request register
  taken_load := false;
  if issue_unld | issue_load then
    request.valid := false;
    undefine request.load;
    undefine request.rows;
  end;
  if READ_BUDGET & request.valid & ls_pick = 0 & accept & waited >= 1
     & overlap(offered, request.rows) then
    reads := reads + 1;
  end;
  if ls_pick > 0 then
    if request.valid then
      error "port request taken while the register is full";
    end;
    request.valid := true;
    request.load := ls_pick > BEATS;
    request.rows := decode_beat(request.load ? ls_pick - BEATS : ls_pick);
    taken_load := request.load;
    if !request.load then
      reserved := reserved + 1;
    end;
    if ECO_PERIOD > 0 then
      eco_phase := 0;
    end;
    if COUNT_WAIT then
      waited := 0;
    end;
    if READ_BUDGET then
      reads := 0;
    end;
  elsif request.valid then
    if ECO_PERIOD > 0 then
      eco_phase := (eco_phase + 1) % ECO_PERIOD;
    end;
    if COUNT_WAIT & waited < WAIT_MAX then
      waited := waited + 1;
    end;
  end;
  if !request.valid then
    undefine eco_phase;
    undefine waited;
    undefine reads;
  end;
  if rsp_ready then
    responses := responses - 1;
    reserved := reserved - 1;
  end;

  -- operand accept
  if accept then
    if count = DEPTH then
      error "tracker overflow";
    end;
    if owned(offered, 0, count) then
      error "two sets in flight own one row";
    end;
    fresh.rows := offered;
    fresh.phase := READ0;
    undefine fresh.trip;
    for b: bank_t do
      if offered[b] != ROWS then
        fresh.result[b] := !reference[b][offered[b]];
        reference[b][offered[b]] := fresh.result[b];
      else
        undefine fresh.result[b];
      end;
    end;
    tracker[count] := fresh;
    count := count + 1;
  end;

  -- address generator
  if pick = 0 then
    if accept then
      running := false;
      undefine offered;
    end;
  else
    running := true;
    offered := decode(pick);
  end;

  -- ready flops
  opd_ready := running;
  if running then
    if count = DEPTH then
      opd_ready := false;
    end;
    if owned(offered, 0, (COUNT_TAKEN | !accept) ? count : count - 1) then
      opd_ready := false;
    end;
    if LOAD_BLOCKS_SET & request.valid & request.load & (COUNT_TAKEN | !taken_load)
       & (!PORT_DELAYS | ls_pick = 0) & overlap(offered, request.rows) then
      opd_ready := false;
    end;
    if UNLOAD_BLOCKS_SET & request.valid & !request.load
       & (!PORT_DELAYS | ls_pick = 0) & overlap(offered, request.rows) then
      opd_ready := false;
    end;
    if dropping then
      opd_ready := false;
    end;
  end;
  dropped := dropping;
  ls_ready := !request.valid & reserved < SLOTS;

  if draining & count = 0 & !request.valid & responses = 0
     & !unload[0].valid & !unload[1].valid & !load_write.valid then
    draining := false;
  end;

  normalize();
end;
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
  undefine offered;
  opd_ready := false;
  count := 0;
  undefine tracker;
  ls_ready := true;
  request.valid := false;
  undefine request.load;
  undefine request.rows;
  clear_unload(unload[0]);
  clear_unload(unload[1]);
  load_write.valid := false;
  undefine load_write.rows;
  undefine load_write.value;
  reserved := 0;
  responses := 0;
  undefine eco_phase;
  undefine waited;
  undefine reads;
  dropped := false;
  draining := false;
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
    (!exists i: index_t do i < count & tracker[i].rows[b] = r endexists
     & !(LOAD_AT_ISSUE & load_write.valid & load_write.rows[b] = r))
    -> memory[b][r] = reference[b][r]
  endforall endforall;

invariant "order: tracker phases follow request order"
  forall i: index_t do
    (i + 1 < count) -> rank(tracker[i]) > rank(tracker[i + 1])
  endforall;

invariant "slots: responses never exceed reserved slots"
  responses <= reserved;

invariant "deadlock: an empty running block takes the next set"
  (running & count = 0 & !request.valid & !dropped) -> opd_ready;

invariant "starvation: an unload issues within UNLOAD_LIMIT edges"
  (STARVATION & request.valid & !request.load) -> waited < UNLOAD_LIMIT;

invariant "starvation: a load issues within LOAD_LIMIT edges"
  (STARVATION & request.valid & request.load) -> waited < LOAD_LIMIT;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

-- A state in which the lanes went over their read budget is discarded, which
-- stands for lanes that did not request that set.
assume "environment: at most READS_WHILE_WAITING sets read a waiting request's rows"
  (READ_BUDGET & request.valid) -> reads <= READS_WHILE_WAITING;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------

-- From any state the environment can stop sending requests, take every
-- response and return every beat. A state that then has no successor but
-- itself is reported as a deadlock, and the mode ends when the block is empty.
rule "environment stops new requests"
  !draining
==>
begin
  draining := true;
end;
