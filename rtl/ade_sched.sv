// ----------------------------------------------------------------------
// ade_sched.sv
// Interval decisions, memory port slots and reset sweep
// ----------------------------------------------------------------------

module ade_sched (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          burst_done,
    input  logic [4:0]    burst_track,
    input  logic [127:0]  interval,
    input  logic [31:0]   freeze,
    input  logic          buffer_available,
    input  logic [1:0]    claim_buffer,
    output logic          claim,
    output logic [4:0]    claim_track,
    output logic          deferred_event,
    output logic          command_valid,
    output logic [7:0]    command_address,
    output logic          command_pass,
    output logic          command_clear,
    output logic          command_ride_write,
    output logic          prefetch_valid,
    output logic [7:0]    prefetch_address,
    output logic [1:0]    prefetch_buffer,
    output logic [7:0]    port0_address,
    output logic [11:0]   port0_mask,
    output logic [31:0]   port0_data,
    output logic          acc_port0_write,
    output logic          coef_port1_read,
    output logic          coef_port0_write,
    output logic          commit_port0_write,
    output logic          commit_port1_read,
    input  logic          acc_write_busy,
    input  logic [7:0]    acc_write_address,
    input  logic          coef_write_busy,
    input  logic          commit_window_wait,
    input  logic          commit_port0_busy,
    input  logic          commit_port1_busy,
    input  logic [23:0]   slice_read_value,
    input  logic [31:0]   commit_read_data,
    input  logic          win_req,
    input  logic [1:0]    win_group,
    input  logic [7:0]    win_row,
    input  logic [1:0]    win_value,
    input  logic          win_write,
    input  logic [31:0]   win_wdata,
    output logic          win_ack,
    output logic [31:0]   win_rdata,
    output logic          snap_hold,
    output logic          sweep_done,
    output logic          sweep_next
);

    localparam logic [1:0] GROUP_ACC    = 2'd0;
    localparam logic [1:0] GROUP_COEF   = 2'd1;
    localparam logic [1:0] GROUP_COMMIT = 2'd2;

    // ------------------------------------------------------------------
    // Interval decision
    // ------------------------------------------------------------------
    logic [3:0] burst_counts [32];
    logic [3:0] count;
    logic [3:0] interval_field;
    logic       frozen;
    logic       interval_end;
    logic       update_now;
    logic       deferred_now;
    logic       clear_now;
    logic [3:0] count_next;

    assign count          = burst_counts[burst_track];
    assign interval_field = interval[4*burst_track +: 4];
    assign frozen         = freeze[burst_track];
    assign interval_end   = count >= interval_field;
    assign update_now     = burst_done & interval_end & ~frozen & buffer_available;
    assign deferred_now   = burst_done & interval_end & ~frozen & ~buffer_available;
    assign clear_now      = interval_end & ~deferred_now;
    assign count_next     = clear_now ? 4'd0 : ((count == 4'd15) ? 4'd15 : count + 4'd1);

    assign claim       = update_now;
    assign claim_track = burst_track;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int t = 0; t < 32; t++) begin
                burst_counts[t] <= 4'd0;
            end
            deferred_event <= 1'b0;
        end else begin
            if (burst_done) begin
                burst_counts[burst_track] <= count_next;
            end
            deferred_event <= deferred_now;
        end
    end

    // ------------------------------------------------------------------
    // Pass over the track's eight rows
    // ------------------------------------------------------------------
    // Rows go 2, 1, 0, 3, 4, 5, 6, 7, the one order that every sum chain
    // gives from its two ends. Row 7 stays last.
    localparam logic [2:0] FIRST_ROW = 3'd2;

    function automatic logic [2:0] next_row(input logic [2:0] row);
        case (row)
            3'd2:    return 3'd1;
            3'd1:    return 3'd0;
            3'd0:    return 3'd3;
            default: return row + 3'd1;
        endcase
    endfunction

    logic       pass_active;
    logic [2:0] pass_row;
    logic [4:0] pass_track;
    logic       pass_clear;
    logic       pass_update;
    logic [1:0] pass_buffer;
    logic       pass_command;
    logic [7:0] pass_address;
    logic       pass_command_update;

    assign pass_command        = burst_done | pass_active;
    assign pass_address        = burst_done ? {burst_track, FIRST_ROW} : {pass_track, pass_row};
    assign pass_command_update = burst_done ? update_now : pass_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            pass_row    <= 3'd0;
            pass_track  <= 5'd0;
            pass_clear  <= 1'b0;
            pass_update <= 1'b0;
            pass_buffer <= 2'd0;
        end else if (burst_done) begin
            pass_active <= 1'b1;
            pass_row    <= next_row(FIRST_ROW);
            pass_track  <= burst_track;
            pass_clear  <= clear_now;
            pass_update <= update_now;
            pass_buffer <= claim_buffer;
        end else if (pass_active) begin
            pass_active <= pass_row != 3'd7;
            pass_row    <= next_row(pass_row);
        end
    end

    assign prefetch_valid   = pass_command & pass_command_update;
    assign prefetch_address = pass_address;
    assign prefetch_buffer  = burst_done ? claim_buffer : pass_buffer;

    // ------------------------------------------------------------------
    // Reset sweep
    // ------------------------------------------------------------------
    logic [7:0] sweep_row;
    logic       sweeping;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_row  <= 8'd0;
            sweep_done <= 1'b0;
        end else if (!sweep_done) begin
            sweep_row  <= sweep_row + 8'd1;
            sweep_done <= sweep_row == 8'd255;
        end
    end

    assign sweeping   = ~sweep_done;
    assign sweep_next = ~sweep_done & (sweep_row != 8'd255);

    // ------------------------------------------------------------------
    // Window request
    // ------------------------------------------------------------------
    // A request is taken once and the scheduler rearms only after it has
    // seen the request low, so a slow fall of win_req after the
    // acknowledge is never taken as a second access.
    logic       armed;
    logic       pending;
    logic       pending_acc;
    logic       pending_coef;
    logic       pending_commit;
    logic       issue;
    logic [4:0] window_track;
    logic [7:0] coef_wait;
    logic       coef_hold;

    localparam logic [7:0] COEF_HOLD = 8'd224;

    assign pending        = win_req & armed & sweep_done;
    assign pending_acc    = pending & (win_group == GROUP_ACC);
    assign pending_coef   = pending & (win_group == GROUP_COEF);
    assign pending_commit = pending & (win_group == GROUP_COMMIT);
    assign window_track   = win_row[7:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else if (!win_req) begin
            armed <= 1'b1;
        end else if (issue) begin
            armed <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // ACC window slot
    // ------------------------------------------------------------------
    // An access rides the combine's pass over its row. After 256 cycles
    // without one it may take a free port cycle, and every 256 cycles
    // after that snap_ready is dropped for one cycle to open a gap.
    logic       ride;
    logic       acc_idle;
    logic       acc_idle_read;
    logic       acc_idle_write;
    logic [8:0] wait_count;

    assign ride           = pending_acc & pass_command & (pass_address == win_row);
    assign acc_idle       = pending_acc & wait_count[8] & ~ride;
    assign acc_idle_read  = acc_idle & ~win_write & ~pass_command & ~(acc_write_busy & (acc_write_address == win_row));
    assign acc_idle_write = acc_idle & win_write & ~acc_write_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_count <= 9'd0;
            snap_hold  <= 1'b0;
        end else begin
            snap_hold <= (pending_acc & ~issue & (wait_count == 9'd511)) | (pending_coef & ~issue & coef_hold);
            if (!pending_acc || issue) begin
                wait_count <= 9'd0;
            end else if (wait_count == 9'd511) begin
                wait_count <= 9'd256;
            end else begin
                wait_count <= wait_count + 9'd1;
            end
        end
    end

    assign command_valid      = pass_command | acc_idle_read;
    assign command_address    = pass_command ? pass_address : win_row;
    assign command_pass       = pass_command;
    assign command_clear      = burst_done ? clear_now : pass_clear;
    assign command_ride_write = ride & win_write;

    // ------------------------------------------------------------------
    // COEF window slot
    // ------------------------------------------------------------------
    // Two slots cover the rows of an update from the cycle after its
    // decision to its last COEF write, 15 cycles. Updates come at least
    // 8 cycles apart. A read takes port 1 in a cycle without a prefetch,
    // and a write takes port 0 in a cycle without an update's write.
    // Bursts of one track back to back can keep the track's updates
    // overlapping without end, so an access that has waited COEF_HOLD
    // cycles holds snap_ready low until it is issued: no burst completes,
    // the updates in flight end and the access takes the next free cycle
    // (specification, section 6.5).
    logic [3:0] update_timer [2];
    logic [4:0] update_track [2];
    logic       update_match;
    logic       coef_free;
    logic       coef_go_read;
    logic       coef_go_write;

    assign coef_hold = coef_wait == COEF_HOLD;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_wait <= 8'd0;
        end else if (!pending_coef || issue) begin
            coef_wait <= 8'd0;
        end else if (!coef_hold) begin
            coef_wait <= coef_wait + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 2; s++) begin
                update_timer[s] <= 4'd0;
                update_track[s] <= 5'd0;
            end
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (update_timer[s] != 4'd0) begin
                    update_timer[s] <= update_timer[s] - 4'd1;
                end
            end
            if (update_now && (update_timer[0] == 4'd0)) begin
                update_timer[0] <= 4'd15;
                update_track[0] <= burst_track;
            end else if (update_now) begin
                update_timer[1] <= 4'd15;
                update_track[1] <= burst_track;
            end
        end
    end

    always_comb begin
        update_match = burst_done && (burst_track == window_track);
        for (int s = 0; s < 2; s++) begin
            if ((update_timer[s] != 4'd0) && (update_track[s] == window_track)) begin
                update_match = 1'b1;
            end
        end
    end

    assign coef_free     = pending_coef & ~update_match;
    assign coef_go_read  = coef_free & ~win_write & ~prefetch_valid;
    assign coef_go_write = coef_free & win_write & ~coef_write_busy;

    // ------------------------------------------------------------------
    // COMMIT window slot
    // ------------------------------------------------------------------
    logic commit_go_read;
    logic commit_go_write;

    assign commit_go_read  = pending_commit & ~win_write & ~commit_window_wait & ~commit_port1_busy;
    assign commit_go_write = pending_commit & win_write & ~commit_window_wait & ~commit_port0_busy;

    // ------------------------------------------------------------------
    // Port commands
    // ------------------------------------------------------------------
    // The ACC and COEF port registers keep their own copies of the sweep
    // strobe, registered from sweep_next, so their write strobes carry
    // only the window's writes.
    assign port0_address      = sweeping ? sweep_row : win_row;
    assign port0_mask         = sweeping ? 12'hFFF : (12'h007 << (3 * win_value));
    assign port0_data         = sweeping ? 32'd0 : win_wdata;
    assign acc_port0_write    = acc_idle_write;
    assign coef_port1_read    = coef_go_read;
    assign coef_port0_write   = coef_go_write;
    assign commit_port0_write = sweeping | commit_go_write;
    assign commit_port1_read  = commit_go_read;

    assign issue = ride | acc_idle_read | acc_idle_write | coef_go_read | coef_go_write | commit_go_read | commit_go_write;

    // ------------------------------------------------------------------
    // Window acknowledge
    // ------------------------------------------------------------------
    // Read data is in the capture registers three cycles after the
    // access is issued, for a ride as for a free port cycle. The value is
    // selected beside the capture registers, by win_value.
    logic [2:0]  ack_stage;
    logic [31:0] read_value;

    always_comb begin
        case (win_group)
            GROUP_ACC, GROUP_COEF: read_value = {{8{slice_read_value[23]}}, slice_read_value};
            default:               read_value = commit_read_data;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_stage <= 3'd0;
            win_ack   <= 1'b0;
        end else begin
            ack_stage <= {ack_stage[1:0], issue};
            win_ack   <= ack_stage[2];
        end
    end

    always_ff @(posedge clk) begin
        if (ack_stage[2]) begin
            win_rdata <= win_write ? 32'd0 : read_value;
        end
    end

endmodule
