// ======================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv
// Quiet behavioural model of the 256x32 SRAM macro
// ======================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output reg  [31:0] dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  // Read data follows the falling edge by 3 ns and stays valid until 1 ns
  // after the next rising edge, as in the kit's own model.
  localparam realtime READ_DELAY = 3.0;
  localparam realtime HOLD       = 1.0;

  reg [31:0] memory [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  // Input registers
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0    <= #(HOLD) 32'hxxxxxxxx;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1   <= #(HOLD) 32'hxxxxxxxx;
  end

  // Port rule: no read of an address that port 0 writes in the same cycle
  always @(posedge clk1) begin
    if (ade_tb_pkg::sram_rule_active && !csb1 && !csb0 && !web0 && addr1 == addr0 && wmask0 != 4'b0000) begin
      ade_tb_pkg::sram_rule_violations++;
      ade_tb_pkg::sram_rule_message = $sformatf("%m: port 1 reads address %0d while port 0 writes it", addr1);
    end
  end

  // Write and read at the falling edge
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int b = 0; b < 4; b++)
        if (wmask0_q[b]) memory[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
    end
    if (!csb0_q && web0_q) dout0 <= #(READ_DELAY) memory[addr0_q];
  end

  always @(negedge clk1) begin
    if (!csb1_q) dout1 <= #(READ_DELAY) memory[addr1_q];
  end

endmodule
