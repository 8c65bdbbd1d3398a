// --------------------------------------------------------------------
// jfa_shadow.sv
// Configuration shadow, four-phase receiver
// --------------------------------------------------------------------

module jfa_shadow #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             request,
  input  logic [WIDTH-1:0] data_in,
  output logic             ack,

  output logic [WIDTH-1:0] data_out,
  output logic             captured
);

  logic request_synchronized;
  logic capture;
  logic data_clock;

  jfa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  // Data is held by the sender from before the request until the acknowledgement falls.
  assign capture = request_synchronized && !ack;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ack      <= 1'b0;
      captured <= 1'b0;
    end else begin
      ack      <= request_synchronized;
      captured <= capture;
    end
  end

  jfa_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
