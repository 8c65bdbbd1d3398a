// --------------------------------------------------------------------
// jfa_merge_lane.sv
// Merge lane: module-order read of one row, gap pixels
// --------------------------------------------------------------------

module jfa_merge_lane
  import jfa_pkg::*;
#(
  parameter int ROW          = 0,
  parameter int READ_LATENCY = 3
) (
  input  logic                                clock,
  input  logic                                reset_n,
  input  logic                                test_enable,

  input  logic                                release_valid,
  input  logic [15:0]                         release_frame,
  input  logic [7:0]                          release_line,
  input  logic                                release_counter,
  input  logic [ROW_CHIPS-1:0]                release_missing,
  input  logic [ROW_CHIPS-1:0]                release_enable,
  input  logic                                release_first,
  input  logic                                link_in_reset,

  output logic [ROW_CHIPS-1:0]                read_request,
  output logic [WORD_BITS-1:0]                read_word,
  output logic [ROW_CHIPS-1:0]                read_last,
  input  logic [ROW_CHIPS-1:0][DATA_BITS-1:0] read_data,

  output logic                                line_done,

  output logic                                beat_valid,
  output logic [DATA_BITS-1:0]                beat_data,
  output logic                                beat_last,
  output logic                                beat_lost,
  input  logic                                beat_credit,

  output logic [15:0]                         line_frame,
  output logic [7:0]                          line_number,
  output logic                                line_counter,
  output logic [ROW_CHIPS-1:0]                line_missing,
  output logic [ROW_CHIPS-1:0]                line_enable,
  output logic                                line_first
);

  localparam int                    ORDER_BITS = 3;
  localparam logic [3:0]            CREDITS    = 4'd8;
  localparam logic [WORD_BITS-1:0]  LAST_WORD  = '1;
  localparam logic [ORDER_BITS-1:0] LAST_CHIP  = '1;

  typedef struct packed {
    logic [15:0]          frame;
    logic [7:0]           line;
    logic                 counter;
    logic [ROW_CHIPS-1:0] missing;
    logic [ROW_CHIPS-1:0] enable;
    logic                 first;
  } line_entry_t;

  typedef struct packed {
    logic                  valid;
    logic                  last;
    logic                  lost;
  } beat_stage_t;

  line_entry_t [1:0] entry;
  logic [1:0]        entry_valid;
  logic [1:0]        entry_lost;
  logic [1:0]        entry_clock;
  logic              write_slot;
  logic              read_slot;

  line_entry_t head;
  logic        head_lost;
  logic        active;

  logic [ORDER_BITS-1:0] order;
  logic [WORD_BITS-1:0]  word;
  logic                  in_gap;
  logic [3:0]            credits;

  logic                  issue;
  logic                  first_beat;
  logic                  last_beat;
  logic [ORDER_BITS-1:0] chip;
  logic                  chip_present;
  logic                  request;
  logic                  line_lost;

  beat_stage_t          stage [READ_LATENCY+1];
  beat_stage_t          data_stage;
  logic [DATA_BITS-1:0] selected;

  logic line_clock;
  logic beat_clock;

  // ------------------------------------------------------------------
  // Release queue
  // ------------------------------------------------------------------

  for (genvar e = 0; e < 2; e++) begin : g_entry
    line_entry_t stored;

    jfa_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (release_valid && write_slot == 1'(e)),
      .test_enable (test_enable),
      .gated_clock (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e] or negedge reset_n) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored.frame   <= release_frame;
        stored.line    <= release_line;
        stored.counter <= release_counter;
        stored.missing <= release_missing;
        stored.enable  <= release_enable;
        stored.first   <= release_first;
      end
    end

    assign entry[e] = stored;

    // A link reset while the line waits or is read marks it lost.
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        entry_valid[e] <= 1'b0;
        entry_lost[e]  <= 1'b0;
      end else begin
        if (release_valid && write_slot == 1'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_lost[e]  <= link_in_reset;
        end else begin
          if (issue && last_beat && read_slot == 1'(e)) begin
            entry_valid[e] <= 1'b0;
          end
          if (link_in_reset && entry_valid[e]) begin
            entry_lost[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      if (release_valid) begin
        write_slot <= !write_slot;
      end
      if (issue && last_beat) begin
        read_slot <= !read_slot;
      end
    end
  end

  assign head      = entry[read_slot];
  assign head_lost = entry_lost[read_slot];
  assign active    = entry_valid[read_slot];

  // ------------------------------------------------------------------
  // Beat sequence
  // ------------------------------------------------------------------

  // The lower row is mounted mirrored, so it takes its chips and words in
  // reverse order.
  assign chip       = ROW == 0 ? order : ~order;
  assign first_beat = order == '0 && word == '0 && !in_gap;
  assign last_beat  = order == LAST_CHIP && word == LAST_WORD;
  assign line_lost  = head_lost || link_in_reset;

  assign issue        = active && credits != 4'd0;
  assign chip_present = !head.missing[chip];
  assign request      = issue && !in_gap && chip_present && !line_lost;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      order  <= '0;
      word   <= '0;
      in_gap <= 1'b0;
    end else if (issue) begin
      if (in_gap) begin
        in_gap <= 1'b0;
        order  <= order + 1'b1;
      end else if (word == LAST_WORD) begin
        word   <= '0;
        in_gap <= order != LAST_CHIP;
        if (order == LAST_CHIP) begin
          order <= '0;
        end
      end else begin
        word <= word + 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      credits <= CREDITS;
    end else if (issue && !beat_credit) begin
      credits <= credits - 4'd1;
    end else if (!issue && beat_credit) begin
      credits <= credits + 4'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_done <= 1'b0;
    end else begin
      line_done <= issue && last_beat;
    end
  end

  // ------------------------------------------------------------------
  // Read requests
  // ------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= '0;
      read_last    <= '0;
      read_word    <= '0;
    end else begin
      for (int k = 0; k < ROW_CHIPS; k++) begin
        read_request[k] <= request && chip == ORDER_BITS'(k);
        read_last[k]    <= request && chip == ORDER_BITS'(k) && word == LAST_WORD;
      end
      read_word <= ROW == 0 ? word : ~word;
    end
  end

  // ------------------------------------------------------------------
  // Line descriptor
  // ------------------------------------------------------------------

  // Held from the first beat of a line to the first beat of the next one.
  // The packer reads it while that first beat waits in its input buffer,
  // which eight credits keep far shorter than the 1,031 beats of a line.
  jfa_clock_gate u_line_gate (
    .clock       (clock),
    .enable      (issue && first_beat),
    .test_enable (test_enable),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      line_frame   <= '0;
      line_number  <= '0;
      line_counter <= 1'b0;
      line_missing <= '0;
      line_enable  <= '0;
      line_first   <= 1'b0;
    end else begin
      line_frame   <= head.frame;
      line_number  <= head.line;
      line_counter <= head.counter;
      line_missing <= head.missing;
      line_enable  <= head.enable;
      line_first   <= head.first;
    end
  end

  // ------------------------------------------------------------------
  // Read data pipeline
  // ------------------------------------------------------------------

  // Stage 0 lines up with the request registers and stage READ_LATENCY
  // with the readers' read data.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int s = 0; s <= READ_LATENCY; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[0].valid <= issue;
      stage[0].last  <= last_beat;
      stage[0].lost  <= line_lost;
      for (int s = 1; s <= READ_LATENCY; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  // Only the reader that was read drives a word in this cycle, and the
  // others drive zero, so the row is gathered with an OR. A gap, a missing
  // chip or a lost line sends no request, and so gathers a zero word.
  always_comb begin
    selected = '0;
    for (int k = 0; k < ROW_CHIPS; k++) begin
      selected = selected | read_data[k];
    end
  end

  assign data_stage = stage[READ_LATENCY];

  jfa_clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (data_stage.valid),
    .test_enable (test_enable),
    .gated_clock (beat_clock)
  );

  // The lower row also sends pixel 2k+1 before pixel 2k.
  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_data <= '0;
    end else if (link_in_reset) begin
      beat_data <= '0;
    end else if (ROW == 0) begin
      beat_data <= selected;
    end else begin
      beat_data <= {selected[15:0], selected[31:16]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_lost  <= 1'b0;
    end else begin
      beat_valid <= data_stage.valid;
      beat_last  <= data_stage.valid && data_stage.last;
      beat_lost  <= data_stage.valid && data_stage.last && (data_stage.lost || link_in_reset);
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (!reset_n) release_valid |-> !entry_valid[write_slot]);
  assert property (@(posedge clock) disable iff (!reset_n) credits <= CREDITS);

endmodule
