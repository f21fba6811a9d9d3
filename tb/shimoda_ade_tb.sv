// ======================================================================
// shimoda_ade_tb.sv
// Self-checking top-level testbench of Shimoda-ADE
// ======================================================================

module shimoda_ade_tb;

  import ade_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Ports and device under test
  // ====================================================================
  logic         core_clk    = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         apb_pclk    = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         snap_valid  = 1'b0;
  wire          snap_ready;
  logic [183:0] snap_data   = '0;
  wire          push_valid;
  logic         push_ready  = 1'b1;
  wire  [63:0]  push_data;
  wire  [4:0]   push_track;
  wire  [1:0]   push_beat;
  wire          push_commit;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [8:0]   scan_in     = '0;
  wire  [8:0]   scan_out;

  shimoda_ade dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .snap_valid  (snap_valid),
    .snap_ready  (snap_ready),
    .snap_data   (snap_data),
    .push_valid  (push_valid),
    .push_ready  (push_ready),
    .push_data   (push_data),
    .push_track  (push_track),
    .push_beat   (push_beat),
    .push_commit (push_commit),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ====================================================================
  // Run control
  // ====================================================================
  string       test_name = "workload";
  int          seed      = 1;
  real         core_period_ns = 13.333;
  localparam real APB_PERIOD_NS = 20.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
  end

  // Clocks
  initial begin
    #0.1;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The APB clock starts at an odd offset so that its edges drift across
  // the core clock's.
  initial begin
    #3.7;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // Random numbers
  ade_random random = new(1);

  function automatic int unsigned rand32();
    return random.next();
  endfunction

  function automatic int rand_range(int low, int high);
    return random.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return random.chance(percent);
  endfunction

  // ====================================================================
  // Checks
  // ====================================================================
  ade_checks checks = new();

  function automatic void check(string name, bit ok, string message);
    checks.check(name, ok, message);
  endfunction

  function automatic void pass(string name);
    checks.check(name, 1'b1, "");
  endfunction

  function automatic void require(string name);
    checks.require(name);
  endfunction

  task automatic finish_run();
    checks.report();
    $display("FIGURE cycles %0d", core_edge);
    if (checks.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", checks.errors, test_name);
    end
    $finish;
  endtask

  // ====================================================================
  // Scoreboard state
  // ====================================================================
  ade_model model = new();

  typedef struct {
    int           track;
    logic [255:0] bytes;
    int           last_edge;
    bit           repush;
    bit           ready_low;
    bit           raced;
    bit           old_updates;
    bit           new_updates;
    logic [255:0] new_bytes;
    bit           spanned;
    int           new_coef[VALUES];
  } set_t;

  set_t         expected[$];
  set_t         current;
  bit           current_active = 1'b0;
  int           next_beat = 0;
  logic [255:0] received = '0;
  logic [255:0] detector[TRACKS] = '{default: '0};
  bit           detector_valid[TRACKS] = '{default: 0};

  bit           repush_pending[TRACKS] = '{default: 0};
  bit           repush_claimed[TRACKS] = '{default: 0};
  bit           repush_free_seen[TRACKS] = '{default: 0};
  int           commit_ends[$];
  logic [31:0]  repush_requested = '0;

  int           core_edge = 0;
  realtime      core_edge_time = 0.0;
  int           apb_edge = 0;
  realtime      apb_edge_time = 0.0;

  // Core reset and sweep
  bit           core_down = 1'b1;
  bit           core_up = 1'b0;
  bit           live = 1'b0;
  int           sram_violations_seen = 0;
  bit           sweeping = 1'b0;
  int           reset_edges = 0;
  bit           reset_seen_low = 1'b0;
  int           worst_reset_edges = 0;
  int           best_reset_edges = 1000;
  int           release_edge = 0;
  realtime      fall_time = -1.0e9;
  realtime      up_time   = 1.0e12;
  int           sweep_count = 0;

  // Decisions and sets
  int           decisions[TRACKS] = '{default: 0};
  outcome_t     last_outcome[TRACKS] = '{default: OUTCOME_NONE};
  int           last_burst_edge[TRACKS] = '{default: 0};
  int           commits[TRACKS] = '{default: 0};
  logic [255:0] last_committed[TRACKS] = '{default: '0};
  int           updates_total = 0;
  int           updates_of[TRACKS] = '{default: 0};
  int           deferrals_total = 0;
  int           sets_checked = 0;
  int           set_mismatches = 0;
  int           worst_latency = 0;
  int           latency_sets = 0;
  bit           latency_bound_run = 1'b0;
  int           ambiguous_decisions = 0;
  int           decision_edges[$];
  int           commit_starts[$];
  int           commit_write_edge = 0;
  int           commit_write_free = 0;
  int           commit_log_track[$];
  logic [255:0] commit_log_bytes[$];

  // Snapshot driver
  typedef struct {
    logic [183:0] word;
    int           gap;
  } snap_entry_t;

  snap_entry_t  snap_queue[$];
  bit           presenting = 1'b0;
  bit           presenting_completer = 1'b0;
  bit           measure_rate = 1'b0;
  int           accepted_total = 0;
  int           hold_count = 0;
  bit           auto_guard = 1'b1;
  bit           quiet = 1'b0;
  bit           snap_queue_empty = 1'b1;
  int           offered_cycles = 0;
  int           accepted_count = 0;
  int           withheld_cycles = 0;
  int           ready_low_cycles = 0;
  int           acc_pending_edge = -1;
  int           coef_pending_edge = -1;
  int           last_low_edge = -1000;

  // Push ready driver
  localparam int PUSH_HIGH   = 0;
  localparam int PUSH_LOW    = 1;
  localparam int PUSH_RANDOM = 2;
  int           push_mode = 0;
  int           push_high_percent = 70;
  int           push_flip_percent = 12;
  bit           push_level = 1'b1;

  // ACC window write that rides a burst's pass
  bit           ride_armed = 1'b0;
  int           ride_track = 0;
  int           ride_index = 0;
  logic [31:0]  ride_value = '0;
  int           ride_start_edge = 0;
  int           ride_applied_edge = 0;
  bit           ride_free_allowed = 1'b0;

  // ====================================================================
  // Snapshot words
  // ====================================================================
  function automatic logic [183:0] make_snapshot(int track, bit start, int style);
    return random.snapshot(track, start, style);
  endfunction

  task automatic queue_snapshot(logic [183:0] word, int gap);
    snap_entry_t entry;
    entry.word = word;
    entry.gap  = gap;
    snap_queue.push_back(entry);
    snap_queue_empty = 1'b0;
    quiet            = 1'b0;
  endtask

  task automatic queue_burst(int track, int style, int gap_percent);
    for (int k = 0; k < 8; k++)
      queue_snapshot(make_snapshot(track, k == 0, style), chance(gap_percent) ? rand_range(1, 4) : 0);
  endtask

  // ====================================================================
  // Core side: monitor, scoreboard and drivers
  // ====================================================================
  logic         sample_snap_valid = '0;
  logic         sample_snap_ready = '0;
  logic [183:0] sample_snap_data = '0;
  logic         sample_push_valid = '0;
  logic         sample_push_ready = '0;
  logic [63:0]  sample_push_data = '0;
  logic [4:0]   sample_push_track = '0;
  logic [1:0]   sample_push_beat = '0;
  logic         sample_push_commit = '0;
  logic         previous_push_valid = '0;
  logic         previous_push_ready = '0;
  logic [63:0]  previous_push_data = '0;
  logic [4:0]   previous_push_track = '0;
  logic [1:0]   previous_push_beat = '0;
  logic         previous_push_commit = '0;
  bit           hold_check_armed = 1'b0;

  function automatic int sets_waiting();
    return expected.size() + (current_active ? 1 : 0);
  endfunction

  // Re-push requests that may or may not hold a buffer yet
  function automatic int repushes_possible();
    int total;
    total = 0;
    for (int t = 0; t < TRACKS; t++) total += repush_pending[t] && !repush_claimed[t];
    return total;
  endfunction

  // Requests that have seen a free buffer since they were made. A re-push
  // takes only a free buffer, so one that never saw a free buffer cannot
  // hold one at a decision.
  function automatic int repushes_claimable();
    int total;
    total = 0;
    for (int t = 0; t < TRACKS; t++) total += repush_pending[t] && !repush_claimed[t] && repush_free_seen[t];
    return total;
  endfunction

  // Free buffers, counted high: a set claimed at the last decision and a
  // set in its last two COMMIT rows count as free.
  function automatic void watch_free_buffers();
    int busy;
    while (commit_ends.size() > 0 && commit_ends[0] <= core_edge) void'(commit_ends.pop_front());
    busy = repushes_claimed() + (current_active ? 1 : 0);
    foreach (expected[k]) if (expected[k].last_edge < core_edge - 1) busy++;
    foreach (commit_ends[k]) if (core_edge < commit_ends[k] - 2) busy++;
    if (busy < 3)
      for (int t = 0; t < TRACKS; t++) if (repush_pending[t] && !repush_claimed[t]) repush_free_seen[t] = 1'b1;
  endfunction

  function automatic int repushes_claimed();
    int total;
    total = 0;
    for (int t = 0; t < TRACKS; t++) total += repush_pending[t] && repush_claimed[t];
    return total;
  endfunction

  // Buffers that count as busy at a decision in the cycle after this edge:
  // sets claimed whose COMMIT rows have not started to be written. COMMIT
  // rows of one set are written in the 8 cycles after its commit beat, or
  // after the rows of the set committed before it.
  function automatic int buffers_busy();
    int busy;
    while (commit_starts.size() > 0 && commit_starts[0] <= core_edge + 1) void'(commit_starts.pop_front());
    busy = sets_waiting() + commit_starts.size() + repushes_claimed();
    return busy;
  endfunction

  function automatic bit predict_defer(int track);
    int busy;
    busy = buffers_busy();
    if (busy < 3 && busy + repushes_claimable() >= 3) begin
      ambiguous_decisions++;
      check("bench decision is predictable", 0,
            $sformatf("track %0d decision with %0d buffers busy and %0d re-push requests open",
                      track, busy, repushes_claimable()));
    end
    return busy >= 3;
  endfunction

  // Push port rules and beats
  task automatic monitor_push();
    logic [255:0] expect_bytes;
    int           latency;

    if (sample_push_valid) begin
      if (sample_push_commit == (sample_push_beat == 2'd3)) pass("push_commit only on beat 3");
      else check("push_commit only on beat 3", 0,
                 $sformatf("beat %0d with push_commit %0b", sample_push_beat, sample_push_commit));
    end

    if (hold_check_armed && core_rst_n && previous_push_valid && !previous_push_ready) begin
      if (sample_push_valid && sample_push_data == previous_push_data &&
            sample_push_track == previous_push_track && sample_push_beat == previous_push_beat &&
            sample_push_commit == previous_push_commit) pass("push outputs hold while not ready");
      else check("push outputs hold while not ready", 0,
                 "push outputs changed while push_ready was low");
    end

    if (!(sample_push_valid && sample_push_ready)) return;

    if (!current_active) begin
      if (sample_push_beat == 2'd0) pass("beats start at beat 0");
      else check("beats start at beat 0", 0,
                 $sformatf("set of track %0d starts at beat %0d", sample_push_track, sample_push_beat));
      if (expected.size() > 0 && expected[0].track == int'(sample_push_track)) begin
        current = expected.pop_front();
      end else if (repush_pending[sample_push_track]) begin
        current.track     = int'(sample_push_track);
        current.bytes     = model.commit_bytes(int'(sample_push_track));
        current.last_edge = core_edge;
        current.repush    = 1'b1;
        current.ready_low = 1'b0;
        current.raced     = 1'b0;
        current.spanned   = 1'b0;
        repush_pending[sample_push_track] = 1'b0;
        repush_claimed[sample_push_track] = 1'b0;
      end else begin
        check("every set is expected", 0,
              $sformatf("unexpected set of track %0d (next expected: %s)", sample_push_track,
                        expected.size() > 0 ? $sformatf("track %0d", expected[0].track) : "none"));
        current.track     = int'(sample_push_track);
        current.bytes     = 'x;
        current.last_edge = core_edge;
        current.repush    = 1'b0;
        current.ready_low = 1'b1;
        current.raced     = 1'b0;
        current.spanned   = 1'b0;
      end
      if (current.raced) race_started = 1'b1;
      current_active = 1'b1;
      next_beat      = 0;
      received       = '0;
    end else begin
      if (int'(sample_push_beat) == next_beat &&
            int'(sample_push_track) == current.track) pass("beats of one set in order");
      else check("beats of one set in order", 0,
                 $sformatf("beat %0d of track %0d inside set of track %0d at beat %0d", sample_push_beat, sample_push_track, current.track, next_beat));
    end

    expect_bytes = current.bytes;
    received[64*next_beat +: 64] = sample_push_data;
    if (!current.raced && !current.spanned) begin
      if (sample_push_data === expect_bytes[64*next_beat +: 64]) begin
        pass("set matches model");
      end else begin
        set_mismatches++;
        check("set matches model", 0,
              $sformatf("%s of track %0d beat %0d: got %h expected %h", current.repush ? "re-push" : "set",
                        current.track, next_beat, sample_push_data, expect_bytes[64*next_beat +: 64]));
      end
    end

    if (next_beat < 3) begin
      next_beat++;
      return;
    end

    // Commit beat
    if (current.raced) resolve_race_set();
    if (current.spanned) resolve_span_set();
    current_active    = 1'b0;
    commit_write_edge = (core_edge + 1 > commit_write_free) ? core_edge + 1 : commit_write_free;
    commit_write_free = commit_write_edge + 8;
    commit_starts.push_back(commit_write_edge);
    commit_ends.push_back(commit_write_edge + 8);
    sets_checked++;
    detector[current.track]       = received;
    detector_valid[current.track] = 1'b1;
    commits[current.track]++;
    last_committed[current.track]   = current.bytes;
    commit_log_track.push_back(current.track);
    commit_log_bytes.push_back(received);
    if (current.bytes !== 'x) model.commit_set(current.track, current.bytes);
    if (!current.repush) begin
      latency = core_edge - current.last_edge;
      if (latency_bound_run && !current.ready_low) begin
        latency_sets++;
        if (latency > worst_latency) worst_latency = latency;
        if (latency <= 26) pass("commit latency within 26 cycles");
        else check("commit latency within 26 cycles", 0,
                   $sformatf("track %0d commit beat %0d cycles after its last snapshot", current.track, latency));
      end
    end
  endtask

  // Snapshot acceptance and decisions
  task automatic monitor_snapshot();
    int       track;
    bit       completes;
    bit       defer;
    outcome_t outcome;
    outcome_t new_outcome;
    outcome_t span_outcome;
    bit       racing;
    bit       spanning;
    set_t     entry;

    if (measure_rate && sample_snap_valid) begin
      offered_cycles++;
      if (sample_snap_ready) accepted_count++;
    end
    if (!(sample_snap_valid && sample_snap_ready)) return;
    accepted_total++;

    track     = snapshot_track(sample_snap_data);
    completes = model.completes_burst(sample_snap_data);
    defer     = 1'b0;
    if (completes) begin
      if (model.interval_end(track) && !model.frozen(track)) defer = predict_defer(track);
      if (ride_armed && ride_applied_edge < 0 && ride_track == track && core_edge > ride_start_edge + 4) begin
        model.acc[track][ride_index] = signed24(ride_value);
        ride_applied_edge = core_edge;
      end
    end

    racing = 1'b0;
    if (completes && race_forked) begin
      check("bench keeps other decisions out of a race", 0,
            $sformatf("track %0d decision before the race on track %0d is resolved", track, race_track));
    end else if (completes && race_open) begin
      fork_race();
      racing = 1'b1;
    end

    spanning = completes && span_open;
    if (spanning) begin
      span_world = new model;
      span_world.write_register(span_request.address, span_request.data);
    end

    outcome = model.snapshot(sample_snap_data, defer);
    if (race_forked) new_outcome = race_world.snapshot(sample_snap_data, defer);
    if (spanning) span_outcome = span_world.snapshot(sample_snap_data, defer);
    if (completes && acc_read_active && track == acc_read_track) begin
      acc_read_values.push_back(model.acc_before[track][acc_read_index]);
      acc_read_passes++;
      acc_read_last = core_edge;
    end
    if (!completes) return;

    decisions[track]++;
    last_outcome[track]    = outcome;
    last_burst_edge[track] = core_edge;
    decision_edges.push_back(core_edge);
    if (decision_edges.size() > 64) void'(decision_edges.pop_front());
    if (outcome == OUTCOME_DEFERRED) deferrals_total++;
    if (racing) begin
      race_decision(track, outcome, new_outcome);
      return;
    end
    if (spanning && span_outcome != outcome)
      check("bench span is decidable", 0,
            $sformatf("track %0d outcome %s or %s", track, outcome.name(), span_outcome.name()));
    if (outcome == OUTCOME_UPDATE) begin
      updates_total++;
      updates_of[track]++;
      entry.track     = track;
      for (int i = 0; i < VALUES; i++) entry.bytes[8*i +: 8] = model.last_set[i];
      entry.last_edge = core_edge;
      entry.repush    = 1'b0;
      entry.ready_low = 1'b0;
      entry.raced     = 1'b0;
      entry.spanned   = spanning;
      if (spanning) begin
        foreach (expected[k])
          if (expected[k].spanned && expected[k].track == track)
            check("bench span is decidable", 0, $sformatf("two updates of track %0d in one span", track));
        for (int i = 0; i < VALUES; i++) begin
          entry.new_bytes[8*i +: 8] = span_world.last_set[i];
          entry.new_coef[i]         = span_world.coef[track][i];
        end
      end
      expected.push_back(entry);
    end
  endtask

  // Snapshot driver
  task automatic drive_snapshots();
    if (sample_snap_valid && sample_snap_ready && presenting) begin
      void'(snap_queue.pop_front());
      presenting = 1'b0;
    end
    if (!presenting && snap_queue.size() > 0) begin
      if (snap_queue[0].gap > 0) begin
        snap_queue[0].gap--;
      end else if (!(hold_count > 0 && model.completes_burst(snap_queue[0].word))) begin
        presenting = 1'b1;
      end
    end
    if (!presenting && snap_queue.size() > 0) withheld_cycles++;
    presenting_completer = presenting && model.completes_burst(snap_queue[0].word);
    snap_valid <= presenting;
    snap_data  <= presenting ? snap_queue[0].word : {rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
  endtask

  // Push ready driver
  task automatic drive_push_ready();
    bit level;
    case (push_mode)
      PUSH_HIGH: level = 1'b1;
      PUSH_LOW:  level = 1'b0;
      default: begin
        if (chance(push_flip_percent)) push_level = chance(push_high_percent);
        level = push_level;
      end
    endcase
    push_ready <= level;
  endtask

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;

    sample_snap_valid  = snap_valid;
    sample_snap_ready  = snap_ready;
    sample_snap_data   = snap_data;
    sample_push_valid  = push_valid;
    sample_push_ready  = push_ready;
    sample_push_data   = push_data;
    sample_push_track  = push_track;
    sample_push_beat   = push_beat;
    sample_push_commit = push_commit;

    // Reset edge and sweep. Registers enter reset at most three edges after
    // core_rst_n falls, and from then on until the sweep ends nothing may be
    // accepted or offered.
    if (core_down) reset_edges++;
    if (core_down && !reset_seen_low && !sample_snap_ready) begin
      reset_seen_low = 1'b1;
      if (core_up && reset_edges > worst_reset_edges) worst_reset_edges = reset_edges;
      if (core_up && reset_edges < best_reset_edges) best_reset_edges = reset_edges;
    end
    if (core_down && reset_edges > 3) begin
      if (sample_snap_ready && core_rst_n && sweeping) begin
        core_down   = 1'b0;
        sweeping    = 1'b0;
        core_up     = 1'b1;
        up_time     = $realtime;
        sweep_count = core_edge - release_edge;
        if (sweep_count >= 256 && sweep_count <= 264) pass("sweep takes 256 cycles");
        else check("sweep takes 256 cycles", 0,
                   $sformatf("snap_ready rose %0d cycles after core reset release", sweep_count));
      end else if (!sample_snap_ready && !sample_push_valid) begin
        pass("DR-4 nothing accepted after the reset edge");
      end else begin
        check("DR-4 nothing accepted after the reset edge", 0,
              $sformatf("snap_ready %0b push_valid %0b %0d edges after core_rst_n fell",
                        sample_snap_ready, sample_push_valid, reset_edges));
      end
    end else if (!core_down && !sample_snap_ready) begin
      // An ACC window access may hold snap_ready low for one cycle once it
      // has waited two spans of 256 cycles, and again every 256 cycles. A
      // COEF access that has waited 224 cycles holds it low until issued.
      ready_low_cycles++;
      if (acc_pending_edge >= 0 && core_edge - acc_pending_edge >= 500 && core_edge - last_low_edge >= 250)
        pass("snap_ready low only for a waiting window access");
      else if (coef_pending_edge >= 0 && core_edge - coef_pending_edge >= 224)
        pass("snap_ready low only for a waiting window access");
      else check("snap_ready low only for a waiting window access", 0,
                 $sformatf("snap_ready low with %s", acc_pending_edge >= 0 ?
                           $sformatf("an ACC access pending for %0d cycles, %0d cycles after the last low cycle",
                                     core_edge - acc_pending_edge, core_edge - last_low_edge) :
                           coef_pending_edge >= 0 ?
                           $sformatf("a COEF access pending for %0d cycles", core_edge - coef_pending_edge) :
                           "no window access pending"));
      last_low_edge = core_edge;
    end

    // Push port
    live = core_up && (!core_down || reset_edges <= 3);
    if (core_up && core_rst_n && model.freeze == '1 && sets_waiting() == 0 && repushes_possible() == 0 &&
        repushes_claimed() == 0) begin
      if (!sample_push_valid) pass("DR-11 no push before a track is released");
      else check("DR-11 no push before a track is released", 0,
                 $sformatf("set of track %0d offered while every track is frozen", sample_push_track));
    end
    if (live) begin
      monitor_push();
      for (int k = 0; k < expected.size(); k++) if (!sample_push_ready) expected[k].ready_low = 1'b1;
      if (current_active && !sample_push_ready) current.ready_low = 1'b1;
    end
    previous_push_valid  = sample_push_valid;
    previous_push_ready  = sample_push_ready;
    previous_push_data   = sample_push_data;
    previous_push_track  = sample_push_track;
    previous_push_beat   = sample_push_beat;
    previous_push_commit = sample_push_commit;
    hold_check_armed     = live && core_rst_n;

    // Snapshots
    if (live) monitor_snapshot();
    race_timeout();
    watch_free_buffers();
    drive_snapshots();
    if (hold_count > 0 && !presenting_completer) guard_edges++;
    else guard_edges = 0;
    guard_ready = guard_edges >= 3;
    snap_queue_empty = snap_queue.size() == 0 && !presenting;
    quiet = snap_queue.size() == 0 && !presenting && sets_waiting() == 0 && repushes_possible() == 0 &&
            repushes_claimed() == 0;
    drive_push_ready();

    watch_core_edge();
    if (core_down && reset_edges == 3) reset_model();

    // SRAM port rule, from the macro models
    if (sram_rule_active) begin
      if (sram_rule_violations == sram_violations_seen) pass("SRAM port rule");
      else check("SRAM port rule", 0, sram_rule_message);
    end
    sram_violations_seen = sram_rule_violations;
    sram_rule_active     = !core_down;
  end

  // Outputs of the core domain change only at core_clk edges
  bit outputs_armed = 1'b0;

  always @(snap_ready or push_valid or push_data or push_track or push_beat or push_commit) begin
    if (outputs_armed) begin
      if ($realtime == core_edge_time) pass("DR-4 outputs change only at clock edges");
      else check("DR-4 outputs change only at clock edges", 0,
                 $sformatf("core output changed %0.3f ns after the core_clk edge", $realtime - core_edge_time));
    end
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    if (outputs_armed) begin
      if ($realtime == apb_edge_time) pass("APB outputs change only at clock edges");
      else check("APB outputs change only at clock edges", 0,
                 $sformatf("APB output changed %0.3f ns after the apb_pclk edge", $realtime - apb_edge_time));
    end
  end

  // Core reset edges
  always @(negedge core_rst_n) begin
    core_down      = 1'b1;
    reset_edges    = 0;
    reset_seen_low = 1'b0;
    fall_time      = $realtime;
    up_time        = 1.0e12;
    watch_reset();
  end

  always @(posedge core_rst_n) begin
    release_edge = core_edge;
    sweeping     = 1'b1;
  end

  // The model enters reset with the registers, three edges after the fall
  function automatic void reset_model();
    core_up = 1'b0;
    model.reset();
    expected.delete();
    commit_starts.delete();
    commit_ends.delete();
    commit_write_free = 0;
    current_active    = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      repush_pending[t] = 1'b0;
      repush_claimed[t] = 1'b0;
      repush_free_seen[t] = 1'b0;
    end
    repush_requested  = '0;
    ride_armed        = 1'b0;
    acc_pending_edge  = -1;
    coef_pending_edge = -1;
    race_forked       = 1'b0;
    race_open         = 1'b0;
    span_open         = 1'b0;
    acc_read_active   = 1'b0;
  endfunction

  // ====================================================================
  // APB master and monitor
  // ====================================================================
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          cycles;
  } apb_result_t;

  apb_request_t apb_requests[$];
  apb_result_t  apb_results[int];
  int           apb_issued = 0;
  int           apb_completed = 0;

  localparam int APB_IDLE   = 0;
  localparam int APB_SETUP  = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_GUARD  = 3;
  bit           apb_guarded = 1'b0;
  int           apb_setups = 0;
  bit           guard_ready = 1'b0;
  int           guard_edges = 0;
  int           apb_state = 0;
  apb_request_t apb_active;
  int           apb_start_apb_edge = 0;
  int           apb_start_core_edge = 0;
  realtime      apb_start_time = 0.0;
  int           apb_reset_edges = 0;
  bit           apb_abort_applies = 1'b0;
  bit           apb_expect_error = 1'b0;

  // Read candidates: every value the read register held during the transfer
  logic [31:0]  candidates[$];
  bit           watch_active = 1'b0;
  bit           watch_frozen = 1'b0;
  logic [11:0]  watch_address = '0;
  int           watch_burst_edge = 0;

  // Decisions counted during a write whose effect depends on its timing
  bit           uncertain_valid = 1'b0;
  logic [11:0]  uncertain_address = '0;
  logic [31:0]  uncertain_data = '0;
  int           config_decisions = 0;
  bit           config_watch = 1'b0;
  int           config_track = 0;

  // ACC window read: the value of every pass of its track during the read
  bit           acc_read_active = 1'b0;
  int           acc_read_track = 0;
  int           acc_read_index = 0;
  int           acc_read_passes = 0;
  int           acc_read_last = 0;
  logic [31:0]  acc_read_values[$];

  // ====================================================================
  // Writes racing a decision
  // ====================================================================
  // A test marks one write as a race. A decision while it is in flight
  // splits the model in two: race_world has the write applied before the
  // decision, model after it. The set that follows, or its absence, tells
  // which one the design took, and that model is kept.
  bit           race_write = 1'b0;
  bit           race_open = 1'b0;
  apb_request_t race_request;
  bit           race_forked = 1'b0;
  bit           race_started = 1'b0;
  ade_model     race_world;
  int           race_track = 0;
  int           race_edge = 0;
  outcome_t     race_new_outcome = OUTCOME_NONE;
  int           race_resolution = -1;
  int           race_old_total = 0;
  int           race_new_total = 0;

  function automatic void fork_race();
    race_world = new model;
    if ({race_request.address[11:2], 2'b00} == ADDR_WIN_DATA) race_world.window_write(race_request.data);
    else race_world.write_register(race_request.address, race_request.data);
    race_forked  = 1'b1;
    race_started = 1'b0;
    race_edge    = core_edge;
  endfunction

  function automatic void adopt_race(bit landed);
    if (landed) begin
      model = race_world;
      last_outcome[race_track] = race_new_outcome;
      race_new_total++;
    end else begin
      race_old_total++;
    end
    race_forked     = 1'b0;
    race_resolution = landed;
  endfunction

  function automatic void race_decision(int track, outcome_t old_outcome, outcome_t new_outcome);
    set_t entry;
    race_track       = track;
    race_new_outcome = new_outcome;
    if (old_outcome != OUTCOME_UPDATE && new_outcome != OUTCOME_UPDATE) begin
      if (old_outcome == new_outcome) begin
        race_forked = 1'b0;
      end else begin
        check("bench race is decidable", 0,
              $sformatf("track %0d outcome %s or %s with no set", track, old_outcome.name(), new_outcome.name()));
        adopt_race(1'b0);
      end
      return;
    end
    entry.track       = track;
    entry.last_edge   = core_edge;
    entry.repush      = 1'b0;
    entry.ready_low   = 1'b0;
    entry.raced       = 1'b1;
    entry.old_updates = old_outcome == OUTCOME_UPDATE;
    entry.new_updates = new_outcome == OUTCOME_UPDATE;
    for (int i = 0; i < VALUES; i++) begin
      entry.bytes[8*i +: 8]     = model.last_set[i];
      entry.new_bytes[8*i +: 8] = race_world.last_set[i];
    end
    expected.push_back(entry);
  endfunction

  // At the commit beat of a set decided during a race write
  function automatic void resolve_race_set();
    bit old_match;
    bit new_match;
    old_match = current.old_updates && received === current.bytes;
    new_match = current.new_updates && received === current.new_bytes;
    if (old_match || new_match) pass("write racing a decision gives one whole outcome");
    else check("write racing a decision gives one whole outcome", 0,
               $sformatf("track %0d set %h matches neither %s nor %s", current.track, received,
                         current.old_updates ? $sformatf("%h", current.bytes) : "no set",
                         current.new_updates ? $sformatf("%h", current.new_bytes) : "no set"));
    if (!(old_match || new_match)) set_mismatches++;
    if (old_match && new_match && model.coef[current.track] != race_world.coef[current.track])
      check("bench race is decidable", 0, $sformatf("track %0d sets equal in both outcomes", current.track));
    if (new_match && !old_match) current.bytes = current.new_bytes;
    adopt_race(new_match && !old_match);
  endfunction

  // A set is offered 18 cycles after its decision with push_ready high,
  // so none after 40 means the outcome without an update.
  function automatic void race_timeout();
    set_t entry;
    if (!race_forked || race_started || core_edge < race_edge + 40) return;
    for (int k = 0; k < expected.size(); k++) begin
      if (expected[k].raced) begin
        entry = expected[k];
        expected.delete(k);
        break;
      end
    end
    if (entry.old_updates && entry.new_updates) begin
      check("write racing a decision gives one whole outcome", 0,
            $sformatf("no set of track %0d after its decision", race_track));
      adopt_race(1'b0);
    end else begin
      pass("write racing a decision gives one whole outcome");
      adopt_race(!entry.new_updates);
    end
  endfunction

  // ====================================================================
  // Writes spanning several decisions
  // ====================================================================
  // A test marks one configuration write that leaves every outcome as it
  // is (a step write). Each update decided while it is in flight is
  // expected with the write landed before its decision or after it, and
  // its set tells which. The write lands once, so no update may take the
  // old value after an earlier one took the new.
  bit           span_write = 1'b0;
  bit           span_open = 1'b0;
  bit           span_landed = 1'b0;
  bit           span_seen_old = 1'b0;
  apb_request_t span_request;
  ade_model     span_world;
  int           span_old_total = 0;
  int           span_new_total = 0;
  int           span_split_total = 0;

  function automatic void resolve_span_set();
    bit old_match;
    bit new_match;
    old_match = received === current.bytes;
    new_match = received === current.new_bytes;
    if (old_match && new_match)
      check("bench span is decidable", 0, $sformatf("track %0d set equal with both step values", current.track));
    if (old_match || new_match) pass("step write across updates gives each set one step value");
    else check("step write across updates gives each set one step value", 0,
               $sformatf("track %0d set %h matches neither %h (before the write) nor %h (after it)",
                         current.track, received, current.bytes, current.new_bytes));
    if (!(old_match || new_match)) set_mismatches++;
    if (new_match && !old_match) begin
      current.bytes = current.new_bytes;
      for (int i = 0; i < VALUES; i++) model.coef[current.track][i] = current.new_coef[i];
      span_new_total++;
      if (span_seen_old && !span_landed) span_split_total++;
      span_landed = 1'b1;
    end else if (old_match) begin
      span_old_total++;
      span_seen_old = 1'b1;
      if (span_landed) check("step write lands once across updates", 0,
                             $sformatf("track %0d took the old step value after an earlier update took the new",
                                       current.track));
      else pass("step write lands once across updates");
    end
  endfunction

  function automatic bit is_config(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word inside {ADDR_STEP_EQ, ADDR_STEP_PRED, ADDR_STEP_GAIN, ADDR_INTERVAL0, ADDR_INTERVAL1,
                        ADDR_INTERVAL2, ADDR_INTERVAL3, ADDR_FREEZE};
  endfunction

  function automatic void add_candidate(logic [31:0] value);
    foreach (candidates[k]) if (candidates[k] == value) return;
    candidates.push_back(value);
  endfunction

  task automatic watch_core_edge();
    int track;
    if (watch_active && !watch_frozen) begin
      add_candidate(model.read_value(watch_address));
      // An ACC read can ride a pass that began just before the request.
      if ({watch_address[11:2], 2'b00} == ADDR_WIN_DATA && model.window_group() == GROUP_ACC) begin
        track = model.window_track();
        if (last_burst_edge[track] == core_edge)
          add_candidate(model.acc_before[track][model.window_index()]);
      end
    end
    if (config_watch && decision_edges.size() > 0 && decision_edges[$] == core_edge) begin
      if (config_track < 0) config_decisions++;
      else if (config_track == model.last_track && last_outcome[config_track] == OUTCOME_UPDATE) config_decisions++;
    end
  endtask

  function automatic void watch_reset();
    if (watch_active) watch_frozen = 1'b1;
  endfunction

  // Start of a transfer
  function automatic void apb_start();
    logic [11:0] word;
    int          track;
    word = {apb_active.address[11:2], 2'b00};
    apb_start_apb_edge  = apb_edge;
    apb_start_core_edge = core_edge;
    apb_start_time      = $realtime;
    watch_active        = !apb_active.write;
    watch_frozen        = core_down;
    watch_address       = apb_active.address;
    candidates.delete();
    if (!apb_active.write) begin
      add_candidate(model.read_value(apb_active.address));
      if (word == ADDR_WIN_DATA && model.window_group() == GROUP_ACC) begin
        track = model.window_track();
        if (core_edge - last_burst_edge[track] <= 12)
          add_candidate(model.acc_before[track][model.window_index()]);
      end
    end
    acc_read_active = !apb_active.write && word == ADDR_WIN_DATA && model.window_group() == GROUP_ACC;
    if (acc_read_active) begin
      acc_read_track  = model.window_track();
      acc_read_index  = model.window_index();
      acc_read_passes = 0;
      acc_read_values.delete();
      if (core_edge - last_burst_edge[acc_read_track] <= 12)
        acc_read_values.push_back(model.acc_before[acc_read_track][acc_read_index]);
    end
    if (race_write && apb_active.write) begin
      race_open       = 1'b1;
      race_request    = apb_active;
      race_resolution = -1;
      race_write      = 1'b0;
    end
    if (span_write && apb_active.write) begin
      span_open     = 1'b1;
      span_request  = apb_active;
      span_landed   = 1'b0;
      span_seen_old = 1'b0;
      span_write    = 1'b0;
    end
    config_decisions = 0;
    config_watch     = apb_active.write && !race_open && !span_open && (is_config(apb_active.address) ||
                       (word == ADDR_WIN_DATA && model.window_group() == GROUP_COEF));
    config_track     = (word == ADDR_WIN_DATA) ? model.window_track() : -1;
    if (apb_active.write && word == ADDR_REPUSH) begin
      repush_requested[apb_active.data[4:0]] = 1'b1;
      if (!core_down && !model.frozen(int'(apb_active.data[4:0])) && !repush_pending[apb_active.data[4:0]]) begin
        repush_pending[apb_active.data[4:0]]   = 1'b1;
        repush_free_seen[apb_active.data[4:0]] = 1'b0;
      end
    end
    if (word == ADDR_WIN_DATA && model.window_group() == GROUP_ACC && acc_pending_edge < 0)
      acc_pending_edge = core_edge;
    if (word == ADDR_WIN_DATA && model.window_group() == GROUP_COEF && coef_pending_edge < 0)
      coef_pending_edge = core_edge;
  endfunction

  // Completion of a transfer
  function automatic void apb_complete(logic [31:0] rdata, bit error, int cycles);
    logic [11:0] word;
    bit          straddles;
    bit          must_error;
    bit          may_error;
    bit          found;
    bit          acc_exact;
    bit          raced;
    int          track;
    word            = {apb_active.address[11:2], 2'b00};
    acc_exact       = acc_read_active;
    acc_read_active = 1'b0;
    raced           = race_open;
    race_open       = 1'b0;
    span_open       = 1'b0;

    straddles  = fall_time >= apb_start_time && fall_time <= $realtime;
    must_error = (!model.mapped(apb_active.address)) ||
                 (word == ADDR_WIN_DATA && model.window_group() == 3);
    may_error  = apb_active.write && (word == ADDR_ID || word == ADDR_STATUS);
    if (fall_time >= apb_start_time && fall_time <= apb_start_time + 5.0) must_error = 1'b1;
    if (apb_start_time >= fall_time + 20.0 && apb_start_time <= up_time - 100.0) must_error = 1'b1;
    if (straddles || (apb_start_time > up_time - 100.0 && apb_start_time <= up_time + 100.0) ||
        (apb_start_time < fall_time + 20.0 && apb_start_time >= fall_time))
      may_error = 1'b1;

    // The bridge answers without crossing while the core is in reset, so
    // only transfers that complete without error are held to the minimum.
    if (!error) begin
      if (cycles >= 6) pass("APB transfer takes at least 6 cycles");
      else check("APB transfer takes at least 6 cycles", 0,
                 $sformatf("transfer to 0x%03h completed in %0d apb_pclk cycles", apb_active.address, cycles));
    end

    if (error) begin
      if (rdata == 0) pass("apb_prdata zero on error");
      else check("apb_prdata zero on error", 0,
                 $sformatf("apb_prdata %h with apb_pslverr", rdata));
      if (must_error || may_error) pass("apb_pslverr only where specified");
      else check("apb_pslverr only where specified", 0,
                 $sformatf("%s 0x%03h failed", apb_active.write ? "write" : "read", apb_active.address));
      if (apb_active.write && word == ADDR_REPUSH) repush_pending[apb_active.data[4:0]] = 1'b0;
      return;
    end
    if (!must_error) pass("apb_pslverr where specified");
    else check("apb_pslverr where specified", 0,
               $sformatf("%s 0x%03h completed without apb_pslverr", apb_active.write ? "write" : "read", apb_active.address));
    if (must_error) return;

    if (!apb_active.write) begin
      if (!watch_frozen) add_candidate(model.read_value(apb_active.address));
      watch_active = 1'b0;
      if (uncertain_valid && word == uncertain_address) begin
        uncertain_valid = 1'b0;
        if (rdata != model.read_value(apb_active.address)) model.write_register(word, uncertain_data);
        add_candidate(model.read_value(apb_active.address));
      end
      // An ACC read returns what the pass it rides reads, before the add.
      // The value after the last pass is right only if the read then
      // waited for a free port cycle.
      if (acc_exact && !watch_frozen && !straddles) begin
        candidates = acc_read_values;
        if (acc_read_passes == 0 || core_edge - acc_read_last >= 250)
          add_candidate(model.read_value(apb_active.address));
      end
      if (word == ADDR_STATUS) begin
        if (rdata[31:4] == 0) pass("STATUS reserved bits zero");
        else check("STATUS reserved bits zero", 0,
                   $sformatf("STATUS %h", rdata));
        if (rdata[1:0] <= 3) pass("STATUS buffers in use at most 3");
        else check("STATUS buffers in use at most 3", 0,
                   $sformatf("STATUS %h", rdata));
        return;
      end
      if (word == ADDR_REPUSH) begin
        if ((rdata & ~repush_requested) == 0) pass("REPUSH pending only for requested tracks");
        else check("REPUSH pending only for requested tracks", 0,
                   $sformatf("REPUSH %h, requested %h", rdata, repush_requested));
        return;
      end
      found = 1'b0;
      foreach (candidates[k]) if (candidates[k] == rdata) found = 1'b1;
      if (found) pass("register and window reads match model");
      else check("register and window reads match model", 0,
                 $sformatf("read 0x%03h (WIN_ADDR %h) returned %h, expected %h%s", apb_active.address, model.win_addr, rdata, candidates[0], candidates.size() > 1 ? $sformatf(" or %0d other values", candidates.size() - 1) : ""));
      return;
    end

    // Write effects
    if (straddles) return;
    if (raced) begin
      if (word == ADDR_WIN_DATA) begin
        if (race_resolution != 1) model.window_write(apb_active.data);
      end else begin
        model.write_register(apb_active.address, apb_active.data);
        if (race_forked) race_world.write_register(apb_active.address, apb_active.data);
      end
      return;
    end
    if (config_watch) begin
      if (config_decisions == 0) pass("bench schedule keeps decisions out of configuration writes");
      else check("bench schedule keeps decisions out of configuration writes", 0,
                 $sformatf("%0d decisions during the write to 0x%03h", config_decisions, apb_active.address));
    end
    if (word == ADDR_WIN_DATA) begin
      track = model.window_track();
      if (model.window_group() == GROUP_ACC && ride_armed && ride_track == track &&
          ride_index == model.window_index()) begin
        // A write that a snap_ready hold served in a free port cycle may
        // complete before its burst, which then adds to the written value.
        if (ride_applied_edge >= 0) pass("ACC window write rides the burst pass");
        else if (ride_free_allowed) model.window_write(apb_active.data);
        else check("ACC window write rides the burst pass", 0,
                   $sformatf("ACC write to track %0d completed before any burst of the track", track));
        ride_armed = 1'b0;
      end else begin
        if (model.window_group() == GROUP_ACC) begin
          if (last_burst_edge[track] < apb_start_core_edge - 12) pass("bench schedule keeps ACC writes on idle tracks");
          else check("bench schedule keeps ACC writes on idle tracks", 0,
                     $sformatf("burst of track %0d during an ACC write", track));
        end
        model.window_write(apb_active.data);
      end
    end else if (word != ADDR_REPUSH) begin
      model.write_register(apb_active.address, apb_active.data);
    end
  endfunction

  function automatic bit decision_sensitive(logic [11:0] address);
    return is_config(address) ||
           ({address[11:2], 2'b00} == ADDR_WIN_DATA && model.window_group() == GROUP_COEF);
  endfunction

  // A write whose effect depends on where it falls against decisions waits
  // until no burst can complete, and holds bursts back until it is done.
  task automatic apb_next();
    apb_active  = apb_requests.pop_front();
    apb_guarded = auto_guard && !race_write && !span_write && apb_active.write && (snap_queue.size() > 0 || presenting) &&
                  decision_sensitive(apb_active.address);
    if (apb_guarded) begin
      hold_count++;
      apb_state = APB_GUARD;
    end else begin
      apb_drive_setup();
    end
  endtask

  function automatic void apb_unguard();
    if (apb_guarded) hold_count--;
    apb_guarded = 1'b0;
  endfunction

  // Time at which the next transfer's setup is driven, for tests that act
  // a fixed time into a transfer
  task automatic wait_setup(realtime delay);
    int count;
    count = apb_setups;
    while (apb_setups == count) @(apb_setups);
    if (apb_start_time + delay > $realtime) #(apb_start_time + delay - $realtime);
  endtask

  task automatic apb_drive_setup();
    apb_setups++;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= apb_active.write;
    apb_paddr   <= apb_active.address;
    apb_pwdata  <= apb_active.write ? apb_active.data : rand32();
    apb_state    = APB_SETUP;
    apb_start();
  endtask

  always @(posedge apb_pclk) begin
    apb_result_t result;
    apb_edge++;
    apb_edge_time = $realtime;

    if (!apb_presetn) apb_reset_edges++;
    else apb_reset_edges = 0;

    if (outputs_armed) begin
      if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite)) begin
        if (apb_prdata == 0) pass("apb_prdata zero outside read completion");
        else check("apb_prdata zero outside read completion", 0,
                   $sformatf("apb_prdata %h", apb_prdata));
      end
      if (apb_reset_edges > 3) begin
        if (!apb_pready && !apb_pslverr) pass("APB outputs low during APB reset");
        else check("APB outputs low during APB reset", 0,
                   "apb_pready or apb_pslverr high during APB reset");
      end
    end

    if (!apb_presetn) begin
      if (apb_state != APB_IDLE) begin
        // The master is reset with the bridge and drops its transfer.
        if (apb_abort_applies && apb_active.write) begin
          if ({apb_active.address[11:2], 2'b00} == ADDR_WIN_DATA) model.window_write(apb_active.data);
          else model.write_register(apb_active.address, apb_active.data);
        end else if (apb_active.write && is_config(apb_active.address)) begin
          // Whether the bridge had handed the write over is not known here;
          // the next read of the register decides.
          uncertain_valid   = 1'b1;
          uncertain_address = {apb_active.address[11:2], 2'b00};
          uncertain_data    = apb_active.data;
        end
        watch_active           = 1'b0;
        config_watch           = 1'b0;
        apb_unguard();
        result.data            = '0;
        result.error           = 1'b1;
        result.aborted         = 1'b1;
        result.cycles          = apb_edge - apb_start_apb_edge;
        apb_results[apb_completed] = result;
        apb_completed++;
      end
      apb_state   = APB_IDLE;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      case (apb_state)
        APB_SETUP: begin
          apb_penable <= 1'b1;
          apb_state    = APB_ACCESS;
        end
        APB_ACCESS: begin
          if (apb_pready) begin
            result.data    = apb_prdata;
            result.error   = apb_pslverr;
            result.aborted = 1'b0;
            result.cycles  = apb_edge - apb_start_apb_edge;
            apb_complete(apb_prdata, apb_pslverr, result.cycles);
            config_watch      = 1'b0;
            acc_pending_edge  = -1;
            coef_pending_edge = -1;
            apb_unguard();
            apb_results[apb_completed] = result;
            apb_completed++;
            apb_psel    <= 1'b0;
            apb_penable <= 1'b0;
            apb_state    = APB_IDLE;
            if (apb_requests.size() > 0) apb_next();
          end
        end
        APB_GUARD: begin
          if (guard_ready) apb_drive_setup();
        end
        default: begin
          if (apb_requests.size() > 0) apb_next();
        end
      endcase
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    int ticket;
    ticket = apb_issued++;
    apb_requests.push_back('{write, address, data});
    while (apb_completed <= ticket) @(apb_completed);
    rdata = apb_results[ticket].data;
    error = apb_results[ticket].error;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    apb_transfer(1'b1, address, data, rdata, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, '0, data, error);
  endtask

  task automatic apb_check_read(string name, logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    bit          error;
    apb_transfer(1'b0, address, '0, data, error);
    check(name, !error && data == value,
          $sformatf("read 0x%03h returned %h (pslverr %0b), expected %h", address, data, error, value));
  endtask

  // Decisions held back around transfers whose effect depends on timing
  task automatic hold_decisions();
    hold_count++;
    while (!guard_ready) @(guard_ready);
  endtask

  task automatic release_decisions();
    hold_count--;
  endtask

  // Ends queued traffic at the next burst boundary
  task automatic trim_traffic();
    for (int k = 1; k < snap_queue.size(); k++)
      if (snap_queue[k].word[183]) begin
        while (snap_queue.size() > k) void'(snap_queue.pop_back());
        break;
      end
  endtask

  // ====================================================================
  // Common sequences
  // ====================================================================
  function automatic logic [31:0] window_address(int group, int track, int index);
    return {18'b0, 2'(group), 2'b00, 5'(track), 5'(index)};
  endfunction

  task automatic window_write(int group, int track, int index, logic [31:0] data);
    apb_write(ADDR_WIN_ADDR, window_address(group, track, index));
    apb_write(ADDR_WIN_DATA, data);
  endtask

  task automatic window_read(input int group, input int track, input int index, output logic [31:0] data);
    apb_write(ADDR_WIN_ADDR, window_address(group, track, index));
    apb_read(ADDR_WIN_DATA, data);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sweep();
    int guard;
    guard = 0;
    while ((core_down || !core_rst_n) && guard < 2000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!core_down) pass("sweep ends");
    else check("sweep ends", 0,
               "snap_ready did not rise after core reset");
    wait_core(2);
    wait_apb(8);
  endtask

  task automatic wait_snapshots();
    while (!snap_queue_empty) @(snap_queue_empty);
  endtask

  // Every set sent and its COMMIT rows written
  task automatic wait_quiet();
    wait_core(4);
    while (!quiet) @(quiet);
    wait_core(16);
  endtask

  task automatic core_reset(realtime phase_ns, int cycles);
    @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(phase_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(realtime phase_ns, int cycles);
    @(posedge apb_pclk);
    #(phase_ns);
    apb_presetn = 1'b0;
    repeat (cycles) @(posedge apb_pclk);
    #(phase_ns);
    apb_presetn = 1'b1;
  endtask

  task automatic power_on();
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    wait_core(8);
    wait_apb(8);
    outputs_armed = 1'b1;
    #(1.3);
    core_rst_n  = 1'b1;
    @(posedge apb_pclk);
    #(2.1);
    apb_presetn = 1'b1;
    wait_sweep();
    wait_apb(12);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  task automatic set_intervals(int interval_of[TRACKS]);
    logic [31:0] word;
    for (int n = 0; n < 4; n++) begin
      for (int f = 0; f < 8; f++) word[4*f +: 4] = 4'(interval_of[8*n + f] - 1);
      apb_write(ADDR_INTERVAL0 + 12'(4*n), word);
    end
  endtask

  task automatic set_steps(logic [31:0] eq, logic [31:0] pred, logic [31:0] gain);
    apb_write(ADDR_STEP_EQ, eq);
    apb_write(ADDR_STEP_PRED, pred);
    apb_write(ADDR_STEP_GAIN, gain);
  endtask

  function automatic logic [31:0] step_word(int sign0, int shift0, int sign1, int shift1, bit leak, int leak_shift);
    return {11'b0, leak, 4'(leak_shift - 8), 2'b00, 2'(sign1), 4'(shift1), 2'b00, 2'(sign0), 4'(shift0)};
  endfunction

  task automatic load_coefficients(int track, int number);
    for (int k = 0; k < number; k++)
      window_write(GROUP_COEF, track, rand_range(0, 28), rand32() & 32'h00FF_FFFF);
  endtask

  task automatic check_reset_values();
    apb_check_read("register reset values", ADDR_ID, ID_VALUE);
    apb_check_read("register reset values", ADDR_STATUS, 32'h0);
    apb_check_read("register reset values", ADDR_STEP_EQ, 32'h0);
    apb_check_read("register reset values", ADDR_STEP_PRED, 32'h0);
    apb_check_read("register reset values", ADDR_STEP_GAIN, 32'h0);
    apb_check_read("register reset values", ADDR_INTERVAL0, 32'hFFFF_FFFF);
    apb_check_read("register reset values", ADDR_INTERVAL3, 32'hFFFF_FFFF);
    apb_check_read("register reset values", ADDR_FREEZE, 32'hFFFF_FFFF);
    apb_check_read("register reset values", ADDR_REPUSH, 32'h0);
    apb_check_read("register reset values", ADDR_MALFORMED, 32'h0);
    apb_check_read("register reset values", ADDR_DEFERRED, 32'h0);
    apb_check_read("register reset values", ADDR_WIN_ADDR, 32'h0);
  endtask

  // Round-robin bursts over a list of tracks, back to back
  task automatic queue_rounds(int rounds, int first_track, int last_track, int style, bit shuffle);
    int order[$];
    int pick;
    int swap;
    for (int r = 0; r < rounds; r++) begin
      order.delete();
      for (int t = first_track; t <= last_track; t++) order.push_back(t);
      if (shuffle)
        for (int k = order.size() - 1; k > 0; k--) begin
          pick        = rand_range(0, k);
          swap        = order[k];
          order[k]    = order[pick];
          order[pick] = swap;
        end
      foreach (order[k]) queue_burst(order[k], style, 0);
    end
  endtask

  // Cycles until the next burst start of a track in gapless traffic
  function automatic int cycles_to_burst(int track);
    for (int k = 0; k < snap_queue.size(); k++)
      if (snap_queue[k].word[183] && snapshot_track(snap_queue[k].word) == track) return k;
    return -1;
  endfunction

  task automatic wait_decision(int track, outcome_t outcome);
    int count;
    int guard;
    count = decisions[track];
    guard = 0;
    while (guard < 20000) begin
      @(posedge core_clk);
      guard++;
      if (decisions[track] != count && last_outcome[track] == outcome) break;
      count = decisions[track];
    end
    if (guard < 20000) pass("bench reached the awaited decision");
    else check("bench reached the awaited decision", 0,
               $sformatf("no decision of track %0d", track));
  endtask

  task automatic gapless_summary(string name, int minimum);
    check(name, sets_checked >= minimum && set_mismatches == 0,
          $sformatf("%0d sets checked, %0d mismatching beats", sets_checked, set_mismatches));
  endtask

  // ====================================================================
  // Tests
  // ====================================================================
  `include "shimoda_ade_tests.svh"

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "interval2":  test_interval2();
      "random":     test_random();
      "random_b2b": test_random_b2b();
      "conditions": test_conditions();
      "malformed":  test_malformed();
      "window":     test_window();
      "coef_b2b":   test_coef_b2b();
      "acc_hold":   test_acc_hold();
      "config":     test_config();
      "saturate":   test_saturate();
      "repush":     test_repush();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "defer":      test_defer();
      "replay":     test_replay();
      "step_span":  test_step_span();
      "ack_reset":  test_ack_reset();
      default: check("known test", 0, {"unknown test ", name});
    endcase
  endtask

  // A run may hold a second test after a fresh power-on (+then=NAME),
  // because sign-off allows twelve runs.
  initial begin
    string then_name;
    #0.2;
    random = new(seed);
    for (int t = 0; t < TRACKS; t++) begin
      last_burst_edge[t]  = -1000;
    end
    ride_applied_edge = -1;
    power_on();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      wait_quiet();
      power_on();
      run_test(then_name);
    end
    finish_run();
  end

  // Watchdog
  initial begin
    #(4.0e6);
    check("watchdog", 0, $sformatf("run did not finish within 4 ms: %0d snapshots queued, %0d sets open, %0d re-push requests, APB state %0d",
                                   snap_queue.size(), sets_waiting(), repushes_possible(), apb_state));
    finish_run();
  end

endmodule
