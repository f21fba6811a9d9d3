// ----------------------------------------------------------------------
// ade_lane.sv
// Operand registers and one-cycle Booth multiply-add
// ----------------------------------------------------------------------

module ade_lane #(
    parameter  int KIND = 0,
    localparam int SUMS = (KIND == 1) ? 4 : 1
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 load,
    input  logic [7:0]           sample,
    input  logic [7:0]           error,
    input  logic [1:0]           condition,
    input  logic                 burst_start,
    input  logic                 valid,
    output logic [SUMS*19-1:0]   sums
);

    // Kinds: 0 equalizer, 1 predictor, 2 gain

    // Each row is offset by 2^8 so that its sign bit can be inverted in
    // place of a sign extension. The sum of the four offsets, -21760, is
    // added back as this constant modulo 2^19.
    localparam logic [18:0] SIGN_OFFSET = 19'h7AB00;

    // ------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------
    logic       operand_clk;
    logic [7:0] multiplicand;
    logic [7:0] multiplier;
    logic       first;

    ade_clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        multiplicand <= sample;
        multiplier   <= error;
        first        <= burst_start;
    end

    // ------------------------------------------------------------------
    // Booth partial products
    // ------------------------------------------------------------------
    logic [8:0]  booth_bits;
    logic [8:0]  single;
    logic [8:0]  double;
    logic [3:0]  booth_one;
    logic [3:0]  booth_two;
    logic [3:0]  booth_negative;
    logic [8:0]  partial [4];
    logic [2:0]  triple;

    assign booth_bits = {multiplier, 1'b0};
    assign single     = {multiplicand[7], multiplicand};
    assign double     = {multiplicand, 1'b0};

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            triple            = booth_bits[2*i +: 3];
            booth_one[i]      = triple[1] ^ triple[0];
            booth_two[i]      = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
            booth_negative[i] = triple[2];
            partial[i]        = ((single & {9{booth_one[i]}}) | (double & {9{booth_two[i]}})) ^ {9{booth_negative[i]}};
        end
    end

    // ------------------------------------------------------------------
    // Compressor rows
    // ------------------------------------------------------------------
    logic [18:0] accumulated;
    logic [18:0] row [6];

    always_comb begin
        row[0] = {10'd0, ~partial[0][8], partial[0][7:0]};
        row[1] = {8'd0, ~partial[1][8], partial[1][7:0], 1'b0, booth_negative[0]};
        row[2] = {6'd0, ~partial[2][8], partial[2][7:0], 1'b0, booth_negative[1], 2'd0};
        row[3] = {4'd0, ~partial[3][8], partial[3][7:0], 1'b0, booth_negative[2], 4'd0};
        row[4] = SIGN_OFFSET | {12'd0, booth_negative[3], 6'd0};
        row[5] = accumulated;
    end

    // ------------------------------------------------------------------
    // Carry-save tree, six rows to two
    // ------------------------------------------------------------------
    logic [18:0] level1_sum_a;
    logic [18:0] level1_carry_a;
    logic [18:0] level1_sum_b;
    logic [18:0] level1_carry_b;
    logic [18:0] level2_sum;
    logic [18:0] level2_carry;
    logic [18:0] level3_sum;
    logic [18:0] level3_carry;
    logic [17:0] majority_a;
    logic [17:0] majority_b;
    logic [17:0] majority_c;
    logic [17:0] majority_d;

    assign level1_sum_a   = row[0] ^ row[1] ^ row[2];
    assign majority_a     = (row[0][17:0] & row[1][17:0]) | (row[0][17:0] & row[2][17:0]) | (row[1][17:0] & row[2][17:0]);
    assign level1_carry_a = {majority_a, 1'b0};

    assign level1_sum_b   = row[3] ^ row[4] ^ row[5];
    assign majority_b     = (row[3][17:0] & row[4][17:0]) | (row[3][17:0] & row[5][17:0]) | (row[4][17:0] & row[5][17:0]);
    assign level1_carry_b = {majority_b, 1'b0};

    assign level2_sum     = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
    assign majority_c     = (level1_sum_a[17:0] & level1_carry_a[17:0]) | (level1_sum_a[17:0] & level1_sum_b[17:0]) | (level1_carry_a[17:0] & level1_sum_b[17:0]);
    assign level2_carry   = {majority_c, 1'b0};

    assign level3_sum     = level2_sum ^ level2_carry ^ level1_carry_b;
    assign majority_d     = (level2_sum[17:0] & level2_carry[17:0]) | (level2_sum[17:0] & level1_carry_b[17:0]) | (level2_carry[17:0] & level1_carry_b[17:0]);
    assign level3_carry   = {majority_d, 1'b0};

    // ------------------------------------------------------------------
    // Kogge-Stone adder
    // ------------------------------------------------------------------
    logic [18:0] bit_generate;
    logic [18:0] bit_propagate;
    logic [18:0] group_generate;
    logic [18:0] group_propagate;
    logic [18:0] result;

    assign bit_generate  = level3_sum & level3_carry;
    assign bit_propagate = level3_sum ^ level3_carry;

    always_comb begin
        group_generate  = bit_generate;
        group_propagate = bit_propagate;
        for (int level = 0; level < 5; level++) begin
            for (int i = 18; i >= (1 << level); i--) begin
                group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
                group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
            end
        end
    end

    assign result = bit_propagate ^ {group_generate[17:0], 1'b0};

    // ------------------------------------------------------------------
    // Partial sums
    // ------------------------------------------------------------------
    generate
        if (KIND == 1) begin : g_predictor
            logic [3:0] condition_hot;
            logic [3:0] add_select;

            // Decoded ahead of the register to keep the sum select short
            always_ff @(posedge operand_clk) begin
                for (int k = 0; k < 4; k++) begin
                    condition_hot[k] <= condition == 2'(k);
                    add_select[k]    <= (condition == 2'(k)) & ~burst_start;
                end
            end

            for (genvar k = 0; k < 4; k++) begin : g_sum
                logic        sum_clk;
                logic [18:0] held;

                ade_clock_gate u_sum_gate (
                    .clk     (clk),
                    .enable  (valid & (first | condition_hot[k])),
                    .scan_en (scan_en),
                    .gclk    (sum_clk)
                );

                // The first snapshot of a burst clears the other conditions
                always_ff @(posedge sum_clk) begin
                    held <= condition_hot[k] ? result : 19'd0;
                end

                assign sums[19*k +: 19] = held;
            end

            always_comb begin
                accumulated = 19'd0;
                for (int k = 0; k < 4; k++) begin
                    accumulated = accumulated | (sums[19*k +: 19] & {19{add_select[k]}});
                end
            end
        end else begin : g_single
            logic        sum_clk;
            logic [18:0] held;

            ade_clock_gate u_sum_gate (
                .clk     (clk),
                .enable  (valid),
                .scan_en (scan_en),
                .gclk    (sum_clk)
            );

            always_ff @(posedge sum_clk) begin
                held <= result;
            end

            assign sums        = held;
            assign accumulated = first ? 19'd0 : held;
        end
    endgenerate

endmodule
