// ----------------------------------------------------------------------
// ade_regs.sv
// Register file and core side of the crossing
// ----------------------------------------------------------------------

module ade_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         bridge_req,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  bridge_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  bridge_wdata,
    input  logic         bridge_write,
    output logic         core_ack,
    output logic         core_busy,
    output logic         core_ready,
    output logic [31:0]  core_rdata,
    output logic         core_err,
    input  logic         sweep_done,
    output logic [20:0]  step_eq,
    output logic [20:0]  step_pred,
    output logic [20:0]  step_gain,
    output logic [127:0] interval,
    output logic [31:0]  freeze,
    output logic [31:0]  repush_pending,
    input  logic [31:0]  repush_clear,
    input  logic         malformed_event,
    input  logic         deferred_event,
    input  logic [1:0]   status_buffers,
    input  logic         status_waiting,
    output logic         win_req,
    output logic [1:0]   win_group,
    output logic [7:0]   win_row,
    output logic [1:0]   win_value,
    output logic         win_write,
    output logic [31:0]  win_wdata,
    input  logic         win_ack,
    input  logic [31:0]  win_rdata,
    input  logic         scan_en
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------
    localparam logic [11:0] OFFSET_ID         = 12'h000;
    localparam logic [11:0] OFFSET_STATUS     = 12'h004;
    localparam logic [11:0] OFFSET_STEP_EQ    = 12'h010;
    localparam logic [11:0] OFFSET_STEP_PRED  = 12'h014;
    localparam logic [11:0] OFFSET_STEP_GAIN  = 12'h018;
    localparam logic [11:0] OFFSET_INTERVAL0  = 12'h020;
    localparam logic [11:0] OFFSET_INTERVAL1  = 12'h024;
    localparam logic [11:0] OFFSET_INTERVAL2  = 12'h028;
    localparam logic [11:0] OFFSET_INTERVAL3  = 12'h02C;
    localparam logic [11:0] OFFSET_FREEZE     = 12'h030;
    localparam logic [11:0] OFFSET_REPUSH     = 12'h034;
    localparam logic [11:0] OFFSET_MALFORMED  = 12'h040;
    localparam logic [11:0] OFFSET_DEFERRED   = 12'h044;
    localparam logic [11:0] OFFSET_WIN_ADDR   = 12'h050;
    localparam logic [11:0] OFFSET_WIN_DATA   = 12'h054;

    localparam logic [31:0] ID_VALUE          = 32'h4144_4501;
    localparam logic [20:0] STEP_MASK         = 21'h1F_3F3F;
    localparam logic [1:0]  GROUP_RESERVED    = 2'd3;

    // ------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------
    // The synchronizer resets to one, so a request line that is already
    // high when the core leaves reset is not taken as a new request.
    logic request_sync;
    logic request_low_seen;
    logic accept;

    ade_sync #(
        .RESET_VALUE (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_req),
        .q     (request_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_low_seen <= 1'b0;
        end else if (accept) begin
            request_low_seen <= 1'b0;
        end else if (!request_sync) begin
            request_low_seen <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------
    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_DECODE,
        STATE_WINDOW,
        STATE_LOADED,
        STATE_ACKNOWLEDGE
    } state_t;

    state_t state;
    state_t state_next;
    logic   window_start;
    logic   response_load;

    assign accept        = (state == STATE_IDLE) && request_sync && request_low_seen && core_ready;
    assign response_load = ((state == STATE_DECODE) && !window_start) || ((state == STATE_WINDOW) && win_ack);

    always_comb begin
        state_next = state;
        case (state)
            STATE_DECODE: begin
                if (window_start) begin
                    state_next = STATE_WINDOW;
                end else begin
                    state_next = STATE_LOADED;
                end
            end
            STATE_WINDOW: begin
                if (win_ack) begin
                    state_next = STATE_LOADED;
                end
            end
            STATE_LOADED: begin
                if (request_sync) begin
                    state_next = STATE_ACKNOWLEDGE;
                end else begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_ACKNOWLEDGE: begin
                if (!request_sync) begin
                    state_next = STATE_IDLE;
                end
            end
            // idle and the unused codes
            default: begin
                if (accept) begin
                    state_next = STATE_DECODE;
                end else begin
                    state_next = STATE_IDLE;
                end
            end
        endcase
    end

    // The acknowledge rises one cycle after core_rdata is loaded. If the
    // request has already gone (an APB reset), the access still finishes
    // but no acknowledge is raised.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            core_busy  <= 1'b0;
            core_ack   <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            state      <= state_next;
            core_busy  <= state_next != STATE_IDLE;
            core_ack   <= state_next == STATE_ACKNOWLEDGE;
            core_ready <= sweep_done;
        end
    end

    assign win_req = state == STATE_WINDOW;

    // ------------------------------------------------------------------
    // Request copy
    // ------------------------------------------------------------------
    logic        request_clk;
    logic [11:2] access_addr;
    logic [31:0] access_wdata;
    logic        access_write;

    ade_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
        access_addr  <= bridge_addr[11:2];
        access_wdata <= bridge_wdata;
        access_write <= bridge_write;
    end

    assign win_write = access_write;
    assign win_wdata = access_wdata;

    // ------------------------------------------------------------------
    // Write strobes
    // ------------------------------------------------------------------
    logic       write_cycle;
    logic       write_step_eq;
    logic       write_step_pred;
    logic       write_step_gain;
    logic [3:0] write_interval;
    logic       write_freeze;
    logic       write_repush;
    logic       write_malformed;
    logic       write_deferred;
    logic       write_win_addr;

    assign write_cycle       = (state == STATE_DECODE) && access_write;
    assign write_step_eq     = write_cycle && (access_addr == OFFSET_STEP_EQ[11:2]);
    assign write_step_pred   = write_cycle && (access_addr == OFFSET_STEP_PRED[11:2]);
    assign write_step_gain   = write_cycle && (access_addr == OFFSET_STEP_GAIN[11:2]);
    assign write_interval[0] = write_cycle && (access_addr == OFFSET_INTERVAL0[11:2]);
    assign write_interval[1] = write_cycle && (access_addr == OFFSET_INTERVAL1[11:2]);
    assign write_interval[2] = write_cycle && (access_addr == OFFSET_INTERVAL2[11:2]);
    assign write_interval[3] = write_cycle && (access_addr == OFFSET_INTERVAL3[11:2]);
    assign write_freeze      = write_cycle && (access_addr == OFFSET_FREEZE[11:2]);
    assign write_repush      = write_cycle && (access_addr == OFFSET_REPUSH[11:2]);
    assign write_malformed   = write_cycle && (access_addr == OFFSET_MALFORMED[11:2]);
    assign write_deferred    = write_cycle && (access_addr == OFFSET_DEFERRED[11:2]);
    assign write_win_addr    = write_cycle && (access_addr == OFFSET_WIN_ADDR[11:2]);

    assign window_start = (state == STATE_DECODE) && (access_addr == OFFSET_WIN_DATA[11:2]) && (win_group != GROUP_RESERVED);

    // ------------------------------------------------------------------
    // Configuration clock gates
    // ------------------------------------------------------------------
    // The configuration gates are also open while rst_n is low. A
    // simulation that starts with the reset already low sees no falling
    // edge, and the gated registers would otherwise miss their reset values.
    logic in_reset;

    assign in_reset = !rst_n;

    // ------------------------------------------------------------------
    // Steps and leaks
    // ------------------------------------------------------------------
    logic step_eq_clk;
    logic step_pred_clk;
    logic step_gain_clk;

    ade_clock_gate u_step_eq_gate (
        .clk     (clk),
        .enable  (write_step_eq || in_reset),
        .scan_en (scan_en),
        .gclk    (step_eq_clk)
    );

    ade_clock_gate u_step_pred_gate (
        .clk     (clk),
        .enable  (write_step_pred || in_reset),
        .scan_en (scan_en),
        .gclk    (step_pred_clk)
    );

    ade_clock_gate u_step_gain_gate (
        .clk     (clk),
        .enable  (write_step_gain || in_reset),
        .scan_en (scan_en),
        .gclk    (step_gain_clk)
    );

    always_ff @(posedge step_eq_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_eq <= 21'd0;
        end else begin
            step_eq <= access_wdata[20:0] & STEP_MASK;
        end
    end

    always_ff @(posedge step_pred_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pred <= 21'd0;
        end else begin
            step_pred <= access_wdata[20:0] & STEP_MASK;
        end
    end

    always_ff @(posedge step_gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_gain <= 21'd0;
        end else begin
            step_gain <= access_wdata[20:0] & STEP_MASK;
        end
    end

    // ------------------------------------------------------------------
    // Intervals
    // ------------------------------------------------------------------
    // A field written as 0 is stored as 1, the shortest interval of two
    // bursts.
    logic [31:0] interval_written;

    always_comb begin
        for (int field = 0; field < 8; field++) begin
            if (access_wdata[4*field +: 4] == 4'd0) begin
                interval_written[4*field +: 4] = 4'd1;
            end else begin
                interval_written[4*field +: 4] = access_wdata[4*field +: 4];
            end
        end
    end

    for (genvar group = 0; group < 4; group++) begin : g_interval
        logic        interval_clk;
        logic [31:0] value;

        ade_clock_gate u_gate (
            .clk     (clk),
            .enable  (write_interval[group] || in_reset),
            .scan_en (scan_en),
            .gclk    (interval_clk)
        );

        always_ff @(posedge interval_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 32'hFFFF_FFFF;
            end else begin
                value <= interval_written;
            end
        end

        assign interval[32*group +: 32] = value;
    end

    // ------------------------------------------------------------------
    // Freeze
    // ------------------------------------------------------------------
    // Every track comes out of reset frozen, so nothing is pushed before
    // software has loaded COEF and COMMIT.
    logic freeze_clk;

    ade_clock_gate u_freeze_gate (
        .clk     (clk),
        .enable  (write_freeze || in_reset),
        .scan_en (scan_en),
        .gclk    (freeze_clk)
    );

    always_ff @(posedge freeze_clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze <= 32'hFFFF_FFFF;
        end else begin
            freeze <= access_wdata;
        end
    end

    // ------------------------------------------------------------------
    // Re-push requests
    // ------------------------------------------------------------------
    // A request written in the cycle in which the same track is cleared
    // stays pending, because it was made after the one being cleared.
    logic [31:0] repush_request;

    assign repush_request = write_repush ? (32'd1 << access_wdata[4:0]) : 32'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            repush_pending <= 32'd0;
        end else begin
            repush_pending <= (repush_pending & ~repush_clear) | repush_request;
        end
    end

    // ------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------
    // A write clears a counter, but an event in the same cycle is still
    // counted, so the counter then reads 1.
    logic [15:0] malformed_count;
    logic [15:0] deferred_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            malformed_count <= 16'd0;
        end else if (write_malformed) begin
            malformed_count <= {15'd0, malformed_event};
        end else if (malformed_event && (malformed_count != 16'hFFFF)) begin
            malformed_count <= malformed_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_count <= 16'd0;
        end else if (write_deferred) begin
            deferred_count <= {15'd0, deferred_event};
        end else if (deferred_event && (deferred_count != 16'hFFFF)) begin
            deferred_count <= deferred_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------
    // Window address
    // ------------------------------------------------------------------
    logic win_addr_clk;

    ade_clock_gate u_win_addr_gate (
        .clk     (clk),
        .enable  (write_win_addr || in_reset),
        .scan_en (scan_en),
        .gclk    (win_addr_clk)
    );

    always_ff @(posedge win_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            win_group <= 2'd0;
            win_row   <= 8'd0;
            win_value <= 2'd0;
        end else begin
            win_group <= access_wdata[13:12];
            win_row   <= access_wdata[9:2];
            win_value <= access_wdata[1:0];
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------
    logic [31:0] read_value;
    logic        read_error;

    always_comb begin
        read_value = 32'd0;
        read_error = 1'b0;
        case (access_addr)
            OFFSET_ID[11:2]:        read_value = ID_VALUE;
            OFFSET_STATUS[11:2]:    read_value = {28'd0, |repush_pending, status_waiting, status_buffers};
            OFFSET_STEP_EQ[11:2]:   read_value = {11'd0, step_eq};
            OFFSET_STEP_PRED[11:2]: read_value = {11'd0, step_pred};
            OFFSET_STEP_GAIN[11:2]: read_value = {11'd0, step_gain};
            OFFSET_INTERVAL0[11:2]: read_value = interval[31:0];
            OFFSET_INTERVAL1[11:2]: read_value = interval[63:32];
            OFFSET_INTERVAL2[11:2]: read_value = interval[95:64];
            OFFSET_INTERVAL3[11:2]: read_value = interval[127:96];
            OFFSET_FREEZE[11:2]:    read_value = freeze;
            OFFSET_REPUSH[11:2]:    read_value = repush_pending;
            OFFSET_MALFORMED[11:2]: read_value = {16'd0, malformed_count};
            OFFSET_DEFERRED[11:2]:  read_value = {16'd0, deferred_count};
            OFFSET_WIN_ADDR[11:2]:  read_value = {18'd0, win_group, 2'd0, win_row, win_value};
            OFFSET_WIN_DATA[11:2]:  read_error = win_group == GROUP_RESERVED;
            default:                read_error = 1'b1;
        endcase
    end

    // ------------------------------------------------------------------
    // Response registers
    // ------------------------------------------------------------------
    // No reset: the bridge may sample them after the core has been reset,
    // and they must still hold the answer to the acknowledged transfer.
    logic response_clk;

    ade_clock_gate u_response_gate (
        .clk     (clk),
        .enable  (response_load),
        .scan_en (scan_en),
        .gclk    (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (state == STATE_WINDOW) begin
            core_rdata <= win_rdata;
            core_err   <= 1'b0;
        end else begin
            core_rdata <= read_value;
            core_err   <= read_error;
        end
    end

endmodule
