// ======================================================================
// shimoda_ade_tests.svh
// Test sequences of the Shimoda-ADE testbench
// ======================================================================

// ======================================================================
// Common tasks
// ======================================================================
logic [31:0] default_step_eq   = 32'h001A_3205;
logic [31:0] default_step_pred = 32'h0010_1307;
logic [31:0] default_step_gain = 32'h0000_1836;

task automatic release_tracks(logic [31:0] freeze_value);
  apb_write(ADDR_FREEZE, freeze_value);
endtask

task automatic all_intervals(int interval);
  int interval_of[TRACKS];
  for (int t = 0; t < TRACKS; t++) interval_of[t] = interval;
  set_intervals(interval_of);
endtask

task automatic wait_commit(int track, int limit);
  int count;
  int guard;
  count = commits[track];
  guard = 0;
  while (commits[track] == count && guard < limit) begin
    @(posedge core_clk);
    guard++;
  end
  check("bench reached the awaited commit", commits[track] != count, $sformatf("no set of track %0d committed", track));
endtask

task automatic wait_accepted(int number);
  int guard;
  guard = 0;
  while (accepted_total < number && guard < 100000) begin
    @(posedge core_clk);
    guard++;
  end
endtask

task automatic check_status(string name, logic [31:0] value);
  apb_check_read(name, ADDR_STATUS, value);
endtask

function automatic logic [31:0] set_word(logic [255:0] bytes, int row);
  return bytes[32*row +: 32];
endfunction

task automatic print_rate(string figure);
  real rate;
  rate = offered_cycles > 0 ? 100.0 * accepted_count / offered_cycles : 0.0;
  $display("FIGURE %s %0.2f", figure, rate);
endtask

