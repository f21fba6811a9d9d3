// ----------------------------------------------------------------------
// shimoda_ade.sv
// Shimoda-ADE adaptation engine, top level
// ----------------------------------------------------------------------

module shimoda_ade #(
    parameter int LANES = 20
) (
    input  logic          core_clk,
    input  logic          core_rst_n,
    input  logic          apb_pclk,
    input  logic          apb_presetn,
    input  logic          snap_valid,
    output logic          snap_ready,
    input  logic [183:0]  snap_data,
    output logic          push_valid,
    input  logic          push_ready,
    output logic [63:0]   push_data,
    output logic [4:0]    push_track,
    output logic [1:0]    push_beat,
    output logic          push_commit,
    input  logic          apb_psel,
    input  logic          apb_penable,
    input  logic          apb_pwrite,
    input  logic [11:0]   apb_paddr,
    input  logic [31:0]   apb_pwdata,
    output logic [31:0]   apb_prdata,
    output logic          apb_pready,
    output logic          apb_pslverr,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [8:0]    scan_in,
    output logic [8:0]    scan_out
);

    // Chains are stitched after placement
    assign scan_out = 9'd0;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    logic rst_n;
    logic apb_rst_n;

    ade_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    ade_reset_sync u_apb_reset_sync (
        .clk       (apb_pclk),
        .rst_in_n  (apb_presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    // ------------------------------------------------------------------
    // APB bridge and registers
    // ------------------------------------------------------------------
    logic          bridge_req;
    logic [11:0]   bridge_addr;
    logic [31:0]   bridge_wdata;
    logic          bridge_write;
    logic          core_ack;
    logic          core_busy;
    logic          core_ready;
    logic [31:0]   core_rdata;
    logic          core_err;
    logic          sweep_done;
    logic          sweep_next;
    logic [20:0]   step_eq;
    logic [20:0]   step_pred;
    logic [20:0]   step_gain;
    logic [127:0]  interval;
    logic [31:0]   freeze;
    logic [31:0]   repush_pending;
    logic [31:0]   repush_clear;
    logic          malformed_event;
    logic          deferred_event;
    logic [1:0]    status_buffers;
    logic          status_waiting;
    logic          win_req;
    logic [1:0]    win_group;
    logic [7:0]    win_row;
    logic [1:0]    win_value;
    logic          win_write;
    logic [31:0]   win_wdata;
    logic          win_ack;
    logic [31:0]   win_rdata;

    ade_apb u_apb (
        .apb_pclk     (apb_pclk),
        .apb_rst_n    (apb_rst_n),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .bridge_req   (bridge_req),
        .bridge_addr  (bridge_addr),
        .bridge_wdata (bridge_wdata),
        .bridge_write (bridge_write),
        .core_ack     (core_ack),
        .core_busy    (core_busy),
        .core_ready   (core_ready),
        .core_rdata   (core_rdata),
        .core_err     (core_err)
    );

    ade_regs u_regs (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .bridge_req      (bridge_req),
        .bridge_addr     (bridge_addr),
        .bridge_wdata    (bridge_wdata),
        .bridge_write    (bridge_write),
        .core_ack        (core_ack),
        .core_busy       (core_busy),
        .core_ready      (core_ready),
        .core_rdata      (core_rdata),
        .core_err        (core_err),
        .sweep_done      (sweep_done),
        .step_eq         (step_eq),
        .step_pred       (step_pred),
        .step_gain       (step_gain),
        .interval        (interval),
        .freeze          (freeze),
        .repush_pending  (repush_pending),
        .repush_clear    (repush_clear),
        .malformed_event (malformed_event),
        .deferred_event  (deferred_event),
        .status_buffers  (status_buffers),
        .status_waiting  (status_waiting),
        .win_req         (win_req),
        .win_group       (win_group),
        .win_row         (win_row),
        .win_value       (win_value),
        .win_write       (win_write),
        .win_wdata       (win_wdata),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata),
        .scan_en         (scan_en)
    );

    // ------------------------------------------------------------------
    // Intake and lanes
    // ------------------------------------------------------------------
    logic                lane_load;
    logic [LANES*8-1:0]  lane_sample;
    logic [LANES*8-1:0]  lane_error;
    logic [1:0]          lane_condition;
    logic                lane_start;
    logic                lane_valid;
    logic                burst_done;
    logic [4:0]          burst_track;
    logic                snap_hold;
    logic [550:0]        partial_sums;

    ade_intake #(
        .LANES (LANES)
    ) u_intake (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .snap_valid      (snap_valid),
        .snap_ready      (snap_ready),
        .snap_data       (snap_data),
        .sweep_done      (sweep_done),
        .snap_hold       (snap_hold),
        .lane_load       (lane_load),
        .lane_sample     (lane_sample),
        .lane_error      (lane_error),
        .lane_condition  (lane_condition),
        .lane_start      (lane_start),
        .lane_valid      (lane_valid),
        .burst_done      (burst_done),
        .burst_track     (burst_track),
        .malformed_event (malformed_event)
    );

    // Lanes 0 to 15 keep sums 0 to 15, lane 16 + j keeps 16 + 3c + j for
    // the four conditions c, and lane 19 keeps sum 28
    for (genvar k = 0; k < LANES; k++) begin : g_lane
        localparam int KIND = (k < 16) ? 0 : ((k < 19) ? 1 : 2);
        localparam int SUMS = (KIND == 1) ? 4 : 1;

        logic [SUMS*19-1:0] sums;

        ade_lane #(
            .KIND (KIND)
        ) u_lane (
            .clk         (core_clk),
            .scan_en     (scan_en),
            .load        (lane_load),
            .sample      (lane_sample[8*k +: 8]),
            .error       (lane_error[8*k +: 8]),
            .condition   (lane_condition),
            .burst_start (lane_start),
            .valid       (lane_valid),
            .sums        (sums)
        );

        if (KIND == 1) begin : g_predictor_sums
            for (genvar c = 0; c < 4; c++) begin : g_condition
                assign partial_sums[19*(k+3*c) +: 19] = sums[19*c +: 19];
            end
        end else if (KIND == 0) begin : g_equalizer_sum
            assign partial_sums[19*k +: 19] = sums;
        end else begin : g_gain_sum
            assign partial_sums[19*28 +: 19] = sums;
        end
    end

    // ------------------------------------------------------------------
    // Sum chains
    // ------------------------------------------------------------------
    // Chain v holds sums v, v + 4, ..., v + 28 and is tapped above value
    // slot v's adders. Chain 1 splits after row 1, the others after row 2.
    logic          chain_load;
    logic [75:0]   chain_rows;
    logic [151:0]  chain_sums [4];

    for (genvar v = 0; v < 4; v++) begin : g_chain
        for (genvar r = 0; r < 8; r++) begin : g_row
            if (4*r + v <= 28) begin : g_sum
                assign chain_sums[v][19*r +: 19] = partial_sums[19*(4*r+v) +: 19];
            end else begin : g_none
                assign chain_sums[v][19*r +: 19] = 19'd0;
            end
        end
    end

    ade_chain #(
        .SLOT  (0),
        .SPLIT (3)
    ) u_chain0 (
        .clk     (core_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (chain_load),
        .sums    (chain_sums[0]),
        .row_sum (chain_rows[18:0])
    );

    ade_chain #(
        .SLOT  (1),
        .SPLIT (2)
    ) u_chain1 (
        .clk     (core_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (chain_load),
        .sums    (chain_sums[1]),
        .row_sum (chain_rows[37:19])
    );

    ade_chain #(
        .SLOT  (2),
        .SPLIT (3)
    ) u_chain2 (
        .clk     (core_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (chain_load),
        .sums    (chain_sums[2]),
        .row_sum (chain_rows[56:38])
    );

    ade_chain #(
        .SLOT  (3),
        .SPLIT (3)
    ) u_chain3 (
        .clk     (core_clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (chain_load),
        .sums    (chain_sums[3]),
        .row_sum (chain_rows[75:57])
    );

    // ------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------
    logic          buffer_available;
    logic [1:0]    claim_buffer;
    logic          claim;
    logic [4:0]    claim_track;
    logic          command_valid;
    logic [7:0]    command_address;
    logic          command_pass;
    logic          command_clear;
    logic          command_ride_write;
    logic          prefetch_valid;
    logic [7:0]    prefetch_address;
    logic [1:0]    prefetch_buffer;
    logic [7:0]    port0_address;
    logic [11:0]   port0_mask;
    logic [31:0]   port0_data;
    logic          acc_port0_write;
    logic          coef_port1_read;
    logic          coef_port0_write;
    logic          commit_port0_write;
    logic          commit_port1_read;
    logic          acc_write_busy;
    logic [7:0]    acc_write_address;
    logic          coef_write_busy;
    logic          commit_window_wait;
    logic          commit_port0_busy;
    logic          commit_port1_busy;
    logic [23:0]   slice_read_value;
    logic [31:0]   commit_read_data;

    ade_sched u_sched (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .burst_done         (burst_done),
        .burst_track        (burst_track),
        .interval           (interval),
        .freeze             (freeze),
        .buffer_available   (buffer_available),
        .claim_buffer       (claim_buffer),
        .claim              (claim),
        .claim_track        (claim_track),
        .deferred_event     (deferred_event),
        .command_valid      (command_valid),
        .command_address    (command_address),
        .command_pass       (command_pass),
        .command_clear      (command_clear),
        .command_ride_write (command_ride_write),
        .prefetch_valid     (prefetch_valid),
        .prefetch_address   (prefetch_address),
        .prefetch_buffer    (prefetch_buffer),
        .port0_address      (port0_address),
        .port0_mask         (port0_mask),
        .port0_data         (port0_data),
        .acc_port0_write    (acc_port0_write),
        .coef_port1_read    (coef_port1_read),
        .coef_port0_write   (coef_port0_write),
        .commit_port0_write (commit_port0_write),
        .commit_port1_read  (commit_port1_read),
        .acc_write_busy     (acc_write_busy),
        .acc_write_address  (acc_write_address),
        .coef_write_busy    (coef_write_busy),
        .commit_window_wait (commit_window_wait),
        .commit_port0_busy  (commit_port0_busy),
        .commit_port1_busy  (commit_port1_busy),
        .slice_read_value   (slice_read_value),
        .commit_read_data   (commit_read_data),
        .win_req            (win_req),
        .win_group          (win_group),
        .win_row            (win_row),
        .win_value          (win_value),
        .win_write          (win_write),
        .win_wdata          (win_wdata),
        .win_ack            (win_ack),
        .win_rdata          (win_rdata),
        .snap_hold          (snap_hold),
        .sweep_done         (sweep_done),
        .sweep_next         (sweep_next)
    );

    // ------------------------------------------------------------------
    // Combine and ACC memories
    // ------------------------------------------------------------------
    logic [2:0]    acc_csb0;
    logic [11:0]   acc_wmask0;
    logic [23:0]   acc_addr0;
    logic [95:0]   acc_din0;
    logic [2:0]    acc_csb1;
    logic [23:0]   acc_addr1;
    logic [95:0]   acc_dout0;
    logic [95:0]   acc_dout1;
    logic [95:0]   acc_read_data;
    logic          slice_pass;
    logic          slice_ride_write;
    logic [75:0]   slice_sums;
    logic [95:0]   update_acc;

    ade_combine u_combine (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .chain_load         (chain_load),
        .chain_rows         (chain_rows),
        .command_valid      (command_valid),
        .command_address    (command_address),
        .command_pass       (command_pass),
        .command_clear      (command_clear),
        .command_ride_write (command_ride_write),
        .port0_write        (acc_port0_write),
        .sweep_next         (sweep_next),
        .port0_address      (port0_address),
        .port0_mask         (port0_mask),
        .port0_data         (port0_data[23:0]),
        .acc_csb0           (acc_csb0),
        .acc_wmask0         (acc_wmask0),
        .acc_addr0          (acc_addr0),
        .acc_din0           (acc_din0),
        .acc_csb1           (acc_csb1),
        .acc_addr1          (acc_addr1),
        .acc_dout1          (acc_dout1),
        .read_data          (acc_read_data),
        .write_busy         (acc_write_busy),
        .write_address      (acc_write_address),
        .slice_pass         (slice_pass),
        .slice_ride_write   (slice_ride_write),
        .slice_sums         (slice_sums),
        .update_acc         (update_acc)
    );

    ade_sram u_acc0 (
        .clk    (core_clk),
        .csb0   (acc_csb0[0]),
        .web0   (1'b0),
        .wmask0 (acc_wmask0[3:0]),
        .addr0  (acc_addr0[7:0]),
        .din0   (acc_din0[31:0]),
        .dout0  (acc_dout0[31:0]),
        .csb1   (acc_csb1[0]),
        .addr1  (acc_addr1[7:0]),
        .dout1  (acc_dout1[31:0])
    );

    ade_sram u_acc1 (
        .clk    (core_clk),
        .csb0   (acc_csb0[1]),
        .web0   (1'b0),
        .wmask0 (acc_wmask0[7:4]),
        .addr0  (acc_addr0[15:8]),
        .din0   (acc_din0[63:32]),
        .dout0  (acc_dout0[63:32]),
        .csb1   (acc_csb1[1]),
        .addr1  (acc_addr1[15:8]),
        .dout1  (acc_dout1[63:32])
    );

    ade_sram u_acc2 (
        .clk    (core_clk),
        .csb0   (acc_csb0[2]),
        .web0   (1'b0),
        .wmask0 (acc_wmask0[11:8]),
        .addr0  (acc_addr0[23:16]),
        .din0   (acc_din0[95:64]),
        .dout0  (acc_dout0[95:64]),
        .csb1   (acc_csb1[2]),
        .addr1  (acc_addr1[23:16]),
        .dout1  (acc_dout1[95:64])
    );

    // ------------------------------------------------------------------
    // Update and COEF memories
    // ------------------------------------------------------------------
    logic [2:0]    coef_csb0;
    logic [11:0]   coef_wmask0;
    logic [23:0]   coef_addr0;
    logic [95:0]   coef_din0;
    logic [95:0]   coef_dout0;
    logic [2:0]    coef_csb1;
    logic [23:0]   coef_addr1;
    logic [95:0]   coef_dout1;
    logic          slice_valid;
    logic          slice_last;
    logic [20:0]   slice_step;
    logic [95:0]   slice_coef_data;
    logic [95:0]   coef_updated;
    logic          set_row_write;
    logic [2:0]    set_row;
    logic [1:0]    set_row_buffer;
    logic [31:0]   set_row_bytes;

    ade_update u_update (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .step_eq          (step_eq),
        .step_pred        (step_pred),
        .step_gain        (step_gain),
        .decision_update  (claim),
        .prefetch_valid   (prefetch_valid),
        .prefetch_address (prefetch_address),
        .prefetch_buffer  (prefetch_buffer),
        .window_read      (coef_port1_read),
        .port0_write      (coef_port0_write),
        .sweep_next       (sweep_next),
        .port0_address    (port0_address),
        .port0_mask       (port0_mask),
        .port0_data       (port0_data[23:0]),
        .coef_csb0        (coef_csb0),
        .coef_wmask0      (coef_wmask0),
        .coef_addr0       (coef_addr0),
        .coef_din0        (coef_din0),
        .coef_csb1        (coef_csb1),
        .coef_addr1       (coef_addr1),
        .coef_dout1       (coef_dout1),
        .write_busy       (coef_write_busy),
        .slice_valid      (slice_valid),
        .slice_last       (slice_last),
        .slice_step       (slice_step),
        .slice_data       (slice_coef_data),
        .updated          (coef_updated),
        .set_row_write    (set_row_write),
        .set_row          (set_row),
        .set_row_buffer   (set_row_buffer)
    );

    ade_sram u_coef0 (
        .clk    (core_clk),
        .csb0   (coef_csb0[0]),
        .web0   (1'b0),
        .wmask0 (coef_wmask0[3:0]),
        .addr0  (coef_addr0[7:0]),
        .din0   (coef_din0[31:0]),
        .dout0  (coef_dout0[31:0]),
        .csb1   (coef_csb1[0]),
        .addr1  (coef_addr1[7:0]),
        .dout1  (coef_dout1[31:0])
    );

    ade_sram u_coef1 (
        .clk    (core_clk),
        .csb0   (coef_csb0[1]),
        .web0   (1'b0),
        .wmask0 (coef_wmask0[7:4]),
        .addr0  (coef_addr0[15:8]),
        .din0   (coef_din0[63:32]),
        .dout0  (coef_dout0[63:32]),
        .csb1   (coef_csb1[1]),
        .addr1  (coef_addr1[15:8]),
        .dout1  (coef_dout1[63:32])
    );

    ade_sram u_coef2 (
        .clk    (core_clk),
        .csb0   (coef_csb0[2]),
        .web0   (1'b0),
        .wmask0 (coef_wmask0[11:8]),
        .addr0  (coef_addr0[23:16]),
        .din0   (coef_din0[95:64]),
        .dout0  (coef_dout0[95:64]),
        .csb1   (coef_csb1[2]),
        .addr1  (coef_addr1[23:16]),
        .dout1  (coef_dout1[95:64])
    );

    // ------------------------------------------------------------------
    // Value slices
    // ------------------------------------------------------------------
    // Slot v is bits 24v+23:24v of the ACC and COEF rows. Each slice keeps
    // its own hierarchy, so that its cells can be placed by region.
    logic        window_coef;
    logic [23:0] window_read_value [4];

    assign window_coef = win_group == 2'd1;

    ade_slice #(
        .SLOT (0)
    ) u_slice0 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .capture_pass       (slice_pass),
        .capture_ride_write (slice_ride_write),
        .window_value       (win_value),
        .window_wdata       (win_wdata[23:0]),
        .acc_data           (acc_read_data[23:0]),
        .row_sum            (slice_sums[18:0]),
        .update_acc         (update_acc[23:0]),
        .row_valid          (slice_valid),
        .row_last           (slice_last),
        .row_step           (slice_step),
        .coef_data          (slice_coef_data[23:0]),
        .coef_row           (coef_updated[23:0]),
        .row_byte           (set_row_bytes[7:0]),
        .window_coef        (window_coef),
        .window_read_in     (window_read_value[1]),
        .window_read_value  (window_read_value[0])
    );

    ade_slice #(
        .SLOT (1)
    ) u_slice1 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .capture_pass       (slice_pass),
        .capture_ride_write (slice_ride_write),
        .window_value       (win_value),
        .window_wdata       (win_wdata[23:0]),
        .acc_data           (acc_read_data[47:24]),
        .row_sum            (slice_sums[37:19]),
        .update_acc         (update_acc[47:24]),
        .row_valid          (slice_valid),
        .row_last           (slice_last),
        .row_step           (slice_step),
        .coef_data          (slice_coef_data[47:24]),
        .coef_row           (coef_updated[47:24]),
        .row_byte           (set_row_bytes[15:8]),
        .window_coef        (window_coef),
        .window_read_in     (window_read_value[2]),
        .window_read_value  (window_read_value[1])
    );

    ade_slice #(
        .SLOT (2)
    ) u_slice2 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .capture_pass       (slice_pass),
        .capture_ride_write (slice_ride_write),
        .window_value       (win_value),
        .window_wdata       (win_wdata[23:0]),
        .acc_data           (acc_read_data[71:48]),
        .row_sum            (slice_sums[56:38]),
        .update_acc         (update_acc[71:48]),
        .row_valid          (slice_valid),
        .row_last           (slice_last),
        .row_step           (slice_step),
        .coef_data          (slice_coef_data[71:48]),
        .coef_row           (coef_updated[71:48]),
        .row_byte           (set_row_bytes[23:16]),
        .window_coef        (window_coef),
        .window_read_in     (window_read_value[3]),
        .window_read_value  (window_read_value[2])
    );

    ade_slice #(
        .SLOT (3)
    ) u_slice3 (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .capture_pass       (slice_pass),
        .capture_ride_write (slice_ride_write),
        .window_value       (win_value),
        .window_wdata       (win_wdata[23:0]),
        .acc_data           (acc_read_data[95:72]),
        .row_sum            (slice_sums[75:57]),
        .update_acc         (update_acc[95:72]),
        .row_valid          (slice_valid),
        .row_last           (slice_last),
        .row_step           (slice_step),
        .coef_data          (slice_coef_data[95:72]),
        .coef_row           (coef_updated[95:72]),
        .row_byte           (set_row_bytes[31:24]),
        .window_coef        (window_coef),
        .window_read_in     (24'd0),
        .window_read_value  (window_read_value[3])
    );

    // Only the selected slice gives a nonzero window value. The value
    // passes from slice 3 in the east to slice 0 in the west, each slice
    // adding its own, and leaves slice 0 for the scheduler (FR-5).
    assign slice_read_value = window_read_value[0];

    // ------------------------------------------------------------------
    // Push formatter and COMMIT memory
    // ------------------------------------------------------------------
    logic          commit_csb0;
    logic [7:0]    commit_addr0;
    logic [31:0]   commit_din0;
    logic [31:0]   commit_dout0;
    logic          commit_csb1;
    logic [7:0]    commit_addr1;
    logic [31:0]   commit_dout1;

    ade_push u_push (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .decision         (burst_done),
        .claim            (claim),
        .claim_track      (claim_track),
        .buffer_available (buffer_available),
        .claim_buffer     (claim_buffer),
        .set_row_write    (set_row_write),
        .set_row          (set_row),
        .set_row_buffer   (set_row_buffer),
        .set_row_bytes    (set_row_bytes),
        .push_valid       (push_valid),
        .push_ready       (push_ready),
        .push_data        (push_data),
        .push_track       (push_track),
        .push_beat        (push_beat),
        .push_commit      (push_commit),
        .repush_pending   (repush_pending),
        .freeze           (freeze),
        .repush_clear     (repush_clear),
        .window_track     (win_row[7:3]),
        .window_wait      (commit_window_wait),
        .port0_busy       (commit_port0_busy),
        .port1_busy       (commit_port1_busy),
        .port0_write      (commit_port0_write),
        .port0_address    (port0_address),
        .port0_data       (port0_data),
        .port1_read       (commit_port1_read),
        .port1_address    (win_row),
        .read_data        (commit_read_data),
        .commit_csb0      (commit_csb0),
        .commit_addr0     (commit_addr0),
        .commit_din0      (commit_din0),
        .commit_csb1      (commit_csb1),
        .commit_addr1     (commit_addr1),
        .commit_dout1     (commit_dout1),
        .status_buffers   (status_buffers),
        .status_waiting   (status_waiting)
    );

    ade_sram u_commit (
        .clk    (core_clk),
        .csb0   (commit_csb0),
        .web0   (1'b0),
        .wmask0 (4'hF),
        .addr0  (commit_addr0),
        .din0   (commit_din0),
        .dout0  (commit_dout0),
        .csb1   (commit_csb1),
        .addr1  (commit_addr1),
        .dout1  (commit_dout1)
    );

endmodule
