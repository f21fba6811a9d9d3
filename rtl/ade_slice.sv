// ----------------------------------------------------------------------
// ade_slice.sv
// One value slot of the accumulator add and update
// ----------------------------------------------------------------------

module ade_slice #(
    parameter int SLOT = 0
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          capture_pass,
    input  logic          capture_ride_write,
    input  logic [1:0]    window_value,
    input  logic [23:0]   window_wdata,
    input  logic [23:0]   acc_data,
    input  logic [18:0]   row_sum,
    output logic [23:0]   update_acc,
    input  logic          row_valid,
    input  logic          row_last,
    input  logic [20:0]   row_step,
    input  logic [23:0]   coef_data,
    output logic [23:0]   coef_row,
    output logic [7:0]    row_byte,
    input  logic          window_coef,
    input  logic [23:0]   window_read_in,
    output logic [23:0]   window_read_value
);

    // ------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------
    // Stage k of the update matches the update unit's stage k. Stage 4 is
    // the first cycle after the COEF read capture.
    logic transport_pass;
    logic transport_ride_write;
    logic add_pass;
    logic stage_valid [4:8];
    logic stage_last  [4:9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transport_pass       <= 1'b0;
            transport_ride_write <= 1'b0;
            add_pass             <= 1'b0;
            for (int k = 4; k <= 8; k++) begin
                stage_valid[k] <= 1'b0;
            end
            for (int k = 4; k <= 9; k++) begin
                stage_last[k] <= 1'b0;
            end
        end else begin
            transport_pass       <= capture_pass;
            transport_ride_write <= capture_ride_write;
            add_pass             <= transport_pass;
            stage_valid[4]       <= row_valid;
            stage_last[4]        <= row_last;
            for (int k = 5; k <= 8; k++) begin
                stage_valid[k] <= stage_valid[k-1];
            end
            for (int k = 5; k <= 9; k++) begin
                stage_last[k] <= stage_last[k-1];
            end
        end
    end

    // ------------------------------------------------------------------
    // Window read value
    // ------------------------------------------------------------------
    // One window access is served at a time, so the ACC and COEF values
    // share one path to the scheduler (FR-5). Both are read on port 1 and
    // held in the read capture registers.
    logic window_selected;

    // The slices pass one 24-bit value from east to west, each adding its
    // own with an OR, so that one path crosses the middle band instead of
    // one for each slice (FR-5, R44 cut report). Only the selected slice
    // adds a nonzero value.
    assign window_selected   = window_value == 2'(SLOT);
    assign window_read_value = window_read_in | (!window_selected ? 24'd0 : (window_coef ? coef_data : acc_data));

    // ------------------------------------------------------------------
    // Transport to the adder
    // ------------------------------------------------------------------
    // A window write riding this pass replaces the value read, so the
    // burst's sum is added to the written value.
    logic        transport_clk;
    logic [23:0] accumulator;
    logic [18:0] sum;

    ade_clock_gate u_transport_gate (
        .clk     (clk),
        .enable  (transport_pass),
        .scan_en (scan_en),
        .gclk    (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
        if (transport_ride_write && window_selected) begin
            accumulator <= window_wdata;
        end else begin
            accumulator <= acc_data;
        end
        sum <= row_sum;
    end

    // ------------------------------------------------------------------
    // Accumulator add
    // ------------------------------------------------------------------
    // Kogge-Stone, because a ripple or Brent-Kung adder of this width
    // leaves too little of the cycle at the slow corner
    function automatic logic [24:0] acc_sum(input logic [24:0] x, input logic [24:0] y);
        logic [24:0] bit_propagate;
        logic [24:0] group_generate;
        logic [24:0] group_propagate;

        bit_propagate   = x ^ y;
        group_generate  = x & y;
        group_propagate = bit_propagate;
        for (int level = 0; level < 5; level++) begin
            for (int i = 24; i >= (1 << level); i--) begin
                group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
                group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
            end
        end
        return bit_propagate ^ {group_generate[23:0], 1'b0};
    endfunction

    logic        add_clk;
    logic [24:0] acc_total;
    logic [23:0] acc_saturated;

    always_comb begin
        acc_total = acc_sum({accumulator[23], accumulator}, {{6{sum[18]}}, sum});
        if (acc_total[24] != acc_total[23]) begin
            acc_saturated = acc_total[24] ? 24'h800000 : 24'h7FFFFF;
        end else begin
            acc_saturated = acc_total[23:0];
        end
    end

    ade_clock_gate u_add_gate (
        .clk     (clk),
        .enable  (add_pass),
        .scan_en (scan_en),
        .gclk    (add_clk)
    );

    always_ff @(posedge add_clk) begin
        update_acc <= acc_saturated;
    end

    // ------------------------------------------------------------------
    // COEF delay to the update
    // ------------------------------------------------------------------
    logic        delay_clk;
    logic        late_clk;
    logic        input_clk;
    logic [23:0] coefficient_delay;
    logic [23:0] coefficient_late;
    logic [23:0] coefficient_in;
    logic [23:0] accumulator_in;
    logic [20:0] step;

    ade_clock_gate u_delay_gate (
        .clk     (clk),
        .enable  (stage_valid[4]),
        .scan_en (scan_en),
        .gclk    (delay_clk)
    );

    ade_clock_gate u_late_gate (
        .clk     (clk),
        .enable  (stage_valid[5]),
        .scan_en (scan_en),
        .gclk    (late_clk)
    );

    ade_clock_gate u_input_gate (
        .clk     (clk),
        .enable  (stage_valid[6]),
        .scan_en (scan_en),
        .gclk    (input_clk)
    );

    always_ff @(posedge delay_clk) begin
        coefficient_delay <= coef_data;
    end

    always_ff @(posedge late_clk) begin
        coefficient_late <= coefficient_delay;
    end

    always_ff @(posedge input_clk) begin
        coefficient_in <= coefficient_late;
        accumulator_in <= update_acc;
        step           <= row_step;
    end

    // ------------------------------------------------------------------
    // Terms, leak and carry-save sum
    // ------------------------------------------------------------------
    logic               term0_on;
    logic               term0_minus;
    logic               term1_on;
    logic               term1_minus;
    logic               leak_on;
    logic signed [23:0] accumulator_value;
    logic signed [23:0] coefficient;
    logic signed [23:0] shifted0;
    logic signed [23:0] shifted1;
    logic signed [23:0] leaked;
    logic [26:0]        operand_w;
    logic [26:0]        operand_t0;
    logic [26:0]        operand_t1;
    logic [26:0]        operand_leak;
    logic [26:0]        first_sum;
    logic [26:0]        first_carry;
    logic [26:0]        csa_sum;
    logic [26:0]        csa_carry;
    logic [26:0]        majority1;
    logic [26:0]        majority2;

    assign term0_on    = step[4];
    assign term0_minus = step[5];
    assign term1_on    = step[12];
    assign term1_minus = step[13];
    assign leak_on     = step[20];

    // The negative terms enter as ones' complements. Their +1s go into
    // the empty low bits of the two carry rows and the carry input of the
    // final add, so four rows need only two levels.
    always_comb begin
        accumulator_value = accumulator_in;
        coefficient       = coefficient_in;
        shifted0          = accumulator_value >>> step[3:0];
        shifted1          = accumulator_value >>> step[11:8];
        leaked            = (coefficient >>> 8) >>> step[19:16];
        operand_w         = {{3{coefficient[23]}}, coefficient};
        operand_t0        = term0_on ? ({{3{shifted0[23]}}, shifted0} ^ {27{term0_minus}}) : 27'd0;
        operand_t1        = term1_on ? ({{3{shifted1[23]}}, shifted1} ^ {27{term1_minus}}) : 27'd0;
        operand_leak      = leak_on ? ~{{3{leaked[23]}}, leaked} : 27'd0;

        first_sum         = operand_w ^ operand_t0 ^ operand_t1;
        majority1         = (operand_w & operand_t0) | (operand_w & operand_t1) | (operand_t0 & operand_t1);
        first_carry       = {majority1[25:0], term0_on & term0_minus};

        csa_sum           = first_sum ^ first_carry ^ operand_leak;
        majority2         = (first_sum & first_carry) | (first_sum & operand_leak) | (first_carry & operand_leak);
        csa_carry         = {majority2[25:0], term1_on & term1_minus};
    end

    logic        terms_clk;
    logic [26:0] held_sum;
    logic [26:0] held_carry;
    logic        held_leak;

    ade_clock_gate u_terms_gate (
        .clk     (clk),
        .enable  (stage_valid[7]),
        .scan_en (scan_en),
        .gclk    (terms_clk)
    );

    always_ff @(posedge terms_clk) begin
        held_sum   <= csa_sum;
        held_carry <= csa_carry;
        held_leak  <= leak_on;
    end

    // ------------------------------------------------------------------
    // Final add
    // ------------------------------------------------------------------
    // Kogge-Stone, for the same reason as the accumulator add
    function automatic logic [26:0] update_sum(input logic [26:0] x, input logic [26:0] y, input logic carry);
        logic [26:0] bit_propagate;
        logic [26:0] group_generate;
        logic [26:0] group_propagate;

        bit_propagate     = x ^ y;
        group_generate    = x & y;
        group_generate[0] = group_generate[0] | (bit_propagate[0] & carry);
        group_propagate   = bit_propagate;
        for (int level = 0; level < 5; level++) begin
            for (int i = 26; i >= (1 << level); i--) begin
                group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
                group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
            end
        end
        return bit_propagate ^ {group_generate[25:0], carry};
    endfunction

    logic        total_clk;
    logic [26:0] total;

    ade_clock_gate u_total_gate (
        .clk     (clk),
        .enable  (stage_valid[8]),
        .scan_en (scan_en),
        .gclk    (total_clk)
    );

    always_ff @(posedge total_clk) begin
        total <= update_sum(held_sum, held_carry, held_leak);
    end

    // ------------------------------------------------------------------
    // Saturate, round and clamp
    // ------------------------------------------------------------------
    // The clamp follows the rounding because 0x7F8000 and above would
    // round to -128. Row 7 holds only coefficient 28, so slots 1 to 3
    // give zero there.
    logic        absent;
    logic [23:0] saturated;
    logic [7:0]  rounded;

    assign absent = (SLOT != 0) && stage_last[9];

    always_comb begin
        if (total[26:23] != {4{total[23]}}) begin
            saturated = total[26] ? 24'h800000 : 24'h7FFFFF;
        end else begin
            saturated = total[23:0];
        end
        if (saturated[23:15] == 9'h0FF) begin
            rounded = 8'h7F;
        end else begin
            rounded = saturated[23:16] + 8'(saturated[15]);
        end
    end

    assign coef_row = absent ? 24'd0 : saturated;
    assign row_byte = absent ? 8'd0 : rounded;

endmodule
