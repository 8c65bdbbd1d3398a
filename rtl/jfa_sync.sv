// --------------------------------------------------------------------
// jfa_sync.sv
// Two-flop synchronizer, one per bit
// --------------------------------------------------------------------

module jfa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic metastable;

    sg13g2_dfrbpq_1 u_stage1 (
      .CLK     (clock),
      .RESET_B (reset_n),
      .D       (data_in[b]),
      .Q       (metastable)
    );

    sg13g2_dfrbpq_1 u_stage2 (
      .CLK     (clock),
      .RESET_B (reset_n),
      .D       (metastable),
      .Q       (data_out[b])
    );
  end

endmodule
