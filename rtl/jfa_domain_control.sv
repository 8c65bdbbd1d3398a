// --------------------------------------------------------------------
// jfa_domain_control.sv
// In-reset flag, peer acknowledgements and open state
// --------------------------------------------------------------------

module jfa_domain_control #(
  parameter int SETTLE = 8
) (
  input  logic       clock,
  input  logic       reset_n,

  input  logic [1:0] peer_flag,
  output logic [1:0] peer_in_reset,
  output logic [1:0] ack,
  input  logic [1:0] peer_ack,

  input  logic       reload_done,
  output logic       in_reset,
  output logic       open
);

  localparam int COUNT_BITS = $clog2(SETTLE + 1);

  typedef logic [COUNT_BITS-1:0] count_t;

  // ------------------------------------------------------------------
  // Peer flags and acknowledgements
  // ------------------------------------------------------------------

  logic [1:0] peer_acknowledged;
  logic [1:0] peer_seen;

  jfa_sync #(
    .WIDTH (2)
  ) u_flag_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (peer_flag),
    .data_out (peer_in_reset)
  );

  jfa_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (peer_ack),
    .data_out (peer_acknowledged)
  );

  // The domain clears its side in the first cycle that it sees a flag,
  // so the acknowledgement rises one cycle after that.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      peer_seen <= '0;
      ack       <= '0;
    end else begin
      peer_seen <= peer_in_reset;
      ack       <= peer_in_reset & peer_seen;
    end
  end

  // ------------------------------------------------------------------
  // Own flag
  // ------------------------------------------------------------------

  count_t settle_count;
  logic   settled;

  assign settled = settle_count == count_t'(SETTLE);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_reset <= 1'b1;
    end else if (settled && (peer_acknowledged == 2'b11)) begin
      in_reset <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      open <= 1'b0;
    end else if (!in_reset && reload_done) begin
      open <= 1'b1;
    end
  end

endmodule
