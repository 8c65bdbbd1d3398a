// --------------------------------------------------------------------
// assert_packer.sv
// Packer overfilled, cut short or stalled at its port
// --------------------------------------------------------------------

`timescale 1ns/1ps

module assert_packer;

  import jfa_pkg::*;

  logic clock   = 1'b0;
  logic reset_n = 1'b0;

  always #4.34 clock = ~clock;

  logic                 beat_valid  = 1'b0;
  logic [DATA_BITS-1:0] beat_data   = '0;
  logic                 beat_last   = 1'b0;
  logic                 axis_tready = 1'b1;

  logic        beat_credit;
  logic [63:0] axis_tdata;
  logic [7:0]  axis_tkeep;
  logic        axis_tlast;
  logic        axis_tuser;
  logic        axis_tvalid;

  jfa_packer u_packer (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (1'b0),
    .format       (2'd0),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_lost    (1'b0),
    .beat_credit  (beat_credit),
    .line_frame   ('0),
    .line_number  ('0),
    .line_counter (1'b0),
    .line_missing ('0),
    .line_enable  ('1),
    .line_first   (1'b0),
    .axis_tdata   (axis_tdata),
    .axis_tkeep   (axis_tkeep),
    .axis_tlast   (axis_tlast),
    .axis_tuser   (axis_tuser),
    .axis_tvalid  (axis_tvalid),
    .axis_tready  (axis_tready)
  );

  task automatic send_beats(int count, logic last);
    for (int beat = 0; beat < count; beat++) begin
      beat_valid = 1'b1;
      beat_data  = DATA_BITS'($urandom);
      beat_last  = last && (beat == count - 1);
      @(negedge clock);
    end
    beat_valid = 1'b0;
    beat_last  = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (3) @(negedge clock);

    // Beats sent without credits while tready is low
    if ($test$plusargs("packer_full_buffer")) begin
      axis_tready = 1'b0;
      send_beats(24, 1'b0);
    end

    // A 12-bit line cut after three beats leaves nine bytes for the last word
    if ($test$plusargs("packer_short_line")) begin
      send_beats(3, 1'b1);
    end

    // tready low for a few cycles within a line of fifteen beats
    if ($test$plusargs("packer_ignores_tready")) begin
      fork
        send_beats(15, 1'b1);
        begin
          repeat (2) @(negedge clock);
          axis_tready = 1'b0;
          repeat (4) @(negedge clock);
          axis_tready = 1'b1;
        end
      join
    end

    repeat (16) @(negedge clock);
    $display("no assertion fired");
    $finish;
  end

endmodule
