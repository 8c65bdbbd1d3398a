// --------------------------------------------------------------------
// assert_merge_lane.sv
// Merge lane given a third release or a spare credit
// --------------------------------------------------------------------

`timescale 1ns/1ps

module assert_merge_lane;

  import jfa_pkg::*;

  logic clock   = 1'b0;
  logic reset_n = 1'b0;

  always #4.34 clock = ~clock;

  logic release_valid = 1'b0;
  logic beat_credit   = 1'b0;

  logic [ROW_CHIPS-1:0]                read_request;
  logic [WORD_BITS-1:0]                read_word;
  logic [ROW_CHIPS-1:0]                read_last;
  logic                                line_done;
  logic                                beat_valid;
  logic [DATA_BITS-1:0]                beat_data;
  logic                                beat_last;
  logic                                beat_lost;
  logic [15:0]                         line_frame;
  logic [7:0]                          line_number;
  logic                                line_counter;
  logic [ROW_CHIPS-1:0]                line_missing;
  logic [ROW_CHIPS-1:0]                line_enable;
  logic                                line_first;

  jfa_merge_lane u_merge_lane (
    .clock           (clock),
    .reset_n         (reset_n),
    .test_enable     (1'b0),
    .release_valid   (release_valid),
    .release_frame   ('0),
    .release_line    ('0),
    .release_counter (1'b0),
    .release_missing ('1),
    .release_enable  ('1),
    .release_first   (1'b0),
    .link_in_reset   (1'b0),
    .read_request    (read_request),
    .read_word       (read_word),
    .read_last       (read_last),
    .read_data       ('0),
    .line_done       (line_done),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_lost       (beat_lost),
    .beat_credit     (beat_credit),
    .line_frame      (line_frame),
    .line_number     (line_number),
    .line_counter    (line_counter),
    .line_missing    (line_missing),
    .line_enable     (line_enable),
    .line_first      (line_first)
  );

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (3) @(negedge clock);

    // Three releases, no credit returned
    if ($test$plusargs("merge_lane_third_release")) begin
      repeat (3) begin
        release_valid = 1'b1;
        @(negedge clock);
        release_valid = 1'b0;
        @(negedge clock);
      end
    end

    // A credit returned with no beat sent
    if ($test$plusargs("merge_lane_extra_credit")) begin
      beat_credit = 1'b1;
      @(negedge clock);
      beat_credit = 1'b0;
    end

    repeat (8) @(negedge clock);
    $display("no assertion fired");
    $finish;
  end

endmodule
