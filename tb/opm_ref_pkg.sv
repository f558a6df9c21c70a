// ============================================================================
// opm_ref_pkg.sv
// Reference model of the bank map and stage walk
// ============================================================================

package opm_ref_pkg;

  // --------------------------------------------------------------------------
  // Sizes and fields
  // --------------------------------------------------------------------------

  localparam int LANES     = 16;
  localparam int BANKS     = 16;
  localparam int ROWS      = 128;
  localparam int LOCATIONS = BANKS * ROWS;
  localparam int DEPTH     = 18;
  localparam int LATENCY   = 5;

  // field codes of the stage tables: digits d0 to d5, then p[0] and p[3:1]
  localparam int FIELD_P0  = 6;
  localparam int FIELD_P31 = 7;
  localparam int FIELD_TABLE = 8;

  typedef struct {
    int          point [LANES];
    bit [15:0]   lanes;
    int          stage;
    int          radix;
    bit [87:0]   bfly;
  } opd_set_t;

  function automatic int size_points(int size);
    case (size)
      0:       return 2048;
      1:       return 1536;
      2:       return 1200;
      default: return 0;
    endcase
  endfunction

  function automatic int stage_count(int size);
    return (size == 2) ? 5 : 6;
  endfunction

  function automatic int digit_radix(int size, int digit);
    int radices [3][6] = '{'{4, 4, 4, 4, 4, 2}, '{4, 4, 4, 4, 2, 3}, '{4, 4, 3, 5, 5, 1}};
    return radices[size][digit];
  endfunction

  function automatic int field_radix(int size, int field);
    if (field == FIELD_P0)
      return 2;
    if (field == FIELD_P31)
      return 8;
    return digit_radix(size, field);
  endfunction

  // --------------------------------------------------------------------------
  // GF(4) and the bank map
  // --------------------------------------------------------------------------

  function automatic int gf_mul(int a, int b);
    int log_of [4] = '{0, 0, 1, 2};
    if (a == 0 || b == 0)
      return 0;
    case ((log_of[a] + log_of[b]) % 3)
      0:       return 1;
      1:       return 2;
      default: return 3;
    endcase
  endfunction

  // power-of-two field P(p) as Y << 2 | X
  function automatic int p_field(int size, int p);
    int coeff_a [5] = '{1, 0, 1, 1, 1};
    int coeff_b [5] = '{0, 1, 1, 2, 3};
    int quads;
    int x;
    int y;
    int digit;
    quads = (size == 0) ? 5 : (size == 1) ? 4 : 2;
    x = 0;
    y = 0;
    for (int i = 0; i < quads; i++) begin
      digit = (p >> (2 * i)) & 3;
      x ^= gf_mul(coeff_a[i], digit);
      y ^= gf_mul(coeff_b[i], digit);
    end
    if (size == 0 && ((p >> 10) & 1))
      x ^= 1;
    if (size == 1 && ((p >> 8) & 1))
      x ^= 1;
    return (y << 2) | x;
  endfunction

  function automatic void split(int size, int n, output int p, output int m);
    case (size)
      0: begin
        p = n;
        m = 0;
      end
      1: begin
        p = n % 512;
        m = n / 512;
      end
      default: begin
        p = n % 16;
        m = n / 16;
      end
    endcase
  endfunction

  function automatic int bank_of(int size, int n);
    int p;
    int m;
    int d2;
    int d3;
    int d4;
    split(size, n, p, m);
    case (size)
      0:       return p_field(0, p);
      1:       return (p_field(1, p) + m) % 16;
      default: begin
        d2 = m % 3;
        d3 = (m / 3) % 5;
        d4 = m / 15;
        return p_field(2, p) ^ ((5 * d2 + 3 * d3 + 3 * d4) % 15);
      end
    endcase
  endfunction

  function automatic int row_of(int size, int n);
    int p;
    int m;
    split(size, n, p, m);
    case (size)
      0:       return p >> 4;
      1:       return (p >> 4) + 32 * m;
      default: return m;
    endcase
  endfunction

  function automatic int location_of(int size, int n);
    return bank_of(size, n) * ROWS + row_of(size, n);
  endfunction

  // --------------------------------------------------------------------------
  // Digits to natural index
  // --------------------------------------------------------------------------

  function automatic int compose(int size, int fields [9], bit split_low);
    int d [6];
    for (int i = 0; i < 6; i++)
      d[i] = fields[i];
    if (split_low) begin
      d[0] = fields[FIELD_P0] | ((fields[FIELD_P31] & 1) << 1);
      d[1] = fields[FIELD_P31] >> 1;
    end
    case (size)
      0:       return d[0] | (d[1] << 2) | (d[2] << 4) | (d[3] << 6) | (d[4] << 8) | (d[5] << 10);
      1:       return (d[0] | (d[1] << 2) | (d[2] << 4) | (d[3] << 6) | (d[4] << 8)) + 512 * d[5];
      default: return (d[0] | (d[1] << 2)) + 16 * (d[2] + 3 * d[3] + 15 * d[4]);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stage tables
  // --------------------------------------------------------------------------

  // digit, slot field and group fields (most significant first) of a stage
  function automatic void stage_table(int size, int stage, output int digit, output int slot,
                                      output int groups [$]);
    groups = {};
    case (size)
      0: case (stage)
        0: begin digit = 5; slot = FIELD_P31; groups = '{4, 3, 2, FIELD_P0}; end
        1: begin digit = 4; slot = 0;         groups = '{3, 2, 1, 5}; end
        2: begin digit = 3; slot = 4;         groups = '{2, 1, 0, 5}; end
        3: begin digit = 2; slot = 3;         groups = '{1, 0, 5, 4}; end
        4: begin digit = 1; slot = 2;         groups = '{0, 5, 4, 3}; end
        default: begin digit = 0; slot = 1;   groups = '{5, 4, 3, 2}; end
      endcase
      1: case (stage)
        0: begin digit = 5; slot = FIELD_TABLE; end
        1: begin digit = 4; slot = FIELD_P31; groups = '{3, 2, FIELD_P0, 5}; end
        2: begin digit = 3; slot = 0;         groups = '{2, 1, 5, 4}; end
        3: begin digit = 2; slot = 3;         groups = '{1, 0, 5, 4}; end
        4: begin digit = 1; slot = 2;         groups = '{0, 5, 4, 3}; end
        default: begin digit = 0; slot = 1;   groups = '{5, 4, 3, 2}; end
      endcase
      default: case (stage)
        0: begin digit = 4; slot = 2;         groups = '{0, 1, 3}; end
        1: begin digit = 3; slot = 2;         groups = '{0, 1, 4}; end
        2: begin digit = 2; slot = 3;         groups = '{4, 0, 1}; end
        3: begin digit = 1; slot = 0;         groups = '{2, 4, 3}; end
        default: begin digit = 0; slot = 1;   groups = '{2, 3, 4}; end
      endcase
    endcase
  endfunction

  function automatic void add_point(ref opd_set_t set, input int lane, input int slot, input int element,
                                    input int n);
    set.point[lane] = n;
    set.lanes[lane] = 1'b1;
    if (element == 0)
      set.bfly[11 * slot +: 11] = n[10:0];
  endfunction

  function automatic opd_set_t empty_set(int stage, int radix);
    opd_set_t set;
    for (int l = 0; l < LANES; l++)
      set.point[l] = -1;
    set.lanes = '0;
    set.bfly  = '0;
    set.stage = stage;
    set.radix = radix;
    return set;
  endfunction

  // 1,536-point radix-3 stage, grouped by field value
  function automatic void walk_radix3_table(ref opd_set_t walk [$]);
    int counter [16];
    int base;
    int slots;
    int field;
    int member;
    int p;
    opd_set_t set;
    for (int c = 0; c < 16; c++)
      counter[c] = 0;
    for (int j = 0; j <= 102; j++) begin
      set   = empty_set(0, 3);
      base  = (j < 96) ? (j % 16) : (j == 102) ? 0 : (j - 95);
      slots = (j == 102) ? 2 : 5;
      for (int s = 0; s < slots; s++) begin
        field  = (base + 3 * s) % 16;
        member = counter[field];
        counter[field]++;
        p = (member << 4) | (field ^ p_field(1, member << 4));
        for (int e = 0; e < 3; e++)
          add_point(set, 3 * s + e, s, e, p + 512 * e);
      end
      walk.push_back(set);
    end
  endfunction

  // every set of a transform in acceptance order
  function automatic void build_walk(int size, ref opd_set_t walk [$]);
    int digit;
    int slot;
    int groups [$];
    int radix;
    int sets;
    int rest;
    int fields [9];
    bit split_low;
    opd_set_t set;
    walk = {};
    for (int stage = 0; stage < stage_count(size); stage++) begin
      stage_table(size, stage, digit, slot, groups);
      if (slot == FIELD_TABLE) begin
        walk_radix3_table(walk);
        continue;
      end
      radix     = digit_radix(size, digit);
      split_low = (slot == FIELD_P31);
      sets      = 1;
      foreach (groups[i])
        sets *= field_radix(size, groups[i]);
      for (int g = 0; g < sets; g++) begin
        for (int f = 0; f < 9; f++)
          fields[f] = 0;
        rest = g;
        for (int i = groups.size() - 1; i >= 0; i--) begin
          fields[groups[i]] = rest % field_radix(size, groups[i]);
          rest /= field_radix(size, groups[i]);
        end
        set = empty_set(stage, radix);
        for (int s = 0; s < field_radix(size, slot); s++) begin
          fields[slot] = s;
          for (int e = 0; e < radix; e++) begin
            fields[digit] = e;
            add_point(set, s * radix + e, s, e, compose(size, fields, split_low));
          end
        end
        walk.push_back(set);
      end
    end
  endfunction


  // --------------------------------------------------------------------------
  // Enumeration of every size and stage
  // --------------------------------------------------------------------------

  function automatic int stage_first_set(int size, int stage, ref opd_set_t walk [$]);
    foreach (walk[i])
      if (walk[i].stage == stage)
        return i;
    return -1;
  endfunction

  function automatic int check_lanes(string name, opd_set_t set, int expected [$]);
    int errors;
    errors = 0;
    foreach (expected[l])
      if (set.point[l] != expected[l]) begin
        $display("MAP FAIL %s lane %0d: point %0d, table %0d", name, l, set.point[l], expected[l]);
        errors++;
      end
    return errors;
  endfunction

  // the worked examples of the interface's stage section
  function automatic int check_examples();
    opd_set_t walk [$];
    int       expected [$];
    int       errors;
    int       first;
    int       bank_rows [$];
    errors = 0;

    build_walk(0, walk);
    expected = {};
    for (int s = 0; s < 8; s++) begin
      expected.push_back(1 + 2 * s);
      expected.push_back(1025 + 2 * s);
    end
    errors += check_lanes("2048 stage 0 set 1", walk[stage_first_set(0, 0, walk) + 1], expected);
    expected = {};
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 4; e++)
        expected.push_back(1024 + s + 256 * e);
    errors += check_lanes("2048 stage 1 set 1", walk[stage_first_set(0, 1, walk) + 1], expected);

    build_walk(1, walk);
    expected = {};
    for (int s = 0; s < 5; s++)
      for (int e = 0; e < 3; e++)
        expected.push_back(3 * s + 512 * e);
    errors += check_lanes("1536 stage 0 set 0", walk[0], expected);
    expected = '{493, 1005, 1517, 488, 1000, 1512, 491};
    errors += check_lanes("1536 stage 0 set 96", walk[96], expected);
    if (walk[96].point[12] != 481 || walk[96].point[13] != 993 || walk[96].point[14] != 1505) begin
      $display("MAP FAIL 1536 stage 0 set 96: last slot %0d %0d %0d, table 481 993 1505",
               walk[96].point[12], walk[96].point[13], walk[96].point[14]);
      errors++;
    end
    expected = '{505, 1017, 1529, 506, 1018, 1530, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    errors += check_lanes("1536 stage 0 set 102", walk[102], expected);

    build_walk(2, walk);
    expected = {};
    for (int l = 0; l < 15; l++)
      expected.push_back(13 + 16 * l);
    expected.push_back(-1);
    errors += check_lanes("1200 stage 2 set 7", walk[stage_first_set(2, 2, walk) + 7], expected);

    // size, point, bank, row
    bank_rows = '{0, 100, 7, 6,   0, 1027, 2, 64,  0, 2047, 13, 127,
                  1, 17, 4, 1,    1, 515, 4, 32,   1, 1100, 7, 68,   1, 1535, 8, 95,
                  2, 16, 5, 1,    2, 49, 2, 3,     2, 777, 5, 48,    2, 1199, 11, 74};
    for (int i = 0; i < bank_rows.size(); i += 4)
      if (bank_of(bank_rows[i], bank_rows[i + 1]) != bank_rows[i + 2] ||
          row_of(bank_rows[i], bank_rows[i + 1]) != bank_rows[i + 3]) begin
        $display("MAP FAIL %0d points, point %0d: bank %0d row %0d, table bank %0d row %0d",
                 size_points(bank_rows[i]), bank_rows[i + 1], bank_of(bank_rows[i], bank_rows[i + 1]),
                 row_of(bank_rows[i], bank_rows[i + 1]), bank_rows[i + 2], bank_rows[i + 3]);
        errors++;
      end
    return errors;
  endfunction

  function automatic int expected_sets(int size, int stage);
    case (size)
      0:       return 128;
      1:       return (stage == 0) ? 103 : 96;
      default: return (stage < 3) ? 80 : 75;
    endcase
  endfunction

  function automatic int check_size(int size);
    opd_set_t walk [$];
    int       points;
    int       errors;
    int       owner [LOCATIONS];
    int       seen [2048];
    int       count [6];
    int       used;
    int       bank;
    int       row;
    int       width;
    int       slot_radix;
    int       beat_cycles;
    int       multiplicity [BANKS];
    bit [15:0] banks;
    string    line;
    int       first;
    int       last;
    int       shared;
    int       touched [LOCATIONS];
    int       closest;

    errors = 0;
    points = size_points(size);

    // one bank and row per point
    foreach (owner[i])
      owner[i] = -1;
    for (int n = 0; n < points; n++) begin
      bank = bank_of(size, n);
      row  = row_of(size, n);
      if (bank < 0 || bank >= BANKS || row < 0 || row >= ROWS) begin
        $display("MAP FAIL %0d points: point %0d at bank %0d row %0d", points, n, bank, row);
        errors++;
      end else if (owner[bank * ROWS + row] >= 0) begin
        $display("MAP FAIL %0d points: points %0d and %0d share bank %0d row %0d",
                 points, owner[bank * ROWS + row], n, bank, row);
        errors++;
      end else
        owner[bank * ROWS + row] = n;
    end

    // stages
    build_walk(size, walk);
    for (int s = 0; s < 6; s++)
      count[s] = 0;
    for (int stage = 0; stage < stage_count(size); stage++) begin
      for (int n = 0; n < 2048; n++)
        seen[n] = 0;
      foreach (walk[i]) begin
        if (walk[i].stage != stage)
          continue;
        count[stage]++;
        banks = '0;
        used  = 0;
        for (int l = 0; l < LANES; l++) begin
          if (walk[i].lanes[l] != (walk[i].point[l] >= 0)) begin
            $display("MAP FAIL %0d points stage %0d set %0d: lane %0d mask and point disagree",
                     points, stage, count[stage] - 1, l);
            errors++;
          end
          if (!walk[i].lanes[l])
            continue;
          used++;
          seen[walk[i].point[l]]++;
          bank = bank_of(size, walk[i].point[l]);
          if (banks[bank]) begin
            $display("MAP FAIL %0d points stage %0d set %0d: bank %0d used twice",
                     points, stage, count[stage] - 1, bank);
            errors++;
          end
          banks[bank] = 1'b1;
        end
        width = (walk[i].radix == 2 || walk[i].radix == 4) ? 16 : 15;
        if (used != width && !(size == 1 && stage == 0 && count[stage] == 103 && used == 6)) begin
          $display("MAP FAIL %0d points stage %0d set %0d: %0d lanes", points, stage, count[stage] - 1, used);
          errors++;
        end
        slot_radix = walk[i].radix;
        for (int s = 0; s < 8; s++) begin
          if (s * slot_radix < LANES && walk[i].lanes[s * slot_radix]) begin
            if (walk[i].bfly[11 * s +: 11] != walk[i].point[s * slot_radix]) begin
              $display("MAP FAIL %0d points stage %0d set %0d: butterfly index of slot %0d",
                       points, stage, count[stage] - 1, s);
              errors++;
            end
          end else if (walk[i].bfly[11 * s +: 11] != 0) begin
            $display("MAP FAIL %0d points stage %0d set %0d: slot %0d not empty", points, stage,
                     count[stage] - 1, s);
            errors++;
          end
        end
      end
      for (int n = 0; n < points; n++)
        if (seen[n] != 1) begin
          $display("MAP FAIL %0d points stage %0d: point %0d in %0d sets", points, stage, n, seen[n]);
          errors++;
        end
      if (count[stage] != expected_sets(size, stage)) begin
        $display("MAP FAIL %0d points stage %0d: %0d sets, table %0d", points, stage, count[stage],
                 expected_sets(size, stage));
        errors++;
      end
    end
    line = "";
    for (int s = 0; s < stage_count(size); s++)
      line = {line, $sformatf(" %0d", count[s])};
    $display("MAP %0d points: sets per stage%s", points, line);

    // stage boundaries
    first = 0;
    for (int stage = 0; stage + 1 < stage_count(size); stage++) begin
      last = first + count[stage];
      foreach (touched[i])
        touched[i] = 0;
      for (int i = last - 20; i < last; i++)
        for (int l = 0; l < LANES; l++)
          if (walk[i].lanes[l])
            touched[location_of(size, walk[i].point[l])] = 1;
      shared = 0;
      for (int i = last; i < last + 20; i++)
        for (int l = 0; l < LANES; l++)
          if (walk[i].lanes[l] && touched[location_of(size, walk[i].point[l])])
            shared++;

      // closest pair of sets across the boundary that share a row
      foreach (touched[i])
        touched[i] = -1;
      for (int i = first; i < last; i++)
        for (int l = 0; l < LANES; l++)
          if (walk[i].lanes[l])
            touched[location_of(size, walk[i].point[l])] = i;
      closest = 1000;
      for (int i = last; i < last + count[stage + 1]; i++)
        for (int l = 0; l < LANES; l++)
          if (walk[i].lanes[l] && touched[location_of(size, walk[i].point[l])] >= 0 &&
              i - touched[location_of(size, walk[i].point[l])] < closest)
            closest = i - touched[location_of(size, walk[i].point[l])];
      $display("MAP %0d points boundary %0d to %0d: closest sets sharing a row %0d apart, %0d rows shared by the last 20 and first 20 sets",
               points, stage, stage + 1, closest, shared);
      if (closest < 20)
        errors++;
      first = last;
    end

    // load and unload beats
    beat_cycles = 0;
    for (int a = 0; a < points / 8; a++) begin
      for (int b = 0; b < BANKS; b++)
        multiplicity[b] = 0;
      for (int e = 0; e < 8; e++) begin
        multiplicity[bank_of(size, 8 * a + e)]++;
        if (row_of(size, 8 * a + e) != row_of(size, 8 * a)) begin
          $display("MAP FAIL %0d points beat %0d: rows differ", points, a);
          errors++;
        end
      end
      for (int b = 0; b < BANKS; b++)
        if (multiplicity[b] > beat_cycles)
          beat_cycles = multiplicity[b];
    end
    $display("MAP %0d points: %0d beats, at most %0d bank cycles per beat", points, points / 8, beat_cycles);
    if (beat_cycles != 1)
      errors++;
    return errors;
  endfunction

  // --------------------------------------------------------------------------
  // Lanes' result function
  // --------------------------------------------------------------------------

  function automatic logic [63:0] lane_result(logic [63:0] operand, int stage, int lane, logic [10:0] bfly);
    logic [63:0] hash;
    int          turn;
    hash = {21'd0, bfly, 4'(stage), 4'(lane), 24'h5A3C96} * 64'h9E37_79B9_7F4A_7C15;
    turn = 1 + ((stage * 7 + lane * 3 + bfly) % 62);
    return ((operand << turn) | (operand >> (64 - turn))) ^ hash;
  endfunction

  // --------------------------------------------------------------------------
  // Status word
  // --------------------------------------------------------------------------

  localparam int ST_BUSY        = 0;
  localparam int ST_DONE        = 1;
  localparam int ST_WB_ERROR    = 2;
  localparam int ST_CMD_ERROR   = 3;
  localparam int ST_CMD_DROPPED = 4;
  localparam int ST_STARTED     = 5;
  localparam int ST_HAZARD      = 6;
  localparam int ST_STALE       = 7;
  localparam int ST_CORE_RESET  = 8;

  localparam logic [31:0] ID_VALUE      = 32'h4F50_1001;
  localparam logic [31:0] STATUS_ZEROES = 32'hFFFF_0E40;

  localparam logic [5:0] REG_ID      = 6'h00;
  localparam logic [5:0] REG_CONFIG  = 6'h01;
  localparam logic [5:0] REG_COMMAND = 6'h02;
  localparam logic [5:0] REG_STATUS  = 6'h03;

endpackage
