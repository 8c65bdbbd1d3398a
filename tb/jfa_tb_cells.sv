// --------------------------------------------------------------------
// jfa_tb_cells.sv
// Kit cell functions for the make-driven bench build
// --------------------------------------------------------------------

// The kit's Verilog flip-flop clocks through $setuphold delayed nets,
// which Verilator leaves undriven. tb.mk compiles these functions, taken
// from the kit's Liberty, in their place. The sign-off run builds its own.

`timescale 1ns/1ps

module sg13g2_dfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_2 (
  output logic X,
  input  logic A
);
  assign X = A;
endmodule

module sg13g2_inv_2 (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