// ======================================================================
// Sustained workload
// ======================================================================
task automatic test_workload();
  int interval_of[TRACKS];
  require("DR-1 gapless bursts match model");
  require("commit latency within 26 cycles");
  require("snapshot rate at 100%");
  require("no deferral with push_ready high");

  latency_bound_run = 1'b1;
  push_mode         = PUSH_HIGH;

  // Software start-up
  set_steps(step_word(1, 6, 3, 9, 1, 12), step_word(1, 7, 0, 0, 1, 10), step_word(3, 8, 1, 5, 0, 8));
  for (int t = 0; t < TRACKS; t++) interval_of[t] = 2 + (t * 7) % 15;
  set_intervals(interval_of);
  for (int t = 0; t < 4; t++) load_coefficients(t, 3);
  window_write(GROUP_COMMIT, 9, 0, 32'h0102_0304);
  release_tracks(32'h0);

  // Traffic
  queue_rounds(26, 0, 31, STYLE_RANDOM, 1'b1);
  wait_core(3 * 256);
  measure_rate   = 1'b1;
  offered_cycles = 0;
  accepted_count = 0;
  $display("FIGURE traffic_start_ns %0d", int'($realtime));
  wait_snapshots();
  measure_rate = 1'b0;
  $display("FIGURE traffic_end_ns %0d", int'($realtime));
  wait_quiet();

  // Results
  print_rate("snapshot_rate_pct");
  $display("FIGURE commit_latency_cycles %0d", worst_latency);
  $display("FIGURE updates %0d", updates_total);
  check("snapshot rate at 100%", offered_cycles > 4000 && accepted_count == offered_cycles,
        $sformatf("%0d of %0d offered cycles accepted", accepted_count, offered_cycles));
  check("commit latency within 26 cycles", latency_sets > 100,
        $sformatf("only %0d sets measured", latency_sets));
  gapless_summary("DR-1 gapless bursts match model", 100);
  apb_check_read("no deferral with push_ready high", ADDR_DEFERRED, 32'h0);
  apb_check_read("no deferral with push_ready high", ADDR_MALFORMED, 32'h0);
  check("no deferral with push_ready high", deferrals_total == 0 && ambiguous_decisions == 0,
        $sformatf("%0d deferrals predicted", deferrals_total));
  for (int t = 0; t < 4; t++) begin
    logic [31:0] data;
    window_read(GROUP_COEF, t, rand_range(0, 28), data);
  end
endtask

// ======================================================================
// All tracks on interval 2, released together
// ======================================================================
task automatic test_interval2();
  require("interval 2 release never defers");
  require("commit latency within 26 cycles");
  require("DR-1 gapless bursts match model");

  latency_bound_run = 1'b1;
  push_mode         = PUSH_HIGH;
  set_steps(default_step_eq, default_step_pred, default_step_gain);
  all_intervals(2);
  for (int t = 0; t < TRACKS; t += 5) load_coefficients(t, 2);
  release_tracks(32'h0);

  queue_rounds(12, 0, 31, STYLE_RANDOM, 1'b0);
  wait_quiet();

  check("interval 2 release never defers", deferrals_total == 0 && updates_total >= 190,
        $sformatf("%0d updates, %0d deferrals", updates_total, deferrals_total));
  apb_check_read("interval 2 release never defers", ADDR_DEFERRED, 32'h0);
  check("commit latency within 26 cycles", latency_sets >= 190, $sformatf("%0d sets measured", latency_sets));
  gapless_summary("DR-1 gapless bursts match model", 190);
  $display("FIGURE interval2_latency_cycles %0d", worst_latency);
endtask

// ======================================================================
// Random traffic with push back-pressure
// ======================================================================
task automatic random_traffic(int bursts);
  int track;
  int choice;
  for (int b = 0; b < bursts; b++) begin
    track  = rand_range(0, 11);
    choice = rand_range(0, 99);
    if (choice < 4) begin
      for (int k = 0; k < rand_range(1, 7); k++) queue_snapshot(make_snapshot(track, k == 0, STYLE_RANDOM), 0);
    end else if (choice < 6) begin
      queue_snapshot(make_snapshot(track, 1'b0, STYLE_RANDOM), rand_range(0, 3));
    end else if (choice < 8) begin
      queue_snapshot(make_snapshot(track, 1'b1, STYLE_RANDOM), 0);
      queue_snapshot(make_snapshot(track ^ 1, 1'b0, STYLE_RANDOM), 0);
    end else begin
      queue_burst(track, chance(20) ? STYLE_SMALL : STYLE_RANDOM, 4);
      if (chance(15)) queue_burst(track, STYLE_RANDOM, 0);
    end
    if (chance(4)) snap_queue[$].gap = rand_range(5, 60);
  end
endtask

task automatic test_random();
  int          interval_of[TRACKS];
  logic [31:0] data;
  require("set matches model");
  require("register and window reads match model");

  push_mode         = PUSH_RANDOM;
  push_high_percent = 45;
  push_flip_percent = 3;
  set_steps(step_word(rand_range(0, 3), rand_range(0, 15), rand_range(0, 3), rand_range(0, 15), 1, rand_range(8, 23)),
            step_word(1, rand_range(4, 12), 3, rand_range(6, 15), chance(50), rand_range(8, 23)),
            step_word(3, rand_range(2, 10), 0, 0, 1, 8));
  for (int t = 0; t < TRACKS; t++) interval_of[t] = rand_range(2, 4);
  interval_of[11] = 16;
  set_intervals(interval_of);
  for (int t = 0; t < 12; t += 3) load_coefficients(t, 2);
  window_write(GROUP_ACC, 20, 9, 32'h0040_0000);
  release_tracks(32'hFFFF_F000 | 32'(1 << rand_range(0, 11)));

  random_traffic(700);
  while (snap_queue.size() > 400) begin
    wait_core(rand_range(100, 300));
    case (rand_range(0, 7))
      0: apb_write(ADDR_STEP_EQ, step_word(1, rand_range(3, 12), rand_range(0, 3), rand_range(0, 15), chance(50), rand_range(8, 23)));
      1: apb_write(ADDR_INTERVAL0, rand32());
      2: apb_write(ADDR_FREEZE, 32'hFFFF_F000 | (32'h1 << rand_range(0, 11)) | (32'h1 << rand_range(0, 11)));
      3: begin
        apb_write(ADDR_WIN_ADDR, window_address(GROUP_COEF, rand_range(0, 11), rand_range(0, 31)));
        apb_write(ADDR_WIN_DATA, rand32());
      end
      4: window_read(GROUP_ACC, rand_range(0, 11), rand_range(0, 31), data);
      5: window_read(GROUP_COEF, rand_range(0, 11), rand_range(0, 31), data);
      6: window_read(GROUP_COMMIT, rand_range(0, 11), rand_range(0, 7) * 4, data);
      default: begin
        apb_read(ADDR_STATUS, data);
        apb_read(ADDR_MALFORMED, data);
        apb_read(ADDR_DEFERRED, data);
        apb_read(ADDR_REPUSH, data);
      end
    endcase
  end
  wait_quiet();
  apb_read(ADDR_MALFORMED, data);
  apb_read(ADDR_DEFERRED, data);
  window_read(GROUP_ACC, 20, 9, data);
  check("random run exercised deferral and updates", updates_total > 60 && deferrals_total > 5,
        $sformatf("%0d updates, %0d deferrals", updates_total, deferrals_total));
  $display("FIGURE random_updates %0d", updates_total);
  $display("FIGURE random_deferrals %0d", deferrals_total);
endtask

// ======================================================================
// Predictor conditions across bursts back to back
// ======================================================================
localparam int CONDITION_PATTERNS = 8;

// Conditions of the eight snapshots of a burst, snapshot 0 in bits 1:0
localparam logic [15:0] PATTERN_MIXED   = 16'b11_11_10_10_01_01_00_00;
localparam logic [15:0] PATTERN_ALL0    = 16'b00_00_00_00_00_00_00_00;
localparam logic [15:0] PATTERN_ALL2    = 16'b10_10_10_10_10_10_10_10;
localparam logic [15:0] PATTERN_START0  = 16'b11_11_11_11_01_01_00_00;
localparam logic [15:0] PATTERN_REVERSE = 16'b00_00_01_01_10_10_11_11;
localparam logic [15:0] PATTERN_ALL3    = 16'b11_11_11_11_11_11_11_11;
localparam logic [15:0] PATTERN_ROTATE  = 16'b11_10_01_00_11_10_01_00;
localparam logic [15:0] PATTERN_ALL1    = 16'b01_01_01_01_01_01_01_01;

function automatic logic [15:0] condition_pattern(int number);
  case (number % CONDITION_PATTERNS)
    0:       return PATTERN_MIXED;
    1:       return PATTERN_ALL0;
    2:       return PATTERN_ALL2;
    3:       return PATTERN_START0;
    4:       return PATTERN_REVERSE;
    5:       return PATTERN_ALL3;
    6:       return PATTERN_ROTATE;
    default: return PATTERN_ALL1;
  endcase
endfunction

// A full-scale snapshot has p = -128 and every n[j] in -128..-65, so each
// predictor product is 8,320 to 16,384 and every sum moves its byte.
function automatic logic [183:0] condition_snapshot(int track, bit start, int condition, bit full_scale);
  logic [183:0] word;
  word = make_snapshot(track, start, STYLE_RANDOM);
  word[169:168] = 2'(condition);
  if (full_scale) begin
    word[167:160] = 8'h80;
    for (int j = 0; j < 3; j++) word[136 + 8*j +: 8] = 8'(rand_range(-128, -65));
  end
  return word;
endfunction

// Predictor sums of the last burst queued, for the stimulus check
int queued_predictor_sums[12];

task automatic queue_condition_burst(int track, logic [15:0] pattern, bit full_scale);
  logic [183:0] word;
  int           condition;
  foreach (queued_predictor_sums[k]) queued_predictor_sums[k] = 0;
  for (int k = 0; k < 8; k++) begin
    condition = int'(pattern[2*k +: 2]);
    word      = condition_snapshot(track, k == 0, condition, full_scale);
    for (int j = 0; j < 3; j++)
      queued_predictor_sums[3*condition + j] += signed8(word[167:160]) * signed8(word[136 + 8*j +: 8]);
    queue_snapshot(word, 0);
  end
endtask

function automatic int rounded_byte(int value);
  int rounded;
  rounded = (value + (1 << 15)) >>> 16;
  if (rounded > 127) return 127;
  if (rounded < -128) return -128;
  return rounded;
endfunction

// Every COEF value and COMMIT row of a track read through the window, and
// the set the detector holds, against the model
task automatic check_track_coefficients(string prefix, int track);
  logic [31:0] data;
  logic [31:0] expect_value;
  string       name;
  for (int i = 0; i < VALUES; i++) begin
    name = (i >= 16 && i < 28) ? {prefix, " predictor coefficients match model"} :
                                 {prefix, " other coefficients match model"};
    expect_value = 32'(model.coef[track][i]);
    window_read(GROUP_COEF, track, i, data);
    check(name, data == expect_value,
          $sformatf("track %0d COEF %0d read %h, model %h", track, i, data, expect_value));
    check(name, detector[track][8*i +: 8] == 8'(rounded_byte(model.coef[track][i])),
          $sformatf("track %0d byte %0d pushed %h, model %h", track, i, detector[track][8*i +: 8],
                    8'(rounded_byte(model.coef[track][i]))));
  end
  for (int row = 0; row < 8; row++) begin
    window_read(GROUP_COMMIT, track, 4 * row, data);
    check({prefix, " COMMIT rows match model"}, data == model.commit_mem[8*track + row] &&
          data == detector[track][32*row +: 32],
          $sformatf("track %0d COMMIT row %0d read %h, model %h, detector %h", track, row, data,
                    model.commit_mem[8*track + row], detector[track][32*row +: 32]));
  end
endtask

task automatic test_conditions();
  int          order[8];
  int          updates_before[TRACKS];
  int          handovers;
  int          full_bursts;
  int          nonzero;
  int          track;
  int          last_condition;
  logic [15:0] pattern;
  require("DR-12 predictor coefficients match model");
  require("DR-12 other coefficients match model");
  require("DR-12 COMMIT rows match model");
  require("DR-12 bursts back to back change condition");
  require("DR-12 every track updated and pushed");

  latency_bound_run = 1'b1;
  push_mode         = PUSH_HIGH;

  // Predictor taps take the whole accumulator, so a lost sum shows in
  // the pushed byte as well as in COEF
  set_steps(default_step_eq, step_word(1, 0, 1, 3, 1, 20), default_step_gain);
  all_intervals(2);
  for (int t = 4; t < 12; t++) load_coefficients(t, 4);
  release_tracks(32'hFFFF_F00F);
  for (int t = 0; t < TRACKS; t++) updates_before[t] = updates_of[t];

  // Rounds over tracks 4 to 11, each burst straight after the last. The
  // first two rounds give the review's cases in a fixed order: the mixed
  // burst of track 4 is followed by all condition 0, and the all
  // condition 2 burst of track 6 by one that starts with condition 0.
  handovers      = 0;
  full_bursts    = 0;
  last_condition = -1;
  for (int round = 0; round < 8; round++) begin
    for (int k = 0; k < 8; k++) order[k] = 4 + k;
    if (round >= 2)
      for (int k = 7; k > 0; k--) begin
        int pick;
        int swap;
        pick        = rand_range(0, k);
        swap        = order[k];
        order[k]    = order[pick];
        order[pick] = swap;
      end
    for (int k = 0; k < 8; k++) begin
      track   = order[k];
      pattern = condition_pattern(round < 2 ? track - 4 : track + round);
      queue_condition_burst(track, pattern, round % 2 == 0 || round >= 6);
      if (last_condition >= 0 && int'(pattern[1:0]) != last_condition) handovers++;
      last_condition = int'(pattern[15:14]);
      nonzero = 0;
      foreach (queued_predictor_sums[j]) nonzero += queued_predictor_sums[j] != 0;
      if (nonzero == 12) full_bursts++;
    end
  end

  // Two bursts of one track back to back, mixed then all condition 0
  queue_condition_burst(5, PATTERN_MIXED, 1'b1);
  queue_condition_burst(5, PATTERN_ALL0, 1'b1);
  handovers++;
  wait_snapshots();
  wait_quiet();

  check("DR-12 bursts back to back change condition", handovers >= 40 && full_bursts >= 10 &&
        withheld_cycles == 0,
        $sformatf("%0d condition changes between bursts, %0d bursts with all twelve predictor sums, %0d idle cycles",
                  handovers, full_bursts, withheld_cycles));
  for (int t = 4; t < 12; t++)
    check("DR-12 every track updated and pushed", updates_of[t] - updates_before[t] == (t == 5 ? 5 : 4) &&
          detector_valid[t] && set_mismatches == 0,
          $sformatf("track %0d: %0d updates, %0d mismatching beats", t, updates_of[t] - updates_before[t],
                    set_mismatches));
  for (int t = 4; t < 12; t++) check_track_coefficients("DR-12", t);
  $display("FIGURE conditions_updates %0d", updates_total);
endtask

// ======================================================================
// Random traffic with bursts back to back
// ======================================================================
task automatic test_random_b2b();
  int          interval_of[TRACKS];
  int          track;
  int          style;
  int          updates_before;
  int          deferrals_before;
  int          low_before;
  logic [31:0] data;
  require("DR-12 back-to-back random predictor coefficients match model");
  require("DR-12 back-to-back random other coefficients match model");
  require("DR-12 back-to-back random COMMIT rows match model");
  require("DR-12 back-to-back random traffic has no idle cycles");
  require("DR-12 back-to-back random exercised deferral and updates");

  latency_bound_run = 1'b0;
  push_mode         = PUSH_RANDOM;
  push_high_percent = 60;
  push_flip_percent = 4;
  set_steps(step_word(1, rand_range(2, 8), rand_range(0, 3), rand_range(4, 15), 1, rand_range(8, 23)),
            step_word(1, rand_range(0, 4), 3, rand_range(4, 15), chance(50), rand_range(8, 23)),
            step_word(3, rand_range(2, 10), 0, 0, 1, 8));
  for (int t = 0; t < TRACKS; t++) interval_of[t] = rand_range(2, 4);
  set_intervals(interval_of);
  for (int t = 0; t < 12; t += 2) load_coefficients(t, 3);
  release_tracks(32'hFFFF_F000);
  updates_before   = updates_total;
  deferrals_before = deferrals_total;
  low_before       = ready_low_cycles;
  withheld_cycles  = 0;

  // Twelve tracks in random order with no gap, conditions random per
  // snapshot. Only reads run alongside, because a guarded write would
  // hold bursts back.
  for (int b = 0; b < 600; b++) begin
    track = rand_range(0, 11);
    style = rand_range(0, 19);
    if (style < 2) queue_burst(track, STYLE_POSITIVE, 0);
    else if (style < 4) queue_burst(track, STYLE_NEGATIVE, 0);
    else if (style < 7) queue_burst(track, STYLE_SMALL, 0);
    else if (style < 10) queue_condition_burst(track, condition_pattern(rand_range(0, 7)), chance(50));
    else queue_burst(track, STYLE_RANDOM, 0);
  end
  measure_rate   = 1'b1;
  offered_cycles = 0;
  accepted_count = 0;
  while (snap_queue.size() > 200) begin
    wait_core(rand_range(100, 300));
    case (rand_range(0, 2))
      0:       window_read(GROUP_COEF, rand_range(0, 11), rand_range(0, 31), data);
      1:       window_read(GROUP_COMMIT, rand_range(0, 11), 4 * rand_range(0, 7), data);
      default: apb_read(ADDR_STATUS, data);
    endcase
  end
  wait_snapshots();
  measure_rate = 1'b0;
  push_mode    = PUSH_HIGH;
  wait_quiet();

  print_rate("b2b_snapshot_rate_pct");
  $display("FIGURE b2b_updates %0d", updates_total - updates_before);
  $display("FIGURE b2b_deferrals %0d", deferrals_total - deferrals_before);
  check("DR-12 back-to-back random traffic has no idle cycles",
        withheld_cycles == 0 && ready_low_cycles == low_before && accepted_count == offered_cycles &&
        accepted_count == 4800,
        $sformatf("%0d cycles withheld, %0d cycles of snap_ready low, %0d of %0d offered cycles accepted",
                  withheld_cycles, ready_low_cycles - low_before, accepted_count, offered_cycles));
  check("DR-12 back-to-back random exercised deferral and updates",
        updates_total - updates_before > 100 && deferrals_total - deferrals_before > 5 && set_mismatches == 0,
        $sformatf("%0d updates, %0d deferrals, %0d mismatching beats", updates_total - updates_before,
                  deferrals_total - deferrals_before, set_mismatches));
  for (int t = 0; t < 12; t++) check_track_coefficients("DR-12 back-to-back random", t);
endtask

// ======================================================================
// Malformed bursts and bursts of one track back to back
// ======================================================================
task automatic test_malformed();
  logic [31:0] data;
  int          sets_before;
  int          updates_before;
  require("malformed events counted");
  require("MALFORMED saturates and clears");
  require("two bursts of one track back to back");

  push_mode = PUSH_HIGH;
  set_steps(default_step_eq, default_step_pred, default_step_gain);
  all_intervals(2);
  apb_write(ADDR_INTERVAL0, 32'h0000_2111);
  release_tracks(32'hFFFF_FF00);

  // One of each event
  queue_snapshot(make_snapshot(1, 1'b0, STYLE_RANDOM), 0);
  for (int k = 0; k < 4; k++) queue_snapshot(make_snapshot(2, k == 0, STYLE_RANDOM), 0);
  queue_burst(2, STYLE_RANDOM, 0);
  for (int k = 0; k < 6; k++) queue_snapshot(make_snapshot(1, k == 0, STYLE_RANDOM), 0);
  queue_snapshot(make_snapshot(4, 1'b0, STYLE_RANDOM), 0);
  queue_snapshot(make_snapshot(1, 1'b0, STYLE_RANDOM), 0);
  queue_burst(1, STYLE_RANDOM, 20);
  queue_snapshot(make_snapshot(1, 1'b0, STYLE_RANDOM), 3);
  for (int k = 0; k < 7; k++) queue_snapshot(make_snapshot(5, k == 0, STYLE_RANDOM), 0);
  queue_burst(6, STYLE_RANDOM, 0);
  queue_burst(2, STYLE_RANDOM, 0);
  wait_quiet();
  check("malformed events counted", model.malformed == 6, $sformatf("model counts %0d", model.malformed));
  apb_check_read("malformed events counted", ADDR_MALFORMED, 32'd6);

  // Two bursts of one track back to back, with and without gaps
  sets_before    = commits[3];
  updates_before = updates_of[3];
  queue_burst(3, STYLE_RANDOM, 0);
  queue_burst(3, STYLE_RANDOM, 0);
  queue_burst(3, STYLE_POSITIVE, 0);
  queue_burst(3, STYLE_NEGATIVE, 0);
  queue_burst(0, STYLE_RANDOM, 0);
  queue_burst(0, STYLE_RANDOM, 0);
  queue_burst(0, STYLE_RANDOM, 0);
  queue_burst(7, STYLE_RANDOM, 30);
  queue_burst(7, STYLE_RANDOM, 0);
  wait_quiet();
  check("two bursts of one track back to back",
        commits[3] - sets_before == updates_of[3] - updates_before && commits[3] > sets_before && set_mismatches == 0,
        $sformatf("%0d sets of track 3 for %0d updates, %0d mismatching beats", commits[3] - sets_before,
                  updates_of[3] - updates_before, set_mismatches));

  // Malformed bursts between good ones
  for (int n = 0; n < 40; n++) begin
    case (rand_range(0, 3))
      0: queue_snapshot(make_snapshot(rand_range(0, 7), 1'b0, STYLE_RANDOM), 0);
      1: for (int k = 0; k < rand_range(1, 7); k++) queue_snapshot(make_snapshot(2, k == 0, STYLE_RANDOM), 0);
      2: begin
        queue_snapshot(make_snapshot(6, 1'b1, STYLE_RANDOM), 0);
        queue_snapshot(make_snapshot(7, 1'b0, STYLE_RANDOM), 0);
      end
      default: queue_burst(rand_range(0, 7), STYLE_RANDOM, 10);
    endcase
  end
  wait_quiet();
  apb_read(ADDR_MALFORMED, data);
  check("malformed events counted", data == model.malformed, $sformatf("MALFORMED %0d, model %0d", data, model.malformed));

  // Saturation at 0xFFFF, then any write clears
  for (int n = 0; n < 65540; n++) queue_snapshot({1'b0, 5'd9, 178'd0}, 0);
  wait_quiet();
  apb_check_read("MALFORMED saturates and clears", ADDR_MALFORMED, 32'h0000_FFFF);
  apb_write(ADDR_MALFORMED, 32'h1234_0000);
  apb_check_read("MALFORMED saturates and clears", ADDR_MALFORMED, 32'h0);
endtask

// ======================================================================
// Memory window under sustained traffic
// ======================================================================
task automatic test_window();
  logic [31:0] data;
  int          track;
  int          index;
  int          low_before;
  int          start_edge;
  int          tries;
  int          read_failures;
  int          interval_of[TRACKS];
  require("DR-9 window under traffic");
  require("DR-9 snapshot rate with ACC accesses to active tracks");
  require("DR-9 idle-track ACC access stalls one cycle");
  require("ACC window write rides the burst pass");
  require("every macro written and read");

  latency_bound_run = 1'b1;
  push_mode         = PUSH_HIGH;
  set_steps(default_step_eq, default_step_pred, default_step_gain);
  for (int t = 0; t < TRACKS; t++) interval_of[t] = 2 + t % 4;
  set_intervals(interval_of);

  // Every macro of every group, written and read back on an idle track
  for (int v = 0; v < 4; v++) begin
    window_write(GROUP_ACC, 29, 28 + v, 32'h0035_5A00 + v);
    window_write(GROUP_COEF, 29, 28 + v, 32'h005A_A500 + v);
  end
  window_write(GROUP_COMMIT, 29, 4, 32'hC3C3_3C3C);
  for (int v = 0; v < 4; v++) begin
    window_read(GROUP_ACC, 29, 28 + v, data);
    check("every macro written and read", data == 32'h0035_5A00 + v, $sformatf("ACC value %0d read %h", v, data));
    window_read(GROUP_COEF, 29, 28 + v, data);
    check("every macro written and read", data == 32'h005A_A500 + v, $sformatf("COEF value %0d read %h", v, data));
  end
  window_read(GROUP_COMMIT, 29, 4, data);
  check("every macro written and read", data == 32'hC3C3_3C3C, $sformatf("COMMIT read %h", data));
  release_tracks(32'h8000_0000);

  // Gapless traffic on tracks 0 to 30
  queue_rounds(60, 0, 30, STYLE_RANDOM, 1'b0);
  wait_core(600);
  measure_rate   = 1'b1;
  offered_cycles = 0;
  accepted_count = 0;

  auto_guard = 1'b0;

  // ACC reads of active tracks
  read_failures = checks.failed("register and window reads match model");
  for (int n = 0; n < 6; n++) begin
    track = rand_range(0, 30);
    window_read(GROUP_ACC, track, rand_range(0, 31), data);
  end
  check("DR-9 window under traffic", checks.failed("register and window reads match model") == read_failures,
        "ACC reads of active tracks differ from the model");

  // ACC writes that ride the pass of the next burst
  for (int n = 0; n < 4; n++) begin
    tries = 0;
    do begin
      track = rand_range(0, 30);
      tries++;
      if (tries % 31 == 0) wait_core(20);
    end while (!(cycles_to_burst(track) > 80 && cycles_to_burst(track) < 200 &&
                 core_edge - last_burst_edge[track] > 20));
    index = (n == 3) ? 28 : rand_range(0, 28);
    apb_write(ADDR_WIN_ADDR, window_address(GROUP_ACC, track, index));
    ride_track        = track;
    ride_index        = index;
    ride_value        = (n == 1) ? 32'h007F_FF00 : rand32() & 32'h00FF_FFFF;
    ride_start_edge   = core_edge;
    ride_applied_edge = -1;
    ride_armed        = 1'b1;
    apb_write(ADDR_WIN_DATA, ride_value);
    window_read(GROUP_ACC, track, index, data);
  end

  // COEF read and write of a track just after its update decision
  for (int n = 0; n < 3; n++) begin
    track = 4 * rand_range(0, 7);
    apb_write(ADDR_WIN_ADDR, window_address(GROUP_COEF, track, rand_range(0, 28)));
    wait_decision(track, OUTCOME_UPDATE);
    apb_read(ADDR_WIN_DATA, data);
    check("DR-9 window under traffic", data == model.read_value(ADDR_WIN_DATA),
          $sformatf("COEF read on track %0d after its update returned %h", track, data));
    track = 4 * rand_range(0, 6) + 1;
    apb_write(ADDR_WIN_ADDR, window_address(GROUP_COEF, track, rand_range(0, 28)));
    wait_decision(track, OUTCOME_UPDATE);
    apb_write(ADDR_WIN_DATA, rand32());
    window_read(GROUP_COEF, track, model.window_index(), data);
  end

  // COMMIT read during the COMMIT write, then a write after it
  for (int n = 0; n < 3; n++) begin
    track = rand_range(0, 30);
    apb_write(ADDR_WIN_ADDR, window_address(GROUP_COMMIT, track, 4 * rand_range(0, 7)));
    wait_commit(track, 3000);
    apb_read(ADDR_WIN_DATA, data);
    check("DR-9 window under traffic", data == model.read_value(ADDR_WIN_DATA),
          $sformatf("COMMIT read on track %0d during its COMMIT write returned %h", track, data));
    wait_core(12);
    apb_write(ADDR_WIN_DATA, rand32());
    apb_read(ADDR_WIN_DATA, data);
  end

  // Registers under traffic
  apb_check_read("DR-9 window under traffic", ADDR_ID, ID_VALUE);
  apb_check_read("DR-9 window under traffic", ADDR_STEP_PRED, default_step_pred & STEP_MASK);
  apb_check_read("DR-9 window under traffic", ADDR_FREEZE, 32'h8000_0000);
  apb_read(ADDR_STATUS, data);
  apb_read(ADDR_INTERVAL2, data);

  measure_rate = 1'b0;
  print_rate("window_snapshot_rate_pct");
  check("DR-9 snapshot rate with ACC accesses to active tracks", offered_cycles > 1000 && accepted_count == offered_cycles,
        $sformatf("%0d of %0d offered cycles accepted", accepted_count, offered_cycles));

  // ACC access to the idle track 31 waits for a free port
  check("bench traffic outlasts the idle-track access", snap_queue.size() > 8 * 130,
        $sformatf("%0d snapshots left", snap_queue.size()));
  low_before = ready_low_cycles;
  start_edge = core_edge;
  window_read(GROUP_ACC, 31, 6, data);
  check("DR-9 idle-track ACC access stalls one cycle", ready_low_cycles - low_before == 1 && data == 0,
        $sformatf("%0d cycles of snap_ready low, %0d cycles, data %h", ready_low_cycles - low_before,
                  core_edge - start_edge, data));
  $display("FIGURE idle_acc_read_cycles %0d", core_edge - start_edge);
  check("window access within about 520 cycles", core_edge - start_edge <= 560,
        $sformatf("idle-track ACC read took %0d core cycles", core_edge - start_edge));
  low_before = ready_low_cycles;
  window_write(GROUP_ACC, 31, 7, 32'h0012_3456);
  check("DR-9 idle-track ACC access stalls one cycle", ready_low_cycles - low_before == 1,
        $sformatf("%0d cycles of snap_ready low for an ACC write", ready_low_cycles - low_before));

  auto_guard = 1'b1;
  trim_traffic();
  wait_quiet();
  window_read(GROUP_ACC, 31, 7, data);
  check("DR-9 window under traffic", data == 32'h0012_3456, $sformatf("ACC track 31 read %h", data));
  gapless_summary("DR-9 window under traffic", 150);
endtask

// ======================================================================
// COEF window access under updates of one track back to back
// ======================================================================
// Track 14 at an interval of 2, with its bursts back to back, has an
// update decided every 16 cycles. Its snapshots carry zero errors, so
// every sum is zero, and with the leaks off an update leaves COEF as it is.
localparam int COEF_B2B_TRACK  = 14;
localparam int COEF_B2B_BURSTS = 500;
localparam int COEF_B2B_PHASES = 8;

// A COEF transfer may spend 256 core_clk cycles in the core. The crossing
// to the core and back is taken as the 6 apb_pclk cycles of a register
// transfer.
function automatic real coef_wait_bound_ns();
  return 256.0 * core_period_ns + 6.0 * APB_PERIOD_NS;
endfunction

task automatic queue_zero_error_bursts(int track, int number);
  logic [183:0] word;
  for (int k = 0; k < 8 * number; k++) begin
    word          = make_snapshot(track, k % 8 == 0, STYLE_RANDOM);
    word[135:128] = 8'h00;
    word[167:160] = 8'h00;
    queue_snapshot(word, 0);
  end
endtask

// Sets of the track decided while a COEF write is in flight may carry the
// value before the write or after it. They are marked as spanning the
// write, so each is resolved at its commit beat and the write lands once.
// A set that already has the written byte was decided after the model
// took the write.
function automatic void expect_either_value(int track, int index, logic [31:0] value, int start_edge);
  logic [7:0] written;
  written = 8'(rounded_byte(signed24(value)));
  foreach (expected[k]) begin
    if (expected[k].track == track && !expected[k].spanned && expected[k].last_edge >= start_edge &&
        expected[k].bytes[8*index +: 8] != written) begin
      expected[k].spanned                 = 1'b1;
      expected[k].new_bytes               = expected[k].bytes;
      expected[k].new_bytes[8*index +: 8] = written;
      for (int i = 0; i < VALUES; i++) expected[k].new_coef[i] = model.coef[track][i];
      expected[k].new_coef[index] = signed24(value);
    end
  end
endfunction

// Wait of the transfer that has just completed, from its setup cycle
function automatic void check_coef_wait(string name, string kind);
  real waited;
  waited = $realtime - apb_start_time;
  check(name, waited <= coef_wait_bound_ns(),
        $sformatf("%s waited %0d core_clk cycles (%0.1f ns), bound %0.1f ns, %0d snapshots still queued", kind,
                  core_edge - apb_start_core_edge, waited, coef_wait_bound_ns(), snap_queue.size()));
endfunction

function automatic logic [31:0] coef_read_value(logic [31:0] written);
  return {{8{written[23]}}, written[23:0]};
endfunction

// snap_ready hold of the next COEF transfer, watched until it completes.
// Bench state is read at the falling edge of core_clk, so that the
// monitor has already taken the rising edge. The bridge raises its request
// at the end of the setup cycle at the earliest, and the core sees it at
// the second core_clk edge after that.
task automatic check_coef_hold(string kind, int track);
  int      completed;
  int      request_edge;
  int      fall_edge;
  int      rise_edge;
  int      low_runs;
  int      update_edge;
  int      issue_edge;
  int      burst_edges[$];
  bit      low;
  realtime raised;

  wait_setup(0.0);
  completed    = apb_completed;
  raised       = apb_start_time + APB_PERIOD_NS;
  request_edge = -1;
  fall_edge    = -1;
  rise_edge    = -1;
  low_runs     = 0;
  update_edge  = -1;
  low          = 1'b0;
  while (apb_completed == completed) begin
    @(negedge core_clk);
    if (request_edge < 0 && core_edge_time > raised) request_edge = core_edge + 1;
    if (last_burst_edge[track] == core_edge) begin
      burst_edges.push_back(core_edge);
      if (fall_edge < 0 && last_outcome[track] == OUTCOME_UPDATE) update_edge = core_edge;
    end
    if (!sample_snap_ready && !low) begin
      low_runs++;
      if (fall_edge < 0) fall_edge = core_edge;
    end
    if (sample_snap_ready && low && rise_edge < 0) rise_edge = core_edge;
    low = !sample_snap_ready;
  end

  // Issue at t+17, or at the first later cycle without a decision
  issue_edge = update_edge + 17;
  while (issue_edge - 1 inside {burst_edges}) issue_edge++;

  check("COEF hold ends two cycles after the issue",
        update_edge >= 0 && low_runs == 1 && rise_edge == issue_edge + 2,
        $sformatf("%s: last update of track %0d before the hold at edge %0d, issue at %0d, snap_ready low from %0d to %0d in %0d runs, expected low to %0d and high at %0d",
                  kind, track, update_edge, issue_edge, fall_edge, rise_edge - 1, low_runs, issue_edge + 1,
                  issue_edge + 2));
  check("COEF hold starts after 224 cycles in the core",
        fall_edge >= 0 && fall_edge - request_edge >= 224,
        $sformatf("%s: snap_ready fell at edge %0d, %0d cycles after the request could first reach the core (edge %0d)",
                  kind, fall_edge, fall_edge - request_edge, request_edge));
endtask

function automatic int distinct_values(int values[$]);
  int seen[int];
  foreach (values[k]) seen[values[k]] = 1;
  return seen.num();
endfunction

// Start of the next WIN_DATA transfer, a set number of core_clk cycles
// after an update decision of the track. The transfer's setup follows at
// the next apb_pclk edge.
task automatic wait_update_phase(int track, int offset, output int update_edge);
  int guard;
  guard = 0;
  do begin
    @(negedge core_clk);
    guard++;
  end while (!(last_burst_edge[track] == core_edge && last_outcome[track] == OUTCOME_UPDATE) && guard < 64);
  check("bench reached the awaited decision", guard < 64, $sformatf("no update of track %0d", track));
  update_edge = core_edge;
  wait_core(offset);
endtask

task automatic test_coef_b2b();
  int          interval_of[TRACKS];
  int          read_index;
  int          write_index;
  logic [31:0] read_value;
  logic [31:0] old_value;
  logic [31:0] write_value;
  logic [31:0] data;
  logic [7:0]  old_byte;
  logic [7:0]  new_byte;
  logic [7:0]  pushed;
  int          start_count;
  int          withheld_before;
  int          low_before;
  int          read_wait;
  int          read_low;
  int          write_wait;
  int          write_low;
  int          read_cycles;
  int          read_cycles_low;
  int          write_cycles;
  int          write_cycles_low;
  int          update_edge;
  int          read_phases[$];
  int          write_phases[$];
  int          first_set;
  int          updates_before;
  int          updates_at_setup;
  int          updates_at_end;
  int          ordinal;
  int          sets_after;
  bit          write_done;
  bit          landed;
  bit          ok;
  require("COEF read under back-to-back updates within the wait bound");
  require("COEF write under back-to-back updates within the wait bound");
  require("COEF read under back-to-back updates returns COEF");
  require("COEF write under back-to-back updates read back");
  require("updates after a COEF write use the written value");
  require("bench offers a snapshot every cycle");
  require("COEF hold ends two cycles after the issue");
  require("COEF hold starts after 224 cycles in the core");
  require("bench spreads the COEF accesses over the update pattern");

  latency_bound_run = 1'b1;
  push_mode         = PUSH_HIGH;
  read_index        = 4 * 2 + 3;
  write_index       = 4 * 7;
  read_value        = 32'h00C3_2155;
  old_value         = 32'h0031_4000;
  read_wait         = 0;
  read_low          = 0;
  write_wait        = 0;
  write_low         = 0;

  // Configuration and COEF values, track still frozen
  set_steps(32'h0000_0013, 32'h0000_0010, 32'h0000_0010);
  for (int t = 0; t < TRACKS; t++) interval_of[t] = 16;
  interval_of[COEF_B2B_TRACK] = 2;
  set_intervals(interval_of);
  load_coefficients(COEF_B2B_TRACK, 12);
  window_write(GROUP_COEF, COEF_B2B_TRACK, read_index, read_value);
  window_write(GROUP_COEF, COEF_B2B_TRACK, write_index, old_value);
  release_tracks(~(32'h1 << COEF_B2B_TRACK));
  auto_guard      = 1'b0;
  withheld_before = withheld_cycles;

  // Each phase starts the read and the write its own number of cycles,
  // two apart, after an update decision
  for (int phase = 0; phase < COEF_B2B_PHASES; phase++) begin
    write_value = 32'h12A5_5A00 + (32'(phase) << 20);
    old_byte    = 8'(rounded_byte(signed24(old_value)));
    new_byte    = 8'(rounded_byte(signed24(write_value)));

    // Read during back-to-back bursts
    start_count = accepted_total;
    queue_zero_error_bursts(COEF_B2B_TRACK, COEF_B2B_BURSTS);
    wait_accepted(start_count + 64);
    apb_write(ADDR_WIN_ADDR, window_address(GROUP_COEF, COEF_B2B_TRACK, read_index));
    wait_update_phase(COEF_B2B_TRACK, 2 * phase, update_edge);
    check("bench traffic outlasts the COEF access", snap_queue.size() > 2000,
          $sformatf("%0d snapshots left before the read", snap_queue.size()));
    low_before = ready_low_cycles;
    fork
      begin
        apb_read(ADDR_WIN_DATA, data);
        read_phases.push_back((apb_start_core_edge - update_edge) % 16);
        read_cycles     = core_edge - apb_start_core_edge;
        read_cycles_low = ready_low_cycles - low_before;
        if (read_cycles > read_wait) read_wait = read_cycles;
        if (read_cycles_low > read_low) read_low = read_cycles_low;
        check_coef_wait("COEF read under back-to-back updates within the wait bound", "read");
      end
      check_coef_hold("read", COEF_B2B_TRACK);
    join
    check("COEF read under back-to-back updates returns COEF", data == coef_read_value(read_value),
          $sformatf("phase %0d: track %0d COEF %0d read %h, expected %h", phase, COEF_B2B_TRACK, read_index,
                    data, coef_read_value(read_value)));
    trim_traffic();
    wait_quiet();

    // Write during back-to-back bursts
    start_count    = accepted_total;
    first_set      = commit_log_track.size();
    updates_before = updates_of[COEF_B2B_TRACK];
    queue_zero_error_bursts(COEF_B2B_TRACK, COEF_B2B_BURSTS);
    wait_accepted(start_count + 64);
    apb_write(ADDR_WIN_ADDR, window_address(GROUP_COEF, COEF_B2B_TRACK, write_index));
    wait_update_phase(COEF_B2B_TRACK, 2 * phase, update_edge);
    check("bench traffic outlasts the COEF access", snap_queue.size() > 2000,
          $sformatf("%0d snapshots left before the write", snap_queue.size()));
    span_landed   = 1'b0;
    span_seen_old = 1'b0;
    write_done    = 1'b0;
    low_before    = ready_low_cycles;
    fork
      begin
        apb_write(ADDR_WIN_DATA, write_value);
        updates_at_end = updates_of[COEF_B2B_TRACK];
        write_phases.push_back((apb_start_core_edge - update_edge) % 16);
        write_cycles     = core_edge - apb_start_core_edge;
        write_cycles_low = ready_low_cycles - low_before;
        if (write_cycles > write_wait) write_wait = write_cycles;
        if (write_cycles_low > write_low) write_low = write_cycles_low;
        write_done = 1'b1;
        check_coef_wait("COEF write under back-to-back updates within the wait bound", "write");
      end
      begin
        wait_setup(0.0);
        // The write is expected to meet decisions of its track, which the
        // set checks below resolve, so the bench's schedule check is off.
        config_watch     = 1'b0;
        updates_at_setup = updates_of[COEF_B2B_TRACK];
        while (!write_done) begin
          expect_either_value(COEF_B2B_TRACK, write_index, write_value, apb_start_core_edge);
          @(posedge core_clk);
        end
      end
      check_coef_hold("write", COEF_B2B_TRACK);
    join
    expect_either_value(COEF_B2B_TRACK, write_index, write_value, apb_start_core_edge);
    wait_quiet();

    // Sets in decision order carry the old byte up to the write's setup and
    // the written byte after its completion, changing once between
    ordinal    = updates_before;
    sets_after = 0;
    landed     = 1'b0;
    for (int k = first_set; k < commit_log_track.size(); k++) begin
      if (commit_log_track[k] != COEF_B2B_TRACK) continue;
      ordinal++;
      pushed = commit_log_bytes[k][8*write_index +: 8];
      if (ordinal <= updates_at_setup) ok = pushed == old_byte;
      else if (ordinal > updates_at_end) ok = pushed == new_byte;
      else ok = pushed == new_byte || (pushed == old_byte && !landed);
      if (pushed == new_byte) landed = 1'b1;
      if (ordinal > updates_at_end) sets_after++;
      check("updates after a COEF write use the written value", ok,
            $sformatf("phase %0d: update %0d of track %0d pushed byte %0d = %h (old %h, written %h, write from update %0d to %0d)",
                      phase, ordinal, COEF_B2B_TRACK, write_index, pushed, old_byte, new_byte, updates_at_setup,
                      updates_at_end));
    end
    check("updates after a COEF write use the written value",
          sets_after >= 100 && ordinal == updates_of[COEF_B2B_TRACK],
          $sformatf("phase %0d: %0d sets decided after the write, %0d sets for %0d updates", phase, sets_after,
                    ordinal - updates_before, updates_of[COEF_B2B_TRACK] - updates_before));

    window_read(GROUP_COEF, COEF_B2B_TRACK, write_index, data);
    check("COEF write under back-to-back updates read back", data == coef_read_value(write_value),
          $sformatf("phase %0d: track %0d COEF %0d read %h, written %h", phase, COEF_B2B_TRACK, write_index,
                    data, write_value));
    $display("coef_b2b phase %0d: read from cycle %0d after an update, %0d cycles, snap_ready low %0d; write from cycle %0d, %0d cycles, snap_ready low %0d",
             phase, read_phases[phase], read_cycles, read_cycles_low, write_phases[phase], write_cycles, write_cycles_low);
    old_value = write_value;
  end
  auto_guard = 1'b1;

  // Each access started in its own phase of the 16-cycle update pattern
  check("bench spreads the COEF accesses over the update pattern",
        distinct_values(read_phases) == COEF_B2B_PHASES && distinct_values(write_phases) == COEF_B2B_PHASES,
        $sformatf("read phases %p, write phases %p", read_phases, write_phases));

  // Values after the traffic. One more update, so that the detector's
  // set follows the last write whatever its wait was.
  queue_zero_error_bursts(COEF_B2B_TRACK, 2);
  wait_quiet();
  check_track_coefficients("coef_b2b", COEF_B2B_TRACK);
  check("bench offers a snapshot every cycle", withheld_cycles == withheld_before,
        $sformatf("%0d cycles withheld", withheld_cycles - withheld_before));

  $display("coef_b2b figures are the longest over %0d phases of the update pattern", COEF_B2B_PHASES);
  $display("FIGURE coef_b2b_read_wait_cycles %0d", read_wait);
  $display("FIGURE coef_b2b_write_wait_cycles %0d", write_wait);
  $display("FIGURE coef_b2b_read_ready_low_cycles %0d", read_low);
  $display("FIGURE coef_b2b_write_ready_low_cycles %0d", write_low);
endtask

// ======================================================================
// ACC window access across its hold decision
// ======================================================================
// Tracks 0 to 27 send bursts back to back, so that no ACC port cycle is
// free. An access to one of the idle tracks 28 to 31 is served by the pass
// of one burst of its track, which the bench places a set number of cycles
// (the lead) after the request can first reach the core. The leads sweep
// the cycle in which the hold is decided.
localparam int ACC_HOLD_TRAFFIC_TRACKS = 28;
localparam int ACC_HOLD_FIRST_LEAD     = 501;
localparam int ACC_HOLD_LEADS          = 30;

typedef struct {
  bit          write;
  int          track;
  int          index;
  int          setup_edge;
  int          request_edge;
  int          planned_pass;
  int          pass_edge;
  int          low_cycles;
  int          low_edge;
  int          done_edge;
  logic [31:0] data;
  logic [31:0] expected;
} acc_hold_t;

function automatic string access_kind(bit write);
  if (write) return "write";
  return "read";
endfunction

function automatic int pass_position(int row);
  case (row)
    2:       return 0;
    1:       return 1;
    0:       return 2;
    default: return row;
  endcase
endfunction

// Inserts a burst of the track into gapless traffic so that its pass over
// the row is issued in the cycle that ends at edge pass_edge (cycle t+1+r
// of the cycle table). Called at a falling edge of core_clk. The first
// burst boundary takes a gap of up to 7 cycles to set the phase, long
// before the access may take a free port cycle.
function automatic bit place_pass(int track, int row, int pass_edge);
  int          slots;
  int          boundary;
  int          position;
  snap_entry_t entry;

  slots    = pass_edge - 1 - pass_position(row) - core_edge - 8;
  boundary = -1;
  for (int k = 1; k < snap_queue.size() && k < 16; k++)
    if (snap_queue[k].word[183]) begin
      boundary = k;
      break;
    end
  if (!presenting || boundary < 0 || slots < boundary || slots + 8 > snap_queue.size()) return 1'b0;

  position = boundary + 8 * ((slots - boundary) / 8);
  for (int k = 0; k < 8; k++) begin
    entry.word = make_snapshot(track, k == 0, STYLE_RANDOM);
    entry.gap  = 0;
    snap_queue.insert(position + k, entry);
  end
  snap_queue[boundary].gap = (slots - boundary) % 8;
  return 1'b1;
endfunction

task automatic acc_hold_access(input bit write, input int track, input int index, input int lead,
                               input logic [31:0] value, output acc_hold_t result);
  int      low_before;
  int      guard;
  bit      done;
  bit      placed;
  realtime raised;

  result.write      = write;
  result.track      = track;
  result.index      = index;
  result.pass_edge  = -1;
  result.low_edge   = -1;
  result.data       = value;
  apb_write(ADDR_WIN_ADDR, window_address(GROUP_ACC, track, index));
  if (write) begin
    ride_track        = track;
    ride_index        = index;
    ride_value        = value;
    ride_start_edge   = core_edge;
    ride_applied_edge = -1;
    ride_armed        = 1'b1;
  end
  done = 1'b0;
  fork
    begin
      if (write) apb_write(ADDR_WIN_DATA, value);
      else apb_read(ADDR_WIN_DATA, result.data);
      result.done_edge = core_edge;
      done             = 1'b1;
    end
    begin
      wait_setup(0.0);
      result.setup_edge = core_edge;
      low_before        = ready_low_cycles;
      raised            = apb_start_time + APB_PERIOD_NS;

      // First request edge, taken as for the COEF hold
      do @(negedge core_clk); while (core_edge_time <= raised);
      result.request_edge = core_edge + 1;
      result.planned_pass = result.request_edge + lead;
      result.expected     = 32'(model.acc[track][index]);
      placed              = place_pass(track, index / 4, result.planned_pass);
      check("bench places the pass on its cycle", placed,
            $sformatf("no room for a burst of track %0d at edge %0d (%0d snapshots queued)", track,
                      result.planned_pass, snap_queue.size()));
      while (!done) @(negedge core_clk);
      result.low_cycles = ready_low_cycles - low_before;
      if (result.low_cycles > 0) result.low_edge = last_low_edge;
    end
  join

  // The burst may still be on its way when a held access completes
  guard = 0;
  while (last_burst_edge[track] <= result.setup_edge && guard < 64) begin
    @(negedge core_clk);
    guard++;
  end
  if (last_burst_edge[track] > result.setup_edge)
    result.pass_edge = last_burst_edge[track] + 1 + pass_position(index / 4);
endtask

task automatic test_acc_hold();
  acc_hold_t   results[$];
  acc_hold_t   result;
  int          track;
  int          index;
  int          hold_lead;
  int          pass_lead;
  int          held;
  int          met_decision;
  int          met_after;
  bit          consistent;
  bit          expect_low;
  logic [31:0] value;
  require("ACC hold decided at one wait");
  require("ACC hold after 512 cycles of waiting");
  require("snap_ready low only for an ACC access unserved through its 512th cycle");
  require("ACC hold sweep meets the decision cycle");
  require("ACC access across the hold returns its value");
  require("ACC access across the hold completes after its pass or hold");
  require("window access within about 520 cycles");

  push_mode  = PUSH_HIGH;
  auto_guard = 1'b0;

  // A write and then a read of the same value at each lead. The read
  // returns the written value plus the sums of the burst that the write
  // rode.
  queue_rounds(6, 0, ACC_HOLD_TRAFFIC_TRACKS - 1, STYLE_RANDOM, 1'b0);
  wait_core(300);
  ride_free_allowed = 1'b1;
  for (int n = 0; n < ACC_HOLD_LEADS; n++) begin
    track = ACC_HOLD_TRAFFIC_TRACKS + n % 4;
    index = (7 * n) % SUMS;
    value = rand32() & 32'h00FF_FFFF;
    for (int k = 0; k < 2; k++) begin
      if (snap_queue.size() < 1200) queue_rounds(6, 0, ACC_HOLD_TRAFFIC_TRACKS - 1, STYLE_RANDOM, 1'b0);
      acc_hold_access(k == 0, track, index, ACC_HOLD_FIRST_LEAD + n, value, result);
      results.push_back(result);
    end
  end
  ride_free_allowed = 1'b0;
  trim_traffic();
  wait_quiet();
  auto_guard = 1'b1;

  // Cycle of the low snap_ready cycle after the request, the same for
  // every held access
  hold_lead  = -1;
  held       = 0;
  consistent = 1'b1;
  foreach (results[k]) begin
    if (results[k].low_cycles == 0) continue;
    held++;
    if (hold_lead < 0) hold_lead = results[k].low_edge - results[k].request_edge;
    if (results[k].low_edge - results[k].request_edge != hold_lead) consistent = 1'b0;
  end
  check("ACC hold decided at one wait", held > 0 && consistent,
        $sformatf("%0d of %0d accesses held, the first with its low cycle %0d cycles after the first request edge",
                  held, results.size(), hold_lead));

  // snap_ready falls two cycles after the decision, as for the COEF hold.
  // The decision is the access's 512th cycle in the core. The request
  // reaches the core at the first request edge at the earliest, and within
  // the 11 apb_pclk cycles (17 core_clk cycles) of a register transfer
  // after its setup at the latest.
  foreach (results[k]) begin
    result = results[k];
    if (result.low_cycles == 0) continue;
    check("ACC hold after 512 cycles of waiting",
          result.low_edge - 2 >= result.request_edge + 511 && result.low_edge - 2 <= result.setup_edge + 511 + 17,
          $sformatf("%s of track %0d: decision %0d cycles after the first request edge, %0d after the setup",
                    access_kind(result.write), result.track, result.low_edge - 2 - result.request_edge,
                    result.low_edge - 2 - result.setup_edge));
  end

  // A pass in the decision cycle or earlier serves the access in its
  // window, and a later pass leaves it to exactly one low cycle
  met_decision = 0;
  met_after    = 0;
  foreach (results[k]) begin
    result    = results[k];
    pass_lead = result.pass_edge - result.request_edge;
    expect_low = pass_lead > hold_lead - 2;
    if (pass_lead == hold_lead - 2) met_decision++;
    if (pass_lead == hold_lead - 1) met_after++;
    check("snap_ready low only for an ACC access unserved through its 512th cycle",
          result.pass_edge >= 0 && result.low_cycles == int'(expect_low) &&
          (!expect_low || result.low_edge <= result.pass_edge + 1),
          $sformatf("%s of track %0d ACC %0d: pass %0d cycles after the request edge (planned %0d), decision at %0d, snap_ready low for %0d cycles, last at %0d",
                    access_kind(result.write), result.track, result.index, pass_lead,
                    result.planned_pass - result.request_edge, hold_lead - 2, result.low_cycles,
                    result.low_edge - result.request_edge));
    check("bench places the pass on its cycle",
          result.pass_edge == result.planned_pass ||
          (result.low_cycles > 0 && result.pass_edge == result.planned_pass + 1),
          $sformatf("pass of track %0d at edge %0d, planned %0d", result.track, result.pass_edge,
                    result.planned_pass));
    if (!result.write)
      check("ACC access across the hold returns its value", result.data == result.expected,
            $sformatf("read of track %0d ACC %0d returned %h, expected %h", result.track, result.index,
                      result.data, result.expected));
    check("ACC access across the hold completes after its pass or hold",
          expect_low ? result.done_edge > result.low_edge + 4 && result.done_edge <= result.low_edge + 24 :
                       result.done_edge >= result.pass_edge + 6 && result.done_edge <= result.pass_edge + 16,
          $sformatf("%s of track %0d completed at edge %0d, pass at %0d, snap_ready low at %0d",
                    access_kind(result.write), result.track, result.done_edge, result.pass_edge,
                    result.low_edge));
    check("window access within about 520 cycles", result.done_edge - result.setup_edge <= 560,
          $sformatf("%s of track %0d took %0d core cycles", access_kind(result.write), result.track,
                    result.done_edge - result.setup_edge));
  end
  check("ACC hold sweep meets the decision cycle", met_decision >= 2 && met_after >= 2,
        $sformatf("%0d accesses with their pass in the decision cycle, %0d in the cycle after", met_decision,
                  met_after));

  $display("FIGURE acc_hold_ready_low_after_request_cycles %0d", hold_lead);
  $display("FIGURE acc_hold_held_accesses %0d", held);
endtask

// ======================================================================
// Interval, freeze, step and leak changes in mid-interval
// ======================================================================
task automatic bursts_of(int track, int number, int style);
  for (int k = 0; k < number; k++) queue_burst(track, style, 0);
endtask

// ======================================================================
// Writes racing a decision
// ======================================================================
// Bursts until the track's count is the given value, so that its next
// burst ends an interval of 2
task automatic prime_track(int track, int count);
  int guard;
  guard = 0;
  while (model.count[track] != count && guard < 20) begin
    bursts_of(track, 1, STYLE_RANDOM);
    wait_quiet();
    guard++;
  end
endtask

// The burst's last snapshot is held and offered a set number of core
// cycles after the write's setup, so the decision moves across the write.
task automatic race_burst(int track, logic [11:0] address, logic [31:0] data, int offset);
  hold_count++;
  bursts_of(track, 1, STYLE_RANDOM);
  wait_core(12);
  race_write = 1'b1;
  fork
    apb_write(address, data);
    begin
      wait_setup(0.0);
      wait_core(offset);
      hold_count--;
    end
  join
  wait_quiet();
endtask

task automatic race_sweep(string name, int kind, int track);
  int          old_before;
  int          new_before;
  logic [31:0] data;
  logic [31:0] word;
  old_before = race_old_total;
  new_before = race_new_total;
  for (int offset = 0; offset < 16; offset++) begin
    case (kind)
      0: begin
        prime_track(track, 1);
        race_burst(track, ADDR_STEP_EQ, offset[0] ? step_word(1, 0, 1, 1, 1, 8) : step_word(3, 0, 3, 1, 1, 9), offset);
      end
      1: begin
        apb_write(ADDR_FREEZE, model.freeze & ~(32'h1 << track));
        prime_track(track, 1);
        race_burst(track, ADDR_FREEZE, model.freeze | (32'h1 << track), offset);
      end
      2: begin
        word = model.interval_word(0);
        word[4*track +: 4] = 4'd1;
        apb_write(ADDR_INTERVAL0, word);
        prime_track(track, 1);
        word[4*track +: 4] = 4'd15;
        race_burst(track, ADDR_INTERVAL0, word, offset);
      end
      default: begin
        prime_track(track, 1);
        apb_write(ADDR_WIN_ADDR, window_address(GROUP_COEF, track, 4 + offset % 8));
        race_burst(track, ADDR_WIN_DATA, offset[0] ? 32'h0040_0000 : 32'h00C0_0000, offset);
        window_read(GROUP_COEF, track, 4 + offset % 8, data);
      end
    endcase
  end
  check(name, race_old_total > old_before && race_new_total > new_before,
        $sformatf("%0d races resolved before the write, %0d after", race_old_total - old_before,
                  race_new_total - new_before));
endtask

task automatic test_config();
  int          sets_before;
  int          interval_of[TRACKS];
  logic [31:0] data;
  bit          error_flag;
  require("interval change takes effect at the next decision");
  require("freeze change takes effect at the next decision");
  require("step change takes effect at the next decision");
  require("INTERVAL 0 is stored as 1");
  require("register field rules");
  require("write racing a decision gives one whole outcome");

  latency_bound_run = 1'b1;
  push_mode         = PUSH_HIGH;
  set_steps(default_step_eq, default_step_pred, default_step_gain);
  for (int t = 0; t < TRACKS; t++) interval_of[t] = 16;
  interval_of[0] = 4;
  interval_of[1] = 6;
  interval_of[2] = 3;
  interval_of[3] = 8;
  set_intervals(interval_of);
  for (int t = 0; t < 4; t++) load_coefficients(t, 4);
  release_tracks(32'hFFFF_FFF0);

  // Interval shortened below the burst count
  bursts_of(0, 2, STYLE_RANDOM);
  bursts_of(1, 3, STYLE_RANDOM);
  wait_quiet();
  sets_before = commits[0];
  apb_write(ADDR_INTERVAL0, 32'hFFFF_7251);
  bursts_of(0, 1, STYLE_RANDOM);
  wait_quiet();
  check("interval change takes effect at the next decision", commits[0] == sets_before + 1 && model.count[0] == 0,
        $sformatf("track 0: %0d sets after the interval change", commits[0] - sets_before));

  // Interval lengthened, then shortened again
  sets_before = commits[1];
  apb_write(ADDR_INTERVAL0, 32'hFFFF_72F1);
  bursts_of(1, 3, STYLE_RANDOM);
  wait_quiet();
  check("interval change takes effect at the next decision", commits[1] == sets_before && model.count[1] == 6,
        $sformatf("track 1: %0d sets, count %0d", commits[1] - sets_before, model.count[1]));
  apb_write(ADDR_INTERVAL0, 32'hFFFF_7211);
  bursts_of(1, 1, STYLE_RANDOM);
  wait_quiet();
  check("interval change takes effect at the next decision", commits[1] == sets_before + 1,
        $sformatf("track 1: %0d sets", commits[1] - sets_before));

  // Freeze in mid-interval: ACC cleared and nothing pushed, then released
  bursts_of(2, 1, STYLE_RANDOM);
  apb_write(ADDR_FREEZE, 32'hFFFF_FFF4);
  sets_before = commits[2];
  bursts_of(2, 2, STYLE_POSITIVE);
  wait_quiet();
  check("freeze change takes effect at the next decision",
        commits[2] == sets_before && last_outcome[2] == OUTCOME_FROZEN && model.acc[2][0] == 0,
        $sformatf("track 2: %0d sets, outcome %s", commits[2] - sets_before, last_outcome[2].name()));
  window_read(GROUP_ACC, 2, 0, data);
  bursts_of(2, 1, STYLE_RANDOM);
  apb_write(ADDR_FREEZE, 32'hFFFF_FFF0);
  bursts_of(2, 2, STYLE_RANDOM);
  wait_quiet();
  check("freeze change takes effect at the next decision", commits[2] == sets_before + 1,
        $sformatf("track 2: %0d sets after release", commits[2] - sets_before));

  // Steps and leaks changed in mid-interval, several times
  for (int n = 0; n < 6; n++) begin
    sets_before = commits[3];
    bursts_of(3, 4, STYLE_RANDOM);
    apb_write(ADDR_STEP_EQ, step_word(rand_range(0, 3), rand_range(0, 15), rand_range(0, 3), rand_range(0, 15),
                                              chance(60), rand_range(8, 23)));
    apb_write(ADDR_STEP_PRED, step_word(rand_range(0, 3), rand_range(0, 15), 3, rand_range(0, 15), 1, 8 + n));
    apb_write(ADDR_STEP_GAIN, step_word(1, n, 3, 15 - n, n[0], 23 - n));
    bursts_of(3, 4, (n == 2) ? STYLE_POSITIVE : STYLE_RANDOM);
    wait_quiet();
    check("step change takes effect at the next decision", commits[3] == sets_before + 1 && set_mismatches == 0,
          $sformatf("track 3: %0d sets, %0d mismatching beats", commits[3] - sets_before, set_mismatches));
  end

  // Field rules
  apb_write(ADDR_INTERVAL3, 32'h0F00_1020);
  apb_check_read("INTERVAL 0 is stored as 1", ADDR_INTERVAL3, 32'h1F11_1121);
  apb_write(ADDR_STEP_GAIN, 32'hFFFF_FFFF);
  apb_check_read("register field rules", ADDR_STEP_GAIN, STEP_MASK);
  apb_write(ADDR_WIN_ADDR, 32'hFFFF_FFFF);
  apb_check_read("register field rules", ADDR_WIN_ADDR, WIN_ADDR_MASK);
  apb_write(ADDR_ID, 32'h0);
  apb_check_read("register field rules", ADDR_ID, ID_VALUE);
  apb_write(ADDR_WIN_ADDR, window_address(3, 0, 0));
  apb_transfer(1'b1, ADDR_WIN_DATA, 32'h1, data, error_flag);
  check("register field rules", error_flag, "window write to group 3 completed without apb_pslverr");
  apb_transfer(1'b0, 12'h0F0, 32'h0, data, error_flag);
  check("register field rules", error_flag && data == 0, "read of an unlisted address");
  apb_transfer(1'b0, 12'h012, 32'h0, data, error_flag);
  check("register field rules", !error_flag && data == model.step[0],
        $sformatf("read of 0x012 returned %h", data));

  // Track 0 with its new interval of 2, and a leak on a negative coefficient
  apb_write(ADDR_STEP_GAIN, step_word(0, 0, 0, 0, 1, 8));
  window_write(GROUP_COEF, 0, 28, 32'h0080_0000);
  bursts_of(0, 4, STYLE_SMALL);
  wait_quiet();

  // Writes that land before, in and after the cycle of a decision, on
  // tracks 4 to 7 at an interval of 2
  apb_write(ADDR_INTERVAL0, {16'h1111, model.interval_word(0) & 32'h0000_FFFF});
  apb_write(ADDR_FREEZE, 32'hFFFF_FF00);
  race_sweep("STEP write racing a decision", 0, 4);
  race_sweep("FREEZE write racing a decision", 1, 5);
  race_sweep("INTERVAL write racing a decision", 2, 6);
  race_sweep("COEF write racing a decision", 3, 7);
  $display("FIGURE race_outcomes_old %0d", race_old_total);
  $display("FIGURE race_outcomes_new %0d", race_new_total);
endtask

// ======================================================================
// Saturation and the clamp after rounding
// ======================================================================
task automatic test_saturate();
  logic [31:0] data;
  logic [31:0] pred_values[12];
  require("DR-3 clamp at 0x7F8000 and limits");
  require("DR-3 coefficients reach both limits");
  require("accumulators saturate");

  latency_bound_run = 1'b1;
  push_mode         = PUSH_HIGH;

  // Equalizer taps move by twice the accumulator. Predictor and gain taps
  // hold through sign code 10, the second code for a term that is off.
  // Rows 4 to 6 hold a value just below a rounding edge in each of the
  // four positions, so a stray carry changes a byte.
  set_steps(step_word(1, 0, 1, 0, 0, 8), step_word(2, 0, 2, 0, 0, 8), step_word(2, 3, 2, 5, 0, 8));
  all_intervals(2);
  pred_values = '{32'h007F_8000, 32'h007F_7FFF, 32'h007F_8001, 32'h007F_FFFF, 32'h0080_0000, 32'h0080_7FFF,
                  32'h0080_8000, 32'h00FE_7FFF, 32'h00FF_7FFF, 32'h0000_7FFF, 32'h0001_7FFF, 32'h00FF_8000};
  for (int track = 0; track < 3; track++) begin
    for (int k = 0; k < 12; k++) window_write(GROUP_COEF, track, 16 + k, pred_values[k]);
    window_write(GROUP_COEF, track, 28, 32'h007F_8000);
  end
  for (int k = 0; k < 16; k++) begin
    window_write(GROUP_COEF, 0, k, 32'h007E_0000 + 32'(k * 32'h1000));
    window_write(GROUP_COEF, 1, k, 32'h007F_7F00 + 32'(k * 16));
    window_write(GROUP_COEF, 2, k, 32'h0081_0000 + 32'(k * 32'h1000));
  end
  window_write(GROUP_ACC, 0, 1, 32'h007F_FFF0);
  window_write(GROUP_ACC, 2, 1, 32'h0080_0010);
  release_tracks(32'hFFFF_FFF8);

  // Track 0 upwards, track 1 through 0x7F8000 in small steps, track 2 downwards
  for (int n = 0; n < 4; n++) begin
    bursts_of(0, 2, STYLE_POSITIVE);
    bursts_of(1, 2, STYLE_SMALL);
    bursts_of(2, 2, STYLE_NEGATIVE);
  end
  wait_quiet();
  for (int n = 0; n < 6; n++) bursts_of(1, 2, STYLE_SMALL);
  wait_quiet();

  for (int track = 0; track < 3; track++) begin
    check("DR-3 clamp at 0x7F8000 and limits", detector_valid[track] &&
          detector[track][8*16 +: 8] == 8'h7F && detector[track][8*17 +: 8] == 8'h7F &&
          detector[track][8*19 +: 8] == 8'h7F && detector[track][8*20 +: 8] == 8'h80 &&
          detector[track][8*28 +: 8] == 8'h7F,
          $sformatf("track %0d predictor bytes %h, gain byte %h", track, detector[track][8*16 +: 96],
                    detector[track][8*28 +: 8]));
  end
  check("DR-3 clamp at 0x7F8000 and limits", detector[0][7:0] == 8'h7F && detector[2][7:0] == 8'h80,
        $sformatf("tap 0 bytes %h and %h", detector[0][7:0], detector[2][7:0]));
  window_read(GROUP_COEF, 0, 0, data);
  check("DR-3 coefficients reach both limits", data == 32'h007F_FFFF, $sformatf("track 0 tap 0 %h", data));
  window_read(GROUP_COEF, 2, 0, data);
  check("DR-3 coefficients reach both limits", data == 32'hFF80_0000, $sformatf("track 2 tap 0 %h", data));
  window_read(GROUP_COEF, 1, 15, data);
  window_read(GROUP_COEF, 1, 0, data);
  check("accumulators saturate", model.acc_saturations >= 4 && set_mismatches == 0,
        $sformatf("%0d saturating adds, %0d mismatching beats", model.acc_saturations, set_mismatches));

  // Leak on both signs at the limits
  apb_write(ADDR_STEP_EQ, step_word(0, 0, 0, 0, 1, 8));
  apb_write(ADDR_STEP_PRED, step_word(1, 15, 0, 0, 1, 23));
  bursts_of(0, 2, STYLE_RANDOM);
  bursts_of(2, 2, STYLE_RANDOM);
  wait_quiet();
  window_read(GROUP_COEF, 0, 0, data);
  window_read(GROUP_COEF, 2, 0, data);
endtask

// ======================================================================
// Re-push
// ======================================================================
task automatic test_repush();
  logic [31:0]  data;
  logic [255:0] waiting_set;
  logic [255:0] words;
  int           first;
  int           start_apb;
  int           deferred_sum;
  require("re-push of a frozen track is discarded");
  require("decision during a COMMIT write takes that buffer");
  require("re-push sends COMMIT");
  require("re-push requests served in ascending order");
  require("case 2 re-push behind a waiting set");
  require("case 4 COMMIT read without push_ready");
  require("COMMIT write overwritten by a waiting set");
  require("DR-2 re-push during an update sends the new set");
  require("STATUS with sets waiting");
  require("deferral behind a re-push that took the last buffer");

  push_mode = PUSH_HIGH;
  set_steps(default_step_eq, default_step_pred, default_step_gain);
  all_intervals(2);

  // COMMIT rows loaded, re-push of a frozen track
  for (int row = 0; row < 8; row++) begin
    words[32*row +: 32] = rand32();
    window_write(GROUP_COMMIT, 2, 4 * row, words[32*row +: 32]);
  end
  for (int row = 0; row < 8; row++) begin
    window_write(GROUP_COMMIT, 3, 4 * row, rand32());
    window_write(GROUP_COMMIT, 9, 4 * row, rand32());
  end
  first = commit_log_track.size();
  for (int t = 0; t < TRACKS; t++) apb_write(ADDR_REPUSH, t);
  wait_core(300);
  apb_check_read("re-push of a frozen track is discarded", ADDR_REPUSH, 32'h0);
  check("re-push of a frozen track is discarded", commit_log_track.size() == first, "set sent for a frozen track");

  // Re-push of a released track sends the loaded rows
  release_tracks(32'hFFFF_FC03);
  apb_write(ADDR_REPUSH, 32'hFFFF_FFE2);
  wait_quiet();
  check("re-push sends COMMIT", detector_valid[2] && detector[2] == words,
        $sformatf("detector holds %h", detector[2]));

  // Three sets waiting, two re-push requests, served in ascending order
  push_mode = PUSH_LOW;
  bursts_of(4, 2, STYLE_RANDOM);
  bursts_of(5, 2, STYLE_RANDOM);
  bursts_of(6, 2, STYLE_RANDOM);
  wait_snapshots();
  wait_core(40);
  check_status("STATUS with sets waiting", 32'h0000_0007);
  apb_write(ADDR_REPUSH, 9);
  apb_write(ADDR_REPUSH, 3);
  wait_core(40);
  apb_check_read("re-push requests served in ascending order", ADDR_REPUSH, 32'h0000_0208);
  check_status("STATUS with sets waiting", 32'h0000_000F);
  first = commit_log_track.size();
  push_mode = PUSH_HIGH;
  wait_quiet();
  check("re-push requests served in ascending order",
        commit_log_track.size() == first + 5 && commit_log_track[first] == 4 && commit_log_track[first + 1] == 5 &&
        commit_log_track[first + 2] == 6 && commit_log_track[first + 3] == 3 && commit_log_track[first + 4] == 9,
        $sformatf("%0d sets after release, order %p", commit_log_track.size() - first, commit_log_track[first:$]));
  check_status("STATUS with sets waiting", 32'h0);

  // Case 2: re-push requested while a newer set of the track waits
  bursts_of(7, 2, STYLE_RANDOM);
  wait_quiet();
  push_mode = PUSH_LOW;
  bursts_of(7, 2, STYLE_RANDOM);
  wait_snapshots();
  wait_core(40);
  waiting_set = expected[0].bytes;
  apb_write(ADDR_REPUSH, 7);
  wait_core(100);
  first = commit_log_track.size();
  push_mode = PUSH_HIGH;
  wait_quiet();
  check("case 2 re-push behind a waiting set",
        commit_log_track.size() == first + 2 && detector[7] == waiting_set &&
        commit_log_bytes[first] == waiting_set && commit_log_bytes[first + 1] == waiting_set,
        $sformatf("%0d sets, detector holds %h", commit_log_track.size() - first, detector[7]));

  // Case 4: COMMIT read with a set waiting and push_ready low
  bursts_of(8, 2, STYLE_RANDOM);
  wait_quiet();
  push_mode = PUSH_LOW;
  bursts_of(8, 2, STYLE_RANDOM);
  wait_snapshots();
  wait_core(40);
  waiting_set = expected[0].bytes;
  apb_write(ADDR_WIN_ADDR, window_address(GROUP_COMMIT, 8, 0));
  start_apb = apb_edge;
  apb_read(ADDR_WIN_DATA, data);
  check("case 4 COMMIT read without push_ready", data == set_word(last_committed[8], 0) && apb_edge - start_apb < 60,
        $sformatf("read %h in %0d apb_pclk cycles, last committed row %h", data, apb_edge - start_apb,
                  set_word(last_committed[8], 0)));
  window_read(GROUP_COMMIT, 8, 4, data);
  check("DR-2 COMMIT read before the commit beat returns the old set", data == set_word(last_committed[8], 1),
        $sformatf("read %h", data));
  window_write(GROUP_COMMIT, 8, 8, 32'h5555_AAAA);
  window_read(GROUP_COMMIT, 8, 8, data);
  check("COMMIT write overwritten by a waiting set", data == 32'h5555_AAAA, $sformatf("read %h before commit", data));
  push_mode = PUSH_HIGH;
  wait_quiet();
  window_read(GROUP_COMMIT, 8, 8, data);
  check("COMMIT write overwritten by a waiting set", data == set_word(waiting_set, 2),
        $sformatf("read %h after commit, set row %h", data, set_word(waiting_set, 2)));

  // Two sets wait and a re-push takes the last buffer, so the next
  // interval end is deferred
  push_mode = PUSH_LOW;
  bursts_of(4, 2, STYLE_RANDOM);
  bursts_of(5, 2, STYLE_RANDOM);
  wait_snapshots();
  wait_core(40);
  apb_write(ADDR_REPUSH, 6);
  wait_core(100);
  repush_claimed[6] = 1'b1;
  first = deferrals_total;
  bursts_of(7, 2, STYLE_RANDOM);
  wait_snapshots();
  wait_core(10);
  check("deferral behind a re-push that took the last buffer", deferrals_total == first + 1,
        $sformatf("%0d deferrals", deferrals_total - first));
  apb_check_read("deferral behind a re-push that took the last buffer", ADDR_DEFERRED, model.deferred);
  first = commit_log_track.size();
  push_mode = PUSH_HIGH;
  wait_quiet();
  check("deferral behind a re-push that took the last buffer",
        commit_log_track.size() == first + 3 && commit_log_track[first + 2] == 6,
        $sformatf("%0d sets after release", commit_log_track.size() - first));

  // A decision during the COMMIT rows of a set takes that set's buffer,
  // while a re-push that waits for a free buffer does not
  push_mode = PUSH_LOW;
  bursts_of(4, 2, STYLE_RANDOM);
  bursts_of(5, 2, STYLE_RANDOM);
  bursts_of(6, 2, STYLE_RANDOM);
  bursts_of(8, 1, STYLE_RANDOM);
  wait_snapshots();
  wait_core(40);
  apb_write(ADDR_REPUSH, 3);
  wait_core(20);
  hold_count++;
  bursts_of(8, 1, STYLE_RANDOM);
  wait_core(20);
  first        = commit_log_track.size();
  deferred_sum = deferrals_total;
  push_mode    = PUSH_HIGH;
  wait_commit(4, 200);
  push_mode = PUSH_LOW;
  hold_count--;
  wait_core(40);
  check("decision during a COMMIT write takes that buffer", deferrals_total == deferred_sum && last_outcome[8] == OUTCOME_UPDATE,
        $sformatf("track 8 outcome %s", last_outcome[8].name()));
  apb_check_read("decision during a COMMIT write takes that buffer", ADDR_DEFERRED, model.deferred);
  push_mode = PUSH_HIGH;
  wait_quiet();
  check("decision during a COMMIT write takes that buffer",
        commit_log_track.size() == first + 5 && commit_log_track[first + 3] == 8 && commit_log_track[first + 4] == 3,
        $sformatf("%0d sets, order %p", commit_log_track.size() - first, commit_log_track[first:$]));

  // Re-push requested just after an update's decision
  for (int n = 0; n < 3; n++) begin
    first = commit_log_track.size();
    bursts_of(9, 2, STYLE_RANDOM);
    wait_decision(9, OUTCOME_UPDATE);
    waiting_set = expected[$].bytes;
    apb_write(ADDR_REPUSH, 9);
    wait_quiet();
    check("DR-2 re-push during an update sends the new set",
          commit_log_track.size() == first + 2 && commit_log_bytes[first + 1] == waiting_set && detector[9] == waiting_set,
          $sformatf("%0d sets, detector holds %h", commit_log_track.size() - first, detector[9]));
  end
endtask

// ======================================================================
// Core reset alone
// ======================================================================
task automatic core_reset_during_read(realtime delay, logic [31:0] value);
  logic [31:0] data;
  bit          error;
  fork
    apb_transfer(1'b0, ADDR_STEP_EQ, '0, data, error);
    begin
      wait_setup(delay);
      core_rst_n = 1'b0;
      wait_core(2);
      #(0.9);
      core_rst_n = 1'b1;
    end
  join
  check("DR-5 read across core reset", (error && data == 0) || (!error && data == value),
        $sformatf("reset %0.1f ns into the read: data %h, pslverr %0b", delay, data, error));
  wait_sweep();
endtask

task automatic startup_after_reset();
  set_steps(default_step_eq, default_step_pred, default_step_gain);
  all_intervals(3);
  apb_write(ADDR_INTERVAL0, 32'h1111_2121);
  load_coefficients(0, 2);
  release_tracks(32'hFFFF_0000);
endtask

task automatic test_core_reset();
  logic [31:0]  data;
  bit           error;
  realtime      phases[5];
  int           lengths[5];
  logic [255:0] held_set;
  int           sets_before;
  require("register reset values");
  require("DR-4 outputs change only at clock edges");
  require("DR-4 nothing accepted after the reset edge");
  require("DR-11 no push before a track is released");
  require("DR-5 read across core reset");
  require("case 5 FREEZE write across core reset");
  require("access in the first cycle after core reset");
  require("sweep takes 256 cycles");
  require("sets abandoned at core reset");
  require("DR-4 reset takes effect at the second core_clk edge");
  require("test_mode bypasses the reset synchronizer");

  check_reset_values();
  push_mode         = PUSH_RANDOM;
  push_high_percent = 85;
  startup_after_reset();

  phases  = '{0.7, 3.3, 6.1, 9.4, 12.6};
  lengths = '{2, 3, 2, 5, 2};
  for (int n = 0; n < 5; n++) begin
    queue_rounds(3, 0, 15, STYLE_RANDOM, 1'b1);
    wait_core(rand_range(150, 500));
    fork
      core_reset(phases[n], lengths[n]);
      begin
        // An access and a snapshot in the first cycle after release
        @(posedge core_rst_n);
        @(posedge apb_pclk);
        apb_transfer(1'b0, ADDR_FREEZE, '0, data, error);
        check("access in the first cycle after core reset", error && data == 0,
              $sformatf("read during the sweep returned %h, pslverr %0b", data, error));
      end
    join
    wait_sweep();
    $display("FIGURE sweep_cycles %0d", sweep_count);
    apb_check_read("register reset values", ADDR_FREEZE, 32'hFFFF_FFFF);
    apb_check_read("register reset values", ADDR_STEP_EQ, 32'h0);
    wait_core(300);
    check("DR-11 no push before a track is released", sets_waiting() == 0, "set claimed while every track is frozen");
    startup_after_reset();
  end
  trim_traffic();
  wait_quiet();
  $display("FIGURE reset_to_ready_low_edges %0d", worst_reset_edges);

  // Sets waiting at a reset are abandoned, and a reset during the sweep
  // starts it again
  push_mode   = PUSH_LOW;
  held_set    = detector[0];
  sets_before = sets_checked;
  bursts_of(0, 2, STYLE_RANDOM);
  bursts_of(2, 2, STYLE_RANDOM);
  wait_snapshots();
  wait_core(40);
  check("sets abandoned at core reset", sets_waiting() == 2, $sformatf("%0d sets waiting", sets_waiting()));
  core_reset(5.0, 3);
  wait_core(120);
  core_reset(2.0, 2);
  wait_sweep();
  push_mode = PUSH_HIGH;
  wait_core(300);
  check("sets abandoned at core reset", detector[0] == held_set && sets_checked == sets_before,
        "a set waiting at the reset reached the detector");
  startup_after_reset();

  // Reads of a configured register with the core reset at several phases
  apb_write(ADDR_STEP_EQ, 32'h0012_3456);
  for (int n = 0; n < 8; n++) begin
    apb_write(ADDR_STEP_EQ, 32'h0012_3456);
    core_reset_during_read(1.0 + 17.3 * n, 32'h0012_3456 & STEP_MASK);
  end

  // Case 5: FREEZE write pending when a two-cycle core reset begins
  for (int n = 0; n < 3; n++) begin
    fork
      apb_transfer(1'b1, ADDR_FREEZE, 32'h0, data, error);
      begin
        wait_setup(1.0 + 2.0 * n);
        core_rst_n = 1'b0;
        wait_core(2);
        #(0.4);
        core_rst_n = 1'b1;
      end
    join
    check("case 5 FREEZE write across core reset", error, "FREEZE write ended without apb_pslverr");
    wait_sweep();
    wait_apb(20);
    apb_check_read("case 5 FREEZE write across core reset", ADDR_FREEZE, 32'hFFFF_FFFF);
    apb_write(ADDR_STEP_GAIN, 32'h0000_0111);
    apb_check_read("case 5 FREEZE write across core reset", ADDR_STEP_GAIN, 32'h0000_0111);
  end

  // snap_ready is first sampled low at the third edge after core_rst_n
  // falls, so it fell at the second
  check("DR-4 reset takes effect at the second core_clk edge", best_reset_edges == 3 && worst_reset_edges == 3,
        $sformatf("snap_ready first sampled low %0d to %0d edges after core_rst_n fell", best_reset_edges, worst_reset_edges));

  // Synchronizer bypass: with test_mode high the reset acts before the
  // next edge. Outputs then change between edges, so that check is off.
  wait_quiet();
  outputs_armed = 1'b0;
  test_mode     = 1'b1;
  wait_core(4);
  #(5.2);
  core_rst_n = 1'b0;
  @(posedge core_clk);
  #(1.0);
  check("test_mode bypasses the reset synchronizer", !snap_ready, "snap_ready high one edge after core_rst_n fell");
  wait_core(4);
  test_mode = 1'b0;
  wait_core(2);
  #(3.0);
  core_rst_n = 1'b1;
  wait_sweep();
  outputs_armed = 1'b1;
  apb_check_read("register reset values", ADDR_FREEZE, 32'hFFFF_FFFF);
endtask

// ======================================================================
// APB reset alone
// ======================================================================
task automatic test_apb_reset();
  logic [31:0] data;
  bit          error;
  logic [31:0] old_value;
  require("case 3 APB reset during a waiting ACC read");
  require("DR-5 APB reset during a window write");
  require("access in the first cycle after APB reset");
  require("APB reset keeps configuration");

  push_mode = PUSH_HIGH;
  set_steps(default_step_eq, default_step_pred, default_step_gain);
  all_intervals(3);
  window_write(GROUP_ACC, 31, 3, 32'h00AB_CDEF);
  window_write(GROUP_ACC, 0, 0, 32'h0000_0ACE);
  release_tracks(32'hFFFF_0000);
  queue_rounds(60, 0, 15, STYLE_RANDOM, 1'b0);
  wait_core(200);

  // Case 3: ACC read of an idle track, APB reset while it waits
  for (int n = 0; n < 2; n++) begin
    apb_write(ADDR_WIN_ADDR, window_address(GROUP_ACC, 31, 3));
    fork
      apb_transfer(1'b0, ADDR_WIN_DATA, '0, data, error);
      begin
        wait_core(120 + 90 * n);
        apb_reset(2.3 + 7.1 * n, 2);
      end
    join
    @(posedge apb_pclk);
    apb_write(ADDR_STEP_GAIN, 32'h0000_1537 + n);
    apb_transfer(1'b0, ADDR_STEP_GAIN, '0, data, error);
    check("case 3 APB reset during a waiting ACC read", !error && data == 32'h0000_1537 + n,
          $sformatf("STEP_GAIN read %h (pslverr %0b) after the APB reset", data, error));
  end

  // DR-5: APB reset while a window write waits in the core
  apb_write(ADDR_WIN_ADDR, window_address(GROUP_ACC, 30, 29));
  apb_abort_applies = 1'b1;
  fork
    apb_transfer(1'b1, ADDR_WIN_DATA, 32'h0065_4321, data, error);
    begin
      wait_core(150);
      apb_reset(5.5, 3);
    end
  join
  apb_abort_applies = 1'b0;
  apb_transfer(1'b0, ADDR_WIN_ADDR, '0, data, error);
  check("access in the first cycle after APB reset", !error && data == window_address(GROUP_ACC, 30, 29),
        $sformatf("WIN_ADDR read %h (pslverr %0b)", data, error));
  apb_transfer(1'b0, ADDR_WIN_DATA, '0, data, error);
  check("DR-5 APB reset during a window write", !error && data == 32'h0065_4321,
        $sformatf("ACC read %h after the write across APB reset", data));
  window_read(GROUP_ACC, 31, 3, data);
  check("DR-5 APB reset during a window write", data == 32'hFFAB_CDEF, $sformatf("ACC track 31 read %h", data));

  // Register write across an APB reset: either outcome, then read back
  hold_decisions();
  for (int n = 0; n < 3; n++) begin
    old_value = model.step[0];
    fork
      apb_transfer(1'b1, ADDR_STEP_EQ, 32'h0010_2000 + n, data, error);
      begin
        wait_setup(3.0 + 20.0 * n);
        apb_presetn = 1'b0;
        wait_apb(2);
        #(1.7);
        apb_presetn = 1'b1;
      end
    join
    apb_transfer(1'b0, ADDR_STEP_EQ, '0, data, error);
    check("APB reset keeps configuration", !error && (data == old_value || data == (32'h0010_2000 + n)),
          $sformatf("STEP_EQ read %h, old %h", data, old_value));
    model.step[0] = data;
  end
  release_decisions();
  apb_check_read("APB reset keeps configuration", ADDR_FREEZE, 32'hFFFF_0000);
  apb_check_read("APB reset keeps configuration", ADDR_INTERVAL1, model.interval_word(1));

  // APB reset with no transfer, then an access in the first cycle after it
  apb_reset(11.0, 4);
  apb_transfer(1'b0, ADDR_ID, '0, data, error);
  check("access in the first cycle after APB reset", !error && data == ID_VALUE,
        $sformatf("ID read %h (pslverr %0b)", data, error));
  wait_quiet();
endtask

// ======================================================================
// Deferral and resume
// ======================================================================
task automatic test_defer();
  logic [31:0] data;
  int          interval_of[TRACKS];
  int          updates_before;
  require("case 6 deferral and resume");
  require("DR-2 no mixed set");
  require("DR-2 COMMIT read before the commit beat returns the old set");
  require("STATUS with sets waiting");

  set_steps(default_step_eq, default_step_pred, default_step_gain);
  for (int t = 0; t < TRACKS; t++) interval_of[t] = 2;
  interval_of[9] = 16;
  set_intervals(interval_of);
  release_tracks(32'hFFFF_FDF7);

  // One set committed for a COMMIT reference
  push_mode = PUSH_HIGH;
  bursts_of(3, 2, STYLE_RANDOM);
  wait_quiet();

  // Back-to-back bursts of track 3 with push_ready low: three sets wait,
  // further interval ends defer
  push_mode = PUSH_LOW;
  bursts_of(3, 12, STYLE_RANDOM);
  wait_snapshots();
  wait_core(40);
  check("case 6 deferral and resume", deferrals_total == 5, $sformatf("%0d deferrals predicted", deferrals_total));
  check_status("STATUS with sets waiting", 32'h0000_0007);
  window_read(GROUP_COMMIT, 3, 0, data);
  check("DR-2 COMMIT read before the commit beat returns the old set", data == set_word(last_committed[3], 0),
        $sformatf("read %h, last committed %h", data, set_word(last_committed[3], 0)));
  apb_check_read("case 6 deferral and resume", ADDR_DEFERRED, 32'd5);

  // Push resumes while the track keeps sending
  bursts_of(3, 14, STYLE_RANDOM);
  wait_accepted(accepted_total + 24);
  push_mode = PUSH_HIGH;
  wait_quiet();
  apb_read(ADDR_DEFERRED, data);
  check("case 6 deferral and resume", data == model.deferred && set_mismatches == 0,
        $sformatf("DEFERRED %0d, model %0d, %0d mismatching beats", data, model.deferred, set_mismatches));

  // Deferral at interval 16 holds the count at 15
  push_mode = PUSH_LOW;
  bursts_of(3, 6, STYLE_RANDOM);
  bursts_of(9, 20, STYLE_SMALL);
  wait_snapshots();
  wait_core(40);
  check("case 6 deferral and resume", model.count[9] == 15, $sformatf("count of track 9 is %0d", model.count[9]));
  updates_before = updates_total;
  push_mode = PUSH_RANDOM;
  push_high_percent = 50;
  bursts_of(9, 3, STYLE_SMALL);
  bursts_of(3, 8, STYLE_RANDOM);
  wait_snapshots();
  push_mode = PUSH_HIGH;
  wait_quiet();
  check("case 6 deferral and resume", updates_total > updates_before, "no update after the deferrals");
  check("DR-2 no mixed set", set_mismatches == 0 && sets_checked > 10,
        $sformatf("%0d sets, %0d mismatching beats", sets_checked, set_mismatches));
  apb_read(ADDR_DEFERRED, data);
  apb_write(ADDR_DEFERRED, 32'h0);
  apb_check_read("case 6 deferral and resume", ADDR_DEFERRED, 32'h0);
endtask

// ======================================================================
// Replay of vectors written by the Python model
// ======================================================================
localparam int REPLAY_RECORDS = 4096;
localparam int REPLAY_SETS    = 512;

logic [231:0] replay_stimulus[REPLAY_RECORDS];
logic [263:0] replay_sets[REPLAY_SETS];

task automatic test_replay();
  logic [231:0] record;
  logic [31:0]  data;
  bit           error;
  int           kind;
  int           first;
  int           number;
  require("replay reads match the Python model");
  require("replay sets match the Python model");

  for (int k = 0; k < REPLAY_RECORDS; k++) replay_stimulus[k] = '0;
  for (int k = 0; k < REPLAY_SETS; k++) replay_sets[k] = {8'hFF, 256'h0};
  $readmemh("tests/cases/replay_stim.hex", replay_stimulus);
  $readmemh("tests/cases/replay_sets.hex", replay_sets);
  check("replay vectors present", replay_stimulus[0][231:228] != 0, "tests/cases/replay_stim.hex is empty");

  push_mode = PUSH_HIGH;
  first     = commit_log_track.size();
  for (int k = 0; k < REPLAY_RECORDS; k++) begin
    record = replay_stimulus[k];
    kind   = int'(record[231:228]);
    if (kind == 15 || kind == 0) break;
    if (kind != 1) wait_snapshots();
    case (kind)
      1: queue_snapshot(record[183:0], 0);
      2, 4: begin
        apb_transfer(1'b1, record[227:216], record[215:184], data, error);
        check("replay reads match the Python model", error == (kind == 4),
              $sformatf("record %0d: write 0x%03h pslverr %0b", k, record[227:216], error));
      end
      3, 5: begin
        apb_transfer(1'b0, record[227:216], '0, data, error);
        check("replay reads match the Python model", error == (kind == 5) && data == record[215:184],
              $sformatf("record %0d: read 0x%03h returned %h (pslverr %0b), expected %h", k, record[227:216],
                        data, error, record[215:184]));
      end
      6: wait_core(int'(record[215:184]));
      7: push_mode = record[184] ? PUSH_HIGH : PUSH_LOW;
      8: wait_quiet();
      default: check("replay vectors present", 0, $sformatf("record %0d has kind %0d", k, kind));
    endcase
  end
  wait_quiet();

  number = 0;
  while (number < REPLAY_SETS && replay_sets[number][263:256] != 8'hFF) number++;
  check("replay sets match the Python model", commit_log_track.size() - first == number && number > 0,
        $sformatf("%0d sets sent, %0d in the vectors", commit_log_track.size() - first, number));
  for (int k = 0; k < number && first + k < commit_log_track.size(); k++)
    check("replay sets match the Python model",
          commit_log_track[first + k] == int'(replay_sets[k][260:256]) && commit_log_bytes[first + k] == replay_sets[k][255:0],
          $sformatf("set %0d: track %0d %h, vectors track %0d %h", k, commit_log_track[first + k],
                    commit_log_bytes[first + k], replay_sets[k][260:256], replay_sets[k][255:0]));
endtask

// ======================================================================
// Step writes across two updates back to back
// ======================================================================
// Full-scale predictor samples of one condition and a full-scale gain
// product, so that rows 5 to 7 of the set move with the step
localparam int SPAN_FIRST  = 4;
localparam int SPAN_SECOND = 5;

task automatic queue_span_burst(int track, int condition);
  logic [183:0] word;
  for (int k = 0; k < 8; k++) begin
    word          = condition_snapshot(track, k == 0, condition, 1'b1);
    word[135:128] = 8'h80;
    word[177:170] = 8'(rand_range(-128, -100));
    queue_snapshot(word, 0);
  end
endtask

// Both completing snapshots are held and then offered back to back, a
// set number of cycles after the write's setup, so the two decisions
// come 8 cycles apart and the write lands before, between or after them.
task automatic span_bursts(logic [11:0] address, logic [31:0] data, int offset);
  hold_count++;
  queue_span_burst(SPAN_FIRST, 2);
  queue_span_burst(SPAN_SECOND, 3);
  wait_core(12);
  span_write = 1'b1;
  fork
    apb_write(address, data);
    begin
      wait_setup(0.0);
      wait_core(offset);
      hold_count--;
    end
  join
  wait_quiet();
endtask

task automatic test_step_span();
  logic [31:0] plus_step;
  logic [31:0] minus_step;
  logic [11:0] address;
  require("step write across updates gives each set one step value");
  require("step write lands between two updates");
  require("step span predictor coefficients match model");
  require("step span other coefficients match model");
  require("step span COMMIT rows match model");

  latency_bound_run = 1'b1;
  push_mode         = PUSH_HIGH;
  plus_step         = step_word(1, 0, 1, 1, 1, 12);
  minus_step        = step_word(3, 0, 3, 1, 0, 8);
  set_steps(default_step_eq, plus_step, plus_step);
  all_intervals(2);
  load_coefficients(SPAN_FIRST, 6);
  load_coefficients(SPAN_SECOND, 6);
  release_tracks(~((32'h1 << SPAN_FIRST) | (32'h1 << SPAN_SECOND)));

  // STEP_PRED steers rows 4 to 6 and STEP_GAIN row 7. Each write turns
  // both terms and the leak around, so consecutive writes keep the
  // coefficients away from saturation.
  for (int kind = 0; kind < 2; kind++) begin
    address = (kind == 0) ? ADDR_STEP_PRED : ADDR_STEP_GAIN;
    for (int offset = 0; offset < 12; offset++) begin
      prime_track(SPAN_FIRST, 1);
      prime_track(SPAN_SECOND, 1);
      span_bursts(address, offset[0] ? plus_step : minus_step, offset);
    end
  end

  $display("FIGURE span_outcomes_old %0d", span_old_total);
  $display("FIGURE span_outcomes_new %0d", span_new_total);
  $display("FIGURE span_splits %0d", span_split_total);
  check("step write lands between two updates", span_split_total >= 2 && set_mismatches == 0,
        $sformatf("%0d spans with the write between the two decisions, %0d mismatching beats", span_split_total,
                  set_mismatches));
  check_track_coefficients("step span", SPAN_FIRST);
  check_track_coefficients("step span", SPAN_SECOND);
endtask

// ======================================================================
// Core reset held across the end of a read
// ======================================================================
// A long core reset falls at a sweep of times into a register read, some
// of them just before or at the core's acknowledge. The bridge answers
// two apb_pclk edges after its first synchronizer stage takes the
// acknowledge, and the bench sees the answer one edge later, so a read
// answered with data had its acknowledge taken three edges before the
// bench saw it. That edge must not come after the core's reset edge. A
// second read, issued while the reset is still held, does not cross and
// completes with an error before the reset is released.
task automatic test_ack_reset();
  logic [31:0] data;
  logic [31:0] second_data;
  bit          error;
  bit          second_error;
  realtime     reset_edge_time;
  realtime     release_time;
  realtime     first_time;
  realtime     done_time;
  realtime     delay;
  int          answered;
  require("read across a held core reset");
  require("read answered with data only if acknowledged before the reset edge");
  require("transfer during a held core reset answered before release");

  answered = 0;
  for (int n = 0; n < 24; n++) begin
    delay = 60.0 + 6.25 * n;
    apb_write(ADDR_STEP_EQ, 32'h0012_3456);
    fork
      begin
        apb_transfer(1'b0, ADDR_STEP_EQ, '0, data, error);
        first_time = $realtime;
      end
      begin
        wait_setup(delay);
        core_rst_n = 1'b0;
        repeat (2) @(posedge core_clk);
        reset_edge_time = $realtime;
        wait_core(46);
        #(0.9);
        core_rst_n   = 1'b1;
        release_time = $realtime;
      end
      begin
        @(negedge core_rst_n);
        wait_apb(12);
        apb_transfer(1'b0, ADDR_ID, '0, second_data, second_error);
        done_time = $realtime;
      end
    join
    check("read across a held core reset", (error && data == 0) || (!error && data == (32'h0012_3456 & STEP_MASK)),
          $sformatf("reset %0.2f ns into the read: data %h, pslverr %0b", delay, data, error));
    if (!error) begin
      answered++;
      check("read answered with data only if acknowledged before the reset edge",
            first_time - 3.0 * APB_PERIOD_NS <= reset_edge_time,
            $sformatf("reset %0.2f ns into the read: acknowledge taken %0.2f ns after the reset edge", delay,
                      first_time - 3.0 * APB_PERIOD_NS - reset_edge_time));
    end
    check("transfer during a held core reset answered before release",
          second_error && second_data == 0 && done_time < release_time,
          $sformatf("reset %0.2f ns into the first read: second read %h, pslverr %0b, completed %0.1f ns after release",
                    delay, second_data, second_error, done_time - release_time));
    wait_sweep();
  end
  $display("FIGURE ack_reset_reads_answered %0d", answered);
endtask
