// ----------------------------------------------------------------------
// ade_update.sv
// Coefficient update, saturation, rounding and clamp
// ----------------------------------------------------------------------

module ade_update (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic [20:0]   step_eq,
    input  logic [20:0]   step_pred,
    input  logic [20:0]   step_gain,
    input  logic          decision_update,
    input  logic          prefetch_valid,
    input  logic [7:0]    prefetch_address,
    input  logic [1:0]    prefetch_buffer,
    input  logic [95:0]   update_acc,
    input  logic          port0_read,
    input  logic          port0_write,
    input  logic [7:0]    port0_address,
    input  logic [11:0]   port0_mask,
    input  logic [23:0]   port0_data,
    output logic          coef_csb0,
    output logic          coef_web0,
    output logic [11:0]   coef_wmask0,
    output logic [7:0]    coef_addr0,
    output logic [95:0]   coef_din0,
    input  logic [95:0]   coef_dout0,
    output logic          coef_csb1,
    output logic [7:0]    coef_addr1,
    input  logic [95:0]   coef_dout1,
    output logic [95:0]   window_data,
    output logic          write_busy,
    output logic          set_row_write,
    output logic [2:0]    set_row,
    output logic [1:0]    set_row_buffer,
    output logic [31:0]   set_row_bytes
);

    // ------------------------------------------------------------------
    // Row control, prefetch read to COEF write
    // ------------------------------------------------------------------
    // Stage k holds row r in cycle t+k+r. Stage 2 is the read at the
    // pins and stage 9 launches the COEF write.
    logic       stage_valid   [3:9];
    logic [7:0] stage_address [2:9];
    logic [1:0] stage_buffer  [2:9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_csb1 <= 1'b1;
            for (int k = 2; k <= 9; k++) begin
                stage_address[k] <= 8'd0;
                stage_buffer[k]  <= 2'd0;
            end
            for (int k = 3; k <= 9; k++) begin
                stage_valid[k] <= 1'b0;
            end
        end else begin
            coef_csb1 <= ~prefetch_valid;
            if (prefetch_valid) begin
                stage_address[2] <= prefetch_address;
                stage_buffer[2]  <= prefetch_buffer;
            end
            stage_valid[3] <= ~coef_csb1;
            for (int k = 3; k <= 9; k++) begin
                stage_address[k] <= stage_address[k-1];
                stage_buffer[k]  <= stage_buffer[k-1];
            end
            for (int k = 4; k <= 9; k++) begin
                stage_valid[k] <= stage_valid[k-1];
            end
        end
    end

    assign coef_addr1 = stage_address[2];

    // ------------------------------------------------------------------
    // Prefetch capture and delay to the update
    // ------------------------------------------------------------------
    logic        capture_clk;
    logic        delay_clk;
    logic        late_clk;
    logic        input_clk;
    logic [95:0] coefficient_capture;
    logic [95:0] coefficient_delay;
    logic [95:0] coefficient_late;
    logic [95:0] coefficient_in;
    logic [95:0] accumulator_in;

    ade_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (stage_valid[3]),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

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

    always_ff @(posedge capture_clk) begin
        coefficient_capture <= coef_dout1;
    end

    always_ff @(posedge delay_clk) begin
        coefficient_delay <= coefficient_capture;
    end

    always_ff @(posedge late_clk) begin
        coefficient_late <= coefficient_delay;
    end

    always_ff @(posedge input_clk) begin
        coefficient_in <= coefficient_late;
        accumulator_in <= update_acc;
    end

    // ------------------------------------------------------------------
    // Steps and leaks
    // ------------------------------------------------------------------
    // Sampled at the decision, then copied when the pass's first row (row
    // 2) enters the update. The next decision can come while rows 3 to 7
    // are still to be updated, so the copy keeps every row of one update
    // on one set.
    logic        sample_clk;
    logic        active_clk;
    logic [62:0] sampled_steps;
    logic [62:0] active_steps;

    ade_clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (decision_update),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    ade_clock_gate u_active_gate (
        .clk     (clk),
        .enable  (stage_valid[6] & (stage_address[6][2:0] == 3'd2)),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    always_ff @(posedge sample_clk) begin
        sampled_steps <= {step_gain, step_pred, step_eq};
    end

    always_ff @(posedge active_clk) begin
        active_steps <= sampled_steps;
    end

    // ------------------------------------------------------------------
    // Terms, leak and carry-save sum
    // ------------------------------------------------------------------
    logic [20:0]        step;
    logic               term0_on;
    logic               term0_minus;
    logic               term1_on;
    logic               term1_minus;
    logic               leak_on;
    logic signed [23:0] accumulator [4];
    logic signed [23:0] coefficient [4];
    logic signed [23:0] shifted0 [4];
    logic signed [23:0] shifted1 [4];
    logic signed [23:0] leaked [4];
    logic [26:0]        operand_w [4];
    logic [26:0]        operand_t0 [4];
    logic [26:0]        operand_t1 [4];
    logic [26:0]        operand_leak [4];
    logic [26:0]        first_sum [4];
    logic [26:0]        first_carry [4];
    logic [26:0]        csa_sum [4];
    logic [26:0]        csa_carry [4];
    logic [26:0]        majority1 [4];
    logic [26:0]        majority2 [4];

    always_comb begin
        case (stage_address[7][2:0])
            3'd0, 3'd1, 3'd2, 3'd3: step = active_steps[20:0];
            3'd4, 3'd5, 3'd6:       step = active_steps[41:21];
            default:                step = active_steps[62:42];
        endcase
    end

    assign term0_on    = step[4];
    assign term0_minus = step[5];
    assign term1_on    = step[12];
    assign term1_minus = step[13];
    assign leak_on     = step[20];

    // The negative terms enter as ones' complements. Their +1s go into
    // the empty low bits of the two carry rows and the carry input of the
    // final add, so four rows need only two levels.
    always_comb begin
        for (int v = 0; v < 4; v++) begin
            accumulator[v]  = accumulator_in[24*v +: 24];
            coefficient[v]  = coefficient_in[24*v +: 24];
            shifted0[v]     = accumulator[v] >>> step[3:0];
            shifted1[v]     = accumulator[v] >>> step[11:8];
            leaked[v]       = (coefficient[v] >>> 8) >>> step[19:16];
            operand_w[v]    = {{3{coefficient[v][23]}}, coefficient[v]};
            operand_t0[v]   = term0_on ? ({{3{shifted0[v][23]}}, shifted0[v]} ^ {27{term0_minus}}) : 27'd0;
            operand_t1[v]   = term1_on ? ({{3{shifted1[v][23]}}, shifted1[v]} ^ {27{term1_minus}}) : 27'd0;
            operand_leak[v] = leak_on ? ~{{3{leaked[v][23]}}, leaked[v]} : 27'd0;

            first_sum[v]    = operand_w[v] ^ operand_t0[v] ^ operand_t1[v];
            majority1[v]    = (operand_w[v] & operand_t0[v]) | (operand_w[v] & operand_t1[v]) | (operand_t0[v] & operand_t1[v]);
            first_carry[v]  = {majority1[v][25:0], term0_on & term0_minus};

            csa_sum[v]      = first_sum[v] ^ first_carry[v] ^ operand_leak[v];
            majority2[v]    = (first_sum[v] & first_carry[v]) | (first_sum[v] & operand_leak[v]) | (first_carry[v] & operand_leak[v]);
            csa_carry[v]    = {majority2[v][25:0], term1_on & term1_minus};
        end
    end

    logic        terms_clk;
    logic [26:0] held_sum [4];
    logic [26:0] held_carry [4];
    logic        held_leak;

    ade_clock_gate u_terms_gate (
        .clk     (clk),
        .enable  (stage_valid[7]),
        .scan_en (scan_en),
        .gclk    (terms_clk)
    );

    always_ff @(posedge terms_clk) begin
        for (int v = 0; v < 4; v++) begin
            held_sum[v]   <= csa_sum[v];
            held_carry[v] <= csa_carry[v];
        end
        held_leak <= leak_on;
    end

    // ------------------------------------------------------------------
    // Final add
    // ------------------------------------------------------------------
    // Kogge-Stone, because a ripple or Brent-Kung adder of this width
    // leaves too little of the cycle at the slow corner
    function automatic logic [26:0] fast_sum(input logic [26:0] x, input logic [26:0] y, input logic carry);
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
    logic [26:0] total [4];

    ade_clock_gate u_total_gate (
        .clk     (clk),
        .enable  (stage_valid[8]),
        .scan_en (scan_en),
        .gclk    (total_clk)
    );

    always_ff @(posedge total_clk) begin
        for (int v = 0; v < 4; v++) begin
            total[v] <= fast_sum(held_sum[v], held_carry[v], held_leak);
        end
    end

    // ------------------------------------------------------------------
    // Saturate, round and clamp
    // ------------------------------------------------------------------
    // The clamp follows the rounding because 0x7F8000 and above would
    // round to -128.
    logic [95:0] updated;
    logic [23:0] saturated [4];
    logic [7:0]  rounded [4];
    logic        absent [4];

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            absent[v] = (stage_address[9][2:0] == 3'd7) && (v != 0);
            if (total[v][26:23] != {4{total[v][23]}}) begin
                saturated[v] = total[v][26] ? 24'h800000 : 24'h7FFFFF;
            end else begin
                saturated[v] = total[v][23:0];
            end
            if (saturated[v][23:15] == 9'h0FF) begin
                rounded[v] = 8'h7F;
            end else begin
                rounded[v] = saturated[v][23:16] + 8'(saturated[v][15]);
            end
            updated[24*v +: 24]   = absent[v] ? 24'd0 : saturated[v];
            set_row_bytes[8*v +: 8] = absent[v] ? 8'd0 : rounded[v];
        end
    end

    assign set_row_write  = stage_valid[9];
    assign set_row        = stage_address[9][2:0];
    assign set_row_buffer = stage_buffer[9];
    assign write_busy     = stage_valid[9];

    // ------------------------------------------------------------------
    // Port 0 launch
    // ------------------------------------------------------------------
    logic port0_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_csb0 <= 1'b1;
            coef_web0 <= 1'b1;
        end else begin
            coef_csb0 <= ~(stage_valid[9] | port0_read | port0_write);
            coef_web0 <= ~(stage_valid[9] | port0_write);
        end
    end

    ade_clock_gate u_port0_gate (
        .clk     (clk),
        .enable  (stage_valid[9] | port0_read | port0_write),
        .scan_en (scan_en),
        .gclk    (port0_clk)
    );

    always_ff @(posedge port0_clk) begin
        if (stage_valid[9]) begin
            coef_addr0  <= stage_address[9];
            coef_wmask0 <= 12'hFFF;
            coef_din0   <= updated;
        end else begin
            coef_addr0  <= port0_address;
            coef_wmask0 <= port0_mask;
            coef_din0   <= {4{port0_data}};
        end
    end

    // ------------------------------------------------------------------
    // Port 0 read capture for the window
    // ------------------------------------------------------------------
    logic window_pins;
    logic window_capture;
    logic window_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_pins    <= 1'b0;
            window_capture <= 1'b0;
        end else begin
            window_pins    <= port0_read;
            window_capture <= window_pins;
        end
    end

    ade_clock_gate u_window_gate (
        .clk     (clk),
        .enable  (window_capture),
        .scan_en (scan_en),
        .gclk    (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_data <= coef_dout0;
    end

endmodule
