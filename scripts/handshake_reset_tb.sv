// ============================================================================
// handshake_reset_tb.sv
// Command and status crossings under each reset
// ============================================================================

`timescale 1ns/1ps

module handshake_reset_tb;

  import opm_pkg::*;

`ifdef HAZARD_FLAG
  localparam int COMMAND_BITS = 3;
`else
  localparam int COMMAND_BITS = 2;
`endif
  localparam int WORD_BITS     = STAGE_WIDTH + 7;
  localparam int COMMAND_WIDTH = COMMAND_BITS + 2;

  localparam logic [5:0] ADDRESS_CONFIG  = 6'h01;
  localparam logic [5:0] ADDRESS_COMMAND = 6'h02;

  // reset lengths, sweeps and limits
  localparam int      CORE_RESET_CYCLES = 32;
  localparam int      ACTING_EDGE       = 4;
  localparam int      RESET_KINDS       = 5;
  localparam int      BOTH_RESETS       = 4;
  localparam int      STATUS            = 0;
  localparam int      COMMAND           = 1;
  localparam int      RUN               = 2;
  localparam realtime CLK_HALF_NS       = 0.5;
  localparam realtime REG_HALF_NS       = 5.002;
  localparam realtime FIRST_OFFSET_NS   = 0.1;
  localparam realtime STEP_NS           = 0.25;
  localparam realtime BOTH_STEP_NS      = 1.25;
  localparam realtime RELEASE_NS        = 0.15;
  localparam realtime STATUS_SWEEP_NS   = 70.0;
  localparam realtime COMMAND_SWEEP_NS  = 70.0;
  localparam realtime WATCHDOG_NS       = 3.0e6;
  localparam int      LOAD_LIMIT        = 200;
  localparam int      ACK_LIMIT         = 40;
  localparam int      RESUME_LIMIT      = 40;
  localparam int      RESUME_CAPTURES   = 3;
  localparam int      SETTLE_CYCLES     = 5;
  localparam int      MAX_WRITES        = 16384;
  localparam int      MESSAGE_LIMIT     = 20;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // The register clock runs 0.04% slow, so its phase against clk slides over
  // the run. Its edges fall on odd picoseconds and clk edges on multiples of
  // 500 ps, and every reset change is placed off both, so no clock samples a
  // reset in the time step that changes it.
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #0.301;
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Crossing under test, wired as in opm
  // ==========================================================================
  logic                    reset_n;

  logic                    reg_req   = 1'b0;
  logic                    reg_write = 1'b0;
  logic [5:0]              reg_addr  = '0;
  logic [COMMAND_BITS-1:0] reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;

  logic                    command_request;
  logic                    held_start;
  logic                    held_clear;
  logic                    held_clear_hazard;
  logic [1:0]              held_size;
  logic                    command_ack;
  logic                    command_start;
  logic                    command_clear;
  logic                    command_clear_hazard;
  logic [1:0]              command_size;
  logic                    status_request;
  logic [WORD_BITS-1:0]    status_word;
  logic                    status_ack;

  logic                    busy        = 1'b1;
  logic                    done        = 1'b0;
  logic                    wb_error    = 1'b0;
  logic                    cmd_error   = 1'b0;
  logic                    started     = 1'b1;
  logic [STAGE_WIDTH-1:0]  stage       = STAGE_WIDTH'(5);
  logic                    hazard_flag = 1'b0;

  opm_reset_sync u_reset_sync (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .reset_early_n (),
    .reset_n       (reset_n)
  );

  opm_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_reset_in_n    (reg_rst_n),
    .core_reset_in_n   (rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .command_request   (command_request),
    .held_start        (held_start),
    .held_clear        (held_clear),
`ifdef HAZARD_FLAG
    .held_clear_hazard (held_clear_hazard),
`endif
    .held_size         (held_size),
    .command_ack       (command_ack),
    .status_request    (status_request),
    .status_word       (status_word),
    .status_ack        (status_ack)
  );

  opm_cmd_sync u_cmd_sync (
    .clk                  (clk),
    .reset_n              (reset_n),
    .reg_reset_in_n       (reg_rst_n),
    .command_request      (command_request),
    .held_start           (held_start),
    .held_clear           (held_clear),
`ifdef HAZARD_FLAG
    .held_clear_hazard    (held_clear_hazard),
`endif
    .held_size            (held_size),
    .command_ack          (command_ack),
    .command_start        (command_start),
    .command_clear        (command_clear),
`ifdef HAZARD_FLAG
    .command_clear_hazard (command_clear_hazard),
`endif
    .command_size         (command_size),
    .busy                 (busy),
    .done                 (done),
    .wb_error             (wb_error),
    .cmd_error            (cmd_error),
    .started              (started),
    .stage                (stage),
`ifdef HAZARD_FLAG
    .hazard_flag          (hazard_flag),
`endif
    .status_request       (status_request),
    .status_word          (status_word),
    .status_ack           (status_ack)
  );

  // ==========================================================================
  // Trials and failures
  // ==========================================================================
  string   sweep_name      = "power-up";
  int      reset_kind      = -1;
  int      trial_number    = 0;
  realtime trial_offset_ns = 0.0;
  realtime trial_assert_ns = -1.0;
  bit      trial_failed [3];
  bit      checking        = 1'b0;

  int      trials   = 0;
  int      failures = 0;
  int      sweep_trials [2][RESET_KINDS];
  int      sweep_failed [2][RESET_KINDS][3];

  function automatic string reset_name(int kind);
    case (kind)
      0:           return "rst_n alone, 32 clk and 3 reg_clk cycles";
      1:           return "rst_n alone, 32 clk and 4 reg_clk cycles";
      2:           return "reg_rst_n alone, 3 reg_clk cycles";
      3:           return "reg_rst_n alone, 6 reg_clk cycles";
      BOTH_RESETS: return "both resets, each at its minimum";
      default:     return "no reset";
    endcase
  endfunction

  function automatic string trial_context();
    if (reset_kind < 0)
      return "before the first trial";
    if (trial_assert_ns < 0.0)
      return $sformatf("trial %0d (%s sweep, %s, offset %0.2f ns, reset not yet asserted)", trial_number, sweep_name,
                       reset_name(reset_kind), trial_offset_ns);
    return $sformatf("trial %0d (%s sweep, %s, asserted at %0.3f ns, %0.2f ns after the %s)", trial_number, sweep_name,
                     reset_name(reset_kind), trial_assert_ns, trial_offset_ns,
                     sweep_name == "status" ? "status load" : "raise of reg_req");
  endfunction

  // A failure is charged to the status or command crossing, or to the run.
  function automatic void fail(int crossing, string text);
    failures++;
    trial_failed[crossing] = 1'b1;
    if (failures <= MESSAGE_LIMIT)
      $display("handshake_reset_tb: FAIL, %s: %s", trial_context(), text);
    else if (failures == MESSAGE_LIMIT + 1)
      $display("handshake_reset_tb: further failures are counted, not printed");
  endfunction

  // xorshift, so the run is the same on every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Status inputs
  // ==========================================================================
  // BUSY stays 1 and STAGE is never 0, so no word that the core samples is 0.
  // The inputs also change during a trial, so successive loads differ.
  function automatic void new_status();
    int unsigned value = next_random();
    busy        = 1'b1;
    done        = value[0];
    wb_error    = value[1];
    cmd_error   = value[2];
    started     = value[3];
    stage       = STAGE_WIDTH'(1 + (value >> 4) % 15);
    hazard_flag = value[8];
  endfunction

  always @(negedge clk) begin
    if (checking && next_random() % 16 == 0)
      new_status();
  end

  function automatic logic [WORD_BITS-1:0] core_word();
