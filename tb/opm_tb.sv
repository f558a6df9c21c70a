// ============================================================================
// opm_tb.sv
// Self-checking testbench of the operand memory
// ============================================================================

`timescale 1ns/1ps

module opm_tb;

  import opm_ref_pkg::*;

  // ==========================================================================
  // Ports and clocks
  // ==========================================================================

  `include "tb/opm_clocks.svh"

  logic          opd_req_valid = 1'b0;
  logic          opd_req_ready;
  logic          opd_valid;
  logic [1023:0] opd_data;
  logic [15:0]   opd_lanes;
  logic [3:0]    opd_stage;
  logic [2:0]    opd_radix;
  logic [87:0]   opd_bfly;
  logic          wb_valid = 1'b0;
  logic [1023:0] wb_data = '0;
  logic          wb_ready;
  logic          ls_req_valid = 1'b0;
  logic          ls_req_write = 1'b0;
  logic [7:0]    ls_req_addr = '0;
  logic [511:0]  ls_req_data = '0;
  logic          ls_req_ready;
  logic          ls_rsp_valid;
  logic [511:0]  ls_rsp_data;
  logic          ls_rsp_ready = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [5:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  opm dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .opd_req_valid (opd_req_valid),
    .opd_req_ready (opd_req_ready),
    .opd_valid     (opd_valid),
    .opd_data      (opd_data),
    .opd_lanes     (opd_lanes),
    .opd_stage     (opd_stage),
    .opd_radix     (opd_radix),
    .opd_bfly      (opd_bfly),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .ls_req_valid  (ls_req_valid),
    .ls_req_write  (ls_req_write),
    .ls_req_addr   (ls_req_addr),
    .ls_req_data   (ls_req_data),
    .ls_req_ready  (ls_req_ready),
    .ls_rsp_valid  (ls_rsp_valid),
    .ls_rsp_data   (ls_rsp_data),
    .ls_rsp_ready  (ls_rsp_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  string test_name = "workload";
  int    seed = 1;

  // ==========================================================================
  // Checks and figures
  // ==========================================================================

  int errors = 0;
  int max_read_latency = -1;
  int max_radix4_cycles = -1;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] CHECK FAIL %s", $realtime, message);
    $error("%s", message);
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  int          edge_number = 0;          // the clk edge that the coming rising edge is
  bit          verbose = 1'b0;
  int          watch = -1;               // location traced with +verbose

  opd_set_t    walks [3][$];
  int          walk_size = 0;
  int          core_size = 0;            // size that the core maps loads and unloads with
  bit          size_changing = 1'b0;     // a command that changes the core's size is on its way
  bit          armed = 1'b0;             // START issued and the transform not yet done
  int          accepted = 0;
  int          written = 0;
  int          transform_loads = 0;      // loads accepted since START
  bit          exact_ready = 1'b0;
  int          stage_first_accept [6];
  int          stage_last_valid [6];

  logic [63:0] mem_cur [LOCATIONS];
  bit          mem_defined [LOCATIONS];
  logic [63:0] mem_maybe [LOCATIONS][$];
  int          loc_busy [LOCATIONS];
  int          load_fifo [LOCATIONS][$];

  typedef struct {
    int          index;
    int          accept_edge;
    int          write_edge;
    int          loc [LANES];
    logic [63:0] expected [LANES];
    bit   [15:0] defined;
    logic [63:0] result [LANES];
    bit          optional;
    bit          retired;
  } flight_t;

  flight_t     flights [int];
  int          next_flight = 0;
  int          in_flight = 0;               // accepted sets not yet written
  int          await_opd [$];
  int          await_beat [$];
  int          await_write [$];

  typedef struct {
    int          accept_edge;
    int          loc [8];
    int          wait_count [8];
    logic [63:0] data [8];
    logic [63:0] previous [8];
    bit   [7:0]  applied;
    int          applied_edge [8];
  } load_t;

  load_t       loads [int];
  int          next_load = 0;
  int          deferred_loads [$];       // taken, ordered after the sets of the next edge

  typedef struct {
    int          accept_edge;
    bit          in_range;
    int          loc [8];
    int          wait_count [8];
    int          freeze_edge [8];
    bit   [7:0]  unchecked;
    bit          presented;
    int          source;
  } unload_t;

  unload_t     unloads [int];
  logic [63:0] unload_allowed [int][$];
  int          unload_q [$];
  int          next_unload = 0;
  int          unloads_checked = 0;

  // status flags as the core holds them, with the time of their last change
  bit          flag [9];
  bit          flag_known [9];
  realtime     flag_time [9];
  realtime     last_command_time = 0;
  realtime     last_reset_time = 0;
  realtime     rst_change_time = 0;
  int          cfg_size = 0;
  int          done_stage = 0;
  localparam realtime STATUS_WINDOW = 250.0;

  function automatic void set_flag(int index, bit value);
    if (flag[index] != value || !flag_known[index])
      flag_time[index] = $realtime;
    flag[index] = value;
    flag_known[index] = 1'b1;
  endfunction

  function automatic void forget_flag(int index);
    flag_known[index] = 1'b0;
    flag_time[index] = $realtime;
  endfunction

  function automatic void touch_flags();
    for (int i = 0; i < 9; i++)
      flag_time[i] = $realtime;
  endfunction

  function automatic int points_of_core();
    return size_points(core_size);
  endfunction

  // ==========================================================================
  // Memory model
  // ==========================================================================

  // an outstanding unload sees a new value of one of its rows
  function automatic void note_update(int loc, int source_edge, bit is_load, logic [63:0] value);
    foreach (unload_q[i]) begin
      int id = unload_q[i];
      if (!unloads[id].in_range)
        continue;
      for (int e = 0; e < 8; e++) begin
        if (unloads[id].loc[e] != loc)
          continue;
        if (is_load && source_edge > unloads[id].accept_edge)
          continue;
        if (!is_load && source_edge >= unloads[id].freeze_edge[e])
          continue;
        if (unloads[id].wait_count[e] > 0) begin
          unloads[id].wait_count[e]--;
          if (unloads[id].wait_count[e] == 0)
            unload_allowed[id * 8 + e].push_back(value);
        end else
          unload_allowed[id * 8 + e].push_back(value);
      end
    end
  endfunction

  function automatic void apply_load(int id, int e);
    int x = loads[id].loc[e];
    loads[id].previous[e] = mem_cur[x];
    if (verbose && x == watch)
      $display("[%0t] edge %0d: load accepted at %0d applied, %h", $realtime, edge_number, loads[id].accept_edge,
               loads[id].data[e]);
    mem_cur[x] = loads[id].data[e];
    mem_defined[x] = 1'b1;
    mem_maybe[x] = {};
    loads[id].applied[e] = 1'b1;
    loads[id].applied_edge[e] = edge_number;
    void'(load_fifo[x].pop_front());
    note_update(x, loads[id].accept_edge, 1'b1, loads[id].data[e]);
  endfunction

  function automatic void drain_loads(int x);
    while (load_fifo[x].size() > 0) begin
      int id = load_fifo[x][0];
      int e;
      for (e = 0; e < 8; e++)
        if (loads[id].loc[e] == x && !loads[id].applied[e])
          break;
      if (loads[id].wait_count[e] > 0)
        break;
      apply_load(id, e);
    end
  endfunction

  function automatic void write_set(int id);
    opd_set_t set = walks[walk_size][flights[id].index];
    for (int l = 0; l < LANES; l++) begin
      int x;
      if (!set.lanes[l])
        continue;
      x = flights[id].loc[l];
      if (verbose && x == watch)
        $display("[%0t] edge %0d: set %0d accepted at %0d writes %h", $realtime, edge_number, flights[id].index,
                 flights[id].accept_edge, flights[id].result[l]);
      mem_cur[x] = flights[id].result[l];
      mem_defined[x] = 1'b1;
      if (flights[id].accept_edge > reset_assert_edge)
        mem_maybe[x] = {};
      loc_busy[x]--;
      note_update(x, flights[id].accept_edge, 1'b0, flights[id].result[l]);
      foreach (load_fifo[x][i]) begin
        int load_id = load_fifo[x][i];
        if (flights[id].accept_edge <= loads[load_id].accept_edge + 1)
          for (int e = 0; e < 8; e++)
            if (loads[load_id].loc[e] == x && loads[load_id].wait_count[e] > 0)
              loads[load_id].wait_count[e]--;
      end
      drain_loads(x);
    end
    // a beat taken before the set's operands leaves the record to the operand check
    flights[id].retired = 1'b1;
    if (!(id inside {await_opd}))
      flights.delete(id);
    in_flight--;
    written++;
    if (armed && written == walks[walk_size].size()) begin
      armed = 1'b0;
      exact_ready = 1'b0;
      set_flag(ST_DONE, 1'b1);
      set_flag(ST_BUSY, 1'b0);
      done_stage = stage_count(walk_size) - 1;
      finish_transform_figures();
    end
  endfunction

  function automatic void finish_transform_figures();
    int cycles;
    if (walk_size != 0)
      return;
    for (int s = 1; s < 6; s++) begin
      cycles = stage_last_valid[s] - stage_first_accept[s] + 1;
      if (verbose)
        $display("stage %0d: first acceptance at edge %0d, last opd_valid at edge %0d, %0d cycles", s,
                 stage_first_accept[s], stage_last_valid[s], cycles);
      if (cycles > max_radix4_cycles)
        max_radix4_cycles = cycles;
    end
  endfunction

  function automatic bit value_allowed(int x, logic [63:0] value);
    foreach (mem_maybe[x][i])
      if (mem_maybe[x][i] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Lanes
  // ==========================================================================

  int          lanes_percent = 0;        // chance of a request in a cycle
  int          trip_min = 8;
  int          trip_max = 8;
  int          last_beat_due = 0;
  bit          keeper = 1'b0;            // hold a write-back beat across a core reset
  bit          keeper_holding = 1'b0;
  bit          keeper_maybe = 1'b0;
  int          keeper_loc [LANES];
  bit   [15:0] keeper_lanes;
  int          stray_beats = 0;
  int          sets_seen = 0;

  typedef struct {
    int            due;
    logic [1023:0] data;
  } beat_t;

  beat_t       beat_q [$];

  function automatic void accept_set();
    flight_t  f;
    opd_set_t set = walks[walk_size][accepted];
    int       id = next_flight++;
    if (in_flight >= DEPTH)
      fail($sformatf("edge %0d: set %0d accepted with %0d sets awaiting their bank write (interface 3.6)",
                     edge_number, accepted, in_flight));
    in_flight++;
    f.index = accepted;
    f.accept_edge = edge_number;
    f.write_edge = -1;
    f.defined = '0;
    f.optional = 1'b0;
    f.retired = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      int x;
      f.loc[l] = -1;
      f.result[l] = '0;
      if (!set.lanes[l])
        continue;
      x = location_of(walk_size, set.point[l]);
      f.loc[l] = x;
      if (verbose && x == watch)
        $display("[%0t] edge %0d: set %0d accepted, reads %h, %0d sets in flight on it", $realtime, edge_number,
                 accepted, mem_cur[x], loc_busy[x]);
      if (loc_busy[x] > 0)
        fail($sformatf("edge %0d: set %0d of stage %0d accepted while point %0d awaits a bank write (interface 3.6)",
                       edge_number, accepted, set.stage, set.point[l]));
      f.expected[l] = mem_cur[x];
      f.defined[l] = mem_defined[x] || mem_maybe[x].size() > 0;
      loc_busy[x]++;
    end
    if (stage_first_accept[set.stage] < 0)
      stage_first_accept[set.stage] = edge_number;
    flights[id] = f;
    note_operand_reads(id);
    await_opd.push_back(id);
    await_beat.push_back(id);
    accepted++;
    if (accepted == 1 && transform_loads == 0)
      exact_ready = 1'b1;
  endfunction

  function automatic void check_operands();
    int       id;
    opd_set_t set;
    int       latency;
    int       radix;
    int       trip;
    beat_t    beat;
    if (await_opd.size() > 0) begin
      if (flights[await_opd[0]].optional && flights[await_opd[0]].accept_edge + LATENCY <= edge_number &&
          !opd_valid) begin
        flights.delete(await_opd.pop_front());
        return;
      end
    end
    if (!opd_valid) begin
      if (await_opd.size() > 0 && flights[await_opd[0]].accept_edge + LATENCY <= edge_number)
        fail($sformatf("edge %0d: no opd_valid for the set accepted at edge %0d (interface 2.2)", edge_number,
                       flights[await_opd[0]].accept_edge));
      while (await_opd.size() > 0 && flights[await_opd[0]].accept_edge + LATENCY <= edge_number)
        void'(await_opd.pop_front());
      return;
    end
    if (await_opd.size() == 0) begin
      fail($sformatf("edge %0d: opd_valid with no accepted request (interface 2.2)", edge_number));
      return;
    end
    id = await_opd.pop_front();
    set = walks[walk_size][flights[id].index];
    latency = edge_number - flights[id].accept_edge;
    if (latency > max_read_latency)
      max_read_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("edge %0d: opd_valid %0d cycles after the acceptance at edge %0d, not 5 (interface 2.2)",
                     edge_number, latency, flights[id].accept_edge));
    sets_seen++;
    stage_last_valid[set.stage] = edge_number;

    // sideband
    if (opd_lanes !== set.lanes)
      fail($sformatf("edge %0d: set %0d opd_lanes %h, model %h (interface 3.4)", edge_number, flights[id].index,
                     opd_lanes, set.lanes));
    if (opd_stage !== 4'(set.stage))
      fail($sformatf("edge %0d: set %0d opd_stage %0d, model %0d", edge_number, flights[id].index, opd_stage,
                     set.stage));
    if (opd_radix !== 3'(set.radix))
      fail($sformatf("edge %0d: set %0d opd_radix %0d, model %0d", edge_number, flights[id].index, opd_radix,
                     set.radix));
    if (opd_bfly !== set.bfly)
      fail($sformatf("edge %0d: set %0d opd_bfly %h, model %h (interface 3.4)", edge_number, flights[id].index,
                     opd_bfly, set.bfly));

    // operands
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] value = opd_data[64 * l +: 64];
      int          x = flights[id].loc[l];
      if (!set.lanes[l]) begin
        if (value !== '0)
          fail($sformatf("edge %0d: set %0d lane %0d carries no point but reads %h (interface 3.4)", edge_number,
                         flights[id].index, l, value));
        continue;
      end
      if (!flights[id].defined[l])
        continue;
      if (value === flights[id].expected[l])
        continue;
      if (value_allowed(x, value))
        continue;
      fail($sformatf("edge %0d: set %0d stage %0d lane %0d point %0d (bank %0d row %0d) reads %h, model %h",
                     edge_number, flights[id].index, set.stage, l, set.point[l], x / ROWS, x % ROWS, value,
                     flights[id].expected[l]));
    end
    note_operands_seen(id, set.lanes);
    if (flights[id].optional) begin
      flights.delete(id);
      return;
    end

    // results and their beat
    radix = (opd_radix >= 2 && opd_radix <= 5) ? int'(opd_radix) : 4;
    for (int l = 0; l < LANES; l++) begin
      logic [63:0] value = opd_data[64 * l +: 64];
      logic [63:0] result;
      if (set.lanes[l])
        result = lane_result(value, opd_stage, l, (l / radix < 8) ? opd_bfly[11 * (l / radix) +: 11] : 11'd0);
      else
        result = {$urandom, $urandom};
      if (flights[id].write_edge < 0)
        flights[id].result[l] = result;
      beat.data[64 * l +: 64] = result;
    end
    trip = trip_min + $urandom_range(0, trip_max - trip_min);
    beat.due = edge_number + trip;
    if (beat.due <= last_beat_due)
      beat.due = last_beat_due + 1;
    last_beat_due = beat.due;
    beat_q.push_back(beat);
    if (flights[id].retired)
      flights.delete(id);
  endfunction

  function automatic void take_beat();
    int id;
    if (verbose && in_reset_window())
      $display("[%0t] edge %0d: beat taken in the reset window, %0d sets awaiting", $realtime, edge_number,
               await_beat.size());
    if (await_beat.size() == 0 || flights[await_beat[0]].accept_edge + LATENCY >= edge_number) begin
      if (in_reset_window()) begin
        if (keeper_maybe)
          for (int l = 0; l < LANES; l++)
            if (keeper_lanes[l])
              mem_maybe[keeper_loc[l]].push_back(wb_data[64 * l +: 64]);
        keeper_maybe = 1'b0;
      end else begin
        stray_beats++;
        set_flag(ST_WB_ERROR, 1'b1);
      end
      return;
    end
    id = await_beat.pop_front();
    flights[id].write_edge = edge_number + 2;
    for (int l = 0; l < LANES; l++)
      flights[id].result[l] = wb_data[64 * l +: 64];
    await_write.push_back(id);
  endfunction

  // ==========================================================================
  // Load/unload port
  // ==========================================================================

  typedef struct {
    bit           write;
    logic [7:0]   addr;
    logic [511:0] data;
  } ls_item_t;

  ls_item_t    ls_q [$];
  int          ls_percent = 100;
  int          idle_addr = -1;           // ls_req_addr between requests, random when negative
  int          rsp_ready_percent = 100;
  bit          ls_presenting = 1'b0;
  int          last_ls_accept = -10;
  bit          rsp_was_waiting = 1'b0;
  logic [511:0] rsp_was_data;

  function automatic void accept_load(logic [7:0] addr, logic [511:0] data);
    int id;
    if (verbose)
      $display("[%0t] edge %0d: load of beat %0d, size %0d", $realtime, edge_number, addr, core_size);
    transform_loads++;
    if (armed)
      exact_ready = 1'b0;
    if (addr >= points_of_core() / 8)
      return;
    id = next_load++;
    loads[id].accept_edge = edge_number;
    loads[id].applied = '0;
    for (int e = 0; e < 8; e++) begin
      int x = location_of(core_size, 8 * addr + e);
      loads[id].loc[e] = x;
      loads[id].data[e] = data[64 * e +: 64];
      foreach (unload_q[i])
        for (int k = 0; k < 8; k++)
          if (unloads[unload_q[i]].loc[k] == x && unloads[unload_q[i]].freeze_edge[k] > edge_number + 2)
            unloads[unload_q[i]].freeze_edge[k] = edge_number + 2;
    end
    deferred_loads.push_back(id);
  endfunction

  // a load waits for every set accepted up to the edge after its own
  function automatic void order_loads();
    while (deferred_loads.size() > 0 && loads[deferred_loads[0]].accept_edge + 2 <= edge_number) begin
      int id = deferred_loads.pop_front();
      for (int e = 0; e < 8; e++) begin
        int x = loads[id].loc[e];
        loads[id].wait_count[e] = loc_busy[x];
        load_fifo[x].push_back(id);
      end
      for (int e = 0; e < 8; e++)
        drain_loads(loads[id].loc[e]);
    end
  endfunction

  function automatic void accept_unload(logic [7:0] addr);
    int id = next_unload++;
    if (verbose)
      $display("[%0t] edge %0d: unload of beat %0d, size %0d", $realtime, edge_number, addr, core_size);
    unloads[id].accept_edge = edge_number;
    unloads[id].in_range = addr < points_of_core() / 8;
    unloads[id].unchecked = '0;
    for (int e = 0; e < 8; e++) begin
      int x = unloads[id].in_range ? location_of(core_size, 8 * addr + e) : -1;
      unloads[id].loc[e] = x;
      unloads[id].freeze_edge[e] = 32'h7fff_ffff;
      unload_allowed[id * 8 + e] = {};
      if (x < 0)
        continue;
      unloads[id].wait_count[e] = loc_busy[x] + load_fifo[x].size();
      if (unloads[id].wait_count[e] == 0) begin
        if (mem_defined[x] || mem_maybe[x].size() > 0)
          unload_allowed[id * 8 + e].push_back(mem_cur[x]);
        else
          unloads[id].unchecked[e] = 1'b1;
      end
    end
    note_unload(id);
    unload_q.push_back(id);
  endfunction

  function automatic void check_response();
    int id;
    if (unload_q.size() == 0) begin
      fail($sformatf("edge %0d: ls_rsp_valid taken with no unload outstanding (interface 4.1)", edge_number));
      return;
    end
    id = unload_q.pop_front();
    unloads_checked++;
    for (int e = 0; e < 8; e++) begin
      logic [63:0] value = ls_rsp_data[64 * e +: 64];
      int          x = unloads[id].loc[e];
      bit          good = 1'b0;
      if (!unloads[id].in_range) begin
        if (value !== '0)
          fail($sformatf("edge %0d: unload out of range returns %h in point %0d, not 0 (interface 4.1)",
                         edge_number, value, e));
        continue;
      end
      if (unloads[id].unchecked[e])
        continue;
      foreach (unload_allowed[id * 8 + e][i])
        if (unload_allowed[id * 8 + e][i] === value)
          good = 1'b1;
      if (value_allowed(x, value)) begin
        good = 1'b1;
        mem_cur[x] = value;
        mem_maybe[x] = {};
      end
      if (!good)
        fail($sformatf("edge %0d: unload accepted at edge %0d, point %0d (bank %0d row %0d) returns %h, model %s",
                       edge_number, unloads[id].accept_edge, e, x / ROWS, x % ROWS, value,
                       (unload_allowed[id * 8 + e].size() > 0) ?
                         $sformatf("%h", unload_allowed[id * 8 + e][$]) : "waits for a write"));
      unload_allowed.delete(id * 8 + e);
    end
    unloads.delete(id);
  endfunction

  // ==========================================================================
  // Core reset
  // ==========================================================================

  int          core_reset_request = 0;   // clk cycles of the next core reset
  bit          core_resetting = 1'b0;
  int          reset_assert_edge = -100;
  int          reset_release_edge = -100;
  int          reset_cycles_left = 0;
  int          core_reset_count = 0;
  bit          after_reset_access = 1'b0;
  bit          powered_up = 1'b0;         // the first reset has released the core

  function automatic bit in_reset_window();
    return core_resetting || edge_number <= reset_release_edge + 2;
  endfunction

  function automatic void model_core_reset();
    keeper_maybe = 1'b0;

    // sets without their beat are never written
    if (verbose) begin
      foreach (await_beat[i])
        $display("  awaiting beat: set %0d accepted at edge %0d", flights[await_beat[i]].index,
                 flights[await_beat[i]].accept_edge);
      foreach (await_write[i])
        $display("  awaiting write: set %0d write edge %0d", flights[await_write[i]].index,
                 flights[await_write[i]].write_edge);
      $display("  beats queued %0d, wb_valid %b, keeper %b", beat_q.size(), wb_valid, keeper);
    end
    if (await_beat.size() > 0) begin
      int id = await_beat[0];
      keeper_maybe = 1'b1;
      keeper_lanes = walks[walk_size][flights[id].index].lanes;
      for (int l = 0; l < LANES; l++) begin
        keeper_loc[l] = flights[id].loc[l];
      end
    end
    foreach (await_beat[i]) begin
      int id = await_beat[i];
      for (int l = 0; l < LANES; l++)
        if (flights[id].loc[l] >= 0)
          loc_busy[flights[id].loc[l]]--;
      in_flight--;
      if (flights[id].accept_edge + LATENCY <= edge_number + 3)
        flights[id].optional = 1'b1;
      else
        flights.delete(id);
    end
    await_beat = {};
    begin
      int keep [$];
      foreach (await_opd[i])
        if (flights.exists(await_opd[i]))
          keep.push_back(await_opd[i]);
      await_opd = keep;
    end

    // loads that the reset may have cut off
    foreach (loads[id]) begin
      for (int e = 0; e < 8; e++) begin
        int x = loads[id].loc[e];
        if (loads[id].applied[e]) begin
          if (loads[id].applied_edge[e] > edge_number - 400)
            mem_maybe[x].push_back(loads[id].previous[e]);
        end else
          mem_maybe[x].push_back(loads[id].data[e]);
      end
    end
    loads.delete();
    deferred_loads = {};
    for (int x = 0; x < LOCATIONS; x++)
      load_fifo[x] = {};

    // unloads and the walk
    foreach (unload_q[i]) begin
      for (int e = 0; e < 8; e++)
        unload_allowed.delete(unload_q[i] * 8 + e);
      unloads.delete(unload_q[i]);
    end
    unload_q = {};
    ls_q = {};
    ls_presenting = 1'b0;
    beat_q = {};
    armed = 1'b0;
    exact_ready = 1'b0;
    core_size = 0;
    set_flag(ST_DONE, 1'b0);
    set_flag(ST_BUSY, 1'b0);
    set_flag(ST_WB_ERROR, 1'b0);
    set_flag(ST_CMD_ERROR, 1'b0);
    set_flag(ST_STARTED, 1'b0);
    done_stage = 0;
  endfunction

  // ==========================================================================
  // Outputs outside their valid cycles
  // ==========================================================================

  localparam int NEVER = 32'h7fff_ffff;

  // last word read from each bank, which the read path shows during a core reset
  logic [63:0] held [BANKS];
  bit          held_known [BANKS];
  logic [63:0] held_before_edge4 [BANKS];
  bit          held_before_edge4_known [BANKS];
  int          held_flight [BANKS];
  int          held_lane [BANKS];
  int          operand_read_edge [BANKS];
  int          unload_reads [BANKS];       // unloads of the bank whose read may still be to come

  typedef struct {
    int          read_edge;
    int          bank;
    int          flight;
    int          lane;
    logic [63:0] value;
    bit          known;
  } bank_read_t;

  bank_read_t  bank_reads [$];

  // A set or unload that loads the read crossbar, with the range of edges at which it can be issued.
  // A bank of -1 is a lane with no point, and -2 a lane whose select is not known.
  typedef struct {
    int          id;
    int          first_issue;
    int          last_issue;
    int          flight;
    int          bank [LANES];
    logic [63:0] value [LANES];
    bit   [15:0] known;
  } read_source_t;

  read_source_t sources [$];
  int           next_source = 0;

  // what edges 4 to 9 of the running core reset show
  read_source_t reset_sources [4];
  bit           reset_source_known [4];
  int           reset_beat_bank [8];
  bit           reset_beat_known = 1'b0;
  bit           reset_response_known = 1'b0;
  bit           response_follows_operands = 1'b1;

  // last load/unload request taken
  int           request_edge = -1;
  logic [7:0]   request_addr;
  int           request_size;

  logic [7:0]   addr_at_edge [16];
  logic [1023:0] previous_opd_data;
  logic [15:0]  previous_opd_lanes;
  logic [3:0]   previous_opd_stage;
  logic [2:0]   previous_opd_radix;
  logic [87:0]  previous_opd_bfly;
  logic [511:0] previous_rsp_data;
  bit           outputs_sampled = 1'b0;
  int           reset_lanes_checked = 0;

  function automatic void note_operand_reads(int id);
    read_source_t source;
    opd_set_t     set = walks[walk_size][flights[id].index];
    source.id = next_source++;
    source.first_issue = edge_number;
    source.last_issue = edge_number;
    source.flight = id;
    source.known = '1;
    for (int l = 0; l < LANES; l++) begin
      int x = flights[id].loc[l];
      source.bank[l] = -1;
      source.value[l] = '0;
      if (!set.lanes[l])
        continue;
      source.bank[l] = x / ROWS;
      source.value[l] = flights[id].expected[l];
      source.known[l] = mem_defined[x] && mem_maybe[x].size() == 0;
      bank_reads.push_back('{read_edge: edge_number + 2, bank: x / ROWS, flight: id, lane: l,
                             value: source.value[l], known: source.known[l]});
    end

    // sources issued before this set for certain no longer count
    sources = sources.find(item) with (item.last_issue >= edge_number);
    sources.push_back(source);
  endfunction

  function automatic void note_unload(int id);
    read_source_t source;
    source.id = next_source++;
    source.first_issue = edge_number + 3;
    source.last_issue = NEVER;
    source.flight = -1;
    source.known = 16'hFF00;
    for (int l = 0; l < LANES; l++) begin
      source.bank[l] = -1;
      source.value[l] = '0;
    end
    for (int e = 0; e < 8; e++) begin
      // An unload out of range is answered with 0, but the lanes that it selects are not specified.
      if (!unloads[id].in_range) begin
        source.bank[e] = -2;
        continue;
      end
      source.bank[e] = unloads[id].loc[e] / ROWS;
      unload_reads[source.bank[e]]++;
      held_known[source.bank[e]] = 1'b0;
    end
    unloads[id].presented = 1'b0;
    unloads[id].source = source.id;
    sources.push_back(source);
  endfunction

  function automatic void apply_bank_reads();
    while (bank_reads.size() > 0 && bank_reads[0].read_edge < edge_number) begin
      bank_read_t read = bank_reads.pop_front();
      held[read.bank] = read.value;
      held_known[read.bank] = read.known && unload_reads[read.bank] == 0;
      held_flight[read.bank] = read.flight;
      held_lane[read.bank] = read.lane;
      operand_read_edge[read.bank] = read.read_edge;
    end
  endfunction

  function automatic void note_operands_seen(int id, bit [15:0] lanes);
    for (int l = 0; l < LANES; l++) begin
      int b;
      if (!lanes[l])
        continue;
      b = flights[id].loc[l] / ROWS;
      if (held_flight[b] == id && held_lane[b] == l && unload_reads[b] == 0) begin
        held[b] = opd_data[64 * l +: 64];
        held_known[b] = 1'b1;
      end
      foreach (sources[i])
        if (sources[i].flight == id) begin
          sources[i].value[l] = opd_data[64 * l +: 64];
          sources[i].known[l] = 1'b1;
        end
    end
  endfunction

  // The response shows that its read took place at least five edges before.
  function automatic void note_response_presented();
    int id;
    if (unload_q.size() == 0)
      return;
    id = unload_q[0];
    if (unloads[id].presented)
      return;
    unloads[id].presented = 1'b1;
    foreach (sources[i])
      if (sources[i].id == unloads[id].source) begin
        sources[i].last_issue = edge_number - 5;
        if (unloads[id].in_range)
          for (int e = 0; e < 8; e++) begin
            sources[i].value[e] = ls_rsp_data[64 * e +: 64];
            sources[i].known[e] = 1'b1;
          end
      end
    if (!unloads[id].in_range)
      return;
    for (int e = 0; e < 8; e++) begin
      int b = unloads[id].loc[e] / ROWS;
      unload_reads[b]--;
      if (unload_reads[b] == 0 && operand_read_edge[b] < unloads[id].accept_edge + 5) begin
        held[b] = ls_rsp_data[64 * e +: 64];
        held_known[b] = 1'b1;
        held_flight[b] = -1;
      end
    end
  endfunction

  // the source issued for certain at edge x, after every other that may have been issued by then
  function automatic int last_source(int x);
    for (int i = 0; i < sources.size(); i++) begin
      bit last = sources[i].last_issue <= x;
      foreach (sources[j])
        if (j != i && sources[j].first_issue <= x && sources[j].last_issue >= sources[i].first_issue)
          last = 1'b0;
      if (last)
        return i;
    end
    return -1;
  endfunction

  // at the edge that asserts rst_n, before the model drops the unloads
  function automatic void plan_reset_outputs();
    read_source_t cut;
    for (int k = 0; k < 4; k++) begin
      int found = last_source(edge_number - 1 + k);
      reset_source_known[k] = found >= 0;
      if (found >= 0)
        reset_sources[k] = sources[found];
    end

    // a select left by an earlier reset is not checked
    reset_beat_known = request_edge >= 0 && request_edge > reset_release_edge && request_size == core_size &&
                       !command_window;
    for (int e = 0; e < 8; e++)
      reset_beat_bank[e] = (request_addr < size_points(request_size) / 8) ?
                           location_of(request_size, 8 * request_addr + e) / ROWS : -1;

    reset_response_known = unload_q.size() == 0 || (unload_q.size() == 1 && unloads[unload_q[0]].presented);
    response_follows_operands = 1'b1;

    // An unload not yet presented may read its banks up to edge 4 or never, so they stay unknown. Its
    // count is cleared at the release.
    foreach (unload_q[i])
      if (!unloads[unload_q[i]].presented && unloads[unload_q[i]].in_range)
        for (int e = 0; e < 8; e++)
          held_known[unloads[unload_q[i]].loc[e] / ROWS] = 1'b0;

    // the select that the reset leaves
    cut.id = next_source++;
    cut.first_issue = edge_number + 3;
    cut.last_issue = edge_number + 3;
    cut.flight = -1;
    cut.known = '0;
    for (int l = 0; l < LANES; l++) begin
      cut.bank[l] = -2;
      cut.value[l] = '0;
    end
    sources = {cut};
  endfunction

  function automatic void release_reset_outputs();
    for (int b = 0; b < BANKS; b++)
      unload_reads[b] = 0;
  endfunction

  // outputs loaded at edges 4 to the last edge of the latest core reset
  function automatic bit reset_loads_outputs();
    if (edge_number < reset_assert_edge + 4)
      return 1'b0;
    return core_resetting || edge_number <= reset_release_edge + 3;
  endfunction

  // opd_data after edge k of the core reset, as far as it is known
  function automatic void check_reset_operands(int k);
    logic [63:0] expected [LANES];
    bit   [15:0] known = '0;
    for (int l = 0; l < LANES; l++)
      expected[l] = '0;

    // Edges 4 to 9 follow the sets, unloads and requests before the reset. A source that cannot be told,
    // such as an unload in flight, leaves them unchecked.
    if (k >= 4 && k <= 7 && reset_source_known[k - 4]) begin
      read_source_t source = reset_sources[k - 4];
      for (int l = 0; l < LANES; l++) begin
        int b = source.bank[l];
        if (k == 4) begin
          expected[l] = source.value[l];
          known[l] = source.known[l];
        end else if (b == -1) begin
          known[l] = 1'b1;
        end else if (b >= 0 && k == 5) begin
          expected[l] = held_before_edge4[b];
          known[l] = held_before_edge4_known[b];
        end else if (b >= 0) begin
          expected[l] = held[b];
          known[l] = held_known[b];
        end
      end
    end
    if (k == 8 || k == 9) begin
      known[15:8] = '1;
      for (int e = 0; e < 8 && reset_beat_known; e++) begin
        int b = reset_beat_bank[e];
        expected[e] = (b >= 0) ? held[b] : '0;
        known[e] = (b >= 0) ? held_known[b] : 1'b1;
      end
    end
    if (k >= 10) begin
      logic [7:0] a = addr_at_edge[(edge_number - 7) % 16];
      known[15:8] = '1;
      for (int e = 0; e < 8; e++) begin
        int b = location_of(0, 8 * a + e) / ROWS;
        expected[e] = held[b];
        known[e] = held_known[b];
      end
    end

    reset_lanes_checked += $countones(known);
    if (verbose && k <= 10)
      $display("[%0t] edge %0d: opd_data lanes %h checked after edge %0d of the core reset", $realtime, edge_number,
               known, k);
    for (int l = 0; l < LANES; l++)
      if (known[l] && opd_data[64 * l +: 64] !== expected[l])
        fail($sformatf("edge %0d: opd_data lane %0d is %h after edge %0d of the core reset, model %h (interface 6.2)",
                       edge_number, l, opd_data[64 * l +: 64], k, expected[l]));
  endfunction

  // every cycle, before the inputs of the coming edge are driven
  function automatic void check_quiet_outputs();
    int k = edge_number - reset_assert_edge;
    bit resetting = reset_loads_outputs();

    if (core_resetting && k == 3) begin
      held_before_edge4 = held;
      held_before_edge4_known = held_known;
    end

    // Outside valid cycles and the reset they hold their values. scan_out is not judged: the same runs
    // check the netlist, where it is the last flop of a chain.
    if (outputs_sampled && !resetting) begin
      if (!opd_valid && {opd_data, opd_lanes, opd_stage, opd_radix, opd_bfly} !==
                        {previous_opd_data, previous_opd_lanes, previous_opd_stage, previous_opd_radix,
                         previous_opd_bfly})
        fail($sformatf("edge %0d: operand outputs changed with opd_valid 0 (interface 3.4)", edge_number));
      if (!ls_rsp_valid && ls_rsp_data !== previous_rsp_data)
        fail($sformatf("edge %0d: ls_rsp_data changed with ls_rsp_valid 0 (interface 4.1)", edge_number));
    end

    // values set by the core reset
    if (resetting) begin
      if (opd_lanes !== '0 || opd_stage !== '0 || opd_radix !== '0 || opd_bfly !== '0)
        fail($sformatf("edge %0d: operand sideband lanes %h stage %0d radix %0d bfly %h, not 0, after edge %0d of the core reset (interface 6.2)",
                       edge_number, opd_lanes, opd_stage, opd_radix, opd_bfly, k));
      check_reset_operands(k);
      if (k == 4 && reset_response_known && ls_rsp_data !== opd_data[511:0])
        fail($sformatf("edge %0d: ls_rsp_data %h after edge 4 of the core reset, not opd_data bits 511:0 (interface 6.2)",
                       edge_number, ls_rsp_data[63:0]));
    end
    if (k >= 5 && (opd_valid || ls_rsp_valid))
      response_follows_operands = 1'b0;
    if (k >= 5 && response_follows_operands && ls_rsp_data !== opd_data[511:0])
      fail($sformatf("edge %0d: ls_rsp_data differs from opd_data bits 511:0 %0d edges after the core reset began (interface 6.2)",
                     edge_number, k));

    if (resetting)
      outputs_sampled = 1'b1;
    previous_opd_data = opd_data;
    previous_opd_lanes = opd_lanes;
    previous_opd_stage = opd_stage;
    previous_opd_radix = opd_radix;
    previous_opd_bfly = opd_bfly;
    previous_rsp_data = ls_rsp_data;
  endfunction

  // ==========================================================================
  // Core-side cycle
  // ==========================================================================

  bit opd_request = 1'b0;
  bit stray_request = 1'b0;
  bit single_request = 1'b0;
  int stray_offset = -1;                 // stray beat this many edges after the next acceptance
  bit hold_request = 1'b0;

  always @(negedge clk) begin
    edge_number++;
    apply_bank_reads();

    // reset requests from the test
    if (core_reset_request > 0 && !core_resetting) begin
      rst_n = 1'b0;
      rst_change_time = $realtime;
      core_resetting = 1'b1;
      reset_assert_edge = edge_number;
      reset_cycles_left = core_reset_request;
      core_reset_request = 0;
      core_reset_count++;
      last_reset_time = $realtime;
      if (verbose)
        $display("[%0t] edge %0d: core reset for %0d cycles, %0d sets accepted, %0d in flight", $realtime,
                 edge_number, reset_cycles_left, accepted, in_flight);
      opd_request = 1'b0;
      opd_req_valid = 1'b0;
      ls_req_valid = 1'b0;
      ls_rsp_ready = 1'b0;
      plan_reset_outputs();
      model_core_reset();
      if (keeper) begin
        keeper_holding = 1'b1;
        if (!wb_valid)
          wb_data = {32{$urandom}};
        wb_valid = 1'b1;
      end else
        wb_valid = 1'b0;
    end else if (core_resetting) begin
      if (reset_cycles_left > 0) begin
        reset_cycles_left--;
        if (reset_cycles_left == 0)
          rst_n = 1'b1;
      end
      if (rst_n) begin
        rst_change_time = $realtime;
        last_reset_time = $realtime;
        core_resetting = 1'b0;
        reset_release_edge = edge_number;
        release_reset_outputs();
        if (verbose)
          $display("[%0t] edge %0d: core reset released", $realtime, edge_number);
        if (after_reset_access) begin
          opd_request = 1'b1;
          ls_q.push_back('{write: 1'b0, addr: 8'($urandom_range(0, 255)), data: '0});
        end
      end
    end

    check_quiet_outputs();

    // ready outputs during and right after a reset
    if (core_resetting && edge_number >= reset_assert_edge + 3) begin
      if (opd_req_ready || wb_ready || ls_req_ready)
        fail($sformatf("edge %0d: ready output high %0d edges into the core reset (opd %b wb %b ls %b, interface 6.1)",
                       edge_number, edge_number - reset_assert_edge, opd_req_ready, wb_ready, ls_req_ready));
      if (edge_number >= reset_assert_edge + 4 && (opd_valid || ls_rsp_valid))
        fail($sformatf("edge %0d: opd_valid %b ls_rsp_valid %b in the core reset (interface 6.2)", edge_number,
                       opd_valid, ls_rsp_valid));
    end
    if (!core_resetting && rst_n && edge_number <= reset_release_edge + 2 && edge_number > reset_release_edge - 1)
      if (opd_req_ready || wb_ready || ls_req_ready)
        fail($sformatf("edge %0d: ready output high %0d edges after the core reset ends, before its synchronizer releases the logic (interface 6.1)",
                       edge_number, edge_number - reset_release_edge));
    if (rst_n && !core_resetting && edge_number >= reset_release_edge + 5 && !wb_ready)
      fail($sformatf("edge %0d: wb_ready low out of reset (interface 3.5)", edge_number));

    // bank writes of earlier edges, then loads that the coming sets must see
    while (await_write.size() > 0 && flights[await_write[0]].write_edge <= edge_number - 1)
      write_set(await_write.pop_front());
    order_loads();

    // operands, judged once the first reset has acted
    if (!core_resetting && rst_n)
      powered_up = 1'b1;
    if (powered_up && (rst_n || edge_number < reset_assert_edge + 4))
      check_operands();

    // request ready against the walk
    if (rst_n && !in_reset_window())
      check_ready();

    // load/unload request
    if (rst_n) begin
      if (!ls_presenting && ls_q.size() > 0 && !size_changing &&
          $urandom_range(1, 100) <= ls_percent) begin
        ls_item_t item;
        item = ls_q.pop_front();
        ls_presenting = 1'b1;
        ls_req_valid = 1'b1;
        ls_req_write = item.write;
        ls_req_addr = item.addr;
        ls_req_data = item.data;
      end else if (!ls_presenting) begin
        ls_req_valid = 1'b0;
        ls_req_write = $urandom;
        ls_req_addr = (idle_addr >= 0) ? 8'(idle_addr) : 8'($urandom);
      end
    end
    if (ls_req_valid && ls_req_ready) begin
      if (edge_number < last_ls_accept + 4)
        fail($sformatf("edge %0d: load/unload request taken %0d edges after the last one (interface 4.1)", edge_number,
                       edge_number - last_ls_accept));
      if (in_reset_window())
        fail($sformatf("edge %0d: load/unload request taken while the core is in reset", edge_number));
      last_ls_accept = edge_number;
      request_edge = edge_number;
      request_addr = ls_req_addr;
      request_size = core_size;
      ls_presenting = 1'b0;
      if (ls_req_write)
        accept_load(ls_req_addr, ls_req_data);
    end

    // stray beat, only with nothing awaiting a beat
    hold_request = 1'b0;
    if (stray_request && await_beat.size() == 0 && beat_q.size() == 0 && !opd_request && !keeper_holding && rst_n &&
        !in_reset_window()) begin
      beat_q.push_back('{due: edge_number, data: {32{$urandom}}});
      stray_request = 1'b0;
      hold_request = 1'b1;
    end

    // operand request
    if (rst_n) begin
      if (!opd_request && !hold_request && armed && accepted < walks[walk_size].size() && lanes_percent > 0 &&
          $urandom_range(1, 100) <= lanes_percent)
        opd_request = 1'b1;
      if (single_request && !opd_request && armed) begin
        opd_request = 1'b1;
        single_request = 1'b0;
      end
      opd_req_valid = opd_request;
    end
    if (opd_req_valid && opd_req_ready) begin
      opd_request = 1'b0;
      if (in_reset_window())
        fail($sformatf("edge %0d: operand request taken while the core is in reset", edge_number));
      else if (!armed || accepted >= walks[walk_size].size())
        fail($sformatf("edge %0d: operand request taken with no set left in the walk (interface 3.6)", edge_number));
      else
        accept_set();
      if (stray_offset >= 0) begin
        beat_q.push_back('{due: edge_number + stray_offset, data: {32{$urandom}}});
        last_beat_due = edge_number + stray_offset;
        stray_offset = -1;
      end
    end
    if (ls_req_valid && ls_req_ready && !ls_req_write && edge_number == last_ls_accept)
      accept_unload(ls_req_addr);

    // write-back beat
    if (!keeper_holding) begin
      if (rst_n && beat_q.size() > 0 && beat_q[0].due <= edge_number) begin
        wb_valid = 1'b1;
        wb_data = beat_q[0].data;
      end else begin
        wb_valid = 1'b0;
        wb_data = {32{$urandom}};
      end
    end
    if (wb_valid && wb_ready) begin
      if (edge_number >= reset_assert_edge + 3 && edge_number <= reset_release_edge + 2)
        fail($sformatf("edge %0d: write-back beat taken while the core is in reset", edge_number));
      if (keeper_holding) begin
        keeper_holding = 1'b0;
        take_beat();
      end else begin
        void'(beat_q.pop_front());
        take_beat();
      end
    end

    // unload responses
    if (ls_rsp_valid && unload_q.size() == 0 && !in_reset_window())
      fail($sformatf("edge %0d: ls_rsp_valid with no unload outstanding (interface 4.1)", edge_number));
    if (ls_rsp_valid)
      note_response_presented();
    if (ls_rsp_valid) begin
      if (rsp_was_waiting && ls_rsp_data !== rsp_was_data)
        fail($sformatf("edge %0d: ls_rsp_data changed while waiting for ls_rsp_ready (interface 2.2)", edge_number));
    end else if (rsp_was_waiting && !in_reset_window())
      fail($sformatf("edge %0d: ls_rsp_valid dropped before its transfer (interface 2.2)", edge_number));
    if (rst_n)
      ls_rsp_ready = ($urandom_range(1, 100) <= rsp_ready_percent);
    if (ls_rsp_valid && ls_rsp_ready)
      check_response();
    rsp_was_waiting = ls_rsp_valid && !ls_rsp_ready;
    rsp_was_data = ls_rsp_data;
    addr_at_edge[edge_number % 16] = ls_req_addr;
  end

  function automatic void check_ready();
    opd_set_t set;
    bit       hazard = 1'b0;
    bit       full;
    if (!armed || accepted >= walks[walk_size].size()) begin
      if (opd_req_ready && !armed && !command_window)
        fail($sformatf("edge %0d: opd_req_ready high with no transform running (interface 3.6)", edge_number));
      if (opd_req_ready && armed && accepted >= walks[walk_size].size())
        fail($sformatf("edge %0d: opd_req_ready high after every set was accepted (interface 3.6)", edge_number));
      return;
    end
    set = walks[walk_size][accepted];
    for (int l = 0; l < LANES; l++)
      if (set.lanes[l] && loc_busy[location_of(walk_size, set.point[l])] > 0)
        hazard = 1'b1;
    full = in_flight >= DEPTH;
    if (opd_req_ready && (hazard || full) && accepted > 0)
      fail($sformatf("edge %0d: opd_req_ready high for set %0d with %s (interface 3.6)", edge_number, accepted,
                     hazard ? "a point awaiting its bank write" : "18 sets awaiting their bank write"));
    if (exact_ready && !opd_req_ready && !hazard && !full) begin
      fail($sformatf("edge %0d: opd_req_ready low for set %0d of stage %0d with no hazard and %0d sets in flight (interface 3.6)",
                     edge_number, accepted, set.stage, in_flight));
      if (verbose)
        foreach (flights[id])
          $display("  in flight: set %0d accepted at edge %0d, write edge %0d", flights[id].index,
                   flights[id].accept_edge, flights[id].write_edge);
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit reg_busy = 1'b0;
  bit command_window = 1'b0;

  realtime reg_reset_assert_time = 0.0;      // reg_rst_n is low from time 0
  realtime reg_reset_release_time = -1000.0;

  int reg_reset_edges = 0;                   // reg_clk edges that sampled reg_rst_n low, 0 once it is high
  bit reg_outputs_settled = 1'b0;

  always @(posedge reg_clk)
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;

  // an access cut by reg_rst_n may still be acknowledged before the reset reaches the logic
  always @(negedge reg_clk) begin
    if (!reg_rst_n && ($realtime - reg_reset_assert_time) > 3.0 * reg_period_ns && reg_ack)
      fail("reg_ack high three edges into the register reset (interface 6.1)");
    else if (!reg_busy && reg_ack && ($realtime - reg_reset_assert_time) > 3.5 * reg_period_ns)
      fail("reg_ack high with no request (interface 2.2)");

    // A read that edge 3 of the register reset would have acknowledged leaves its data for one cycle.
    if (reg_reset_edges >= 4)
      reg_outputs_settled = 1'b1;
    if (reg_outputs_settled && !reg_ack && reg_rdata !== '0 && reg_reset_edges != 3)
      fail($sformatf("reg_rdata %h with reg_ack 0 (interface 2.2, 6.3)", reg_rdata));
  end

  // one access, from a falling edge of reg_clk to the falling edge after its acknowledge
  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit ok, input bit chain = 1'b0);
    int cycles = 0;
    bit command = write && addr == REG_COMMAND;
    int resets_before = core_reset_count;
    bit core_held = !rst_n;
    int limit = 3;
    ok = 1'b0;
    rdata = '0;
    if (!chain)
      @(negedge reg_clk);
    if (($realtime - reg_reset_release_time) < 2.0 * reg_period_ns)
      limit = 8;
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : $urandom;
    forever begin
      @(negedge reg_clk);
      cycles++;
      core_held |= !rst_n;
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
      if (reg_ack) begin
        rdata = reg_rdata;
        ok = 1'b1;
        if (write && rdata !== '0)
          fail($sformatf("reg_rdata %h with the acknowledge of a write, not 0 (interface 2.2)", rdata));
        if (command && cycles > 12 && resets_before == core_reset_count && !core_held)
          fail($sformatf("COMMAND write acknowledged after %0d reg_clk cycles (interface 2.2)", cycles));
        break;
      end
      if (!command && cycles > limit) begin
        fail($sformatf("access to address %0d not acknowledged within %0d reg_clk cycles (interface 2.2, 6.1)", addr,
                       limit));
        if (cycles > 50)
          break;
      end
      if (cycles > 5000) begin
        fail($sformatf("access to address %0d never acknowledged", addr));
        break;
      end
    end
    @(negedge reg_clk);
    if (reg_ack)
      fail("reg_ack high for more than one cycle (interface 2.2)");
    reg_req = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] value, input bit chain = 1'b0);
    bit ok;
    reg_access(1'b0, addr, '0, value, ok, chain);
    if (ok && addr == REG_STATUS)
      check_status(value);
  endtask

  task automatic reg_write_word(input logic [5:0] addr, input logic [31:0] value, input bit chain = 1'b0);
    logic [31:0] unused;
    bit          ok;
    reg_access(1'b1, addr, value, unused, ok, chain);
    if (ok && addr == REG_CONFIG)
      cfg_size = value[1:0];
  endtask

  // START and CLEAR with their effect on the model
  task automatic command(input bit start, input bit clear, output bit ok, input bit chain = 1'b0);
    logic [31:0] unused;
    bit          resize;

    // The beat map follows the core's copy of SIZE, so no load or unload may be on its way when it changes.
    resize = (start || clear) && !armed && cfg_size != 3 && cfg_size != core_size;
    if (resize) begin
      size_changing = 1'b1;
      wait (!ls_presenting && unload_q.size() == 0);
      wait_edges(30);
      if (!chain)
        @(negedge reg_clk);
      chain = 1'b1;
    end
    command_window = 1'b1;
    if (clear) begin
      set_flag(ST_WB_ERROR, 1'b0);
      set_flag(ST_CMD_ERROR, 1'b0);
      set_flag(ST_DONE, 1'b0);
      set_flag(ST_CMD_DROPPED, 1'b0);
      if (!start)
        set_flag(ST_STARTED, 1'b0);
    end
    if (start) begin
      if (armed || cfg_size == 3) begin
        set_flag(ST_CMD_ERROR, 1'b1);
        set_flag(ST_STARTED, 1'b1);
      end else
        arm(cfg_size);
    end
    if (clear && !armed && cfg_size != 3)
      core_size = cfg_size;
    last_command_time = $realtime;
    reg_access(1'b1, REG_COMMAND, {30'd0, clear, start}, unused, ok, chain);
    if (verbose)
      $display("[%0t] edge %0d: command START %b CLEAR %b acknowledged %b, %0d sets accepted", $realtime,
               edge_number, start, clear, ok, accepted);
    last_command_time = $realtime;
    touch_flags();
    command_window = 1'b0;
    size_changing = 1'b0;
  endtask

  function automatic void arm(int size);
    if (verbose)
      $display("[%0t] edge %0d: START of size %0d", $realtime, edge_number, size);
    walk_size = size;
    core_size = size;
    armed = 1'b1;
    accepted = 0;
    written = 0;
    transform_loads = 0;
    exact_ready = 1'b0;
    for (int s = 0; s < 6; s++) begin
      stage_first_accept[s] = -1;
      stage_last_valid[s] = -1;
    end
    set_flag(ST_DONE, 1'b0);
    set_flag(ST_BUSY, 1'b1);
    set_flag(ST_STARTED, 1'b1);
  endfunction

  function automatic bit flag_matches(int index, bit value);
    if (!flag_known[index])
      return 1'b1;
    return value == flag[index] || ($realtime - flag_time[index]) < STATUS_WINDOW;
  endfunction

  function automatic void check_status(logic [31:0] value);
    bit stale = value[ST_STALE];
    if ((value & STATUS_ZEROES) != '0)
      fail($sformatf("STATUS %h has reserved bits set (interface 5.2)", value));
    if (stale && (!value[ST_BUSY] || value[ST_DONE]))
      fail($sformatf("STATUS %h: STALE without BUSY 1 and DONE 0 (interface 5.2)", value));
    if (stale && rst_n && ($realtime - last_command_time) > STATUS_WINDOW && ($realtime - last_reset_time) > STATUS_WINDOW)
      fail($sformatf("STATUS %h: STALE long after the last command and reset (interface 5.2)", value));
    if (!stale) begin
      if (!flag_matches(ST_BUSY, value[ST_BUSY]))
        fail($sformatf("STATUS %h: BUSY %b, model %b", value, value[ST_BUSY], flag[ST_BUSY]));
      if (!flag_matches(ST_DONE, value[ST_DONE]))
        fail($sformatf("STATUS %h: DONE %b, model %b", value, value[ST_DONE], flag[ST_DONE]));
      if (!flag_matches(ST_WB_ERROR, value[ST_WB_ERROR]))
        fail($sformatf("STATUS %h: WB_ERROR %b, model %b", value, value[ST_WB_ERROR], flag[ST_WB_ERROR]));
      if (!flag_matches(ST_CMD_ERROR, value[ST_CMD_ERROR]))
        fail($sformatf("STATUS %h: CMD_ERROR %b, model %b", value, value[ST_CMD_ERROR], flag[ST_CMD_ERROR]));
      if (!flag_matches(ST_STARTED, value[ST_STARTED]))
        fail($sformatf("STATUS %h: STARTED %b, model %b", value, value[ST_STARTED], flag[ST_STARTED]));
      if (value[ST_DONE] && flag[ST_DONE] && flag_known[ST_DONE] &&
          ($realtime - flag_time[ST_DONE]) > STATUS_WINDOW && value[15:12] != 4'(done_stage))
        fail($sformatf("STATUS %h: STAGE %0d after the transform, model %0d", value, value[15:12], done_stage));
    end
    if (!flag_matches(ST_CMD_DROPPED, value[ST_CMD_DROPPED]))
      fail($sformatf("STATUS %h: CMD_DROPPED %b, model %b", value, value[ST_CMD_DROPPED], flag[ST_CMD_DROPPED]));
    if (value[ST_CORE_RESET] != !rst_n && ($realtime - rst_change_time) > STATUS_WINDOW)
      fail($sformatf("STATUS %h: CORE_RESET %b with rst_n %b", value, value[ST_CORE_RESET], rst_n));
    if (value[15:12] >= 6)
      fail($sformatf("STATUS %h: STAGE %0d beyond the last stage", value, value[15:12]));
  endfunction

  // register-side reset of the given reg_clk cycles, starting a little after a rising edge
  task automatic reg_reset_pulse(int cycles);
    @(posedge reg_clk);
    #(reg_period_ns * 0.2);
    reg_rst_n = 1'b0;
    if (verbose)
      $display("[%0t] register reset for %0d cycles", $realtime, cycles);
    reg_reset_assert_time = $realtime;
    last_reset_time = $realtime;
    cfg_size = 0;
    set_flag(ST_CMD_DROPPED, 1'b0);
    repeat (cycles) @(posedge reg_clk);
    #(reg_period_ns * 0.2);
    reg_rst_n = 1'b1;
    reg_reset_release_time = $realtime;
    last_reset_time = $realtime;
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  int core_reset_cycles;

  task automatic core_reset(int cycles = 0);
    core_reset_request = (cycles > 0) ? cycles : core_reset_cycles;
    wait (core_resetting);
    wait (!core_resetting);
  endtask

  // power-up: the clock include releases both resets, and the core-side cycle notes the release
  task automatic reset_both();
    core_resetting = 1'b1;
    reset_assert_edge = edge_number;
    reset_cycles_left = 0;
    power_up_resets(40, 5);
    wait (!core_resetting);
    last_reset_time = $realtime;
    repeat (10) @(posedge clk);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ls_idle();
    wait (ls_q.size() == 0 && !ls_presenting && unload_q.size() == 0);
    wait_edges(4);
  endtask

  task automatic load_beats(int beats);
    for (int a = 0; a < beats; a++)
      ls_q.push_back('{write: 1'b1, addr: 8'(a), data: {16{$urandom}}});
  endtask

  task automatic unload_beats(int beats);
    for (int a = 0; a < beats; a++)
      ls_q.push_back('{write: 1'b0, addr: 8'(a), data: '0});
  endtask

  task automatic set_size(int size);
    logic [31:0] value;
    reg_write_word(REG_CONFIG, size);
    reg_read(REG_CONFIG, value);
    if (value !== 32'(size))
      fail($sformatf("CONFIG reads %h after writing %0d (interface 5.1)", value, size));
  endtask

  task automatic start_transform(int size);
    bit ok;
    if (cfg_size != size)
      set_size(size);
    command(1'b1, 1'b0, ok);
  endtask

  // wait for the model's end of the transform, then for DONE in STATUS
  task automatic finish_transform();
    logic [31:0] value;
    int          polls = 0;
    wait (!armed);
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while ((!value[ST_DONE] || value[ST_STALE]) && polls < 40);
    if (!value[ST_DONE])
      fail($sformatf("STATUS %h: DONE not set %0d reads after the last bank write", value, polls));
  endtask

  task automatic whole_transform(int size, int lanes, int low, int high);
    lanes_percent = lanes;
    trip_min = low;
    trip_max = high;
    start_transform(size);
    finish_transform();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_map();
    int          failures;
    logic [31:0] value;
    failures = check_examples();
    for (int s = 0; s < 3; s++)
      failures += check_size(s);
    if (failures != 0)
      fail($sformatf("reference map enumeration: %0d failures", failures));
    wait_edges(20);
    if (opd_req_ready || opd_valid || ls_rsp_valid || !wb_ready || !ls_req_ready)
      fail($sformatf("idle block: opd_req_ready %b opd_valid %b ls_rsp_valid %b wb_ready %b ls_req_ready %b",
                     opd_req_ready, opd_valid, ls_rsp_valid, wb_ready, ls_req_ready));
    reg_read(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h (interface 5.1)", value));
    reg_read(REG_STATUS, value);
  endtask

  task automatic run_workload();
    load_beats(256);
    wait_ls_idle();
    whole_transform(0, 100, 8, 8);
    unload_beats(256);
    wait_ls_idle();
    if (unloads_checked != 256)
      fail($sformatf("%0d unload responses, 256 requested", unloads_checked));
    $display("FIGURE radix4_stage_cycles %0d", max_radix4_cycles);
    if (max_radix4_cycles > 135 || max_radix4_cycles < 0)
      fail($sformatf("radix-4 stage took %0d cycles, limit 135", max_radix4_cycles));
  endtask

  task automatic run_size(int size);
    ls_percent = 60;
    load_beats(256);
    wait_ls_idle();
    whole_transform(size, 70, 1, 8);
    rsp_ready_percent = 50;
    unload_beats(size_points(size) / 8);
    wait_ls_idle();
    if (unloads_checked != size_points(size) / 8)
      fail($sformatf("%0d unload responses, %0d requested", unloads_checked, size_points(size) / 8));
  endtask

  // --------------------------------------------------------------------------
  // Tracker depth
  // --------------------------------------------------------------------------

  // at a round trip of 10 the 18 entries still leave no stall, and at 12 ready drops only at 18
  task automatic run_depth();
    load_beats(256);
    wait_ls_idle();
    max_radix4_cycles = -1;
    whole_transform(0, 100, 10, 10);
    $display("depth: radix-4 stage of 2,048 points at a round trip of 10 takes %0d cycles", max_radix4_cycles);
    if (max_radix4_cycles != 133)
      fail($sformatf("radix-4 stage at a round trip of 10 took %0d cycles, 133 expected (specification 3.3)",
                     max_radix4_cycles));
    whole_transform(0, 100, 12, 12);
    whole_transform(1, 100, 1, 12);
    whole_transform(2, 100, 8, 10);
    whole_transform(1, 100, 8, 10);
    unload_beats(192);
    wait_ls_idle();
  endtask

  task automatic initial_state();
    for (int x = 0; x < LOCATIONS; x++) begin
      mem_defined[x] = 1'b0;
      loc_busy[x] = 0;
    end
    for (int i = 0; i < 9; i++) begin
      flag[i] = 1'b0;
      flag_known[i] = 1'b1;
      flag_time[i] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      held_known[b] = 1'b0;
      held_before_edge4_known[b] = 1'b0;
      held_flight[b] = -1;
      held_lane[b] = -1;
      operand_read_edge[b] = -1;
      unload_reads[b] = 0;
    end
    for (int k = 0; k < 4; k++)
      reset_source_known[k] = 1'b0;
    for (int s = 0; s < 3; s++)
      build_walk(s, walks[s]);
  endtask

  // --------------------------------------------------------------------------
  // Register run
  // --------------------------------------------------------------------------

  task automatic expect_word(string name, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s reads %h, expected %h (interface 5.1)", name, seen, expected));
  endtask

  task automatic quiet_status(output logic [31:0] value);
    #(STATUS_WINDOW + 10.0);
    reg_read(REG_STATUS, value);
  endtask

  task automatic stray_beat();
    stray_request = 1'b1;
    wait (!stray_request);
    wait_edges(3);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    bit          ok;

    // identification and configuration
    reg_read(REG_ID, value);
    expect_word("ID", value, ID_VALUE);
    reg_write_word(REG_ID, 32'h1234_5678);
    reg_read(REG_ID, value);
    expect_word("ID after a write", value, ID_VALUE);
    reg_read(REG_CONFIG, value);
    expect_word("CONFIG after reset", value, 32'd0);
    for (int size = 0; size < 4; size++) begin
      reg_write_word(REG_CONFIG, {$urandom} & 32'hFFFF_FFFC | size);
      reg_read(REG_CONFIG, value);
      expect_word("CONFIG", value, size);
    end
    reg_read(REG_COMMAND, value);
    expect_word("COMMAND", value, 32'd0);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, value);

    // unlisted addresses
    for (int address = 4; address < 64; address++) begin
      reg_write_word(6'(address), $urandom);
      reg_read(6'(address), value);
      expect_word($sformatf("address %0d", address), value, 32'd0);
    end

    // back-to-back with reg_req held high
    reg_read(REG_ID, value);
    reg_read(REG_CONFIG, value, 1'b1);
    expect_word("CONFIG", value, 32'd3);
    reg_write_word(REG_CONFIG, 32'd2, 1'b1);
    reg_read(REG_CONFIG, value, 1'b1);
    expect_word("CONFIG", value, 32'd2);
    reg_read(REG_STATUS, value, 1'b1);
    reg_write_word(REG_CONFIG, 32'd1, 1'b1);
    reg_read(REG_ID, value, 1'b1);
    expect_word("ID", value, ID_VALUE);
    reg_read(REG_CONFIG, value, 1'b1);
    expect_word("CONFIG", value, 32'd1);

    // START with SIZE = 3
    reg_write_word(REG_CONFIG, 32'd3);
    command(1'b1, 1'b0, ok);
    quiet_status(value);
    if (!value[ST_CMD_ERROR] || value[ST_BUSY])
      fail($sformatf("STATUS %h after START with SIZE 3: CMD_ERROR must be 1 and BUSY 0", value));
    wait_edges(100);
    if (accepted != 0)
      fail("START with SIZE 3 started a transform");
    command(1'b0, 1'b1, ok);
    quiet_status(value);

    // START while busy, then status through the transform
    load_beats(256);
    wait_ls_idle();
    lanes_percent = 30;
    trip_min = 1;
    trip_max = 8;
    start_transform(0);
    wait (accepted > 20);
    reg_read(REG_STATUS, value);
    command(1'b1, 1'b0, ok);
    quiet_status(value);
    if (!value[ST_CMD_ERROR] || !value[ST_BUSY])
      fail($sformatf("STATUS %h after START while busy: CMD_ERROR and BUSY must be 1", value));
    lanes_percent = 100;
    finish_transform();
    quiet_status(value);
    command(1'b0, 1'b1, ok);
    quiet_status(value);

    // status in each of the ten reg_clk cycles after START
    for (int k = 0; k < 10; k++) begin
      lanes_percent = 100;
      trip_min = 1;
      trip_max = 1;
      if (cfg_size != 2)
        set_size(2);
      command(1'b1, 1'b0, ok);
      repeat (k) @(negedge reg_clk);
      reg_read(REG_STATUS, value, 1'b1);
      if (!value[ST_STALE] && (!value[ST_BUSY] || value[ST_DONE] || !value[ST_STARTED]))
        fail($sformatf("STATUS %h %0d reg_clk cycles after START returns the state before it (interface 5.2)",
                       value, k));
      finish_transform();
    end

    // status in each of the ten reg_clk cycles after CLEAR, with every flag set before it
    for (int k = 0; k < 10; k++) begin
      stray_beat();
      reg_write_word(REG_CONFIG, 32'd3);
      command(1'b1, 1'b0, ok);
      set_size(2);
      command(1'b1, 1'b0, ok);
      finish_transform();
      quiet_status(value);
      if (!value[ST_DONE] || !value[ST_WB_ERROR] || !value[ST_CMD_ERROR] || !value[ST_STARTED])
        fail($sformatf("STATUS %h: DONE, WB_ERROR, CMD_ERROR and STARTED must be 1 before CLEAR", value));
      command(1'b0, 1'b1, ok);
      repeat (k) @(negedge reg_clk);
      reg_read(REG_STATUS, value, 1'b1);
      if (!value[ST_STALE] && (value[ST_DONE] || value[ST_WB_ERROR] || value[ST_CMD_ERROR] || value[ST_STARTED]))
        fail($sformatf("STATUS %h %0d reg_clk cycles after CLEAR returns the state before it (interface 5.2)",
                       value, k));
    end

    // both bits: CLEAR acts first
    stray_beat();
    command(1'b1, 1'b1, ok);
    finish_transform();
    quiet_status(value);
    if (value[ST_WB_ERROR] || !value[ST_STARTED] || !value[ST_DONE])
      fail($sformatf("STATUS %h after CLEAR with START: WB_ERROR 0, STARTED 1 and DONE 1 expected", value));
    if (value[15:12] != 4)
      fail($sformatf("STATUS %h: STAGE %0d after a 1,200-point transform, expected 4", value, value[15:12]));
  endtask

  // --------------------------------------------------------------------------
  // Load/unload run
  // --------------------------------------------------------------------------

  task automatic run_loadunload();
    int          boundaries [4] = '{80, 160, 240, 315};
    int          beat;
    opd_set_t    set;
    logic [31:0] value;

    load_beats(256);
    wait_ls_idle();

    // pairs on one beat with no transform running
    rsp_ready_percent = 40;
    for (int i = 0; i < 16; i++) begin
      beat = $urandom_range(0, 255);
      ls_q.push_back('{write: 1'b1, addr: 8'(beat), data: {16{$urandom}}});
      ls_q.push_back('{write: 1'b0, addr: 8'(beat), data: '0});
      beat = $urandom_range(0, 255);
      ls_q.push_back('{write: 1'b0, addr: 8'(beat), data: '0});
      ls_q.push_back('{write: 1'b1, addr: 8'(beat), data: {16{$urandom}}});
    end
    wait_ls_idle();

    // a long unload stream against a slow load-store unit
    rsp_ready_percent = 15;
    for (int i = 0; i < 40; i++)
      ls_q.push_back('{write: 1'(($urandom_range(0, 3) == 0)), addr: 8'($urandom), data: {16{$urandom}}});
    wait_ls_idle();
    rsp_ready_percent = 60;

    // requests at every offset across the stage boundaries of 1,200 points
    for (int offset = -10; offset <= 10; offset++) begin
      lanes_percent = 60;
      trip_min = 1;
      trip_max = 8;
      start_transform(2);
      for (int b = 0; b < 4; b++) begin
        wait (accepted >= boundaries[b] + offset);
        // beats of the next sets, and of sets still in flight back to the oldest
        if (b % 2 == 0)
          set = walks[2][accepted + ((offset + 10 + b) % 3)];
        else
          set = walks[2][accepted - 1 - ((offset + 10 + b) % 14)];
        beat = set.point[$urandom_range(0, 14)] / 8;
        if ((offset + b) % 2 == 0) begin
          ls_q.push_back('{write: 1'b1, addr: 8'(beat), data: {16{$urandom}}});
          ls_q.push_back('{write: 1'b0, addr: 8'(beat), data: '0});
        end else begin
          ls_q.push_back('{write: 1'b0, addr: 8'(beat), data: '0});
          ls_q.push_back('{write: 1'b1, addr: 8'(beat), data: {16{$urandom}}});
        end
      end
      finish_transform();
      wait_ls_idle();
    end

    // out-of-range beats of 1,200 points, also right after a core reset and a new START
    core_reset();
    whole_transform(2, 100, 1, 8);
    for (int i = 0; i < 6; i++) begin
      ls_q.push_back('{write: 1'b1, addr: 8'($urandom_range(150, 255)), data: {16{$urandom}}});
      ls_q.push_back('{write: 1'b0, addr: 8'($urandom_range(150, 255)), data: '0});
    end
    unload_beats(150);
    wait_ls_idle();
  endtask

  // --------------------------------------------------------------------------
  // Write-back error run
  // --------------------------------------------------------------------------

  task automatic run_wb_error();
    logic [31:0] value;
    bit          ok;
    load_beats(256);
    wait_ls_idle();

    // idle block
    stray_beat();
    quiet_status(value);
    if (!value[ST_WB_ERROR])
      fail($sformatf("STATUS %h: WB_ERROR not set by a beat with no set awaiting it (interface 3.5)", value));
    command(1'b0, 1'b1, ok);
    quiet_status(value);
    if (value[ST_WB_ERROR])
      fail($sformatf("STATUS %h: WB_ERROR not cleared by CLEAR (interface 5.3)", value));

    // A beat counts only against a set whose operands the lanes have sampled. One that comes earlier is
    // discarded, and one on the first edge of the set's own beat takes the set's place.
    lanes_percent = 0;
    start_transform(2);
    for (int k = 0; k <= 6; k++) begin
      wait (in_flight == 0 && beat_q.size() == 0);
      wait_edges(3);
      stray_beats = 0;
      stray_offset = k;
      single_request = 1'b1;
      wait (!single_request);
      wait_edges(16);
      wait (in_flight == 0 && beat_q.size() == 0 && await_opd.size() == 0);
      wait_edges(3);
      if (stray_beats != 1)
        fail($sformatf("model: %0d stray beats with the stray beat %0d edges after the set", stray_beats, k));
      quiet_status(value);
      if (!value[ST_WB_ERROR])
        fail($sformatf("STATUS %h: WB_ERROR not set by a beat %0d edges after a set was accepted", value, k));
      command(1'b0, 1'b1, ok);
    end
    lanes_percent = 100;
    finish_transform();

    // gaps between sets of a running transform
    lanes_percent = 15;
    trip_min = 1;
    trip_max = 3;
    start_transform(2);
    for (int i = 0; i < 6; i++) begin
      wait (accepted >= 40 * (i + 1));
      stray_beat();
    end
    lanes_percent = 100;
    finish_transform();
    unload_beats(150);
    wait_ls_idle();
    quiet_status(value);
    if (!value[ST_WB_ERROR])
      fail($sformatf("STATUS %h: WB_ERROR not set after stray beats in a transform", value));
    command(1'b0, 1'b1, ok);
    quiet_status(value);
  endtask

  // --------------------------------------------------------------------------
  // Core reset run
  // --------------------------------------------------------------------------

  task automatic run_core_reset();
    logic [31:0] value;
    bit          ok;
    int          step = 1;
    realtime     release_time;
    void'($value$plusargs("offset_step=%d", step));

    load_beats(256);
    wait_ls_idle();

    // Through a core reset with ls_req_addr held, lanes 0 to 7 show the words that the banks of that beat
    // last read. The unloads before it leave those words known.
    ls_q.push_back('{write: 1'b0, addr: 8'd5, data: '0});
    ls_q.push_back('{write: 1'b0, addr: 8'd9, data: '0});
    wait_ls_idle();
    idle_addr = 5;
    wait_edges(2);
    core_reset();
    wait_edges(20);

    // The same in mid-transform, where sets made the last reads. The lanes pause first, so no set reaches
    // the operand register at edge 4 and the reset alone must clear the sideband.
    lanes_percent = 100;
    trip_min = 1;
    trip_max = 8;
    start_transform(0);
    wait (accepted >= 300);
    lanes_percent = 0;
    idle_addr = 21;
    wait (!opd_request);
    wait_edges(3);
    core_reset();
    idle_addr = -1;
    wait_edges(20);

    keeper = 1'b1;
    after_reset_access = 1'b1;
    ls_percent = 100;
    rsp_ready_percent = 70;

    // a core reset at every offset of the first stage and across its boundary
    for (int offset = 0; offset < 140; offset += step) begin
      lanes_percent = 100;
      trip_min = 1;
      trip_max = 8;
      start_transform(0);
      wait (accepted >= 1);
      for (int i = 0; i < 4; i++)
        ls_q.push_back('{write: 1'b0, addr: 8'($urandom), data: '0});
      wait_edges(offset);
      if (offset % 16 == 5)
        reg_write_word(REG_CONFIG, 32'd2);
      core_reset();
      reg_read(REG_STATUS, value);
      if (offset % 16 == 5) begin
        reg_read(REG_CONFIG, value, 1'b1);
        expect_word("CONFIG after a core reset", value, 32'd2);
      end
      wait_ls_idle();
      if (offset % 4 == 0) begin
        quiet_status(value);
        if (!value[ST_WB_ERROR] && stray_beats > 0)
          fail($sformatf("STATUS %h: a beat kept across the core reset did not set WB_ERROR (interface 6.2)", value));
      end
      stray_beats = 0;
      command(1'b0, 1'b1, ok);
    end

    // a command cut by the core reset before the core takes it
    keeper = 1'b0;
    for (int trial = 0; trial < 3; trial++) begin
      lanes_percent = 100;
      set_size(0);
      fork
        command(1'b1, 1'b0, ok);
        begin
          @(negedge reg_clk);
          core_reset();
          release_time = $realtime;
        end
      join
      if ($realtime < release_time)
        fail("COMMAND write acknowledged while the core was in reset (interface 5.3)");
      set_flag(ST_CMD_DROPPED, 1'b1);
      touch_flags();
      quiet_status(value);
      if (!value[ST_CMD_DROPPED])
        fail($sformatf("STATUS %h: CMD_DROPPED not set for a command cut by the core reset (interface 5.3)", value));
      if (accepted != 0)
        fail("a START cut by the core reset was executed");
      command(1'b0, 1'b1, ok);
    end

    // a long core reset: CORE_RESET in STATUS and a command held off
    core_reset_request = 600;
    wait (core_resetting);
    #(STATUS_WINDOW + 20.0);
    reg_read(REG_STATUS, value);
    if (!value[ST_CORE_RESET])
      fail($sformatf("STATUS %h: CORE_RESET not set in a core reset (interface 5.2)", value));
    fork
      command(1'b0, 1'b1, ok);
      begin
        wait (!core_resetting);
        release_time = $realtime;
      end
    join
    if (ok && $realtime < release_time)
      fail("COMMAND write acknowledged while the core was in reset (interface 5.3)");
    forget_flag(ST_CMD_DROPPED);
    command(1'b0, 1'b1, ok);
    quiet_status(value);

    // the memory after all of it
    opd_request = 1'b0;
    lanes_percent = 100;
    whole_transform(0, 100, 1, 8);
    unload_beats(256);
    wait_ls_idle();
  endtask

  // --------------------------------------------------------------------------
  // Register-side reset run
  // --------------------------------------------------------------------------

  task automatic run_reg_reset();
    logic [31:0] value;
    bit          ok;
    int          polls;
    load_beats(256);
    wait_ls_idle();

    // in mid-traffic, across status transfers
    lanes_percent = 80;
    trip_min = 1;
    trip_max = 8;
    start_transform(0);
    for (int k = 0; k < 12; k++) begin
      fork
        reg_read(REG_STATUS, value);
        begin
          repeat (k) @(posedge reg_clk);
          reg_reset_pulse(3);
        end
      join
      reg_read(REG_STATUS, value, 1'b1);
      reg_read(REG_CONFIG, value, 1'b1);
      expect_word("CONFIG after the register reset", value, 32'd0);
      if (!armed)
        break;
    end
    lanes_percent = 100;
    finish_transform();

    // in each reg_clk cycle of a START
    for (int k = 0; k < 14; k++) begin
      int size_before;
      command(1'b0, 1'b1, ok);
      size_before = core_size;
      set_size(2);
      lanes_percent = 100;
      trip_min = 1;
      trip_max = 8;
      forget_flag(ST_STARTED);
      forget_flag(ST_BUSY);
      forget_flag(ST_DONE);
      fork
        command(1'b1, 1'b0, ok);
        begin
          repeat (k) @(posedge reg_clk);
          reg_reset_pulse(3);
        end
      join
      forget_flag(ST_STARTED);
      forget_flag(ST_BUSY);
      forget_flag(ST_DONE);
      reg_read(REG_STATUS, value, 1'b1);
      polls = 0;
      while (value[ST_STALE] && polls < 30) begin
        reg_read(REG_STATUS, value);
        polls++;
      end
      if (value[ST_STALE])
        fail($sformatf("STATUS %h: still STALE %0d reads after the register reset (interface 6.3)", value, polls));
      wait_edges(20);
      if (value[ST_STARTED] != (accepted > 0))
        fail($sformatf("STATUS %h: STARTED %b after a register reset in cycle %0d of START, but %0d sets accepted (interface 6.3)",
                       value, value[ST_STARTED], k, accepted));
      if (value[ST_STARTED] || accepted > 0) begin
        set_flag(ST_STARTED, 1'b1);
        finish_transform();
      end else begin
        armed = 1'b0;
        core_size = size_before;
        set_flag(ST_STARTED, 1'b0);
        set_flag(ST_BUSY, 1'b0);
        set_flag(ST_DONE, 1'b0);
      end
    end
    unload_beats(150);
    wait_ls_idle();
  endtask

  // --------------------------------------------------------------------------
  // Random resets
  // --------------------------------------------------------------------------

  task automatic random_traffic();
    lanes_percent = $urandom_range(20, 100);
    trip_min = $urandom_range(1, 8);
    trip_max = $urandom_range(trip_min, 8);
    ls_percent = $urandom_range(10, 100);
    rsp_ready_percent = $urandom_range(10, 100);
    repeat ($urandom_range(0, 6))
      ls_q.push_back('{write: 1'($urandom), addr: 8'($urandom), data: {16{$urandom}}});
  endtask

  task automatic run_resets_random();
    logic [31:0] value;
    bit          ok;
    int          kind;
    load_beats(256);
    wait_ls_idle();
    keeper = 1'b0;
    after_reset_access = 1'b1;
    for (int round = 0; round < 24; round++) begin
      random_traffic();
      keeper = $urandom_range(0, 1);
      if (!armed)
        start_transform($urandom_range(0, 2));
      wait_edges($urandom_range(0, 300));
      kind = $urandom_range(0, 3);
      case (kind)
        0: core_reset();
        1: reg_reset_pulse(3);
        2: fork
             core_reset();
             begin
               wait_edges($urandom_range(0, 20));
               reg_reset_pulse(3);
             end
           join
        default: begin
          // the core reset in some cycle of a command transfer
          int k = $urandom_range(0, 13);
          fork
            command(1'b0, 1'b1, ok);
            begin
              repeat (k) @(posedge reg_clk);
              #(reg_period_ns * 0.3);
              core_reset();
            end
          join
          forget_flag(ST_CMD_DROPPED);
          forget_flag(ST_WB_ERROR);
          forget_flag(ST_CMD_ERROR);
        end
      endcase
      if (kind != 1)
        forget_flag(ST_CMD_DROPPED);
      reg_read(REG_STATUS, value);
      wait_ls_idle();
      if (!armed) begin
        command(1'b0, 1'b1, ok);
        quiet_status(value);
      end
    end
    lanes_percent = 100;
    if (armed)
      finish_transform();
    keeper = 1'b0;
    whole_transform(0, 100, 1, 8);
    unload_beats(256);
    wait_ls_idle();
  endtask

  // --------------------------------------------------------------------------
  // Soak
  // --------------------------------------------------------------------------

  task automatic run_soak();
    logic [31:0] value;
    bit          ok;
    int          size;
    load_beats(256);
    wait_ls_idle();
    for (int round = 0; round < 6; round++) begin
      random_traffic();
      size = $urandom_range(0, 2);
      start_transform(size);
      fork
        begin
          while (armed) begin
            wait_edges($urandom_range(5, 60));
            if (ls_q.size() < 4)
              ls_q.push_back('{write: 1'($urandom), addr: 8'($urandom_range(0, size_points(size) / 8 - 1)),
                               data: {16{$urandom}}});
          end
        end
        begin
          while (armed) begin
            case ($urandom_range(0, 5))
              0:       reg_read(REG_CONFIG, value);
              1:       if (armed && accepted + 200 < walks[walk_size].size())
                         command(1'b1, 1'b0, ok);
              default: reg_read(REG_STATUS, value);
            endcase
            repeat ($urandom_range(0, 8)) @(negedge reg_clk);
          end
        end
      join
      finish_transform();
      wait_ls_idle();
      if ($urandom_range(0, 1))
        stray_beat();
      command(1'b0, 1'b1, ok);
    end
    rsp_ready_percent = 50;
    unload_beats(size_points(core_size) / 8);
    wait_ls_idle();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("watch=%d", watch));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reg_phase_ns = 0.13 + 0.01 * $urandom_range(0, 30);
    void'($value$plusargs("period_ns=%f", period_ns));
    core_reset_cycles = 32;
    if (core_reset_cycles * period_ns < 3.0 * reg_period_ns + 1.0)
      core_reset_cycles = $rtoi((3.0 * reg_period_ns + 1.0) / period_ns) + 1;
    initial_state();
    $display("opm_tb: test %s seed %0d clk %0.3f ns reg_clk %0.3f ns", test_name, seed, period_ns, reg_period_ns);
    reset_both();
    case (test_name)
      "map":           run_map();
      "workload":      run_workload();
      "size1536":      run_size(1);
      "size1200":      run_size(2);
      "registers":     run_registers();
      "loadunload":    run_loadunload();
      "wb_error":      run_wb_error();
      "core_reset":    run_core_reset();
      "reg_reset":     run_reg_reset();
      "resets_random": run_resets_random();
      "soak":          run_soak();
      "depth":         run_depth();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(50);
    if (await_opd.size() > 0 || await_beat.size() > 0)
      fail($sformatf("%0d sets still await operands and %0d their beat at the end", await_opd.size(),
                     await_beat.size()));
    if (max_read_latency >= 0)
      $display("FIGURE read_latency %0d", max_read_latency);
    $display("opm_tb: %0d sets checked, %0d unloads checked, %0d operand lanes checked in core resets, %0d errors",
             sets_seen, unloads_checked, reset_lanes_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // progress trace
  initial begin
    int every = 0;
    if ($value$plusargs("trace=%d", every) && every > 0)
      forever begin
        #(every * 1.0);
        $display("[%0t] edge %0d accepted %0d written %0d armed %b in flight %0d ls_q %0d unloads %0d ready opd %b ls %b wb %b",
                 $realtime, edge_number, accepted, written, armed, in_flight, ls_q.size(), unload_q.size(),
                 opd_req_ready, ls_req_ready, wb_ready);
      end
  end

  // watchdog
  initial begin
    real limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
