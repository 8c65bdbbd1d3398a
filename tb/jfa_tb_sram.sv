// --------------------------------------------------------------------
// jfa_tb_sram.sv
// FIFO SRAM model with a stuck cell the bench switches
// --------------------------------------------------------------------

// The kit's functional wrapper of the macro, with one addition: the bench
// can make one cell of the SRAMs of chosen chips read a stuck value on
// port B, the port that the readers and the BIST compare use. The array
// itself comes from the kit's behavioral core, compiled beside this file.

`timescale 1ns/1ps

package jfa_tb_sram_fault;

  logic [15:0] chips     = '0;
  int          address   = 0;
  int          bit_index = 0;
  logic        value     = 1'b0;

  // Chip number from an instance path such as dut.g_chip[15].u_fifo_sram.u_ram
  function automatic int chip_of(string path);
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_chip[") begin
        int number;
        number = 0;
        for (int k = i + 7; k < path.len() && path[k] >= "0" && path[k] <= "9"; k++)
          number = 10 * number + (path[k] - "0");
        return number;
      end
    return -1;
  endfunction

endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_b_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // ==================================================================
  // Stuck cell on port B
  // ==================================================================

  int          chip;
  logic [31:0] stuck_mask = '0;
  logic [31:0] stuck_bits = '0;

  initial
    chip = jfa_tb_sram_fault::chip_of($sformatf("%m"));

  wire       b_clock   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire [8:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire       b_read    = B_BIST_EN ? (B_BIST_MEN && B_BIST_REN && !B_BIST_WEN) : (B_MEN && B_REN && !B_WEN);

  // Taken at the read edge, as the core registers its output there
  always @(posedge b_clock)
    if (b_read) begin
      if (chip >= 0 && chip < 16 && jfa_tb_sram_fault::chips[chip] && int'(b_address) == jfa_tb_sram_fault::address) begin
        stuck_mask <= 32'h1 << jfa_tb_sram_fault::bit_index;
        stuck_bits <= {32{jfa_tb_sram_fault::value}};
      end else begin
        stuck_mask <= '0;
      end
    end

  assign B_DOUT = (core_b_dout & ~stuck_mask) | (stuck_bits & stuck_mask);

endmodule
