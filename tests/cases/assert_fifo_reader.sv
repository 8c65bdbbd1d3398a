// --------------------------------------------------------------------
// assert_fifo_reader.sv
// FIFO reader given a third take
// --------------------------------------------------------------------

`timescale 1ns/1ps

module assert_fifo_reader;

  import jfa_pkg::*;

  logic clock   = 1'b0;
  logic reset_n = 1'b0;

  always #4.34 clock = ~clock;

  logic                    head_valid   = 1'b0;
  logic                    release_take = 1'b0;

  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic                    pop;
  logic [1:0]              status;
  logic [15:0]             match_frame;
  logic                    match_counter;
  logic                    drop_bad;
  logic                    drop_stale;
  logic [DATA_BITS-1:0]    read_data;
  logic                    sram_read_enable;
  logic [ADDRESS_BITS-1:0] sram_read_address;
  logic                    sram_bist_select;
  logic                    sram_bist_write;
  logic                    sram_bist_read;
  logic [ADDRESS_BITS-1:0] sram_bist_address;
  logic [DATA_BITS-1:0]    sram_bist_data;
  logic                    bist_fail;

  jfa_fifo_reader u_reader (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (1'b0),
    .flush              (1'b0),
    .resync             (1'b0),
    .read_pointer_gray  (read_pointer_gray),
    .head_valid         (head_valid),
    .head               ('0),
    .pop                (pop),
    .next_frame         ('0),
    .next_line          ('0),
    .acquire            (1'b0),
    .run                (1'b1),
    .status             (status),
    .frame_select       (1'b0),
    .match_frame        (match_frame),
    .match_counter      (match_counter),
    .release_take       (release_take),
    .release_drop       (1'b0),
    .drop_bad           (drop_bad),
    .drop_stale         (drop_stale),
    .read_request       (1'b0),
    .read_word          ('0),
    .read_last          (1'b0),
    .read_data          (read_data),
    .sram_read_enable   (sram_read_enable),
    .sram_read_address  (sram_read_address),
    .sram_read_data     ('0),
    .sram_bist_select   (sram_bist_select),
    .sram_bist_write    (sram_bist_write),
    .sram_bist_read     (sram_bist_read),
    .sram_bist_address  (sram_bist_address),
    .sram_bist_data     (sram_bist_data),
    .bist_select        (1'b0),
    .bist_write         (1'b0),
    .bist_read          (1'b0),
    .bist_address       ('0),
    .bist_value         (1'b0),
    .bist_compare       (1'b0),
    .bist_expect        (1'b0),
    .bist_fail          (bist_fail)
  );

  initial begin
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    repeat (3) @(negedge clock);

    // Three takes with no slot read out
    if ($test$plusargs("fifo_reader_third_take")) begin
      head_valid = 1'b1;
      repeat (3) begin
        release_take = 1'b1;
        @(negedge clock);
        release_take = 1'b0;
        @(negedge clock);
      end
      head_valid = 1'b0;
    end

    repeat (6) @(negedge clock);
    $display("no assertion fired");
    $finish;
  end

endmodule
