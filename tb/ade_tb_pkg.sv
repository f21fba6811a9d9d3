// ======================================================================
// ade_tb_pkg.sv
// Shimoda-ADE transaction-level model for the testbench
// ======================================================================

package ade_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TRACKS      = 32;
  localparam int VALUES      = 32;
  localparam int SUMS        = 29;
  localparam int COUNTER_MAX = 'hFFFF;
  localparam int MIN24       = -(1 << 23);
  localparam int MAX24       = (1 << 23) - 1;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_STEP_EQ   = 12'h010;
  localparam logic [11:0] ADDR_STEP_PRED = 12'h014;
  localparam logic [11:0] ADDR_STEP_GAIN = 12'h018;
  localparam logic [11:0] ADDR_INTERVAL0 = 12'h020;
  localparam logic [11:0] ADDR_INTERVAL1 = 12'h024;
  localparam logic [11:0] ADDR_INTERVAL2 = 12'h028;
  localparam logic [11:0] ADDR_INTERVAL3 = 12'h02C;
  localparam logic [11:0] ADDR_FREEZE    = 12'h030;
  localparam logic [11:0] ADDR_REPUSH    = 12'h034;
  localparam logic [11:0] ADDR_MALFORMED = 12'h040;
  localparam logic [11:0] ADDR_DEFERRED  = 12'h044;
  localparam logic [11:0] ADDR_WIN_ADDR  = 12'h050;
  localparam logic [11:0] ADDR_WIN_DATA  = 12'h054;

  localparam logic [31:0] ID_VALUE      = 32'h41444501;
  localparam logic [31:0] STEP_MASK     = 32'h001F3F3F;
  localparam logic [31:0] WIN_ADDR_MASK = 32'h000033FF;

  localparam int GROUP_ACC    = 0;
  localparam int GROUP_COEF   = 1;
  localparam int GROUP_COMMIT = 2;

  // SRAM port rule, checked by the macro model while the testbench sets
  // sram_rule_active
  bit    sram_rule_active;
  int    sram_rule_violations;
  string sram_rule_message;

  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_ADD,
    OUTCOME_FROZEN,
    OUTCOME_DEFERRED,
    OUTCOME_UPDATE
  } outcome_t;

  // --------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------
  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed24(logic [31:0] value);
    return int'($signed(value[23:0]));
  endfunction

  function automatic int sat24(int value);
    if (value < MIN24) return MIN24;
    if (value > MAX24) return MAX24;
    return value;
  endfunction

  function automatic int step_index(int index);
    if (index < 16) return 0;
    if (index < 28) return 1;
    return 2;
  endfunction

  function automatic int term(int accumulator, int sign, int shift);
    if (sign == 1) return accumulator >>> shift;
    if (sign == 3) return -(accumulator >>> shift);
    return 0;
  endfunction

  function automatic void update_value(input int coefficient, input int accumulator,
                                       input logic [31:0] step,
                                       output int updated, output int rounded);
    int t0;
    int t1;
    int leak;
    t0   = term(accumulator, int'(step[5:4]), int'(step[3:0]));
    t1   = term(accumulator, int'(step[13:12]), int'(step[11:8]));
    leak = step[20] ? (coefficient >>> (int'(step[19:16]) + 8)) : 0;
    updated = sat24(coefficient + t0 + t1 - leak);
    rounded = (updated + (1 << 15)) >>> 16;
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
  endfunction

  // --------------------------------------------------------------------
  // Snapshot packing
  // --------------------------------------------------------------------
  function automatic logic [183:0] pack_snapshot(logic [127:0] samples, logic [7:0] eq_error,
                                                 logic [23:0] noise, logic [7:0] pred_error,
                                                 logic [1:0] condition, logic [7:0] decision,
                                                 logic [4:0] track, logic burst_start);
    return {burst_start, track, decision, condition, pred_error, noise, eq_error, samples};
  endfunction

  function automatic int snapshot_track(logic [183:0] word);
    return int'(word[182:178]);
  endfunction


  // --------------------------------------------------------------------
  // Random numbers and snapshot words
  // --------------------------------------------------------------------
  localparam int STYLE_RANDOM   = 0;
  localparam int STYLE_POSITIVE = 1;
  localparam int STYLE_NEGATIVE = 2;
  localparam int STYLE_SMALL    = 3;

  class ade_random;
    int unsigned state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [7:0] bounded(int limit);
      return 8'(range(-limit, limit));
    endfunction

    function logic [183:0] snapshot(int track, bit start, int style);
      logic [127:0] samples;
      logic [23:0]  noise;
      logic [7:0]   eq_error;
      logic [7:0]   pred_error;
      logic [7:0]   decision;
      logic [1:0]   condition;
      samples    = {next(), next(), next(), next()};
      noise      = 24'(next());
      eq_error   = 8'(next());
      pred_error = 8'(next());
      decision   = 8'(next());
      condition  = 2'(next());
      case (style)
        STYLE_POSITIVE: begin
          samples    = {16{8'h80}};
          noise      = {3{8'h80}};
          eq_error   = 8'h80;
          pred_error = 8'h80;
          decision   = 8'h80;
        end
        STYLE_NEGATIVE: begin
          samples    = {16{8'h7F}};
          noise      = {3{8'h7F}};
          eq_error   = 8'h80;
          pred_error = 8'h80;
          decision   = 8'h7F;
        end
        STYLE_SMALL: begin
          for (int k = 0; k < 16; k++) samples[8*k +: 8] = bounded(3);
          noise      = {bounded(3), bounded(3), bounded(3)};
          eq_error   = bounded(4);
          pred_error = bounded(4);
          decision   = bounded(4);
        end
        default: begin
          if (chance(8)) begin
            samples[7:0] = 8'h80;
            eq_error     = 8'h80;
            decision     = 8'h80;
          end
        end
      endcase
      return pack_snapshot(samples, eq_error, noise, pred_error, condition, decision, track[4:0], start);
    endfunction
  endclass

  // --------------------------------------------------------------------
  // Named checks
  // --------------------------------------------------------------------
  class ade_checks;
    int    errors;
    int    passes[string];
    int    failures[string];
    string required[$];

    function void check(string name, bit ok, string message);
      if (!passes.exists(name)) begin
        passes[name]   = 0;
        failures[name] = 0;
      end
      if (ok) begin
        passes[name]++;
      end else begin
        failures[name]++;
        errors++;
        if (errors <= 60) $display("BENCH FAIL [%s] %s (%0.3f ns)", name, message, $realtime);
      end
    endfunction

    function void require(string name);
      required.push_back(name);
    endfunction

    function int failed(string name);
      return failures.exists(name) ? failures[name] : 0;
    endfunction

    function void report();
      foreach (required[k])
        if (!passes.exists(required[k]) || passes[required[k]] == 0) check(required[k], 0, "check never ran");
      foreach (passes[name])
        $display("CHECK %-56s passed %7d  failed %4d", name, passes[name], failures[name]);
    endfunction
  endclass

  // --------------------------------------------------------------------
  // Model
  // --------------------------------------------------------------------
  class ade_model;
    int          acc[TRACKS][VALUES];
    int          coef[TRACKS][VALUES];
    logic [31:0] commit_mem[256];
    int          count[TRACKS];
    int          interval_field[TRACKS];
    logic [31:0] freeze;
    logic [31:0] step[3];
    int          malformed;
    int          deferred;
    logic [31:0] win_addr;
    int          acc_saturations;

    // Framing
    int          burst_length;
    int          burst_track;
    int          sums[VALUES];

    // Result of the last completed burst
    int          last_track;
    logic [7:0]  last_set[VALUES];
    int          acc_before[TRACKS][VALUES];

    function new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < TRACKS; t++) begin
        for (int i = 0; i < VALUES; i++) begin
          acc[t][i]        = 0;
          coef[t][i]       = 0;
          acc_before[t][i] = 0;
        end
        count[t]          = 0;
        interval_field[t] = 15;
      end
      for (int row = 0; row < 256; row++) commit_mem[row] = '0;
      freeze       = '1;
      step[0]      = '0;
      step[1]      = '0;
      step[2]      = '0;
      malformed    = 0;
      deferred     = 0;
      win_addr     = '0;
      burst_length = 0;
      burst_track  = 0;
    endfunction

    // Framing
    function void malformed_event();
      if (malformed < COUNTER_MAX) malformed++;
    endfunction

    function bit completes_burst(logic [183:0] word);
      return !word[183] && burst_length == 7 && snapshot_track(word) == burst_track;
    endfunction

    function bit interval_end(int track);
      return count[track] + 1 >= interval_field[track] + 1;
    endfunction

    function bit frozen(int track);
      return freeze[track];
    endfunction

    function void add_products(logic [183:0] word, bit first);
      int e;
      int p;
      int d;
      int c;
      if (first)
        for (int i = 0; i < VALUES; i++) sums[i] = 0;
      e = signed8(word[135:128]);
      p = signed8(word[167:160]);
      d = signed8(word[177:170]);
      c = int'(word[169:168]);
      for (int k = 0; k < 16; k++) sums[k] += e * signed8(word[8*k +: 8]);
      for (int j = 0; j < 3; j++) sums[16 + 3*c + j] += p * signed8(word[136 + 8*j +: 8]);
      sums[28] += e * d;
    endfunction

    // One accepted snapshot. defer is the outcome that push back-pressure
    // gives an unfrozen interval end.
    function outcome_t snapshot(logic [183:0] word, bit defer);
      int track;
      track = snapshot_track(word);
      if (word[183]) begin
        if (burst_length != 0) malformed_event();
        burst_length = 1;
        burst_track  = track;
        add_products(word, 1);
        return OUTCOME_NONE;
      end
      if (burst_length == 0) begin
        malformed_event();
        return OUTCOME_NONE;
      end
      if (track != burst_track) begin
        malformed_event();
        burst_length = 0;
        return OUTCOME_NONE;
      end
      add_products(word, 0);
      burst_length++;
      if (burst_length < 8) return OUTCOME_NONE;
      burst_length = 0;
      return complete(track, defer);
    endfunction

    function outcome_t complete(int track, bit defer);
      int updated;
      int rounded;
      last_track = track;
      for (int i = 0; i < VALUES; i++) begin
        acc_before[track][i] = acc[track][i];
        if (i < SUMS) begin
          if (sat24(acc[track][i] + sums[i]) != acc[track][i] + sums[i]) acc_saturations++;
          acc[track][i] = sat24(acc[track][i] + sums[i]);
        end
      end
      if (count[track] + 1 < interval_field[track] + 1) begin
        count[track]++;
        return OUTCOME_ADD;
      end
      if (freeze[track]) begin
        for (int i = 0; i < VALUES; i++) acc[track][i] = 0;
        count[track] = 0;
        return OUTCOME_FROZEN;
      end
      if (defer) begin
        if (count[track] < 15) count[track]++;
        if (deferred < COUNTER_MAX) deferred++;
        return OUTCOME_DEFERRED;
      end
      for (int i = 0; i < VALUES; i++) begin
        if (i < SUMS) begin
          update_value(coef[track][i], acc[track][i], step[step_index(i)], updated, rounded);
        end else begin
          updated = 0;
          rounded = 0;
        end
        coef[track][i] = updated;
        last_set[i]    = rounded[7:0];
        acc[track][i]  = 0;
      end
      count[track] = 0;
      return OUTCOME_UPDATE;
    endfunction

    // COMMIT rows of a set, written after its commit beat
    function void commit_set(int track, logic [255:0] set_bytes);
      for (int r = 0; r < 8; r++) commit_mem[8*track + r] = set_bytes[32*r +: 32];
    endfunction

    function logic [255:0] commit_bytes(int track);
      logic [255:0] value;
      for (int r = 0; r < 8; r++) value[32*r +: 32] = commit_mem[8*track + r];
      return value;
    endfunction

    // Registers
    function bit mapped(logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      return word inside {ADDR_ID, ADDR_STATUS, ADDR_STEP_EQ, ADDR_STEP_PRED, ADDR_STEP_GAIN,
                          ADDR_INTERVAL0, ADDR_INTERVAL1, ADDR_INTERVAL2, ADDR_INTERVAL3,
                          ADDR_FREEZE, ADDR_REPUSH, ADDR_MALFORMED, ADDR_DEFERRED,
                          ADDR_WIN_ADDR, ADDR_WIN_DATA};
    endfunction

    function int window_group();
      return int'(win_addr[13:12]);
    endfunction

    function int window_track();
      return int'(win_addr[9:5]);
    endfunction

    function int window_index();
      return 4 * int'(win_addr[4:2]) + int'(win_addr[1:0]);
    endfunction

    function logic [31:0] interval_word(int n);
      logic [31:0] value;
      for (int f = 0; f < 8; f++) value[4*f +: 4] = interval_field[8*n + f][3:0];
      return value;
    endfunction

    // Value that a read of a register or of the window returns now
    function logic [31:0] read_value(logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      case (word)
        ADDR_ID:        return ID_VALUE;
        ADDR_STEP_EQ:   return step[0];
        ADDR_STEP_PRED: return step[1];
        ADDR_STEP_GAIN: return step[2];
        ADDR_INTERVAL0: return interval_word(0);
        ADDR_INTERVAL1: return interval_word(1);
        ADDR_INTERVAL2: return interval_word(2);
        ADDR_INTERVAL3: return interval_word(3);
        ADDR_FREEZE:    return freeze;
        ADDR_MALFORMED: return malformed;
        ADDR_DEFERRED:  return deferred;
        ADDR_WIN_ADDR:  return win_addr;
        ADDR_WIN_DATA:
          case (window_group())
            GROUP_ACC:    return acc[window_track()][window_index()];
            GROUP_COEF:   return coef[window_track()][window_index()];
            GROUP_COMMIT: return commit_mem[win_addr[9:2]];
            default:      return '0;
          endcase
        default:        return '0;
      endcase
    endfunction

    // Register write, window writes and re-push requests aside
    function void write_register(logic [11:0] address, logic [31:0] data);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      case (word)
        ADDR_STEP_EQ:   step[0] = data & STEP_MASK;
        ADDR_STEP_PRED: step[1] = data & STEP_MASK;
        ADDR_STEP_GAIN: step[2] = data & STEP_MASK;
        ADDR_INTERVAL0, ADDR_INTERVAL1, ADDR_INTERVAL2, ADDR_INTERVAL3:
          for (int f = 0; f < 8; f++)
            interval_field[8*int'(word[3:2]) + f] = (data[4*f +: 4] == 0) ? 1 : int'(data[4*f +: 4]);
        ADDR_FREEZE:    freeze = data;
        ADDR_MALFORMED: malformed = 0;
        ADDR_DEFERRED:  deferred = 0;
        ADDR_WIN_ADDR:  win_addr = data & WIN_ADDR_MASK;
        default: ;
      endcase
    endfunction

    function void window_write(logic [31:0] data);
      case (window_group())
        GROUP_ACC:    acc[window_track()][window_index()] = signed24(data);
        GROUP_COEF:   coef[window_track()][window_index()] = signed24(data);
        GROUP_COMMIT: commit_mem[win_addr[9:2]] = data;
        default: ;
      endcase
    endfunction
  endclass

endpackage
