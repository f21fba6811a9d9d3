// ----------------------------------------------------------------------
// ade_combine.sv
// Chain load, row capture and ACC ports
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
    output logic          slice_pass,
    output logic          slice_ride_write,
    output logic [75:0]   slice_sums,
    input  logic [95:0]   update_acc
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_load <= 1'b0;
        end else begin
            chain_load <= command_pass & (command_address[2:0] == FIRST_ROW);
        end
    end

    // ------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------
    // One gate for each macro, so that no gated branch spans the row
    for (genvar m = 0; m < 3; m++) begin : g_capture
        logic        capture_clk;
        logic [31:0] captured;

        ade_clock_gate u_capture_gate (
            .clk     (clk),
            .enable  (capture_read),
            .scan_en (scan_en),
            .gclk    (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            captured <= acc_dout1[32*m +: 32];
        end

        assign read_data[32*m +: 32] = captured;
    end

    // ------------------------------------------------------------------
    // Slice strobes
    // ------------------------------------------------------------------
    // The slices take the transport, the add and the ride write. Each one
    // registers its own copy of these strobes.
    assign slice_pass       = capture_pass;
    assign slice_ride_write = capture_ride_write;
    assign slice_sums       = chain_rows;

    // ------------------------------------------------------------------
    // Port 0 launch
    // ------------------------------------------------------------------
    logic        port0_enable;
    logic        port0_clk;
    logic [95:0] port0_row;

    assign port0_enable = write_pass | port0_write;
    assign port0_row    = {4{port0_data}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_csb0 <= 1'b1;
        end else begin
            acc_csb0 <= ~port0_enable;
        end
    end

    ade_clock_gate u_port0_gate (
        .clk     (clk),
        .enable  (port0_enable),
        .scan_en (scan_en),
        .gclk    (port0_clk)
    );

    always_ff @(posedge port0_clk) begin
        acc_addr0 <= write_pass ? write_address : port0_address;
    end

    for (genvar m = 0; m < 3; m++) begin : g_port0
        logic        data_clk;
        logic [3:0]  mask;
        logic [31:0] data;

        ade_clock_gate u_data_gate (
            .clk     (clk),
            .enable  (port0_enable),
            .scan_en (scan_en),
            .gclk    (data_clk)
        );

        always_ff @(posedge data_clk) begin
            if (write_pass) begin
                mask <= 4'hF;
                data <= write_clear ? 32'd0 : update_acc[32*m +: 32];
            end else begin
                mask <= port0_mask[4*m +: 4];
                data <= port0_row[32*m +: 32];
            end
        end

        assign acc_wmask0[4*m +: 4] = mask;
        assign acc_din0[32*m +: 32] = data;
    end

endmodule
