// --------------------------------------------------------------------
// jfa_reset_sync.sv
// Reset synchronizer with scan-mode bypass
// --------------------------------------------------------------------

module jfa_reset_sync (
  input  logic clock,
  input  logic reset_n_async,
  input  logic scan_mode,
  input  logic test_reset_n,
  output logic reset_n
);

  logic stage_reset_n;
  logic metastable;
  logic synchronized;

  // In scan modes the group's stage reset drives both flops and the output,
  // so the tester controls every reset pin of the sub-tree.
  assign stage_reset_n = scan_mode ? test_reset_n : reset_n_async;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clock),
    .RESET_B (stage_reset_n),
    .D       (1'b1),
    .Q       (metastable)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clock),
    .RESET_B (stage_reset_n),
    .D       (metastable),
    .Q       (synchronized)
  );

  assign reset_n = scan_mode ? test_reset_n : synchronized;

endmodule