`ifdef HAZARD_FLAG
    logic flag = hazard_flag;
`else
    logic flag = 1'b0;
`endif
    return {u_cmd_sync.sequence_q, stage, flag, started, cmd_error, wb_error, done, busy};
  endfunction

  // ==========================================================================
  // Status loads and captures
  // ==========================================================================
  // A load is a clk edge at which status_request rises, and it samples the
  // inputs and the sequence bit as they stood before that edge. A capture is a
  // reg_clk edge at which status_ack rises, and it must take the word of the
  // latest load before it.
  logic [WORD_BITS-1:0] edge_word;
  logic                 edge_request;
  logic [WORD_BITS-1:0] latest_load;
  bit                   loaded      = 1'b0;
  int                   loads       = 0;
  logic [WORD_BITS-1:0] recent_loads [$];

  logic [WORD_BITS-1:0] capture_word;
  logic [WORD_BITS-1:0] capture_expected;
  logic                 capture_ack;
  bit                   capture_loaded;
  int                   captures = 0;

  always @(negedge clk) begin
    if (edge_request === 1'b0 && status_request === 1'b1) begin
      latest_load = edge_word;
      loaded      = 1'b1;
      loads++;
      recent_loads.push_back(edge_word);
      if (recent_loads.size() > 8)
        void'(recent_loads.pop_front());
    end
  end

  always @(posedge reg_clk) begin
    capture_word     = status_word;
    capture_expected = latest_load;
    capture_loaded   = loaded;
    capture_ack      = status_ack;
  end

  always @(negedge reg_clk) begin
    if (checking && capture_ack === 1'b0 && status_ack === 1'b1)
      check_capture();
  end

  function automatic string recent_words();
    string text = "";
    foreach (recent_loads[i])
      text = {text, $sformatf(" %h", recent_loads[i])};
    return text;
  endfunction

  function automatic void check_capture();
    logic [WORD_BITS-2:0] stored = {u_reg_port.word_stage_q, u_reg_port.word_hazard_flag_q, u_reg_port.word_started_q,
                                    u_reg_port.word_cmd_error_q, u_reg_port.word_wb_error_q, u_reg_port.word_done_q,
                                    u_reg_port.word_busy_q};
    captures++;
    if (!capture_loaded)
      fail(STATUS, $sformatf("the register side captured %h at %0.3f ns before the core loaded any word", capture_word,
                             $realtime - REG_HALF_NS));
    else if (capture_word !== capture_expected)
      fail(STATUS, $sformatf({"the register side captured %h at %0.3f ns, but the core sampled %h at its latest load ",
                              "(latest words sampled, oldest first:%s)"}, capture_word, $realtime - REG_HALF_NS,
                             capture_expected, recent_words()));
    if (stored !== capture_word[WORD_BITS-2:0])
      fail(STATUS, $sformatf("the register side stored %h for the captured word %h", stored,
                             capture_word[WORD_BITS-2:0]));
  endfunction

  // ==========================================================================
  // Command writes, requests and executions
  // ==========================================================================
  // Each write of the testbench has a record. The register side may raise
  // command_request once for the latest write if it is a COMMAND write not yet
  // acknowledged, holding its bits and the SIZE that CONFIG had when it was
  // made. The core may execute the raised command once, before its reg_ack and
  // before any reset has reached the core (the fourth clk edge that samples a
  // reset pin low) while it was waiting.
  logic [1:0]               config_size = '0;
  int                       writes      = 0;
  int                       last_write  = -1;
  int                       raised_write = -1;
  int                       executions  = 0;
  int                       clean_writes = 0;
  int                       reset_assertions = 0;
  realtime                  last_release_ns  = 0.0;
  bit                       held_check  = 1'b0;
  event                     write_started;

  bit                       write_command      [MAX_WRITES];
  logic [COMMAND_WIDTH-1:0] write_expected     [MAX_WRITES];
  bit                       write_raised       [MAX_WRITES];
  bit                       write_acknowledged [MAX_WRITES];
  bit                       write_cut          [MAX_WRITES];
  int                       write_executions   [MAX_WRITES];

  int                       core_low_edges     = 0;
  int                       register_low_edges = 0;

  function automatic string describe(logic [COMMAND_WIDTH-1:0] command);
    return $sformatf("COMMAND %b with SIZE %0d", command[COMMAND_WIDTH-1:2], command[1:0]);
  endfunction

  function automatic logic [COMMAND_WIDTH-1:0] held_command();
`ifdef HAZARD_FLAG
    return {held_clear_hazard, held_clear, held_start, held_size};
