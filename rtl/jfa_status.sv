// --------------------------------------------------------------------
// jfa_status.sv
// Core status counters and register snapshots
// --------------------------------------------------------------------

module jfa_status
  import jfa_pkg::*;
(
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             line_released,
  input  logic             line_skipped,
  input  logic [4:0]       missing_count,
  input  logic [CHIPS-1:0] drop_bad,
  input  logic [CHIPS-1:0] drop_stale,
  input  logic [CHIPS-1:0] timeout_marks,
  input  logic             acquire,

  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [CHIPS-1:0] bist_fail_mask,

  input  logic             snapshot_request,
  input  logic [3:0]       snapshot_select,
  output logic             snapshot_ack,
  output logic [31:0]      snapshot_data
);

  // Word offsets of the core-domain registers
  localparam logic [3:0] SELECT_BIST_STATUS    = 4'h6;
  localparam logic [3:0] SELECT_STATUS         = 4'h7;
  localparam logic [3:0] SELECT_LINES_RELEASED = 4'h8;
  localparam logic [3:0] SELECT_LINES_SKIPPED  = 4'h9;
  localparam logic [3:0] SELECT_CHIPS_MISSING  = 4'hA;
  localparam logic [3:0] SELECT_TAGS_BAD       = 4'hB;
  localparam logic [3:0] SELECT_TAGS_STALE     = 4'hC;
  localparam logic [3:0] SELECT_TIMEOUT_MARKS  = 4'hE;

  localparam int COUNTERS = 5;

  typedef enum int {
    COUNT_RELEASED,
    COUNT_SKIPPED,
    COUNT_MISSING,
    COUNT_BAD,
    COUNT_STALE
  } counter_index_t;

  logic [CHIPS-1:0] bad_seen;
  logic [CHIPS-1:0] stale_seen;
  logic [4:0]       bad_total;
  logic [4:0]       stale_total;
  logic [4:0]       bad_step;
  logic [4:0]       stale_step;

  logic [COUNTERS-1:0]       increment_enable;
  logic [COUNTERS-1:0][4:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_clock;

  logic        request_synchronized;
  logic        capture;
  logic [31:0] selected;
  logic        snapshot_clock;

  // ------------------------------------------------------------------
  // Drop events
  // ------------------------------------------------------------------

  // Drops are not counted during BIST, when the readers can see their
  // lanes cleared before they are flushed themselves.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bad_seen   <= '0;
      stale_seen <= '0;
    end else begin
      bad_seen   <= bist_busy ? '0 : drop_bad;
      stale_seen <= bist_busy ? '0 : drop_stale;
    end
  end

  always_comb begin
    bad_total   = '0;
    stale_total = '0;
    for (int i = 0; i < CHIPS; i++) begin
      bad_total   = bad_total + 5'(bad_seen[i]);
      stale_total = stale_total + 5'(stale_seen[i]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bad_step   <= '0;
      stale_step <= '0;
    end else begin
      bad_step   <= bad_total;
      stale_step <= stale_total;
    end
  end

  assign increment[COUNT_RELEASED]        = 5'd1;
  assign increment[COUNT_SKIPPED]         = 5'd1;
  assign increment[COUNT_MISSING]         = missing_count;
  assign increment[COUNT_BAD]             = bad_step;
  assign increment[COUNT_STALE]           = stale_step;

  assign increment_enable[COUNT_RELEASED] = line_released;
  assign increment_enable[COUNT_SKIPPED]  = line_skipped;
  assign increment_enable[COUNT_MISSING]  = line_released && missing_count != '0;
  assign increment_enable[COUNT_BAD]      = bad_step != '0;
  assign increment_enable[COUNT_STALE]    = stale_step != '0;

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  // The counter gates also clock during reset, so the counters start at 0
  // in a simulation that begins with reset low and random contents.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [31:0] value;

    jfa_clock_gate u_counter_gate (
      .clock       (clock),
      .enable      (increment_enable[c] || !reset_n),
      .test_enable (test_enable),
      .gated_clock (counter_clock[c])
    );

    always_ff @(posedge counter_clock[c] or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= value + 32'(increment[c]);
      end
    end

    assign counter[c] = value;
  end

  // ------------------------------------------------------------------
  // Snapshot handshake
  // ------------------------------------------------------------------

  jfa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (snapshot_request),
    .data_out (request_synchronized)
  );

  // The select is held by the register block for the whole handshake.
  always_comb begin
    case (snapshot_select)
      SELECT_BIST_STATUS:    selected = {bist_fail_mask, 13'd0, |bist_fail_mask, bist_done, bist_busy};
      SELECT_STATUS:         selected = {29'd0, acquire, 2'd0};
      SELECT_LINES_RELEASED: selected = counter[COUNT_RELEASED];
      SELECT_LINES_SKIPPED:  selected = counter[COUNT_SKIPPED];
      SELECT_CHIPS_MISSING:  selected = counter[COUNT_MISSING];
      SELECT_TAGS_BAD:       selected = counter[COUNT_BAD];
      SELECT_TAGS_STALE:     selected = counter[COUNT_STALE];
      SELECT_TIMEOUT_MARKS:  selected = {16'd0, timeout_marks};
      default:               selected = '0;
    endcase
  end

  assign capture = request_synchronized && !snapshot_ack;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= request_synchronized;
    end
  end

  jfa_clock_gate u_snapshot_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_data <= '0;
    end else begin
      snapshot_data <= selected;
    end
  end

endmodule
