// ----------------------------------------------------------------------
// ade_reset_sync.sv
// Reset synchronizer with test bypass
// ----------------------------------------------------------------------

module ade_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // Neither stage has an asynchronous clear. The reset is sampled on
    // assertion as well as on release, so every register it drives enters
    // reset at a clock edge and not at an arbitrary time.
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
