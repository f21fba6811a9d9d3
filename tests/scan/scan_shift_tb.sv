// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift-mode flush of every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS         = 9;
    localparam int  MAX_CLOCKS     = 8192;
    localparam int  PATTERN_MARGIN = 64;
    localparam int  SEARCH_MARGIN  = 64;
    localparam real HALF_PERIOD    = 20.0;

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------
    logic         core_clk    = 1'b0;
    logic         apb_pclk    = 1'b0;
    logic         core_rst_n  = 1'b1;
    logic         apb_presetn = 1'b1;
    logic         test_mode   = 1'b1;
    logic         scan_en     = 1'b1;
    logic [8:0]   scan_in     = '0;
    wire  [8:0]   scan_out;

    wire          snap_ready;
    wire          push_valid;
    wire  [63:0]  push_data;
    wire  [4:0]   push_track;
    wire  [1:0]   push_beat;
    wire          push_commit;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;

    shimoda_ade dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .snap_valid  (1'b0),
        .snap_ready  (snap_ready),
        .snap_data   (184'd0),
        .push_valid  (push_valid),
        .push_ready  (1'b0),
        .push_data   (push_data),
        .push_track  (push_track),
        .push_beat   (push_beat),
        .push_commit (push_commit),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // Chains and patterns
    // ------------------------------------------------------------------
    int                     expected [CHAINS];
    logic [MAX_CLOCKS-1:0]  pattern  [CHAINS];
    logic [MAX_CLOCKS-1:0]  observed [CHAINS];
    int                     pattern_length [2];
    int                     clocks [2];
    int                     errors = 0;

    function automatic int domain(input int chain);
        return (chain == CHAINS - 1) ? 1 : 0;
    endfunction

    function automatic string clock_name(input int chain);
        return domain(chain) ? "apb_pclk" : "core_clk";
    endfunction

    task automatic read_lengths;
        string path;
        int    file;
        int    chain;
        int    length;
        string clock;
        int    count;
        if (!$value$plusargs("lengths=%s", path)) begin
            $display("FAIL no +lengths= file given");
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL cannot open %s", path);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        for (int index = 0; index < CHAINS; index++) begin
            count = $fscanf(file, "%d %d %s\n", chain, length, clock);
            if (count != 3 || chain != index || clock != clock_name(index)) begin
                $display("FAIL %s line %0d is not chain %0d on %s", path, index + 1, index, clock_name(index));
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            expected[index] = length;
        end
        $fclose(file);
    endtask

    // Each pattern opens with a 0101 run and a 0011 run, and a PRBS15
    // with a seed of its own fills the rest.
    task automatic make_patterns;
        logic [14:0] lfsr;
        int          longest [2];
        longest = '{0, 0};
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (expected[chain] > longest[domain(chain)]) begin
                longest[domain(chain)] = expected[chain];
            end
        end
        for (int group = 0; group < 2; group++) begin
            pattern_length[group] = longest[group] + PATTERN_MARGIN;
            clocks[group]         = pattern_length[group] + longest[group] + SEARCH_MARGIN;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 15'h1 + 15'(chain * 2731);
            pattern[chain] = '0;
            for (int bit_index = 0; bit_index < pattern_length[domain(chain)]; bit_index++) begin
                if (bit_index < 16) begin
                    pattern[chain][bit_index] = bit_index % 2;
                end else if (bit_index < 32) begin
                    pattern[chain][bit_index] = (bit_index / 2) % 2;
                end else begin
                    pattern[chain][bit_index] = lfsr[14];
                    lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------
    // Only the group's own clock is pulsed, so a flop of the other clock
    // on a chain holds its bit and the chain fails.
    task automatic shift(input int group);
        for (int cycle = 0; cycle < clocks[group]; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (domain(chain) == group) begin
                    scan_in[chain] = (cycle < pattern_length[group]) ? pattern[chain][cycle] : 1'b0;
                end
            end
            #(HALF_PERIOD);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (domain(chain) == group) begin
                    observed[chain][cycle] = scan_out[chain];
                end
            end
            if (group == 0) core_clk = 1'b1;
            else            apb_pclk = 1'b1;
            #(HALF_PERIOD);
            if (group == 0) core_clk = 1'b0;
            else            apb_pclk = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------
    // Judgement
    // ------------------------------------------------------------------
    // observed[k] is scan_out after k clocks, so a chain of L flops gives
    // pattern[j] back as observed[L + j].
    function automatic bit returned(input int chain, input int lag);
        for (int bit_index = 0; bit_index < pattern_length[domain(chain)]; bit_index++) begin
            if (observed[chain][lag + bit_index] !== pattern[chain][bit_index]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic judge(input int chain);
        int group;
        int lag;
        int unknown;
        group = domain(chain);
        if (expected[chain] > 0 && returned(chain, expected[chain])) begin
            $display("PASS chain %0d %s %0d flops", chain, clock_name(chain), expected[chain]);
            return;
        end
        errors++;
        lag = -1;
        for (int candidate = 0; candidate + pattern_length[group] <= clocks[group] && lag < 0; candidate++) begin
            if (returned(chain, candidate)) begin
                lag = candidate;
            end
        end
        unknown = 0;
        for (int cycle = 0; cycle < clocks[group]; cycle++) begin
            if ($isunknown(observed[chain][cycle])) begin
                unknown++;
            end
        end
        if (expected[chain] <= 0) begin
            $display("FAIL chain %0d %s holds no flops", chain, clock_name(chain));
        end else if (lag >= 0) begin
            $display("FAIL chain %0d %s gives the pattern back after %0d clocks, expected %0d",
                     chain, clock_name(chain), lag, expected[chain]);
        end else begin
            $display("FAIL chain %0d %s does not give the pattern back within %0d clocks, expected after %0d (%0d unknown samples)",
                     chain, clock_name(chain), clocks[group], expected[chain], unknown);
        end
    endtask

    // ------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------
    // Both resets stay released. In shift mode test_mode passes them
    // straight to the asynchronous clears, and an asserted reset would
    // hold its flops and cut their chains. No reset is needed first,
    // because every compared bit is shifted in.
    initial begin
        read_lengths();
        make_patterns();
        for (int group = 0; group < 2; group++) begin
            if (clocks[group] > MAX_CLOCKS) begin
                $display("FAIL %0d clocks exceed the bench's %0d", clocks[group], MAX_CLOCKS);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
        end

        #(HALF_PERIOD);
        shift(0);
        shift(1);

        for (int chain = 0; chain < CHAINS; chain++) begin
            judge(chain);
        end
        $display("%0d core_clk and %0d apb_pclk clocks", clocks[0], clocks[1]);
        $display("SCAN SHIFT %s", errors ? "FAIL" : "PASS");
        $finish;
    end

endmodule
