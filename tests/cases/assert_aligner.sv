// --------------------------------------------------------------------
// assert_aligner.sv
// Aligner given a stray line_done, an unread row or a long wait
// --------------------------------------------------------------------

`timescale 1ns/1ps

module assert_aligner;

  import jfa_pkg::*;

  logic clock   = 1'b0;
  logic reset_n = 1'b0;

  always #4.34 clock = ~clock;

  logic [CHIPS-1:0][1:0] status    = '0;
  logic [ROWS-1:0]       line_done = '0;

  // The carry case needs the count past one wrap of its low byte.
  logic [15:0] timeout = $test$plusargs("aligner_late_carry") ? 16'd1000 : 16'd100;

  logic [15:0]      next_frame;
  logic [7:0]       next_line;
  logic             acquire;
  logic             resync;
  logic [CHIPS-1:0] release_take;
  logic [CHIPS-1:0] release_drop;
  logic             release_valid;
  logic [15:0]      release_frame;
  logic [7:0]       release_line;
  logic             release_counter;
  logic [CHIPS-1:0] release_missing;
  logic [CHIPS-1:0] release_enable;
  logic             release_first;
  logic [CHIPS-1:0] timeout_marks;
  logic             idle;
  logic             line_released;
  logic             line_skipped;
  logic [4:0]       missing_count;

  jfa_aligner u_aligner (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .status            (status),
    .frame_bus         ('0),
    .frame_select      (),
    .row_match_counter ('0),
    .run               (1'b1),
    .chip_enable       ('1),
    .timeout           (timeout),
    .line_done         (line_done),
    .hold              (1'b0),
    .open              (1'b1),
    .restart           (1'b0),
    .link_in_reset     (1'b0),
    .stale_drop        ('0),
    .next_frame        (next_frame),
    .next_line         (next_line),
    .acquire           (acquire),
    .resync            (resync),
    .release_take      (release_take),
    .release_drop      (release_drop),
    .release_valid     (release_valid),
    .release_frame     (release_frame),
    .release_line      (release_line),
    .release_counter   (release_counter),
    .release_missing   (release_missing),
    .release_enable    (release_enable),
    .release_first     (release_first),
    .timeout_marks     (timeout_marks),
    .idle              (idle),
    .line_released     (line_released),
    .line_skipped      (line_skipped),
    .missing_count     (missing_count)
  );

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (3) @(negedge clock);

    // Row 0 reports a line done while it holds none
    if ($test$plusargs("aligner_empty_done")) begin
      line_done[0] = 1'b1;
      @(negedge clock);
      line_done[0] = 1'b0;
    end

    // Every chip matched on every line, and no row reads its lines out.
    // The acquisition's frame scan comes before the first release.
    if ($test$plusargs("aligner_no_stall")) begin
      status = {CHIPS{STATUS_MATCH}};
      repeat (80) @(negedge clock);
      status = '0;
    end

    // Chip 0 alone ready for 300 cycles
    if ($test$plusargs("aligner_late_carry")) begin
      status[0] = STATUS_NEWER;
      repeat (300) @(negedge clock);
      status = '0;
    end

    repeat (8) @(negedge clock);
    $display("no assertion fired");
    $finish;
  end

endmodule
