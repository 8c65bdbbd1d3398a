// --------------------------------------------------------------------
// jfa_clock_buffer.sv
// Clock driver, buffering or inverting
// --------------------------------------------------------------------

module jfa_clock_buffer #(
  parameter bit INVERT = 1'b0
) (
  input  logic clock_in,
  output logic clock_out
);

  // Both branches share one block name, so the cell is always g_cell.u_cell.
  if (INVERT) begin : g_cell
    sg13g2_inv_2 u_cell (
      .A (clock_in),
      .Y (clock_out)
    );
  end else begin : g_cell
    sg13g2_buf_2 u_cell (
      .A (clock_in),
      .X (clock_out)
    );
  end

endmodule
