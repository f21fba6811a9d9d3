// ----------------------------------------------------------------------
// ade_combine.sv
// Chain load, row capture and accumulator add
// ----------------------------------------------------------------------

module ade_combine (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    output logic          chain_load,
    input  logic [75:0]   chain_rows,
    input  logic          command_valid,
    input  logic [7:0]    command_address,
    input  logic          command_pass,
    input  logic          command_clear,
    input  logic          command_ride_write,
    input  logic [1:0]    window_value,
    input  logic [23:0]   window_wdata,
    input  logic          port0_write,
    input  logic [7:0]    port0_address,
    input  logic [11:0]   port0_mask,
    input  logic [23:0]   port0_data,
    output logic          acc_csb0,
    output logic [11:0]   acc_wmask0,
    output logic [7:0]    acc_addr0,
    output logic [95:0]   acc_din0,
    output logic          acc_csb1,
    output logic [7:0]    acc_addr1,
    input  logic [95:0]   acc_dout1,
    output logic [95:0]   read_data,
    output logic          write_busy,
    output logic [7:0]    write_address,
    output logic [95:0]   update_acc
);

    // ------------------------------------------------------------------
    // Port 1 launch
    // ------------------------------------------------------------------
    logic read_pass;
    logic read_clear;
    logic read_ride_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_csb1        <= 1'b1;
            read_pass       <= 1'b0;
            read_clear      <= 1'b0;
            read_ride_write <= 1'b0;
        end else begin
            acc_csb1        <= ~command_valid;
            read_pass       <= command_pass;
            read_clear      <= command_clear;
            read_ride_write <= command_ride_write;
        end
    end

    always_ff @(posedge clk) begin
        if (command_valid) begin
            acc_addr1 <= command_address;
        end
    end

    // ------------------------------------------------------------------
    // Pass pipeline control
    // ------------------------------------------------------------------
    logic       capture_read;
    logic       capture_pass;
    logic       capture_clear;
    logic       capture_ride_write;
    logic [7:0] capture_address;
    logic       transport_pass;
    logic       transport_clear;
    logic       transport_ride_write;
    logic [7:0] transport_address;
    logic       add_pass;
    logic       add_clear;
    logic [7:0] add_address;
    logic       write_pass;
    logic       write_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_read         <= 1'b0;
            capture_pass         <= 1'b0;
            capture_clear        <= 1'b0;
            capture_ride_write   <= 1'b0;
            capture_address      <= 8'd0;
            transport_pass       <= 1'b0;
            transport_clear      <= 1'b0;
            transport_ride_write <= 1'b0;
            transport_address    <= 8'd0;
            add_pass             <= 1'b0;
            add_clear            <= 1'b0;
            add_address          <= 8'd0;
            write_pass           <= 1'b0;
            write_clear          <= 1'b0;
            write_address        <= 8'd0;
        end else begin
            capture_read         <= ~acc_csb1;
            capture_pass         <= read_pass;
            capture_clear        <= read_clear;
            capture_ride_write   <= read_ride_write;
            capture_address      <= acc_addr1;
            transport_pass       <= capture_pass;
            transport_clear      <= capture_clear;
            transport_ride_write <= capture_ride_write;
            transport_address    <= capture_address;
            add_pass             <= transport_pass;
            add_clear            <= transport_clear;
            add_address          <= transport_address;
            write_pass           <= add_pass;
            write_clear          <= add_clear;
            write_address        <= add_address;
        end
    end

    assign write_busy = write_pass;

    // ------------------------------------------------------------------
    // Chain load and row capture
    // ------------------------------------------------------------------
    // The chains load in the one cycle in which the pass's first row (row
    // 2) is at the pins, because the lanes take the next burst's first
    // product at that edge. The strobe is registered here, so that it
    // leaves a flip-flop on its way to the four chains.
    localparam logic [2:0] FIRST_ROW = 3'd2;

    logic        select_clk;
    logic [75:0] row_sums;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_load <= 1'b0;
        end else begin
            chain_load <= command_pass & (command_address[2:0] == FIRST_ROW);
        end
    end

    ade_clock_gate u_select_gate (
        .clk     (clk),
        .enable  (capture_pass),
        .scan_en (scan_en),
        .gclk    (select_clk)
    );

    always_ff @(posedge select_clk) begin
        row_sums <= chain_rows;
    end

    // ------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------
    logic capture_clk;

    ade_clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (capture_read),
        .scan_en (scan_en),
        .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= acc_dout1;
    end

    // ------------------------------------------------------------------
    // Transport to the adders
    // ------------------------------------------------------------------
    // A window write riding this pass replaces the value read, so the
    // burst's sums are added to the written value.
    logic        transport_clk;
    logic [95:0] accumulators;
    logic [75:0] sums;

    ade_clock_gate u_transport_gate (
        .clk     (clk),
        .enable  (transport_pass),
        .scan_en (scan_en),
        .gclk    (transport_clk)
    );

    always_ff @(posedge transport_clk) begin
        for (int v = 0; v < 4; v++) begin
            if (transport_ride_write && (window_value == 2'(v))) begin
                accumulators[24*v +: 24] <= window_wdata;
            end else begin
                accumulators[24*v +: 24] <= read_data[24*v +: 24];
            end
        end
        sums <= row_sums;
    end

    // ------------------------------------------------------------------
    // Accumulator add
    // ------------------------------------------------------------------
    // Kogge-Stone, because a ripple or Brent-Kung adder of this width
    // leaves too little of the cycle at the slow corner
    function automatic logic [24:0] fast_sum(input logic [24:0] x, input logic [24:0] y);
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
    logic [95:0] saturated;
    logic [24:0] total [4];

    always_comb begin
        for (int v = 0; v < 4; v++) begin
            total[v] = fast_sum({accumulators[24*v+23], accumulators[24*v +: 24]}, {{6{sums[19*v+18]}}, sums[19*v +: 19]});
            if (total[v][24] != total[v][23]) begin
                saturated[24*v +: 24] = total[v][24] ? 24'h800000 : 24'h7FFFFF;
            end else begin
                saturated[24*v +: 24] = total[v][23:0];
            end
        end
    end

    ade_clock_gate u_add_gate (
        .clk     (clk),
        .enable  (add_pass),
        .scan_en (scan_en),
        .gclk    (add_clk)
    );

    always_ff @(posedge add_clk) begin
        update_acc <= saturated;
    end

    // ------------------------------------------------------------------
    // Port 0 launch
    // ------------------------------------------------------------------
    logic port0_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_csb0 <= 1'b1;
        end else begin
            acc_csb0 <= ~(write_pass | port0_write);
        end
    end

    ade_clock_gate u_port0_gate (
        .clk     (clk),
        .enable  (write_pass | port0_write),
        .scan_en (scan_en),
        .gclk    (port0_clk)
    );

    always_ff @(posedge port0_clk) begin
        if (write_pass) begin
            acc_addr0  <= write_address;
            acc_wmask0 <= 12'hFFF;
            acc_din0   <= write_clear ? 96'd0 : update_acc;
        end else begin
            acc_addr0  <= port0_address;
            acc_wmask0 <= port0_mask;
            acc_din0   <= {4{port0_data}};
        end
    end

endmodule
