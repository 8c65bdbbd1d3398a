// --------------------------------------------------------------------
// jfa_model.sv
// Reference model of link packets and stream packets
// --------------------------------------------------------------------

package jfa_model;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------

  localparam int CHIPS          = 16;
  localparam int ROW_CHIPS      = 8;
  localparam int LINE_PIXELS    = 256;
  localparam int HEADER_WORDS   = 3;
  localparam int PACKET_WORDS   = 260;
  localparam int SLOT_WORDS     = LINE_PIXELS / 2;
  localparam int GAP_PIXELS     = 2;
  localparam int ROW_PIXELS     = ROW_CHIPS * LINE_PIXELS + (ROW_CHIPS - 1) * GAP_PIXELS;
  localparam int MAX_LINE_WORDS = 2 + 387;

  localparam logic [7:0] FRAME_MARK = 8'hF1;
  localparam logic [7:0] LINE_MARK  = 8'hE1;

  // ------------------------------------------------------------------
  // Types
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic        user;
  } stream_word_t;

  typedef stream_word_t stream_words_t[$];
  typedef logic [15:0]  link_words_t[$];
  typedef logic [63:0]  packed_words_t[$];
  typedef logic [15:0]  line_pixels_t[LINE_PIXELS];
  typedef logic [15:0]  chip_pixels_t[CHIPS][LINE_PIXELS];
  typedef logic [15:0]  row_pixels_t[ROW_PIXELS];

  typedef enum int {
    TAG_OLDER,
    TAG_EQUAL,
    TAG_NEWER
  } tag_order_t;

  // ------------------------------------------------------------------
  // CRC-16/CCITT-FALSE
  // ------------------------------------------------------------------

  localparam logic [15:0] CRC_INIT       = 16'hFFFF;
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  function automatic logic [15:0] crc16_bits(logic [15:0] crc, logic [15:0] value, int bits);
    for (int b = bits - 1; b >= 0; b--) begin
      logic feedback;
      feedback = crc[15] ^ value[b];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ CRC_POLYNOMIAL;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [15:0] word);
    return crc16_bits(crc, word, 16);
  endfunction

  function automatic logic [15:0] crc16_bytes(string text);
    logic [15:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < text.len(); i++)
      crc = crc16_bits(crc, {8'h00, text[i]}, 8);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_words(link_words_t words, int count);
    logic [15:0] crc;
    crc = CRC_INIT;
    for (int i = 0; i < count; i++)
      crc = crc16_word(crc, words[i]);
    return crc;
  endfunction

  // ------------------------------------------------------------------
  // Line order
  // ------------------------------------------------------------------

  function automatic int serial(int frame, int line);
    return ((frame & 16'hFFFF) << 8) | (line & 8'hFF);
  endfunction

  function automatic int next_serial(int value);
    return (value + 1) & 24'hFFFFFF;
  endfunction

  function automatic tag_order_t tag_order(int tag, int next);
    int difference;
    difference = (tag - next) & 24'hFFFFFF;
    if (difference == 0)
      return TAG_EQUAL;
    if (difference >= (1 << 23))
      return TAG_OLDER;
    return TAG_NEWER;
  endfunction

  // ------------------------------------------------------------------
  // Pixel counts
  // ------------------------------------------------------------------

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Counts are mostly small, with saturating and boundary values mixed in
  // so that every packing width clips some pixels.
  function automatic logic [15:0] pixel_count(int unsigned seed, int chip, int frame, int line, int index);
    logic [31:0] hash;
    logic [15:0] boundary[8];
    boundary = '{16'd0, 16'd15, 16'd16, 16'd255, 16'd256, 16'd4095, 16'd4096, 16'd65535};
    hash = mix32(mix32(seed ^ serial(frame, line)) ^ ((chip & 15) << 8) ^ (index & 255));
    case (hash[31:28])
      4'd8, 4'd9, 4'd10: return {4'h0, hash[11:0]};
      4'd11, 4'd12:      return {8'h00, hash[7:0]};
      4'd13:             return {12'h000, hash[3:0]};
      4'd14:             return hash[15:0];
      4'd15:             return boundary[hash[2:0]];
      default:           return {6'h00, hash[9:0]};
    endcase
  endfunction

  function automatic void line_pixels(int unsigned seed, int chip, int frame, int line, output line_pixels_t pixels);
    for (int p = 0; p < LINE_PIXELS; p++)
      pixels[p] = pixel_count(seed, chip, frame, line, p);
  endfunction

  // ------------------------------------------------------------------
  // Link packet
  // ------------------------------------------------------------------

  function automatic link_words_t link_packet(int frame, bit counter, int line, logic [6:0] reserved_bits,
                                              logic [15:0] reserved_word, line_pixels_t pixels);
    link_words_t words;
    words.push_back(frame[15:0]);
    words.push_back({counter, reserved_bits, line[7:0]});
    words.push_back(reserved_word);
    for (int p = 0; p < LINE_PIXELS; p++)
      words.push_back(pixels[p]);
    words.push_back(crc16_words(words, HEADER_WORDS + LINE_PIXELS));
    return words;
  endfunction

  // Zero words that pad the slot of a packet of this many words. They are
  // written one per link cycle from the cycle after link_valid falls, so a
  // packet that starts within that many cycles of the fall is ignored.
  function automatic int padding_words(int words);
    int pixels;
    if (words >= PACKET_WORDS)
      return 0;
    pixels = words - HEADER_WORDS;
    if (pixels < 0)
      pixels = 0;
    if (pixels > LINE_PIXELS)
      pixels = LINE_PIXELS;
    return SLOT_WORDS - pixels / 2;
  endfunction

  // ------------------------------------------------------------------
  // Formats
  // ------------------------------------------------------------------

  function automatic int format_width(int code);
    case (code & 3)
      1:       return 8;
      2:       return 4;
      default: return 12;
    endcase
  endfunction

  function automatic int pixel_words(int code);
    return (ROW_PIXELS * format_width(code) + 63) / 64;
  endfunction

  function automatic logic [7:0] last_keep(int code);
    int bytes;
    bytes = ((ROW_PIXELS * format_width(code) - 64 * (pixel_words(code) - 1)) + 7) / 8;
    return 8'hFF >> (8 - bytes);
  endfunction

  function automatic logic [15:0] saturate(logic [15:0] count, int width);
    logic [15:0] top;
    top = 16'hFFFF >> (16 - width);
    return (count > top) ? top : count;
  endfunction

  // ------------------------------------------------------------------
  // Merge order
  // ------------------------------------------------------------------

  function automatic int row_chip(int row, int position);
    return (row == 0) ? position : CHIPS - 1 - position;
  endfunction

  // Row 1 is mounted mirrored: chips 15 down to 8, each line reversed.
  function automatic void row_sequence(int row, chip_pixels_t pixels, logic [7:0] missing, output row_pixels_t ordered);
    int index;
    index = 0;
    for (int position = 0; position < ROW_CHIPS; position++) begin
      int chip;
      chip = row_chip(row, position);
      if (position != 0)
        for (int g = 0; g < GAP_PIXELS; g++) begin
          ordered[index] = '0;
          index++;
        end
      for (int p = 0; p < LINE_PIXELS; p++) begin
        int source;
        source = (row == 0) ? p : LINE_PIXELS - 1 - p;
        ordered[index] = missing[chip - ROW_CHIPS * row] ? 16'h0000 : pixels[chip][source];
        index++;
      end
    end
  endfunction

  function automatic int sequence_chip(int row, int index);
    int position;
    position = index / (LINE_PIXELS + GAP_PIXELS);
    if (index - position * (LINE_PIXELS + GAP_PIXELS) >= LINE_PIXELS)
      return -1;
    return row_chip(row, position);
  endfunction

  // ------------------------------------------------------------------
  // Packing
  // ------------------------------------------------------------------

  function automatic packed_words_t pack_row(row_pixels_t ordered, int code);
    packed_words_t words;
    logic [127:0]  buffer;
    int            width;
    int            filled;
    width  = format_width(code);
    buffer = '0;
    filled = 0;
    for (int i = 0; i < ROW_PIXELS; i++) begin
      buffer = buffer | (128'(saturate(ordered[i], width)) << filled);
      filled += width;
      if (filled >= 64) begin
        words.push_back(buffer[63:0]);
        buffer = buffer >> 64;
        filled -= 64;
      end
    end
    if (filled > 0)
      words.push_back(buffer[63:0]);
    return words;
  endfunction

  function automatic void unpack_row(packed_words_t words, int code, output row_pixels_t ordered);
    int width;
    width = format_width(code);
    for (int i = 0; i < ROW_PIXELS; i++) begin
      int          bit_index;
      logic [15:0] value;
      bit_index = i * width;
      value     = '0;
      for (int b = 0; b < width; b++) begin
        int at;
        at = bit_index + b;
        value[b] = words[at / 64][at % 64];
      end
      ordered[i] = value;
    end
  endfunction

  // ------------------------------------------------------------------
  // Header words
  // ------------------------------------------------------------------

  function automatic logic [63:0] frame_header(int row, int code, int frame, bit counter, logic [7:0] enabled);
    return {FRAME_MARK, 4'h0, counter, 2'(code), 1'(row), enabled, 8'h00, 16'(frame), 16'h0000};
  endfunction

  function automatic logic [63:0] line_header(int row, int code, int frame, int line, bit counter, logic [7:0] missing);
    return {LINE_MARK, 4'h0, counter, 2'(code), 1'(row), missing, 8'(line), 16'(frame), 16'(pixel_words(code))};
  endfunction

  // ------------------------------------------------------------------
  // Stream packet
  // ------------------------------------------------------------------

  // The words of one released line on stream row. missing and enabled are
  // the row's eight bits, and cut marks a line ended early by a link reset.
  function automatic stream_words_t stream_packet(int row, int code, int frame, int line, bit counter,
                                                  logic [7:0] missing, logic [7:0] enabled, bit with_frame_header,
                                                  bit cut, chip_pixels_t pixels);
    stream_words_t words;
    stream_word_t  word;
    row_pixels_t   ordered;
    packed_words_t packed_pixels;
    if (with_frame_header) begin
      word = '{data: frame_header(row, code, frame, counter, enabled), keep: 8'hFF, last: 1'b0, user: 1'b1};
      words.push_back(word);
    end
    word = '{data: line_header(row, code, frame, line, counter, missing), keep: 8'hFF, last: 1'b0, user: 1'b0};
    words.push_back(word);
    row_sequence(row, pixels, missing, ordered);
    packed_pixels = pack_row(ordered, code);
    foreach (packed_pixels[i]) begin
      bit final_word;
      final_word = (i == packed_pixels.size() - 1);
      word = '{data: packed_pixels[i], keep: final_word ? last_keep(code) : 8'hFF, last: final_word,
               user: final_word && cut};
      words.push_back(word);
    end
    return words;
  endfunction

endpackage
