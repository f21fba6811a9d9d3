// ----------------------------------------------------------------------
// ade_chain.sv
// Two-ended partial-sum chain of one value slot
// ----------------------------------------------------------------------

module ade_chain #(
    parameter int SLOT  = 0,
    parameter int SPLIT = 3
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          load,
    input  logic [151:0]  sums,
    output logic [18:0]   row_sum
);

    // Every pass reads rows 2, 1, 0, 3, 4, 5, 6, 7. The west part gives
    // its rows in descending order and the east part in ascending order,
    // so only a split after row 1 or row 2 fits that order.
    if (SPLIT < 2 || SPLIT > 3) begin : g_split_check
        $error("ade_chain: SPLIT must be 2 or 3");
    end

    localparam logic [7:0] TAKE_WEST = (SPLIT == 3) ? 8'b0000_0111 : 8'b0000_0110;

    // ------------------------------------------------------------------
    // Tap schedule
    // ------------------------------------------------------------------
    logic       unloading;
    logic [2:0] step;
    logic       take_west;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unloading <= 1'b0;
            step      <= 3'd0;
        end else if (load) begin
            unloading <= 1'b1;
            step      <= 3'd0;
        end else if (unloading) begin
            unloading <= step != 3'd7;
            step      <= step + 3'd1;
        end
    end

    assign take_west = TAKE_WEST[step];

    // ------------------------------------------------------------------
    // Part clocks
    // ------------------------------------------------------------------
    logic west_clk;
    logic east_clk;

    ade_clock_gate u_west_gate (
        .clk     (clk),
        .enable  (load | (unloading & take_west)),
        .scan_en (scan_en),
        .gclk    (west_clk)
    );

    ade_clock_gate u_east_gate (
        .clk     (clk),
        .enable  (load | (unloading & ~take_west)),
        .scan_en (scan_en),
        .gclk    (east_clk)
    );

    // ------------------------------------------------------------------
    // Rows
    // ------------------------------------------------------------------
    // Row r holds sum 4r + SLOT. Sums 29 to 31 do not exist, so their
    // rows are constant zero and the east tail shifts in zero.
    logic [18:0] rows [8];

    for (genvar r = 0; r < 8; r++) begin : g_row
        if (4*r + SLOT > 28) begin : g_absent
            assign rows[r] = 19'd0;
        end else begin : g_present
            logic        row_clk;
            logic [18:0] shift_in;
            logic [18:0] held;

            if (r == 0 || r == 7) begin : g_tail
                assign shift_in = 19'd0;
            end else if (r < SPLIT) begin : g_west
                assign shift_in = rows[r-1];
            end else begin : g_east
                assign shift_in = rows[r+1];
            end

            assign row_clk = (r < SPLIT) ? west_clk : east_clk;

            always_ff @(posedge row_clk) begin
                held <= load ? sums[19*r +: 19] : shift_in;
            end

            assign rows[r] = held;
        end
    end

    // ------------------------------------------------------------------
    // Tap
    // ------------------------------------------------------------------
    // The tap register stands at the tap, so that one registered row a
    // cycle runs down to the slice (FR-5). It loads in the eight cycles
    // in which the combine's capture stage holds the pass.
    logic tap_clk;

    ade_clock_gate u_tap_gate (
        .clk     (clk),
        .enable  (unloading),
        .scan_en (scan_en),
        .gclk    (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
        row_sum <= take_west ? rows[SPLIT-1] : rows[SPLIT];
    end

endmodule
