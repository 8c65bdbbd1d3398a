// --------------------------------------------------------------------
// jfa_packer.sv
// Packer: saturation, bit packing, headers, stream port
// --------------------------------------------------------------------

module jfa_packer
  import jfa_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic [1:0]           format,

  input  logic                 beat_valid,
  input  logic [DATA_BITS-1:0] beat_data,
  input  logic                 beat_last,
  input  logic                 beat_lost,
  output logic                 beat_credit,

  input  logic [15:0]          line_frame,
  input  logic [7:0]           line_number,
  input  logic                 line_counter,
  input  logic [ROW_CHIPS-1:0] line_missing,
  input  logic [ROW_CHIPS-1:0] line_enable,
  input  logic                 line_first,

  output logic [63:0]          axis_tdata,
  output logic [7:0]           axis_tkeep,
  output logic                 axis_tlast,
  output logic                 axis_tuser,
  output logic                 axis_tvalid,
  input  logic                 axis_tready
);

  localparam int          BUFFER_BEATS   = 8;
  localparam int          BUFFER_BITS    = 3;
  localparam int          HOLD_BYTES     = 7;
  localparam int          COMBINED_BYTES = 10;

  localparam logic [1:0]  FORMAT_12      = 2'd0;
  localparam logic [1:0]  FORMAT_8       = 2'd1;
  localparam logic [1:0]  FORMAT_4       = 2'd2;

  localparam logic [7:0]  FRAME_MARK     = 8'hF1;
  localparam logic [7:0]  LINE_MARK      = 8'hE1;

  localparam logic [15:0] WORDS_12       = 16'd387;
  localparam logic [15:0] WORDS_8        = 16'd258;
  localparam logic [15:0] WORDS_4        = 16'd129;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_FRAME_HEADER,
    STATE_LINE_HEADER,
    STATE_PIXELS
  } pack_state_t;

  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic                 last;
    logic                 lost;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
  } word_t;

  beat_t [BUFFER_BEATS-1:0] buffer;
  logic [BUFFER_BEATS-1:0]  buffer_clock;
  logic [BUFFER_BITS:0]     write_pointer;
  logic [BUFFER_BITS:0]     read_pointer;
  beat_t                    head;
  logic                     head_valid;
  logic                     pop;

  pack_state_t state;
  logic [1:0]  line_format;
  logic [15:0] line_words;

  logic [11:0] low_12;
  logic [11:0] high_12;
  logic [7:0]  low_8;
  logic [7:0]  high_8;
  logic [3:0]  low_4;
  logic [3:0]  high_4;
  logic [23:0] packed_bits;
  logic [7:0]  new_bytes [3];
  logic [1:0]  new_count;

  logic [7:0] hold_bytes [HOLD_BYTES];
  logic [7:0] hold_next [HOLD_BYTES];
  logic       hold_clock;
  logic [2:0] hold_count;
  logic [7:0] combined [COMBINED_BYTES];
  logic [3:0] offset [COMBINED_BYTES];
  logic [3:0] total;
  logic       emit;

  word_t word;
  logic  word_valid;
  logic  accept;

  word_t port_word;
  word_t skid_word;
  logic  skid_valid;
  logic  port_free;
  logic  port_load;
  logic  skid_load;
  logic  port_clock;
  logic  skid_clock;

  // ------------------------------------------------------------------
  // Input buffer
  // ------------------------------------------------------------------

  // The merge lane holds eight credits, so a beat always finds room.
  for (genvar b = 0; b < BUFFER_BEATS; b++) begin : g_buffer
    beat_t stored;

    jfa_clock_gate u_buffer_gate (
      .clock       (clock),
      .enable      (beat_valid && write_pointer[BUFFER_BITS-1:0] == BUFFER_BITS'(b)),
      .test_enable (test_enable),
      .gated_clock (buffer_clock[b])
    );

    always_ff @(posedge buffer_clock[b] or negedge reset_n) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored.data <= beat_data;
        stored.last <= beat_last;
        stored.lost <= beat_lost;
      end
    end

    assign buffer[b] = stored;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      beat_credit   <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      beat_credit <= pop;
    end
  end

  assign head       = buffer[read_pointer[BUFFER_BITS-1:0]];
  assign head_valid = write_pointer != read_pointer;

  // ------------------------------------------------------------------
  // Saturation and bit packing
  // ------------------------------------------------------------------

  assign low_12  = |head.data[15:12] ? 12'hFFF : head.data[11:0];
  assign high_12 = |head.data[31:28] ? 12'hFFF : head.data[27:16];
  assign low_8   = |head.data[15:8]  ? 8'hFF   : head.data[7:0];
  assign high_8  = |head.data[31:24] ? 8'hFF   : head.data[23:16];
  assign low_4   = |head.data[15:4]  ? 4'hF    : head.data[3:0];
  assign high_4  = |head.data[31:20] ? 4'hF    : head.data[19:16];

  always_comb begin
    case (line_format)
      FORMAT_8: begin
        packed_bits = {8'd0, high_8, low_8};
        new_count   = 2'd2;
      end
      FORMAT_4: begin
        packed_bits = {16'd0, high_4, low_4};
        new_count   = 2'd1;
      end
      default: begin
        packed_bits = {high_12, low_12};
        new_count   = 2'd3;
      end
    endcase
  end

  assign new_bytes[0] = packed_bits[7:0];
  assign new_bytes[1] = packed_bits[15:8];
  assign new_bytes[2] = packed_bits[23:16];

  // The held bytes come first, then the new bytes, then zero padding.
  // Below the held bytes the offset wraps to 9 or more and selects nothing.
  always_comb begin
    for (int j = 0; j < COMBINED_BYTES; j++) begin
      offset[j]   = 4'(j) - 4'(hold_count);
      combined[j] = 8'd0;
      if (offset[j] < 4'(new_count)) begin
        combined[j] = new_bytes[offset[j][1:0]];
      end
    end
    for (int j = 0; j < HOLD_BYTES; j++) begin
      if (3'(j) < hold_count) begin
        combined[j] = hold_bytes[j];
      end
    end
  end

  assign total = 4'(hold_count) + 4'(new_count);
  assign emit  = total >= 4'd8 || head.last;

  // ------------------------------------------------------------------
  // Line sequence
  // ------------------------------------------------------------------

  // Format 3 packs as 12-bit and is reported as 12-bit in the headers.
  always_comb begin
    case (line_format)
      FORMAT_8: line_words = WORDS_8;
      FORMAT_4: line_words = WORDS_4;
      default:  line_words = WORDS_12;
    endcase
  end

  always_comb begin
    word       = '0;
    word_valid = 1'b0;
    pop        = 1'b0;
    case (state)
      STATE_FRAME_HEADER: begin
        word_valid = 1'b1;
        word.data  = {FRAME_MARK, 4'd0, line_counter, line_format, 1'(ROW), line_enable, 8'd0, line_frame, 16'd0};
        word.keep  = 8'hFF;
        word.user  = 1'b1;
      end
      STATE_LINE_HEADER: begin
        word_valid = 1'b1;
        word.data  = {LINE_MARK, 4'd0, line_counter, line_format, 1'(ROW), line_missing, line_number, line_frame, line_words};
        word.keep  = 8'hFF;
      end
      STATE_PIXELS: begin
        word_valid = head_valid && emit;
        pop        = head_valid && (!emit || accept);
        for (int j = 0; j < 8; j++) begin
          word.data[8*j +: 8] = combined[j];
        end
        word.keep = head.last ? 8'((9'd1 << total) - 9'd1) : 8'hFF;
        word.last = head.last;
        word.user = head.last && head.lost;
      end
      default: begin
      end
    endcase
  end

  // The line descriptor comes from the merge lane and is steady for the
  // whole line, so only the format is taken here.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state       <= STATE_IDLE;
      line_format <= FORMAT_12;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (head_valid) begin
            line_format <= format == FORMAT_8 || format == FORMAT_4 ? format : FORMAT_12;
            state       <= line_first ? STATE_FRAME_HEADER : STATE_LINE_HEADER;
          end
        end
        STATE_FRAME_HEADER: begin
          if (accept) begin
            state <= STATE_LINE_HEADER;
          end
        end
        STATE_LINE_HEADER: begin
          if (accept) begin
            state <= STATE_PIXELS;
          end
        end
        default: begin
          if (pop && head.last) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // After a word leaves, at most two bytes remain.
  always_comb begin
    for (int j = 0; j < HOLD_BYTES; j++) begin
      hold_next[j] = combined[j];
    end
    if (emit) begin
      hold_next[0] = combined[8];
      hold_next[1] = combined[9];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (pop) begin
      if (head.last) begin
        hold_count <= '0;
      end else if (emit) begin
        hold_count <= 3'(total - 4'd8);
      end else begin
        hold_count <= 3'(total);
      end
    end
  end

  jfa_clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int j = 0; j < HOLD_BYTES; j++) begin
        hold_bytes[j] <= '0;
      end
    end else begin
      hold_bytes <= hold_next;
    end
  end

  // ------------------------------------------------------------------
  // Port register and skid buffer
  // ------------------------------------------------------------------

  // tready goes no further than these two registers. The packer sees only
  // the registered skid state, so tready may fall in any cycle.
  assign accept    = !skid_valid;
  assign port_free = !axis_tvalid || axis_tready;
  assign port_load = port_free && (skid_valid || word_valid);
  assign skid_load = !port_free && word_valid && accept;

  // The port gate also clocks during reset, so tkeep, tlast and tuser are
  // defined from reset on in a simulation that starts with random contents.
  jfa_clock_gate u_port_gate (
    .clock       (clock),
    .enable      (port_load || !reset_n),
    .test_enable (test_enable),
    .gated_clock (port_clock)
  );

  jfa_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge port_clock or negedge reset_n) begin
    if (!reset_n) begin
      port_word <= '0;
    end else if (skid_valid) begin
      port_word <= skid_word;
    end else begin
      port_word <= word;
    end
  end

  always_ff @(posedge skid_clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_word <= '0;
    end else begin
      skid_word <= word;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      axis_tvalid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (port_free) begin
      axis_tvalid <= skid_valid || word_valid;
      skid_valid  <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  assign axis_tdata = port_word.data;
  assign axis_tkeep = port_word.keep;
  assign axis_tlast = port_word.last;
  assign axis_tuser = port_word.user;

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (!reset_n) beat_valid |-> write_pointer - read_pointer < (BUFFER_BITS+1)'(BUFFER_BEATS));
  assert property (@(posedge clock) disable iff (!reset_n) pop && head.last |-> total < 4'd8);
  assert property (@(posedge clock) disable iff (!reset_n) axis_tvalid && !axis_tready |=> axis_tvalid && $stable(port_word));

endmodule
