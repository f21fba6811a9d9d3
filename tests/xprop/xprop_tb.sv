// ----------------------------------------------------------------------
// xprop_tb.sv
// Unknown control outputs after each reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

    logic         core_clk    = 1'b0;
    logic         apb_pclk    = 1'b0;
    logic         core_rst_n  = 1'b1;
    logic         apb_presetn = 1'b1;
    logic         snap_valid  = 1'b0;
    logic [183:0] snap_data   = '0;
    logic         push_ready  = 1'b1;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [11:0]  apb_paddr   = '0;
    logic [31:0]  apb_pwdata  = '0;
    wire          snap_ready;
    wire          push_valid;
    wire [63:0]   push_data;
    wire [4:0]    push_track;
    wire [1:0]    push_beat;
    wire          push_commit;
    wire [31:0]   apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire [8:0]    scan_out;

    integer       errors      = 0;
    logic         core_armed  = 1'b0;
    logic         apb_armed   = 1'b0;
    logic         skip_reset  = 1'b0;

    always #6.6665 core_clk = ~core_clk;
    always #10.0   apb_pclk = ~apb_pclk;

    shimoda_ade dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .snap_valid  (snap_valid),
        .snap_ready  (snap_ready),
        .snap_data   (snap_data),
        .push_valid  (push_valid),
        .push_ready  (push_ready),
        .push_data   (push_data),
        .push_track  (push_track),
        .push_beat   (push_beat),
        .push_commit (push_commit),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // Checks on every edge once the reset has acted
    // ------------------------------------------------------------------
    always @(negedge core_clk) begin
        if (core_armed) begin
            if (unknown(2, {snap_ready, push_valid}))
                report("core", "snap_ready or push_valid unknown");
            else if (push_valid && unknown(72, {push_track, push_beat, push_commit, push_data}))
                report("core", "push beat unknown while push_valid is high");
            if (unknown(9, scan_out))
                report("core", "scan_out unknown");
        end
    end

    always @(negedge apb_pclk) begin
        if (apb_armed) begin
            if (unknown(2, {apb_pready, apb_pslverr}))
                report("apb", "apb_pready or apb_pslverr unknown");
            else if (apb_pready && unknown(32, apb_prdata))
                report("apb", "apb_prdata unknown at completion");
        end
    end

    // Bit by bit, because Icarus misjudges $isunknown on concatenations
    function automatic logic unknown(input integer width, input logic [71:0] value);
        unknown = 1'b0;
        for (int index = 0; index < width; index++)
            if (value[index] !== 1'b0 && value[index] !== 1'b1)
                unknown = 1'b1;
    endfunction

    task automatic report(input string domain, input string text);
        errors = errors + 1;
        if (errors <= 10)
            $display("XPROP FAIL %0.1f ns %s: %s", $realtime, domain, text);
    endtask

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------
    task automatic core_reset(input integer cycles);
        core_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        core_armed = 1'b1;
        repeat (cycles) @(posedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic apb_reset(input integer cycles);
        apb_presetn = 1'b0;
        repeat (3) @(posedge apb_pclk);
        apb_armed = 1'b1;
        repeat (cycles) @(posedge apb_pclk);
        apb_presetn = 1'b1;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge apb_pclk);
        apb_psel    <= 1'b1;
        apb_paddr   <= address;
        apb_pwdata  <= data;
        apb_pwrite  <= 1'b1;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;
        do @(posedge apb_pclk); while (apb_pready !== 1'b1);
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic send_burst(input logic [4:0] track);
        for (int index = 0; index < 8; index++) begin
            @(posedge core_clk);
            snap_valid <= 1'b1;
            snap_data  <= {index == 0, track, 178'd0} | 184'h0102030405060708090A0B0C0D0E0F101112131415;
            do @(posedge core_clk); while (snap_ready !== 1'b1);
        end
        snap_valid <= 1'b0;
    endtask

    // Watchdog
    initial begin
        #100000;
        $display("XPROP FAIL: watchdog after 100 us, %0d unknown outputs", errors);
        $finish;
    end

    initial begin
        void'($value$plusargs("skip_reset=%d", skip_reset));

        // Both resets together, or none for the negative test
        if (skip_reset) begin
            repeat (4) @(posedge core_clk);
            core_armed = 1'b1;
            apb_armed  = 1'b1;
        end else begin
            fork
                core_reset(4);
                apb_reset(4);
            join
        end
        repeat (300) @(posedge core_clk);

        // Release every track and run some traffic
        apb_write(12'h020, 32'h1111_1111);
        apb_write(12'h030, 32'h0000_0000);
        for (int burst = 0; burst < 6; burst++)
            send_burst(5'(burst % 3));
        repeat (60) @(posedge core_clk);

        // Core reset alone, then APB reset alone
        core_reset(2);
        repeat (300) @(posedge core_clk);
        apb_reset(2);
        repeat (40) @(posedge apb_pclk);
        apb_write(12'h010, 32'h0000_0011);
        send_burst(5'd7);
        repeat (60) @(posedge core_clk);

        if (errors == 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL: %0d unknown outputs", errors);
        $finish;
    end

endmodule
