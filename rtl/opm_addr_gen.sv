// ============================================================================
// opm_addr_gen.sv
// Stage walk, bank map and next two sets
// ============================================================================

module opm_addr_gen
  import opm_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  input  logic                                  start,
  input  logic [1:0]                            size,
  input  logic                                  advance,

  output logic                                  next_valid,
  output logic                                  next_last,
  output logic [BANKS-1:0]                      next_bank_valid,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]       next_row,
  output logic [BANKS-1:0][LANE_WIDTH-1:0]      next_lane,
  output logic [LANES-1:0][BANK_WIDTH-1:0]      next_select,
  output logic [LANES-1:0]                      next_lanes,
  output logic [WALK_STAGE_WIDTH-1:0]           next_stage,
  output logic [RADIX_WIDTH-1:0]                next_radix,
  output logic [SLOTS-1:0][INDEX_WIDTH-1:0]     next_bfly,

  output logic                                  after_valid,
  output logic [BANKS-1:0]                      after_bank_valid,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]       after_row,
  output logic [BANKS-1:0]                      coming_bank_valid,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]       coming_row
);

  // ==========================================================================
  // Stage tables
  // ==========================================================================

  localparam logic [2:0] NONE = 3'd7;
  localparam logic [2:0] P0   = 3'd6;

  localparam logic [1:0] SLOT_DIGIT  = 2'd0;
  localparam logic [1:0] SLOT_BINARY = 2'd1;
  localparam logic [1:0] SLOT_TABLE  = 2'd2;

  typedef struct packed {
    logic [2:0]      radix;
    logic [2:0]      digit;
    logic [1:0]      slot_kind;
    logic [2:0]      slot_digit;
    logic [3:0]      slots;
    logic [3:0][2:0] group;
    logic [3:0][2:0] group_top;
    logic [6:0]      last_set;
    logic            last_stage;
  } stage_entry_t;

  // Largest value of a digit, or of the binary group digit p[0].
  function automatic logic [2:0] digit_top(input logic [1:0] size_sel, input logic [2:0] index);
    logic [2:0] top;
    top = 3'd3;
    if (index == P0)
      top = 3'd1;
    else if (size_sel == SIZE_2048 && index == 3'd5)
      top = 3'd1;
    else if (size_sel == SIZE_1536 && index == 3'd4)
      top = 3'd1;
    else if (size_sel == SIZE_1536 && index == 3'd5)
      top = 3'd2;
    else if (size_sel == SIZE_1200 && index == 3'd2)
      top = 3'd2;
    else if (size_sel == SIZE_1200 && index >= 3'd3)
      top = 3'd4;
    return top;
  endfunction

  function automatic stage_entry_t stage_entry(input logic [1:0] size_sel, input logic [2:0] stage_sel);
    stage_entry_t entry;
    entry = '0;
    case ({size_sel, stage_sel})
      {SIZE_2048, 3'd0}: entry = '{3'd2, 3'd5, SLOT_BINARY, NONE, 4'd8, {3'd4, 3'd3, 3'd2, P0}, 12'd0, 7'd127, 1'b0};
      {SIZE_2048, 3'd1}: entry = '{3'd4, 3'd4, SLOT_DIGIT, 3'd0, 4'd4, {3'd3, 3'd2, 3'd1, 3'd5}, 12'd0, 7'd127, 1'b0};
      {SIZE_2048, 3'd2}: entry = '{3'd4, 3'd3, SLOT_DIGIT, 3'd4, 4'd4, {3'd2, 3'd1, 3'd0, 3'd5}, 12'd0, 7'd127, 1'b0};
      {SIZE_2048, 3'd3}: entry = '{3'd4, 3'd2, SLOT_DIGIT, 3'd3, 4'd4, {3'd1, 3'd0, 3'd5, 3'd4}, 12'd0, 7'd127, 1'b0};
      {SIZE_2048, 3'd4}: entry = '{3'd4, 3'd1, SLOT_DIGIT, 3'd2, 4'd4, {3'd0, 3'd5, 3'd4, 3'd3}, 12'd0, 7'd127, 1'b0};
      {SIZE_2048, 3'd5}: entry = '{3'd4, 3'd0, SLOT_DIGIT, 3'd1, 4'd4, {3'd5, 3'd4, 3'd3, 3'd2}, 12'd0, 7'd127, 1'b1};
      {SIZE_1536, 3'd0}: entry = '{3'd3, 3'd5, SLOT_TABLE, NONE, 4'd5, {NONE, NONE, NONE, NONE}, 12'd0, 7'd102, 1'b0};
      {SIZE_1536, 3'd1}: entry = '{3'd2, 3'd4, SLOT_BINARY, NONE, 4'd8, {3'd3, 3'd2, P0, 3'd5}, 12'd0, 7'd95, 1'b0};
      {SIZE_1536, 3'd2}: entry = '{3'd4, 3'd3, SLOT_DIGIT, 3'd0, 4'd4, {3'd2, 3'd1, 3'd5, 3'd4}, 12'd0, 7'd95, 1'b0};
      {SIZE_1536, 3'd3}: entry = '{3'd4, 3'd2, SLOT_DIGIT, 3'd3, 4'd4, {3'd1, 3'd0, 3'd5, 3'd4}, 12'd0, 7'd95, 1'b0};
      {SIZE_1536, 3'd4}: entry = '{3'd4, 3'd1, SLOT_DIGIT, 3'd2, 4'd4, {3'd0, 3'd5, 3'd4, 3'd3}, 12'd0, 7'd95, 1'b0};
      {SIZE_1536, 3'd5}: entry = '{3'd4, 3'd0, SLOT_DIGIT, 3'd1, 4'd4, {3'd5, 3'd4, 3'd3, 3'd2}, 12'd0, 7'd95, 1'b1};
      {SIZE_1200, 3'd0}: entry = '{3'd5, 3'd4, SLOT_DIGIT, 3'd2, 4'd3, {NONE, 3'd0, 3'd1, 3'd3}, 12'd0, 7'd79, 1'b0};
      {SIZE_1200, 3'd1}: entry = '{3'd5, 3'd3, SLOT_DIGIT, 3'd2, 4'd3, {NONE, 3'd0, 3'd1, 3'd4}, 12'd0, 7'd79, 1'b0};
      {SIZE_1200, 3'd2}: entry = '{3'd3, 3'd2, SLOT_DIGIT, 3'd3, 4'd5, {NONE, 3'd4, 3'd0, 3'd1}, 12'd0, 7'd79, 1'b0};
      {SIZE_1200, 3'd3}: entry = '{3'd4, 3'd1, SLOT_DIGIT, 3'd0, 4'd4, {NONE, 3'd2, 3'd4, 3'd3}, 12'd0, 7'd74, 1'b0};
      {SIZE_1200, 3'd4}: entry = '{3'd4, 3'd0, SLOT_DIGIT, 3'd1, 4'd4, {NONE, 3'd2, 3'd3, 3'd4}, 12'd0, 7'd74, 1'b1};
      default:           entry = '0;
    endcase
    for (int i = 0; i < 4; i++) begin
      entry.group_top[i] = digit_top(size_sel, entry.group[i]);
    end
    return entry;
  endfunction

  // slot and element of a lane
  function automatic logic [2:0] lane_slot(input int lane, input logic [2:0] radix);
    case (radix)
      3'd2:    return 3'(lane / 2);
      3'd3:    return 3'(lane / 3);
      3'd4:    return 3'(lane / 4);
      default: return 3'(lane / 5);
    endcase
  endfunction

  function automatic logic [2:0] lane_element(input int lane, input logic [2:0] radix);
    case (radix)
      3'd2:    return 3'(lane % 2);
      3'd3:    return 3'(lane % 3);
      3'd4:    return 3'(lane % 4);
      default: return 3'(lane % 5);
    endcase
  endfunction

  // ==========================================================================
  // Walk state
  // ==========================================================================

  logic                  walk_active_q;
  logic [1:0]            size_q;
  logic [2:0]            stage_q;
  logic [6:0]            set_q;
  logic [5:0][2:0]       position_q;
  logic [15:0][4:0]      member_q;

  stage_entry_t          entry;
  logic                  walk_step;
  logic                  stage_end;
  logic [5:0][2:0]       position_next;
  logic                  carry;
  logic [2:0]            group_index;
  logic [2:0]            group_value;

  assign stage_end = (set_q == entry.last_set);

  // group counter, least significant digit first
  always_comb begin
    position_next = position_q;
    carry         = 1'b1;
    group_index   = NONE;
    group_value   = '0;
    for (int i = 0; i < 4; i++) begin
      group_index = entry.group[i];
      if (group_index != NONE) begin
        group_value = position_q[0];
        for (int j = 1; j < 6; j++) begin
          if (group_index == 3'(j))
            group_value = position_q[j];
        end
        if (carry) begin
          if (group_value == entry.group_top[i]) begin
            group_value = 3'd0;
          end else begin
            group_value = group_value + 3'd1;
            carry       = 1'b0;
          end
        end
        for (int j = 0; j < 6; j++) begin
          if (group_index == 3'(j) || (j == 0 && group_index == P0))
            position_next[j] = group_value;
        end
      end
    end
  end

  // radix-3 table of 1,536 points
  logic [3:0]            table_base;
  logic [4:0][3:0]       table_field;
  logic [4:0][4:0]       table_member;
  logic [4:0][8:0]       table_point;
  logic [15:0]           member_step;

  logic [6:0]            set_next;
  logic [3:0]            base_next;

  // base of the next set, registered with the set counter
  assign set_next  = set_q + 7'd1;
  assign base_next = (set_next < 7'd96) ? set_next[3:0] : (set_next == 7'd102) ? 4'd0 : 4'(set_next - 7'd95);

  always_comb begin
    member_step = '0;
    for (int s = 0; s < 5; s++) begin
      table_field[s]  = table_base + 4'(3 * s);
      table_member[s] = member_q[table_field[s]];
      table_point[s]  = {table_member[s], table_field[s] ^ power_field({2'b00, table_member[s], 4'b0000}, 1'b1)};
      if (s < 2 || set_q != 7'd102)
        member_step[table_field[s]] = 1'b1;
    end
  end

  // walk registers
  // The gate takes the step enable, which follows opd_req_valid late in the
  // cycle, so that it does not fan out to every walk flip-flop.
  logic walk_gated_clk;

  opm_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_step || start || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (walk_gated_clk)
  );

  always_ff @(posedge walk_gated_clk) begin
    if (!reset_n) begin
      walk_active_q <= 1'b0;
      size_q        <= SIZE_2048;
      entry         <= '0;
      stage_q       <= '0;
      set_q         <= '0;
      position_q    <= '0;
      member_q      <= '0;
      table_base    <= '0;
    end else if (start) begin
      walk_active_q <= 1'b1;
      size_q        <= size;
      entry         <= stage_entry(size, 3'd0);
      stage_q       <= '0;
      set_q         <= '0;
      position_q    <= '0;
      member_q      <= '0;
      table_base    <= '0;
    end else begin
      if (stage_end) begin
        walk_active_q <= !entry.last_stage;
        entry         <= stage_entry(size_q, stage_q + 3'd1);
        stage_q       <= stage_q + 3'd1;
        set_q         <= '0;
        position_q    <= '0;
        member_q      <= '0;
        table_base    <= '0;
      end else begin
        set_q         <= set_next;
        table_base    <= base_next;
        position_q    <= position_next;
        if (entry.slot_kind == SLOT_TABLE) begin
          for (int c = 0; c < 16; c++) begin
            if (member_step[c])
              member_q[c] <= member_q[c] + 5'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Digit step
  // ==========================================================================

  logic [LANES-1:0]                  digit_point_valid;
  logic [LANES-1:0][10:0]            digit_point;
  logic [LANES-1:0][7:0]             digit_odd;
  logic [SLOTS-1:0]                  digit_slot_valid;

  logic [2:0]                        slot;
  logic [2:0]                        element;
  logic [5:0][2:0]                   digit;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      slot    = lane_slot(l, entry.radix);
      element = lane_element(l, entry.radix);
      digit_point_valid[l] = (4'(slot) < entry.slots) && !(entry.slot_kind == SLOT_TABLE && set_q == 7'd102 && l >= 6);

      // digits of the lane's point
      digit = position_q;
      case (entry.slot_kind)
        SLOT_BINARY: begin
          digit[0] = {1'b0, slot[0], position_q[0][0]};
          digit[1] = {1'b0, slot[2:1]};
        end
        SLOT_DIGIT: begin
          for (int j = 0; j < 6; j++) begin
            if (entry.slot_digit == 3'(j))
              digit[j] = slot;
          end
        end
        default: begin
        end
      endcase
      for (int j = 0; j < 6; j++) begin
        if (entry.digit == 3'(j))
          digit[j] = element;
      end

      // power-of-two field and odd digits by size
      case (size_q)
        SIZE_1536: begin
          if (entry.slot_kind == SLOT_TABLE)
            digit_point[l] = {2'b00, table_point[(l / 3) % 5]};
          else
            digit_point[l] = {2'b00, digit[4][0], digit[3][1:0], digit[2][1:0], digit[1][1:0], digit[0][1:0]};
          digit_odd[l] = {6'd0, digit[5][1:0]};
        end
        SIZE_1200: begin
          digit_point[l] = {7'd0, digit[1][1:0], digit[0][1:0]};
          digit_odd[l]   = {digit[4], digit[3], digit[2][1:0]};
        end
        default: begin
          digit_point[l] = {digit[5][0], digit[4][1:0], digit[3][1:0], digit[2][1:0], digit[1][1:0], digit[0][1:0]};
          digit_odd[l]   = '0;
        end
      endcase
    end

    for (int s = 0; s < SLOTS; s++) begin
      digit_slot_valid[s] = (4'(s) < entry.slots) && !(entry.slot_kind == SLOT_TABLE && set_q == 7'd102 && s >= 2);
    end
  end

  // ==========================================================================
  // Map step
  // ==========================================================================

  logic                                  map_valid_q;
  logic                                  map_last_q;
  logic [1:0]                            map_size_q;
  logic [LANES-1:0]                      map_point_valid_q;
  logic [LANES-1:0][10:0]                map_point_q;
  logic [LANES-1:0][7:0]                 map_odd_q;
  logic [SLOTS-1:0]                      map_slot_valid_q;
  logic [WALK_STAGE_WIDTH-1:0]           map_stage_q;
  logic [RADIX_WIDTH-1:0]                map_radix_q;

  logic [LANES-1:0][BANK_WIDTH-1:0]      lane_bank;
  logic [LANES-1:0][ROW_WIDTH-1:0]       lane_row;
  logic [LANES-1:0][INDEX_WIDTH-1:0]     lane_index;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]     slot_index;
  logic [6:0]                            odd;

  always_comb begin
    odd = '0;
    for (int l = 0; l < LANES; l++) begin
      case (map_size_q)
        SIZE_1536: begin
          lane_bank[l]  = power_field(map_point_q[l], 1'b1) + 4'(map_odd_q[l][1:0]);
          lane_row[l]   = {map_odd_q[l][1:0], map_point_q[l][8:4]};
          lane_index[l] = {map_odd_q[l][1:0], map_point_q[l][8:0]};
        end
        SIZE_1200: begin
          odd           = 7'(map_odd_q[l][1:0]) + 7'(map_odd_q[l][4:2]) * 7'd3 + 7'(map_odd_q[l][7:5]) * 7'd15;
          lane_bank[l]  = map_point_q[l][3:0] ^ odd_field(map_odd_q[l][1:0], map_odd_q[l][4:2], map_odd_q[l][7:5]);
          lane_row[l]   = odd;
          lane_index[l] = {odd, map_point_q[l][3:0]};
        end
        default: begin
          lane_bank[l]  = power_field(map_point_q[l], 1'b0);
          lane_row[l]   = map_point_q[l][10:4];
          lane_index[l] = map_point_q[l];
        end
      endcase
    end

    // element 0 of each slot
    for (int s = 0; s < SLOTS; s++) begin
      slot_index[s] = '0;
      if (map_slot_valid_q[s])
        case (map_radix_q)
          3'd2:    slot_index[s] = lane_index[2 * s];
          3'd3:    slot_index[s] = lane_index[(3 * s) % LANES];
          3'd4:    slot_index[s] = lane_index[(4 * s) % LANES];
          default: slot_index[s] = lane_index[(5 * s) % LANES];
        endcase
    end
  end

  // ==========================================================================
  // Set registers
  // ==========================================================================

  logic                                  lane_valid_q;
  logic                                  lane_last_q;
  logic [LANES-1:0]                      lane_point_valid_q;
  logic [LANES-1:0][BANK_WIDTH-1:0]      lane_bank_q;
  logic [LANES-1:0][ROW_WIDTH-1:0]       lane_row_q;
  logic [WALK_STAGE_WIDTH-1:0]           lane_stage_q;
  logic [RADIX_WIDTH-1:0]                lane_radix_q;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]     lane_bfly_q;

  logic                                  after_last_q;
  logic [BANKS-1:0][LANE_WIDTH-1:0]      after_lane_q;
  logic [LANES-1:0][BANK_WIDTH-1:0]      after_select_q;
  logic [LANES-1:0]                      after_lanes_q;
  logic [WALK_STAGE_WIDTH-1:0]           after_stage_q;
  logic [RADIX_WIDTH-1:0]                after_radix_q;
  logic [SLOTS-1:0][INDEX_WIDTH-1:0]     after_bfly_q;

  logic                                  next_load;
  logic                                  after_load;
  logic                                  lane_load;
  logic                                  map_load;
  logic                                  next_gated_clk;
  logic                                  after_gated_clk;
  logic                                  lane_gated_clk;
  logic                                  map_gated_clk;

  assign next_load  = advance || !next_valid;
  assign after_load = next_load || !after_valid;
  assign lane_load  = after_load || !lane_valid_q;
  assign map_load   = lane_load || !map_valid_q;
  assign walk_step  = map_load && walk_active_q && !start;

  // set valids
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      map_valid_q  <= 1'b0;
      lane_valid_q <= 1'b0;
      after_valid  <= 1'b0;
      next_valid   <= 1'b0;
    end else begin
      if (map_load)
        map_valid_q <= walk_active_q;
      if (lane_load)
        lane_valid_q <= map_valid_q;
      if (after_load)
        after_valid <= lane_valid_q;
      if (next_load)
        next_valid <= after_valid;
    end
  end

  // digit register
  opm_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (walk_step || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (map_gated_clk)
  );

  always_ff @(posedge map_gated_clk) begin
    map_last_q        <= stage_end && entry.last_stage;
    map_size_q        <= size_q;
    map_point_valid_q <= digit_point_valid;
    map_point_q       <= digit_point;
    map_odd_q         <= digit_odd;
    map_slot_valid_q  <= digit_slot_valid;
    map_stage_q       <= stage_q;
    map_radix_q       <= entry.radix;
  end

  // lane register
  opm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      ((lane_load && map_valid_q) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (lane_gated_clk)
  );

  always_ff @(posedge lane_gated_clk) begin
    lane_last_q        <= map_last_q;
    lane_point_valid_q <= map_point_valid_q;
    lane_bank_q        <= lane_bank;
    lane_row_q         <= lane_row;
    lane_stage_q       <= map_stage_q;
    lane_radix_q       <= map_radix_q;
    lane_bfly_q        <= slot_index;
  end

  // transpose to bank order
  logic [BANKS-1:0]                      bank_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]       bank_row;
  logic [BANKS-1:0][LANE_WIDTH-1:0]      bank_lane;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = 1'b0;
      bank_row[b]   = '0;
      bank_lane[b]  = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_point_valid_q[l] && lane_bank_q[l] == BANK_WIDTH'(b)) begin
          bank_valid[b] = 1'b1;
          bank_row[b]   = bank_row[b] | lane_row_q[l];
          bank_lane[b]  = bank_lane[b] | LANE_WIDTH'(l);
        end
      end
    end
  end

  assign coming_bank_valid = bank_valid;
  assign coming_row        = bank_row;

  // set after next
  opm_clock_gate u_after_gate (
    .clk         (clk),
    .enable      (after_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (after_gated_clk)
  );

  always_ff @(posedge after_gated_clk) begin
    after_last_q     <= lane_last_q;
    after_bank_valid <= bank_valid;
    after_row        <= bank_row;
    after_lane_q     <= bank_lane;
    after_select_q   <= lane_bank_q;
    after_lanes_q    <= lane_point_valid_q;
    after_stage_q    <= lane_stage_q;
    after_radix_q    <= lane_radix_q;
    after_bfly_q     <= lane_bfly_q;
  end

  // next set
  opm_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (next_gated_clk)
  );

  always_ff @(posedge next_gated_clk) begin
    next_last       <= after_last_q;
    next_bank_valid <= after_bank_valid;
    next_row        <= after_row;
    next_lane       <= after_lane_q;
    next_select     <= after_select_q;
    next_lanes      <= after_lanes_q;
    next_stage      <= after_stage_q;
    next_radix      <= after_radix_q;
    next_bfly       <= after_bfly_q;
  end

endmodule