`else
    return {held_clear, held_start, held_size};
`endif
  endfunction

  function automatic logic [COMMAND_WIDTH-1:0] executed_command();
`ifdef HAZARD_FLAG
    return {command_clear_hazard, command_clear, command_start, command_size};
`else
    return {command_clear, command_start, command_size};
`endif
  endfunction

  // clk edges: status sample and reset reach
  always @(posedge clk) begin
    edge_word          = core_word();
    edge_request       = status_request;
    core_low_edges     = rst_n ? 0 : core_low_edges + 1;
    register_low_edges = reg_rst_n ? 0 : register_low_edges + 1;
    if (core_low_edges >= ACTING_EDGE || register_low_edges >= ACTING_EDGE) begin
      if (last_write >= 0 && !write_acknowledged[last_write])
        write_cut[last_write] = 1'b1;
      if (raised_write >= 0 && !write_acknowledged[raised_write])
        write_cut[raised_write] = 1'b1;
    end
  end

  always @(posedge command_request) begin
    if (checking)
      note_raise();
  end

  function automatic void note_raise();
    if (last_write < 0 || !write_command[last_write] || write_raised[last_write] || write_acknowledged[last_write]) begin
      fail(COMMAND, $sformatf("command_request rose at %0.3f ns with no COMMAND write waiting for it", $realtime));
      return;
    end
    raised_write = last_write;
    write_raised[last_write] = 1'b1;
    held_check = 1'b1;
  endfunction

  always @(negedge reg_clk) begin
    if (held_check && held_command() !== write_expected[raised_write])
      fail(COMMAND, $sformatf("the register side holds %s for write %0d of %s", describe(held_command()), raised_write,
                              describe(write_expected[raised_write])));
    held_check = 1'b0;
  end

  // An execution at edge e shows as command_valid_q after e.
  always @(negedge clk) begin
    if (checking && u_cmd_sync.command_valid_q === 1'b1)
      note_execution();
  end

  function automatic void note_execution();
    logic [COMMAND_WIDTH-1:0] executed = executed_command();
    executions++;
    if (raised_write < 0) begin
      fail(COMMAND, $sformatf("the core executed %s at %0.3f ns with no command request raised", describe(executed),
                              $realtime - CLK_HALF_NS));
      return;
    end
    if (write_cut[raised_write])
      fail(COMMAND, $sformatf("the core executed write %0d at %0.3f ns after a reset had reached the core", raised_write,
                              $realtime - CLK_HALF_NS));
    if (write_executions[raised_write] > 0)
      fail(COMMAND, $sformatf("the core executed write %0d again at %0.3f ns", raised_write, $realtime - CLK_HALF_NS));
    if (write_acknowledged[raised_write])
      fail(COMMAND, $sformatf("the core executed write %0d at %0.3f ns after its reg_ack", raised_write, $realtime - CLK_HALF_NS));
    if (executed !== write_expected[raised_write])
      fail(COMMAND, $sformatf("the core executed %s at %0.3f ns for write %0d of %s", describe(executed), $realtime - CLK_HALF_NS,
                              raised_write, describe(write_expected[raised_write])));
    write_executions[raised_write]++;
  endfunction

  // --------------------------------------------------------------------------
  // Register requester
  // --------------------------------------------------------------------------
  // The requester is reset with the register port, so it drops a request at
  // the first edge that finds reg_rst_n low. A write made at least
  // SETTLE_CYCLES after the last reset and acknowledged with no reset between
  // must have been executed exactly once.
  task automatic register_write(input logic [5:0] address, input logic [COMMAND_BITS-1:0] data);
    int  index;
    bit  acknowledged = 1'b0;
    bit  clean;
    int  assertions;

    @(negedge reg_clk);
    if (writes == MAX_WRITES) begin
      fail(RUN, "the write records are full");
      return;
    end
    index = writes++;
    write_command[index]  = address == ADDRESS_COMMAND;
    write_expected[index] = {data, config_size};
    last_write = index;
    clean      = rst_n && reg_rst_n && ($realtime - last_release_ns >= SETTLE_CYCLES * 2 * REG_HALF_NS);
    assertions = reset_assertions;
    reg_req    = 1'b1;
    reg_write  = 1'b1;
    reg_addr   = address;
    reg_wdata  = data;
    -> write_started;

    for (int cycle = 0; cycle < ACK_LIMIT; cycle++) begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        break;
      end
    end
    if (acknowledged)
      write_acknowledged[index] = 1'b1;
    else if (reg_rst_n)
      fail(COMMAND, $sformatf("write %0d to address %0d had no reg_ack within %0d reg_clk cycles", index, address,
                              ACK_LIMIT));

    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    if (acknowledged && address == ADDRESS_CONFIG)
      config_size = data[1:0];
    if (acknowledged && write_command[index] && clean && assertions == reset_assertions) begin
      clean_writes++;
      if (write_executions[index] != 1)
        fail(COMMAND, $sformatf("write %0d of %s was acknowledged with %0d executions, away from any reset", index,
                                describe(write_expected[index]), write_executions[index]));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset(int register_cycles);
    rst_n = 1'b0;
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (register_cycles) @(posedge reg_clk);
    join
    #(RELEASE_NS);
    rst_n = 1'b1;
  endtask

  // CONFIG returns to 0 with the register port, so later writes expect SIZE 0.
  task automatic register_reset(int cycles);
    reg_rst_n   = 1'b0;
    config_size = '0;
    repeat (cycles) @(posedge reg_clk);
    #(RELEASE_NS);
    reg_rst_n = 1'b1;
  endtask

  task automatic apply_reset(int kind);
    trial_assert_ns = $realtime;
    reset_assertions++;
    case (kind)
      0:       core_reset(3);
      1:       core_reset(4);
      2:       register_reset(3);
      3:       register_reset(6);
      default: fork
                 core_reset(3);
                 register_reset(3);
               join
    endcase
    last_release_ns = $realtime;
  endtask

  // ==========================================================================
  // Trial steps
  // ==========================================================================
  task automatic begin_trial(int sweep, int kind, realtime offset);
    sweep_name      = sweep == 0 ? "status" : "command";
    reset_kind      = kind;
    trial_number    = trials + 1;
    trial_offset_ns = offset;
    trial_assert_ns = -1.0;
    foreach (trial_failed[crossing])
      trial_failed[crossing] = 1'b0;
    new_status();
  endtask

  task automatic end_trial(int sweep, int kind);
    trials++;
    sweep_trials[sweep][kind]++;
    for (int crossing = STATUS; crossing <= RUN; crossing++)
      sweep_failed[sweep][kind][crossing] += trial_failed[crossing];
  endtask

  task automatic wait_load();
    bit seen = 1'b0;
    fork
      begin
        @(posedge status_request);
        seen = 1'b1;
      end
      repeat (LOAD_LIMIT) @(posedge clk);
    join_any
    disable fork;
    if (!seen)
      fail(STATUS, $sformatf("no status load within %0d clk cycles", LOAD_LIMIT));
  endtask

  // The status handshake must be running again after the reset.
  task automatic wait_captures();
    int target = captures + RESUME_CAPTURES;
    for (int cycle = 0; cycle < RESUME_LIMIT && captures < target; cycle++)
      @(posedge reg_clk);
    if (captures < target)
      fail(STATUS, $sformatf("%0d status words captured in the %0d reg_clk cycles after the reset, %0d expected",
                             RESUME_CAPTURES - (target - captures), RESUME_LIMIT, RESUME_CAPTURES));
  endtask

  function automatic logic [COMMAND_BITS-1:0] command_data();
    return COMMAND_BITS'(next_random() >> 7);
  endfunction

  // A reset at a swept time after a status load, then a write in the first
  // cycle after the reset
  task automatic status_trial(int kind, realtime offset);
    begin_trial(0, kind, offset);
    wait_load();
    #(offset);
    apply_reset(kind);
    register_write(ADDRESS_COMMAND, command_data());
    wait_captures();
    end_trial(0, kind);
  endtask

  // A reset at a swept time after reg_req of a COMMAND write rises, then a
  // write in the first cycle after the reset and one after the logic settled
  task automatic command_trial(int kind, realtime offset);
    begin_trial(1, kind, offset);
    register_write(ADDRESS_CONFIG, COMMAND_BITS'(next_random() % 4));
    fork
      register_write(ADDRESS_COMMAND, command_data());
      begin
        @(write_started);
        #(offset);
        apply_reset(kind);
      end
    join
    register_write(ADDRESS_COMMAND, command_data());
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    register_write(ADDRESS_CONFIG, COMMAND_BITS'(next_random() % 4));
    register_write(ADDRESS_COMMAND, command_data());
    wait_captures();
    end_trial(1, kind);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  realtime round_ns       = 0.0;
  realtime longest_round  = 0.0;
  realtime shortest_round = 1.0e9;

  task automatic power_up();
    fork
      begin
        repeat (3) @(posedge reg_clk);
        #(RELEASE_NS);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        repeat (3) @(posedge reg_clk);
        #(RELEASE_NS);
        rst_n = 1'b1;
      end
    join
    last_release_ns = $realtime;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    checking = 1'b1;
  endtask

  // Rounds are timed from load to load, and a command write from reg_req to the
  // ack, so the sweeps can be seen to cover them.
  task automatic measure();
    realtime start;
    wait_load();
    for (int round = 0; round < 8; round++) begin
      start = $realtime;
      wait_load();
      round_ns = $realtime - start;
      if (round_ns > longest_round)
        longest_round = round_ns;
      if (round_ns < shortest_round)
        shortest_round = round_ns;
    end
    $display("handshake_reset_tb: status rounds of %0.1f to %0.1f ns, swept over %0.1f ns", shortest_round,
             longest_round, STATUS_SWEEP_NS);
    if (longest_round > STATUS_SWEEP_NS)
      fail(RUN, $sformatf("a status round of %0.1f ns is longer than the sweep", longest_round));

    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    fork
      register_write(ADDRESS_COMMAND, '0);
      begin
        @(write_started);
        start = $realtime;
        do
          @(posedge reg_clk);
        while (reg_ack !== 1'b1);
        round_ns = $realtime - start;
      end
    join
    $display("handshake_reset_tb: command write of %0.1f ns from reg_req to reg_ack, swept over %0.1f ns", round_ns,
             COMMAND_SWEEP_NS);
    if (round_ns > COMMAND_SWEEP_NS)
      fail(RUN, $sformatf("a command write of %0.1f ns is longer than the sweep", round_ns));
  endtask

  task automatic summary();
    for (int sweep = 0; sweep < 2; sweep++)
      for (int kind = 0; kind < RESET_KINDS; kind++)
        $display("handshake_reset_tb: %s sweep, %s: %0d trials, %0d with a wrong capture, %0d with a wrong command",
                 sweep == 0 ? "status" : "command", reset_name(kind), sweep_trials[sweep][kind],
                 sweep_failed[sweep][kind][STATUS], sweep_failed[sweep][kind][COMMAND]);
    $display("handshake_reset_tb: %0d trials, %0d status captures and %0d command executions checked, %0d clean writes, %0d failures",
             trials, captures, executions, clean_writes, failures);
  endtask

  initial begin
    realtime step;

    power_up();
    measure();

    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      step = kind == BOTH_RESETS ? BOTH_STEP_NS : STEP_NS;
      for (int k = 0; k * step < STATUS_SWEEP_NS; k++)
        status_trial(kind, FIRST_OFFSET_NS + k * step);
    end

    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      step = kind == BOTH_RESETS ? BOTH_STEP_NS : STEP_NS;
      for (int k = 0; k * step < COMMAND_SWEEP_NS; k++)
        command_trial(kind, FIRST_OFFSET_NS + k * step);
    end

    if (trials == 0 || captures == 0 || executions == 0)
      fail(RUN, "no trial, capture or execution was checked");
    summary();
    if (failures != 0)
      $error("handshake_reset_tb: %0d failures", failures);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail(RUN, $sformatf("the run did not end within %0.0f ns", WATCHDOG_NS));
    summary();
    $fatal(1, "handshake_reset_tb: time-out");
  end

endmodule
