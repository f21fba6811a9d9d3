// ----------------------------------------------------------------------
// ade_apb.sv
// APB3 slave and bridge side of the crossing
// ----------------------------------------------------------------------

module ade_apb (
    input  logic        apb_pclk,
    input  logic        apb_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        bridge_req,
    output logic [11:0] bridge_addr,
    output logic [31:0] bridge_wdata,
    output logic        bridge_write,
    input  logic        core_ack,
    input  logic        core_busy,
    input  logic        core_ready,
    input  logic [31:0] core_rdata,
    input  logic        core_err
);

    // ------------------------------------------------------------------
    // Core status synchronizers
    // ------------------------------------------------------------------
    logic ack_sync;
    logic busy_sync;
    logic ready_sync;

    ade_sync u_ack_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (core_ack),
        .q     (ack_sync)
    );

    ade_sync u_busy_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (core_busy),
        .q     (busy_sync)
    );

    ade_sync u_ready_sync (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (core_ready),
        .q     (ready_sync)
    );

    // ------------------------------------------------------------------
    // Wait after reset
    // ------------------------------------------------------------------
    // A request raised just before an APB reset can still reach the core
    // after it. Eight cycles give it time to show as core_busy, which then
    // holds off the next transfer until the core has finished with it.
    logic [3:0] settle_count;
    logic       settled;

    always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            settle_count <= 4'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 4'd1;
        end
    end

    assign settled = settle_count[3];

    // ------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------
    logic access;
    logic idle;
    logic start;
    logic reject;
    logic done;
    logic abort;

    assign access = apb_psel && apb_penable && !apb_pready;
    assign idle   = settled && !bridge_req && !ack_sync && !busy_sync;
    assign start  = access && idle && ready_sync;
    assign reject = access && idle && !ready_sync;
    assign done   = bridge_req && ack_sync;
    assign abort  = bridge_req && !ack_sync && !ready_sync;

    always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            bridge_req <= 1'b0;
        end else if (start) begin
            bridge_req <= 1'b1;
        end else if (done || abort) begin
            bridge_req <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Holding registers
    // ------------------------------------------------------------------
    // No reset: the core may still be copying them after an APB reset.
    always_ff @(posedge apb_pclk) begin
        if (start) begin
            bridge_addr  <= apb_paddr;
            bridge_wdata <= apb_pwdata;
            bridge_write <= apb_pwrite;
        end
    end

    // ------------------------------------------------------------------
    // APB response
    // ------------------------------------------------------------------
    always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            apb_pready  <= done || abort || reject;
            apb_pslverr <= (done && core_err) || abort || reject;
            apb_prdata  <= (done && !bridge_write) ? core_rdata : 32'd0;
        end
    end

endmodule
