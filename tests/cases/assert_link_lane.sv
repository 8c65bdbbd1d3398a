// --------------------------------------------------------------------
// assert_link_lane.sv
// Link lane given a leading read pointer or a packet
// --------------------------------------------------------------------

`timescale 1ns/1ps

module assert_link_lane;

  import jfa_pkg::*;

  logic clock   = 1'b0;
  logic reset_n = 1'b0;

  always #26.0415 clock = ~clock;

  logic [PIXEL_BITS-1:0]   link_data         = '0;
  logic                    link_valid        = 1'b0;
  logic [POINTER_BITS-1:0] read_pointer_gray = '0;

  logic                    link_pause;
  logic                    stopped;
  logic                    tag_push;
  jfa_tag_t                tag;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [DATA_BITS-1:0]    write_data;
  logic                    overflow;

  jfa_link_lane u_lane (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (1'b0),
    .link_data          (link_data),
    .link_valid         (link_valid),
    .link_pause         (link_pause),
    .pause_threshold    (POINTER_BITS'(20)),
    .flush              (1'b0),
    .stop               (1'b0),
    .stopped            (stopped),
    .read_pointer_gray  (read_pointer_gray),
    .tag_level          ('0),
    .tag_push           (tag_push),
    .tag                (tag),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .overflow           (overflow)
  );

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (3) @(negedge clock);

    // Read pointer one word past an empty FIFO
    if ($test$plusargs("link_lane_fill_ahead")) begin
      read_pointer_gray = POINTER_BITS'(1);
    end

    // One packet, sent with link_pause ignored
    if ($test$plusargs("link_lane_late_pause")) begin
      for (int word = 0; word < PACKET_WORDS; word++) begin
        link_valid = 1'b1;
        link_data  = PIXEL_BITS'(word);
        @(negedge clock);
      end
      link_valid = 1'b0;
    end

    repeat (8) @(negedge clock);
    $display("no assertion fired");
    $finish;
  end

endmodule
