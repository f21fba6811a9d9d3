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
    input  logic          sweep_next,
    input  logic [7:0]    port0_address,
    input  logic [11:0]   port0_mask,
    input  logic [23:0]   port0_data,
    output logic [2:0]    acc_csb0,
    output logic [11:0]   acc_wmask0,
    output logic [23:0]   acc_addr0,
    output logic [95:0]   acc_din0,
    output logic [2:0]    acc_csb1,
    output logic [23:0]   acc_addr1,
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
    logic       read_valid;
    logic [7:0] read_address;
    logic       read_pass;
    logic       read_clear;
    logic       read_ride_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid      <= 1'b0;
            read_pass       <= 1'b0;
            read_clear      <= 1'b0;
            read_ride_write <= 1'b0;
        end else begin
            read_valid      <= command_valid;
            read_pass       <= command_pass;
            read_clear      <= command_clear;
            read_ride_write <= command_ride_write;
        end
    end

    always_ff @(posedge clk) begin
        if (command_valid) begin
            read_address <= command_address;
        end
    end

    // Every macro has its own chip select and address, placed beside its
    // pins. The keep attribute stops synthesis from merging the copies.
    for (genvar m = 0; m < 3; m++) begin : g_port1
        logic       csb;
        logic [7:0] address;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                csb <= 1'b1;
            end else begin
                csb <= ~command_valid;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (command_valid) begin
                address <= command_address;
            end
        end

        assign acc_csb1[m]         = csb;
        assign acc_addr1[8*m +: 8] = address;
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
            write_address        <= 8'd0;
        end else begin
            capture_read         <= read_valid;
            capture_pass         <= read_pass;
            capture_clear        <= read_clear;
            capture_ride_write   <= read_ride_write;
            capture_address      <= read_address;
            transport_pass       <= capture_pass;
            transport_clear      <= capture_clear;
            transport_address    <= capture_address;
            add_pass             <= transport_pass;
            add_clear            <= transport_clear;
            add_address          <= transport_address;
            write_pass           <= add_pass;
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
    // Every macro has its own copies of the write pass, the clear, the
    // sweep strobe, the chip select and the address, each registered from
    // the same source as the shared register it replaces.
    logic [95:0] port0_row;

    assign port0_row = {4{port0_data}};

    for (genvar m = 0; m < 3; m++) begin : g_port0
        logic        select;
        logic        clear;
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
                clear  <= 1'b0;
                sweep  <= 1'b1;
                csb    <= 1'b1;
            end else begin
                select <= add_pass;
                clear  <= add_clear;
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
            address <= select ? write_address : port0_address;
        end

        always_ff @(posedge data_clk) begin
            if (select) begin
                mask <= 4'hF;
                data <= clear ? 32'd0 : update_acc[32*m +: 32];
            end else begin
                mask <= port0_mask[4*m +: 4];
                data <= port0_row[32*m +: 32];
            end
        end

        assign acc_csb0[m]          = csb;
        assign acc_addr0[8*m +: 8]  = address;
        assign acc_wmask0[4*m +: 4] = mask;
        assign acc_din0[32*m +: 32] = data;
    end

endmodule
