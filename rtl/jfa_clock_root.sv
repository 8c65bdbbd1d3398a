// --------------------------------------------------------------------
// jfa_clock_root.sv
// Sub-tree clock select and reset synchronizer
// --------------------------------------------------------------------

module jfa_clock_root (
  input  logic functional_clock,
  input  logic shift_clock,
  input  logic scan_mode,
  input  logic reset_n_async,
  input  logic test_reset_n,
  output logic clock,
  output logic reset_n
);

  jfa_clock_mux u_clock_mux (
    .clock0 (functional_clock),
    .clock1 (shift_clock),
    .select (scan_mode),
    .clock  (clock)
  );

  jfa_reset_sync u_reset_sync (
    .clock         (clock),
    .reset_n_async (reset_n_async),
    .scan_mode     (scan_mode),
    .test_reset_n  (test_reset_n),
    .reset_n       (reset_n)
  );

endmodule
