// --------------------------------------------------------------------
// assert_fifo_sram.sv
// FIFO macro accessed next to a BIST_EN change
// --------------------------------------------------------------------

`timescale 1ns/1ps

module assert_fifo_sram;

  import jfa_pkg::*;

  logic core_clock = 1'b0;
  logic link_clock = 1'b0;
  logic reset_n    = 1'b0;

  always #4.34    core_clock = ~core_clock;
  always #26.0415 link_clock = ~link_clock;

  logic                 read_enable = 1'b0;
  logic                 bist_select = 1'b0;
  logic [DATA_BITS-1:0] read_data;

  jfa_fifo_sram u_sram (
    .write_clock   (link_clock),
    .read_clock    (core_clock),
    .reset_n       (reset_n),
    .test_enable   (1'b0),
    .scan_mode     (1'b0),
    .write_enable  (1'b0),
    .write_address ('0),
    .write_data    ('0),
    .read_enable   (read_enable),
    .read_address  ('0),
    .read_data     (read_data),
    .bist_select   (bist_select),
    .bist_write    (1'b0),
    .bist_read     (1'b0),
    .bist_address  ('0),
    .bist_data     ('0)
  );

  initial begin
    repeat (3) @(negedge core_clock);
    reset_n = 1'b1;
    repeat (3) @(negedge core_clock);

    // Port B read in the cycle before BIST_EN rises
    if ($test$plusargs("fifo_sram_read_before")) begin
      read_enable = 1'b1;
      @(negedge core_clock);
      read_enable = 1'b0;
      bist_select = 1'b1;
    end

    // Port B read in the cycle after BIST_EN rises
    if ($test$plusargs("fifo_sram_read_after")) begin
      bist_select = 1'b1;
      @(negedge core_clock);
      read_enable = 1'b1;
      @(negedge core_clock);
      read_enable = 1'b0;
    end

    repeat (4) @(negedge core_clock);
    $display("no assertion fired");
    $finish;
  end

endmodule
