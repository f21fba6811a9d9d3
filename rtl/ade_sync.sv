// ----------------------------------------------------------------------
// ade_sync.sv
// Two-flop synchronizer
// ----------------------------------------------------------------------

module ade_sync #(
    parameter int RESET_VALUE = 0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'(RESET_VALUE);
            stage2 <= 1'(RESET_VALUE);
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
