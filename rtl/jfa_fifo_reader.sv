// --------------------------------------------------------------------
// jfa_fifo_reader.sv
// FIFO read side, head compare and BIST collar
// --------------------------------------------------------------------

module jfa_fifo_reader
  import jfa_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic                    flush,
  input  logic                    resync,

  output logic [POINTER_BITS-1:0] read_pointer_gray,

  input  logic                    head_valid,
  input  jfa_tag_t                head,
  output logic                    pop,

  input  logic [15:0]             next_frame,
  input  logic [7:0]              next_line,
  input  logic                    acquire,
  input  logic                    acquire_floor,
  input  logic                    run,
  output logic [1:0]              status,
  input  logic                    frame_select,
  output logic [15:0]             match_frame,
  output logic                    match_counter,
  input  logic                    release_take,
  input  logic                    release_drop,
  output logic                    drop_bad,
  output logic                    drop_stale,

  input  logic                    read_request,
  input  logic [WORD_BITS-1:0]    read_word,
  input  logic                    read_last,
  output logic [DATA_BITS-1:0]    read_data,

  output logic                    sram_read_enable,
  output logic [ADDRESS_BITS-1:0] sram_read_address,
  input  logic [DATA_BITS-1:0]    sram_read_data,
  output logic                    sram_bist_select,
  output logic                    sram_bist_write,
  output logic                    sram_bist_read,
  output logic [ADDRESS_BITS-1:0] sram_bist_address,
  output logic [DATA_BITS-1:0]    sram_bist_data,

  input  logic                    bist_select,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic                    bist_value,
  input  logic                    bist_compare,
  input  logic                    bist_expect,
  output logic                    bist_fail
);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [23:0]             line_key_t;

  pointer_t read_pointer;

  // ------------------------------------------------------------------
  // Head classification
  // ------------------------------------------------------------------

  jfa_tag_t    head_copy;
  logic        head_copy_valid;
  logic        acquire_copy;
  logic        floor_copy;
  logic        run_copy;
  logic [15:0] next_frame_copy;
  logic [7:0]  next_line_copy;
  line_key_t   head_key;
  line_key_t   next_key;
  line_key_t   key_difference;
  logic        key_valid;
  logic        key_equal;
  logic        key_older;
  logic        key_acquire;
  logic        key_floor;
  logic        key_bad;
  logic        key_line_zero;
  logic [15:0] key_frame;
  logic        key_counter;
  logic        drop_pending;
  logic        drop_popped;
  logic      resyncing;
  logic      take;
  logic      drop_released;
  logic      examine;
  logic      bad;
  logic      line_zero;
  logic      waiting;
  logic      compared;
  logic      matched;
  logic      stale;
  logic      newer;
  logic      quiet_drop;
  logic      acquired;

  // The broadcast next line and modes, and the head tag, are registered
  // here before the compare, and the compare is registered before the
  // status. This keeps the wires from the east strip, the read of the
  // link-domain tag entries and the key subtraction in separate cycles.
  // The status therefore follows a pop by four cycles, inside the
  // aligner's hold-off.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acquire_copy    <= 1'b0;
      floor_copy      <= 1'b0;
      run_copy        <= 1'b0;
      next_frame_copy <= '0;
      next_line_copy  <= '0;
      head_copy       <= '0;
      head_copy_valid <= 1'b0;
    end else begin
      acquire_copy    <= acquire;
      floor_copy      <= acquire_floor;
      run_copy        <= run;
      next_frame_copy <= next_frame;
      next_line_copy  <= next_line;
      head_copy       <= head;
      head_copy_valid <= head_valid && !pop && !flush;
    end
  end

  assign head_key       = {head_copy.frame, head_copy.line};
  assign next_key       = {next_frame_copy, next_line_copy};
  assign key_difference = head_key - next_key;

  // Key compare
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      key_valid     <= 1'b0;
      key_equal     <= 1'b0;
      key_older     <= 1'b0;
      key_acquire   <= 1'b0;
      key_floor     <= 1'b0;
      key_bad       <= 1'b0;
      key_line_zero <= 1'b0;
      key_frame     <= '0;
      key_counter   <= 1'b0;
    end else begin
      key_valid     <= head_copy_valid && !pop && !flush;
      key_equal     <= head_key == next_key;
      key_older     <= key_difference[23];
      key_acquire   <= acquire_copy;
      key_floor     <= floor_copy;
      key_bad       <= !head_copy.crc_ok || !head_copy.length_ok;
      key_line_zero <= head_copy.line == '0;
      key_frame     <= head_copy.frame;
      key_counter   <= head_copy.counter;
    end
  end

  // The aligner sees a status two cycles after it is formed, so a release
  // pulse can still name a head that this reader dropped on its own one
  // cycle before (a chip disabled while matched). Such a pulse is ignored,
  // because no later head can have been reported by then.
  assign take          = release_take && head_valid && !flush && !drop_popped;
  assign drop_released = release_drop && head_valid && !flush && !drop_popped;
  assign pop           = drop_pending || take || drop_released;

  // A head is examined only when it did not leave the queue in this cycle.
  assign examine    = key_valid && !pop && !flush;
  assign bad        = key_bad;
  assign line_zero  = key_line_zero;
  assign waiting    = resyncing && !line_zero;
  assign compared   = examine && !bad && run_copy && !waiting;
  // In an acquisition after BIST, N still holds the line after the last
  // release, and a line-0 tag older than it is stale.
  assign acquired   = line_zero && !(key_floor && key_older);
  assign matched    = compared && (key_acquire ? acquired : key_equal);
  assign stale      = compared && (key_acquire ? !acquired : key_older);
  assign newer      = compared && !key_acquire && !matched && !stale;
  assign quiet_drop = examine && !bad && (!run_copy || waiting);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      resyncing <= 1'b0;
    end else if (resync) begin
      resyncing <= 1'b1;
    end else if (examine && !bad && line_zero) begin
      resyncing <= 1'b0;
    end
  end

  // Status and drops
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status        <= STATUS_NONE;
      match_frame   <= '0;
      match_counter <= 1'b0;
      drop_pending  <= 1'b0;
      drop_popped   <= 1'b0;
      drop_bad      <= 1'b0;
      drop_stale    <= 1'b0;
    end else begin
      if (matched) begin
        status <= STATUS_MATCH;
      end else if (newer) begin
        status <= STATUS_NEWER;
      end else begin
        status <= STATUS_NONE;
      end
      match_frame   <= matched && frame_select ? key_frame : '0;
      match_counter <= matched && key_counter;
      drop_pending  <= (examine && bad) || stale || quiet_drop;
      drop_popped   <= drop_pending;
      drop_bad      <= examine && bad;
      drop_stale    <= stale;
    end
  end

  // ------------------------------------------------------------------
  // Release queue
  // ------------------------------------------------------------------

  logic [SLOT_BITS-1:0] queue_slot [2];
  logic [1:0]           queue_count;
  logic                 queue_ready;
  logic                 read_done;

  assign queue_ready = (queue_count != '0) && !flush;
  assign read_done   = read_request && read_last && queue_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_slot[0] <= '0;
      queue_slot[1] <= '0;
      queue_count   <= '0;
    end else if (flush) begin
      queue_count <= '0;
    end else begin
      case ({take, read_done})
        2'b10: begin
          queue_slot[queue_count[0]] <= head.slot;
          queue_count                <= queue_count + 1'b1;
        end
        2'b01: begin
          queue_slot[0] <= queue_slot[1];
          queue_count   <= queue_count - 1'b1;
        end
        2'b11: begin
          if (queue_count[1]) begin
            queue_slot[0] <= queue_slot[1];
            queue_slot[1] <= head.slot;
          end else begin
            queue_slot[0] <= head.slot;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Slot freeing
  // ------------------------------------------------------------------

  logic [SLOTS-1:0]     slot_done;
  logic [SLOTS-1:0]     slot_finish;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 freeing;
  logic                 free_last;
  logic                 pointer_clock;

  assign read_slot = read_pointer[ADDRESS_BITS-1:WORD_BITS];
  assign freeing   = slot_done[read_slot] && !flush;
  assign free_last = read_pointer[WORD_BITS-1:0] == '1;

  always_comb begin
    slot_finish = '0;
    if ((drop_pending || drop_released) && !take) begin
      slot_finish[head.slot] = 1'b1;
    end
    if (read_done) begin
      slot_finish[queue_slot[0]] = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_done <= '0;
    end else if (flush) begin
      slot_done <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_finish[s]) begin
          slot_done[s] <= 1'b1;
        end else if (freeing && free_last && (read_slot == SLOT_BITS'(s))) begin
          slot_done[s] <= 1'b0;
        end
      end
    end
  end

  jfa_clock_gate u_pointer_gate (
    .clock       (clock),
    .enable      (freeing || flush),
    .test_enable (test_enable),
    .gated_clock (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (flush) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pointer      <= read_pointer + 1'b1;
      read_pointer_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

  // ------------------------------------------------------------------
  // Read path
  // ------------------------------------------------------------------

  logic read_active_late;
  logic read_held;
  logic address_clock;
  logic data_clock;

  jfa_clock_gate u_address_gate (
    .clock       (clock),
    .enable      (read_request),
    .test_enable (test_enable),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock or negedge reset_n) begin
    if (!reset_n) begin
      sram_read_address <= '0;
    end else begin
      sram_read_address <= {queue_slot[0], read_word};
    end
  end

  // A request with no released slot reads nothing and so returns zero.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sram_read_enable <= 1'b0;
      read_active_late <= 1'b0;
      read_held        <= 1'b0;
    end else begin
      sram_read_enable <= read_request && queue_ready;
      read_active_late <= sram_read_enable || sram_bist_read;
      read_held        <= read_active_late;
    end
  end

  // The word is held for one cycle and then cleared, so the merge lane ORs
  // the eight readers of its row instead of selecting one. This keeps the
  // chip select of the lane off the wires that cross the channel.
  jfa_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (read_active_late || read_held),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (read_active_late) begin
      read_data <= sram_read_data;
    end else begin
      read_data <= '0;
    end
  end

  // ------------------------------------------------------------------
  // BIST collar
  // ------------------------------------------------------------------

  logic bist_value_held;
  logic bist_compare_held;
  logic bist_expect_held;
  logic bist_address_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sram_bist_select  <= 1'b0;
      sram_bist_write   <= 1'b0;
      sram_bist_read    <= 1'b0;
      bist_value_held   <= 1'b0;
      bist_compare_held <= 1'b0;
      bist_expect_held  <= 1'b0;
    end else begin
      sram_bist_select  <= bist_select;
      sram_bist_write   <= bist_write;
      sram_bist_read    <= bist_read;
      bist_value_held   <= bist_value;
      bist_compare_held <= bist_compare;
      bist_expect_held  <= bist_expect;
    end
  end

  jfa_clock_gate u_bist_address_gate (
    .clock       (clock),
    .enable      (bist_write || bist_read),
    .test_enable (test_enable),
    .gated_clock (bist_address_clock)
  );

  always_ff @(posedge bist_address_clock or negedge reset_n) begin
    if (!reset_n) begin
      sram_bist_address <= '0;
    end else begin
      sram_bist_address <= bist_address;
    end
  end

  assign sram_bist_data = {DATA_BITS{bist_value_held}};

  // Sticky compare failure
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else if (bist_select && !sram_bist_select) begin
      bist_fail <= 1'b0;
    end else if (bist_compare_held && (read_data != {DATA_BITS{bist_expect_held}})) begin
      bist_fail <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (!reset_n || flush)
    !(take && (queue_count == 2'd2) && !read_done));

endmodule
