// ----------------------------------------------------------------------
// sram_model.v
// Four-state SRAM model for Icarus runs
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input             clk0,
    input             csb0,
    input             web0,
    input      [3:0]  wmask0,
    input      [7:0]  addr0,
    input      [31:0] din0,
    output reg [31:0] dout0,
    input             clk1,
    input             csb1,
    input      [7:0]  addr1,
    output reg [31:0] dout1
);

    reg [31:0] mem [0:255];
    reg        csb0_reg;
    reg        web0_reg;
    reg [3:0]  wmask0_reg;
    reg [7:0]  addr0_reg;
    reg [31:0] din0_reg;
    reg        csb1_reg;
    reg [7:0]  addr1_reg;
    reg [31:0] word;
    integer    byte_index;

    // Input registers
    always @(posedge clk0) begin
        csb0_reg   <= csb0;
        web0_reg   <= web0;
        wmask0_reg <= wmask0;
        addr0_reg  <= addr0;
        din0_reg   <= din0;
    end

    always @(posedge clk1) begin
        csb1_reg  <= csb1;
        addr1_reg <= addr1;
    end

    // Port 0 write and read at the falling edge
    always @(negedge clk0) begin
        if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
            word = mem[addr0_reg];
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                if (wmask0_reg[byte_index] !== 1'b0)
                    word[8*byte_index +: 8] = (wmask0_reg[byte_index] === 1'b1) ? din0_reg[8*byte_index +: 8] : 8'bx;
            end
            mem[addr0_reg] = word;
        end
        if (csb0_reg === 1'b0 && web0_reg === 1'b1)
            dout0 <= #1 mem[addr0_reg];
        else if (csb0_reg !== 1'b1)
            dout0 <= #1 32'bx;
    end

    // Port 1 read at the falling edge
    always @(negedge clk1) begin
        if (csb1_reg === 1'b0)
            dout1 <= #1 mem[addr1_reg];
        else if (csb1_reg !== 1'b1)
            dout1 <= #1 32'bx;
    end

endmodule
