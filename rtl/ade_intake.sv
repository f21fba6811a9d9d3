// ----------------------------------------------------------------------
// ade_intake.sv
// Snapshot handshake, burst framing and operand distribution
// ----------------------------------------------------------------------

module ade_intake #(
    parameter int LANES = 20
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 snap_valid,
    output logic                 snap_ready,
    input  logic [183:0]         snap_data,
    input  logic                 sweep_done,
    input  logic                 snap_hold,
    output logic                 lane_load,
    output logic [LANES*8-1:0]   lane_sample,
    output logic [LANES*8-1:0]   lane_error,
    output logic [1:0]           lane_condition,
    output logic                 lane_start,
    output logic                 lane_valid,
    output logic                 burst_done,
    output logic [4:0]           burst_track,
    output logic                 malformed_event
);

    // ------------------------------------------------------------------
    // Snapshot fields
    // ------------------------------------------------------------------
    localparam int EQ_ERROR   = 128;
    localparam int NOISE      = 136;
    localparam int PRED_ERROR = 160;
    localparam int CONDITION  = 168;
    localparam int DECISION   = 170;
    localparam int TRACK      = 178;
    localparam int START      = 183;

    // ------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------
    logic accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_ready <= 1'b0;
        end else begin
            snap_ready <= sweep_done & ~snap_hold;
        end
    end

    assign accept    = snap_valid & snap_ready;
    assign lane_load = accept;

    // ------------------------------------------------------------------
    // Operand distribution
    // ------------------------------------------------------------------
    always_comb begin
        for (int k = 0; k < LANES; k++) begin
            if (k < 16) begin
                lane_sample[8*k +: 8] = snap_data[8*k +: 8];
                lane_error[8*k +: 8]  = snap_data[EQ_ERROR +: 8];
            end else if (k < 19) begin
                lane_sample[8*k +: 8] = snap_data[NOISE + 8*(k-16) +: 8];
                lane_error[8*k +: 8]  = snap_data[PRED_ERROR +: 8];
            end else begin
                lane_sample[8*k +: 8] = snap_data[DECISION +: 8];
                lane_error[8*k +: 8]  = snap_data[EQ_ERROR +: 8];
            end
        end
    end

    assign lane_condition = snap_data[CONDITION +: 2];
    assign lane_start     = snap_data[START];

    // ------------------------------------------------------------------
    // Framing fields of the accepted snapshot
    // ------------------------------------------------------------------
    logic       held_valid;
    logic       held_start;
    logic [4:0] held_track;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_start <= 1'b0;
            held_track <= 5'd0;
        end else begin
            held_valid <= accept;
            if (accept) begin
                held_start <= snap_data[START];
                held_track <= snap_data[TRACK +: 5];
            end
        end
    end

    // ------------------------------------------------------------------
    // Burst framing
    // ------------------------------------------------------------------
    logic       in_burst;
    logic [2:0] burst_count;
    logic       track_match;
    logic       start_burst;
    logic       continue_burst;
    logic       malformed;

    assign track_match    = held_track == burst_track;
    assign start_burst    = held_valid & held_start;
    assign continue_burst = held_valid & ~held_start & in_burst & track_match;
    assign malformed      = held_valid & (held_start ? in_burst : ~(in_burst & track_match));
    assign lane_valid     = start_burst | continue_burst;
    assign burst_done     = continue_burst & (burst_count == 3'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_burst        <= 1'b0;
            burst_count     <= 3'd0;
            burst_track     <= 5'd0;
            malformed_event <= 1'b0;
        end else begin
            malformed_event <= malformed;
            if (start_burst) begin
                in_burst    <= 1'b1;
                burst_count <= 3'd1;
                burst_track <= held_track;
            end else if (continue_burst) begin
                in_burst    <= burst_count != 3'd7;
                burst_count <= burst_count + 3'd1;
            end else if (malformed) begin
                in_burst    <= 1'b0;
            end
        end
    end

endmodule
