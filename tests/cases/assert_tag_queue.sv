// --------------------------------------------------------------------
// assert_tag_queue.sv
// Tag queue pointers driven out of step
// --------------------------------------------------------------------

`timescale 1ns/1ps

module assert_tag_queue;

  import jfa_pkg::*;

  // A link clock faster than the core clock lets the write pointer move
  // more than one code between two samples on the read side. The periods
  // are set in their declarations, because an initial block could run
  // after the clock loops have read them.
  real write_half = $test$plusargs("tag_queue_write_jump") ? 2.0 : 26.0415;
  real read_half  = $test$plusargs("tag_queue_write_jump") ? 9.0 : 4.34;

  logic write_clock = 1'b0;
  logic read_clock  = 1'b0;

  always #(write_half) write_clock = ~write_clock;
  always #(read_half)  read_clock  = ~read_clock;

  logic                      write_reset_n = 1'b0;
  logic                      read_reset_n  = 1'b0;
  logic                      read_clear    = 1'b0;
  logic                      push          = 1'b0;
  logic                      pop           = 1'b0;
  jfa_tag_t                  tag_in        = '0;
  logic [TAG_LEVEL_BITS-1:0] write_level;
  logic                      head_valid;
  jfa_tag_t                  head;

  jfa_tag_queue u_queue (
    .write_clock   (write_clock),
    .write_reset_n (write_reset_n),
    .test_enable   (1'b0),
    .write_clear   (1'b0),
    .push          (push),
    .tag_in        (tag_in),
    .write_level   (write_level),
    .read_clock    (read_clock),
    .read_reset_n  (read_reset_n),
    .read_clear    (read_clear),
    .pop           (pop),
    .head_valid    (head_valid),
    .head          (head)
  );

  task automatic push_tags(int count);
    repeat (count) begin
      @(negedge write_clock);
      push   = 1'b1;
      tag_in = jfa_tag_t'($urandom);
    end
    @(negedge write_clock);
    push = 1'b0;
  endtask

  task automatic pop_tags(int count);
    repeat (count) begin
      @(negedge read_clock);
      while (!head_valid) @(negedge read_clock);
      pop = 1'b1;
      @(negedge read_clock);
      pop = 1'b0;
    end
  endtask

  initial begin
    repeat (3) @(negedge write_clock);
    write_reset_n = 1'b1;
    read_reset_n  = 1'b1;
    repeat (3) @(negedge write_clock);

    // Four pushes inside one read cycle
    if ($test$plusargs("tag_queue_write_jump")) begin
      push_tags(TAG_DEPTH);
    end

    // Read side cleared alone with five tags written
    if ($test$plusargs("tag_queue_read_clear")) begin
      push_tags(TAG_DEPTH);
      pop_tags(TAG_DEPTH);
      repeat (3) @(negedge write_clock);
      push_tags(1);
      @(negedge read_clock);
      read_clear = 1'b1;
      @(negedge read_clock);
      read_clear = 1'b0;
    end

    // Read pointer upset to a code outside the sequence
    if ($test$plusargs("tag_queue_bad_code")) begin
      push_tags(2);
      pop_tags(2);
      repeat (3) @(negedge write_clock);
      force u_queue.read_pointer = 4'b0101;
    end

    // Synchronized write pointer upset during a read-side clear
    if ($test$plusargs("tag_queue_clear_bad_code")) begin
      push_tags(2);
      repeat (3) @(negedge write_clock);
      @(negedge read_clock);
      read_clear = 1'b1;
      force u_queue.write_pointer_synchronized = 4'b0101;
      @(negedge read_clock);
      read_clear = 1'b0;
    end

    repeat (8) @(negedge write_clock);
    repeat (8) @(negedge read_clock);
    $display("no assertion fired");
    $finish;
  end

endmodule
