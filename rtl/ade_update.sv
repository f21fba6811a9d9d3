// ----------------------------------------------------------------------
// ade_update.sv
// COEF ports, update row control and steps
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
    input  logic          window_read,
    input  logic          port0_write,
    input  logic          sweep_next,
    input  logic [7:0]    port0_address,
    input  logic [11:0]   port0_mask,
    input  logic [23:0]   port0_data,
    output logic [2:0]    coef_csb0,
    output logic [11:0]   coef_wmask0,
    output logic [23:0]   coef_addr0,
    output logic [95:0]   coef_din0,
    output logic [2:0]    coef_csb1,
    output logic [23:0]   coef_addr1,
    input  logic [95:0]   coef_dout1,
    output logic          write_busy,
    output logic          slice_valid,
    output logic          slice_last,
    output logic [20:0]   slice_step,
    output logic [95:0]   slice_data,
    input  logic [95:0]   updated,
    output logic          set_row_write,
    output logic [2:0]    set_row,
    output logic [1:0]    set_row_buffer
);

    // ------------------------------------------------------------------
    // Row control, prefetch read to COEF write
    // ------------------------------------------------------------------
    // Stage k holds row r in cycle t+k+r. Stage 2 is the read at the
    // pins and stage 9 launches the COEF write. The slices run stages 4
    // to 9 of the data.
    logic       stage_valid   [2:9];
    logic       stage_first   [2:6];
    logic [7:0] stage_address [2:9];
    logic [1:0] stage_buffer  [2:9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 2; k <= 9; k++) begin
                stage_valid[k]   <= 1'b0;
                stage_address[k] <= 8'd0;
                stage_buffer[k]  <= 2'd0;
            end
            for (int k = 2; k <= 6; k++) begin
                stage_first[k] <= 1'b0;
            end
        end else begin
            stage_valid[2] <= prefetch_valid;
            if (prefetch_valid) begin
                stage_address[2] <= prefetch_address;
                stage_buffer[2]  <= prefetch_buffer;
                stage_first[2]   <= decision_update;
            end
            for (int k = 3; k <= 9; k++) begin
                stage_valid[k]   <= stage_valid[k-1];
                stage_address[k] <= stage_address[k-1];
                stage_buffer[k]  <= stage_buffer[k-1];
            end
            for (int k = 3; k <= 6; k++) begin
                stage_first[k] <= stage_first[k-1];
            end
        end
    end

    assign slice_valid = stage_valid[3];
    assign slice_last  = stage_address[3][2:0] == 3'd7;

    // ------------------------------------------------------------------
    // Port 1 launch and capture
    // ------------------------------------------------------------------
    // A window read takes port 1 in a cycle without a prefetch and is
    // captured by the same registers, two cycles after it is issued. Its
    // row is on port0_address, which holds the window row after the sweep.
    logic       read_enable;
    logic [7:0] read_address;
    logic       read_pins;
    logic       read_capture;

    assign read_enable  = prefetch_valid | window_read;
    assign read_address = prefetch_valid ? prefetch_address : port0_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pins    <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            read_pins    <= read_enable;
            read_capture <= read_pins;
        end
    end

    // Every macro has its own chip select and address, placed beside its
    // pins. The keep attribute stops synthesis from merging the copies.
    for (genvar m = 0; m < 3; m++) begin : g_port1
        logic        csb;
        logic [7:0]  address;
        logic        capture_clk;
        logic [31:0] captured;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                csb <= 1'b1;
            end else begin
                csb <= ~read_enable;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (read_enable) begin
                address <= read_address;
            end
        end

        ade_clock_gate u_capture_gate (
            .clk     (clk),
            .enable  (read_capture),
            .scan_en (scan_en),
            .gclk    (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            captured <= coef_dout1[32*m +: 32];
        end

        assign coef_csb1[m]           = csb;
        assign coef_addr1[8*m +: 8]   = address;
        assign slice_data[32*m +: 32] = captured;
    end

    // ------------------------------------------------------------------
    // Steps and leaks
    // ------------------------------------------------------------------
    // Sampled at the decision, then copied when the first row of the
    // update enters stage 6. The next decision can come while later rows
    // are still to be updated, so the copy keeps every row of one update
    // on one set. The first row is marked by the decision itself, so the
    // copy does not depend on the row order of a pass.
    logic        sample_clk;
    logic        active_clk;
    logic [62:0] sampled_steps;
    logic [62:0] active_steps;
    logic [62:0] row_steps;

    ade_clock_gate u_sample_gate (
        .clk     (clk),
        .enable  (decision_update),
        .scan_en (scan_en),
        .gclk    (sample_clk)
    );

    ade_clock_gate u_active_gate (
        .clk     (clk),
        .enable  (stage_valid[6] & stage_first[6]),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    always_ff @(posedge sample_clk) begin
        sampled_steps <= {step_gain, step_pred, step_eq};
    end

    always_ff @(posedge active_clk) begin
        active_steps <= sampled_steps;
    end

    // The class of coefficient 4r+v depends on the row alone, so one step
    // serves all four slices. Each slice registers it with stage 6.
    assign row_steps = stage_first[6] ? sampled_steps : active_steps;

    always_comb begin
        case (stage_address[6][2:0])
            3'd0, 3'd1, 3'd2, 3'd3: slice_step = row_steps[20:0];
            3'd4, 3'd5, 3'd6:       slice_step = row_steps[41:21];
            default:                slice_step = row_steps[62:42];
        endcase
    end

    // ------------------------------------------------------------------
    // Set buffer row
    // ------------------------------------------------------------------
    assign set_row_write  = stage_valid[9];
    assign set_row        = stage_address[9][2:0];
    assign set_row_buffer = stage_buffer[9];
    assign write_busy     = stage_valid[9];

    // ------------------------------------------------------------------
    // Port 0 launch
    // ------------------------------------------------------------------
    // Port 0 only writes, so web0 is tied low at the macros. Every macro
    // has its own copies of the write select, the sweep strobe, the chip
    // select and the address, each registered from the same source as the
    // shared register it replaces.
    logic [95:0] port0_row;

    assign port0_row = {4{port0_data}};

    for (genvar m = 0; m < 3; m++) begin : g_port0
        logic        select;
        logic        sweep;
        logic        csb;
        logic        enable;
        logic        data_clk;
        logic [7:0]  address;
        logic [3:0]  mask;
        logic [31:0] data;

        assign enable = select | sweep | port0_write;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                select <= 1'b0;
                sweep  <= 1'b1;
                csb    <= 1'b1;
            end else begin
                select <= stage_valid[8];
                sweep  <= sweep_next;
                csb    <= ~enable;
            end
        end

        ade_clock_gate u_data_gate (
            .clk     (clk),
            .enable  (enable),
            .scan_en (scan_en),
            .gclk    (data_clk)
        );

        (* keep *)
        always_ff @(posedge data_clk) begin
            address <= select ? stage_address[9] : port0_address;
        end

        always_ff @(posedge data_clk) begin
            if (select) begin
                mask <= 4'hF;
                data <= updated[32*m +: 32];
            end else begin
                mask <= port0_mask[4*m +: 4];
                data <= port0_row[32*m +: 32];
            end
        end

        assign coef_csb0[m]          = csb;
        assign coef_addr0[8*m +: 8]  = address;
        assign coef_wmask0[4*m +: 4] = mask;
        assign coef_din0[32*m +: 32] = data;
    end

endmodule
