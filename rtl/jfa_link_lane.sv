// --------------------------------------------------------------------
// jfa_link_lane.sv
// Link lane: header parse, CRC check, FIFO write
// --------------------------------------------------------------------

module jfa_link_lane
  import jfa_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      test_enable,

  input  logic [PIXEL_BITS-1:0]     link_data,
  input  logic                      link_valid,
  output logic                      link_pause,

  input  logic [POINTER_BITS-1:0]   pause_threshold,
  input  logic                      flush,
  input  logic                      stop,
  output logic                      stopped,

  input  logic [POINTER_BITS-1:0]   read_pointer_gray,

  input  logic [TAG_LEVEL_BITS-1:0] tag_level,
  output logic                      tag_push,
  output jfa_tag_t                  tag,

  output logic                      write_enable,
  output logic [ADDRESS_BITS-1:0]   write_address,
  output logic [DATA_BITS-1:0]      write_data,
  output logic                      overflow
);

  typedef enum logic [1:0] {
    LANE_IDLE    = 2'd0,
    LANE_RECEIVE = 2'd1,
    LANE_PAD     = 2'd2
  } lane_state_t;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [8:0]              count_t;

  localparam count_t   LAST_HEADER  = count_t'(HEADER_WORDS - 1);
  localparam count_t   LAST_PIXEL   = count_t'(PACKET_WORDS - 2);
  localparam count_t   CRC_WORD     = count_t'(PACKET_WORDS - 1);
  localparam count_t   COUNT_LONG   = count_t'(PACKET_WORDS + 1);
  localparam pointer_t ACCEPT_FILL  = pointer_t'(FIFO_WORDS - SLOT_WORDS);

  // ------------------------------------------------------------------
  // CRC-16/CCITT-FALSE, one word per cycle
  // ------------------------------------------------------------------

  function automatic logic [15:0] crc_update(logic [15:0] crc, logic [15:0] word);
    logic [15:0] next;
    next = crc;
    for (int b = 15; b >= 0; b--) begin
      next = {next[14:0], 1'b0} ^ ((next[15] ^ word[b]) ? CRC_POLYNOMIAL : 16'h0000);
    end
    return next;
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int b = POINTER_BITS - 2; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic [PIXEL_BITS-1:0] link_word;
  logic                  word_valid;
  logic                  valid_previous;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_word      <= '0;
      word_valid     <= 1'b0;
      valid_previous <= 1'b0;
    end else begin
      link_word      <= link_data;
      word_valid     <= link_valid;
      valid_previous <= word_valid;
    end
  end

  // ------------------------------------------------------------------
  // FIFO fill
  // ------------------------------------------------------------------

  pointer_t read_pointer_synchronized;
  pointer_t read_pointer;
  pointer_t write_pointer;
  pointer_t fill;

  jfa_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_synchronized)
  );

  assign read_pointer = gray_to_binary(read_pointer_synchronized);
  assign fill         = write_pointer - read_pointer;

  // ------------------------------------------------------------------
  // Packet control
  // ------------------------------------------------------------------

  lane_state_t state;
  count_t      word_count;
  logic        slot_full;
  logic        packet_start;
  logic        space;
  logic        accept;
  logic        receive;
  logic        packet_end;
  logic        pixel_write;
  logic        pad_write;
  logic        write_strobe;
  logic        slot_last;
  logic        hold_clear;

  // A packet starts only on a rising valid, so the rest of a packet cut by a flush is ignored.
  // A tag pushed in this cycle is not yet in tag_level, so it is counted here.
  assign packet_start = word_valid && !valid_previous;
  assign space        = (fill <= ACCEPT_FILL)
                     && ({1'b0, tag_level} + 4'(tag_push) < 4'(TAG_DEPTH));
  assign accept       = (state == LANE_IDLE) && packet_start && space && !flush && !stopped;
  assign receive      = (state == LANE_RECEIVE) && word_valid && !flush;
  assign packet_end   = (state == LANE_RECEIVE) && !word_valid && !flush;
  assign pixel_write  = receive && !word_count[0]
                     && (word_count > LAST_HEADER + 1) && (word_count <= LAST_PIXEL);
  assign pad_write    = (state == LANE_PAD) && !flush;
  assign write_strobe = pixel_write || pad_write;
  assign slot_last    = write_pointer[WORD_BITS-1:0] == '1;
  assign hold_clear   = flush || stopped;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= LANE_IDLE;
    end else if (flush) begin
      state <= LANE_IDLE;
    end else begin
      case (state)
        LANE_IDLE: begin
          if (accept) begin
            state <= LANE_RECEIVE;
          end
        end
        LANE_RECEIVE: begin
          if (packet_end) begin
            state <= slot_full ? LANE_IDLE : LANE_PAD;
          end
        end
        LANE_PAD: begin
          if (slot_last) begin
            state <= LANE_IDLE;
          end
        end
        default: begin
          state <= LANE_IDLE;
        end
      endcase
    end
  end

  // Word counter
  logic count_clock;

  jfa_clock_gate u_count_gate (
    .clock       (clock),
    .enable      (accept || (receive && (word_count < COUNT_LONG))),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= '0;
    end else if (accept) begin
      word_count <= count_t'(1);
    end else begin
      word_count <= word_count + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Header and CRC
  // ------------------------------------------------------------------

  logic [15:0] frame;
  logic        counter;
  logic [7:0]  line;
  logic [15:0] crc;
  logic        crc_ok;
  logic        length_ok;
  logic [1:0]  slot;
  logic        frame_clock;
  logic        line_clock;
  logic        crc_clock;

  jfa_clock_gate u_frame_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame <= '0;
    end else begin
      frame <= link_word;
    end
  end

  jfa_clock_gate u_line_gate (
    .clock       (clock),
    .enable      (receive && (word_count == count_t'(1))),
    .test_enable (test_enable),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      counter <= 1'b0;
      line    <= '0;
    end else begin
      counter <= link_word[15];
      line    <= link_word[7:0];
    end
  end

  jfa_clock_gate u_crc_gate (
    .clock       (clock),
    .enable      (accept || (receive && (word_count <= LAST_PIXEL))),
    .test_enable (test_enable),
    .gated_clock (crc_clock)
  );

  always_ff @(posedge crc_clock or negedge reset_n) begin
    if (!reset_n) begin
      crc <= CRC_INITIAL;
    end else begin
      crc <= crc_update(accept ? CRC_INITIAL : crc, link_word);
    end
  end

  // Packet flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot      <= '0;
      crc_ok    <= 1'b0;
      length_ok <= 1'b0;
      slot_full <= 1'b0;
    end else begin
      if (accept) begin
        slot      <= write_pointer[ADDRESS_BITS-1:WORD_BITS];
        crc_ok    <= 1'b0;
        slot_full <= 1'b0;
      end else begin
        if (receive && (word_count == CRC_WORD)) begin
          crc_ok <= link_word == crc;
        end
        if (write_strobe && slot_last) begin
          slot_full <= 1'b1;
        end
      end
      if (packet_end) begin
        length_ok <= word_count == count_t'(PACKET_WORDS);
      end
    end
  end

  // ------------------------------------------------------------------
  // Pixel pairing and FIFO write
  // ------------------------------------------------------------------

  logic [PIXEL_BITS-1:0] even_pixel;
  logic                  even_clock;
  logic                  write_clock;
  logic                  pointer_clock;

  jfa_clock_gate u_even_gate (
    .clock       (clock),
    .enable      (receive && word_count[0] && (word_count > LAST_HEADER) && (word_count < LAST_PIXEL)),
    .test_enable (test_enable),
    .gated_clock (even_clock)
  );

  always_ff @(posedge even_clock or negedge reset_n) begin
    if (!reset_n) begin
      even_pixel <= '0;
    end else begin
      even_pixel <= link_word;
    end
  end

  jfa_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_strobe),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_data    <= '0;
      write_address <= '0;
    end else begin
      write_data    <= pad_write ? '0 : {link_word, even_pixel};
      write_address <= write_pointer[ADDRESS_BITS-1:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_strobe;
    end
  end

  // Write pointer
  jfa_clock_gate u_pointer_gate (
    .clock       (clock),
    .enable      (write_strobe || hold_clear),
    .test_enable (test_enable),
    .gated_clock (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else if (hold_clear) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Tag push, stop and overflow
  // ------------------------------------------------------------------

  assign tag = '{
    frame     : frame,
    counter   : counter,
    line      : line,
    slot      : slot,
    crc_ok    : crc_ok,
    length_ok : length_ok
  };

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_push <= 1'b0;
    end else begin
      tag_push <= !flush && ((packet_end && slot_full) || (pad_write && slot_last));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stop && (stopped
                 || ((state == LANE_IDLE) && !accept && !write_enable && !tag_push));
    end
  end

  // Starts during a flush are reset traffic and are not counted.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overflow <= 1'b0;
    end else if (packet_start && !flush && !accept) begin
      overflow <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Pause
  // ------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_pause <= 1'b1;
    end else begin
      link_pause <= flush
                 || stop
                 || (fill >= pause_threshold)
                 || ({1'b0, tag_level} >= 4'(TAG_DEPTH - 1));
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // Pause latency of a write
  assert property (@(posedge clock) disable iff (!reset_n)
    (write_enable && (fill >= pause_threshold)) |=> link_pause);

  assert property (@(posedge clock) disable iff (!reset_n || hold_clear)
    fill <= pointer_t'(FIFO_WORDS));

endmodule
