// --------------------------------------------------------------------
// jfa_test_clocks.sv
// Shift clock divider and per-group scan enable stages
// --------------------------------------------------------------------

module jfa_test_clocks #(
  parameter int GROUPS = 4
) (
  input  logic              test_clock,
  input  logic              scan_mode,
  input  logic              scan_enable_in,
  input  logic              scan_reset_n,

  output logic [GROUPS-1:0] shift_clock,
  output logic [GROUPS-1:0] scan_enable,
  output logic [GROUPS-1:0] test_reset_n,
  output logic              scan_phase
);

  logic              mode_synchronized;
  logic [1:0]        divider_q;
  logic              divider_phase_q;
  logic [GROUPS-1:0] stage_scan_enable;
  logic [GROUPS-1:0] stage_reset_n;
  logic [GROUPS-1:0] stage_enable_in;
  logic [GROUPS-1:0] stage_reset_in;

  // ------------------------------------------------------------------
  // Divider
  // ------------------------------------------------------------------

  // The divider is held in reset until scan_mode has passed the
  // synchronizer, so it starts a fixed number of test clock edges after
  // scan_mode rises. These flip-flops are not scanned.
  jfa_sync #(
    .WIDTH (1)
  ) u_mode_sync (
    .clock    (test_clock),
    .reset_n  (scan_mode),
    .data_in  (scan_mode),
    .data_out (mode_synchronized)
  );

  // Johnson sequence 00, 01, 11, 10
  always_ff @(posedge test_clock or negedge mode_synchronized) begin
    if (!mode_synchronized) begin
      divider_q <= 2'b00;
    end else begin
      divider_q <= {divider_q[0], !divider_q[1]};
    end
  end

  // High for the test clock period that starts with the rise of clk_shift0
  always_ff @(posedge test_clock or negedge mode_synchronized) begin
    if (!mode_synchronized) begin
      divider_phase_q <= 1'b0;
    end else begin
      divider_phase_q <= divider_q == 2'b00;
    end
  end

  assign scan_phase = divider_phase_q;

  // ------------------------------------------------------------------
  // Shift clock drivers
  // ------------------------------------------------------------------

  // Groups 0 to 3 rise at 0, 10, 20 and 30 ns of the 40 ns period.
  for (genvar g = 0; g < GROUPS; g++) begin : g_shift
    jfa_clock_buffer #(
      .INVERT (g >= 2)
    ) u_driver (
      .clock_in  (divider_q[g%2]),
      .clock_out (shift_clock[g])
    );
  end

  // ------------------------------------------------------------------
  // Scan enable and reset stages
  // ------------------------------------------------------------------

  // Each stage is taken on its own group's clock, a quarter period after
  // the previous one, so no transition has to meet four clocks at once.
  assign stage_enable_in = {stage_scan_enable[GROUPS-2:0], scan_enable_in};
  assign stage_reset_in  = {stage_reset_n[GROUPS-2:0], scan_reset_n};

  for (genvar g = 0; g < GROUPS; g++) begin : g_stage
    always_ff @(posedge shift_clock[g] or negedge scan_mode) begin
      if (!scan_mode) begin
        stage_scan_enable[g] <= 1'b0;
        stage_reset_n[g]     <= 1'b0;
      end else begin
        stage_scan_enable[g] <= stage_enable_in[g];
        stage_reset_n[g]     <= stage_reset_in[g];
      end
    end
  end

  assign scan_enable  = stage_scan_enable;
  assign test_reset_n = stage_reset_n;

endmodule
