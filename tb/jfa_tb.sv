// --------------------------------------------------------------------
// jfa_tb.sv
// Self-checking top-level testbench of jerboa_fa
// --------------------------------------------------------------------

`timescale 1ns/1ps

module jfa_tb;

  import jfa_model::*;

  // ==================================================================
  // Constants
  // ==================================================================

`ifdef JFA_TAG_DEPTH
  localparam int TAG_DEPTH = `JFA_TAG_DEPTH;
`else
  localparam int TAG_DEPTH = 4;
`endif

  localparam real LINK_PERIOD = 52.083;
  localparam real REG_PERIOD  = 40.0;
  localparam real TEST_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_LEAD = 0.1;

  localparam real CORE_RESET_NS = 20.0;
  localparam real LINK_RESET_NS = 110.0;
  localparam real REG_RESET_NS  = 80.0;

  // Lower bounds of the closed time after a release: two synchronizer
  // stages plus the settle count of each domain.
  localparam int CORE_CLOSED_CYCLES = 34;
  localparam int LINK_CLOSED_CYCLES = 9;
  localparam int REG_CLOSED_CYCLES  = 2;

  localparam int  REG_ACK_BOUND    = 400;
  localparam real CONFIG_SETTLE_NS = 2000.0;
  localparam real MARGIN_NS        = 2 * LINK_PERIOD + 180.0;
  localparam int  MAX_FAILURES     = 12;

  // Register offsets
  localparam logic [7:0] ID              = 8'h00;
  localparam logic [7:0] CONTROL         = 8'h04;
  localparam logic [7:0] CHIP_ENABLE     = 8'h08;
  localparam logic [7:0] TIMEOUT         = 8'h0C;
  localparam logic [7:0] PAUSE_THRESHOLD = 8'h10;
  localparam logic [7:0] BIST_CONTROL    = 8'h14;
  localparam logic [7:0] BIST_STATUS     = 8'h18;
  localparam logic [7:0] STATUS          = 8'h1C;
  localparam logic [7:0] LINES_RELEASED  = 8'h20;
  localparam logic [7:0] LINES_SKIPPED   = 8'h24;
  localparam logic [7:0] CHIPS_MISSING   = 8'h28;
  localparam logic [7:0] TAGS_BAD        = 8'h2C;
  localparam logic [7:0] TAGS_STALE      = 8'h30;
  localparam logic [7:0] OVERFLOW        = 8'h34;
  localparam logic [7:0] TIMEOUT_MARKS   = 8'h38;

  // Reset values
  localparam logic [31:0] ID_VALUE          = 32'h4A464101;
  localparam logic [31:0] CONTROL_RESET     = 32'h00000001;
  localparam logic [31:0] ENABLE_RESET      = 32'h0000FFFF;
  localparam logic [31:0] TIMEOUT_RESET     = 32'h00000C40;
  localparam logic [31:0] THRESHOLD_RESET   = 32'h00000140;

  // Link packet faults
  localparam int FAULT_NONE  = 0;
  localparam int FAULT_CRC   = 1;
  localparam int FAULT_SHORT = 2;
  localparam int FAULT_LONG  = 3;
  localparam int FAULT_FLIP  = 4;

  // What became of a link packet
  localparam int SENT_GOOD  = 0;
  localparam int SENT_BAD   = 1;
  localparam int SENT_LOST  = 2;
  localparam int SENT_MAYBE = 3;

  localparam int TREADY_ALWAYS = 0;
  localparam int TREADY_RANDOM = 1;
  localparam int TREADY_HELD   = 2;

  // ==================================================================
  // Run options and bookkeeping
  // ==================================================================

  string       test_name   = "basic";
  int unsigned seed        = 1;
  real         core_period = 8.68;
  int unsigned random_state = 1;
  int          failures    = 0;
  real         watchdog_us = 3000.0;

  function automatic void fail(string message);
    if (failures >= MAX_FAILURES)
      return;
    $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, message);
    failures++;
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  // ==================================================================
  // Ports
  // ==================================================================

  logic         clk_core  = 1'b0;
  logic         clk_link  = 1'b0;
  logic         clk_reg   = 1'b0;
  logic         clk_test  = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_link_n = 1'b1;
  logic         rst_reg_n  = 1'b1;

  logic [255:0] link_data  = '0;
  logic [15:0]  link_valid = '0;
  logic [15:0]  link_pause;

  logic [63:0]  axis0_tdata;
  logic [7:0]   axis0_tkeep;
  logic         axis0_tlast;
  logic         axis0_tuser;
  logic         axis0_tvalid;
  logic         axis0_tready = 1'b1;
  logic [63:0]  axis1_tdata;
  logic [7:0]   axis1_tkeep;
  logic         axis1_tlast;
  logic         axis1_tuser;
  logic         axis1_tvalid;
  logic         axis1_tready = 1'b1;

  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;
  logic         scan_phase;

  // ==================================================================
  // Design
  // ==================================================================

  jerboa_fa dut (
    .clk_link     (clk_link),
    .rst_link_n   (rst_link_n),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .link_pause   (link_pause),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .axis0_tdata  (axis0_tdata),
    .axis0_tkeep  (axis0_tkeep),
    .axis0_tlast  (axis0_tlast),
    .axis0_tuser  (axis0_tuser),
    .axis0_tvalid (axis0_tvalid),
    .axis0_tready (axis0_tready),
    .axis1_tdata  (axis1_tdata),
    .axis1_tkeep  (axis1_tkeep),
    .axis1_tlast  (axis1_tlast),
    .axis1_tuser  (axis1_tuser),
    .axis1_tvalid (axis1_tvalid),
    .axis1_tready (axis1_tready),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_test     (clk_test),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase)
  );

  // ==================================================================
  // Clocks
  // ==================================================================

  // Each generator raises an event just before its rising edge, where
  // the bench samples outputs. Inputs change one DRIVE_DELAY after the edge.
  bit   functional_clocks_on = 1'b1;
  bit   test_clock_on        = 1'b0;
  real  core_phase = 0.0;
  real  link_phase = 0.0;
  real  reg_phase  = 0.0;
  event core_sample, link_sample, reg_sample, test_sample;

  initial begin : core_clock
    #(0.5 + core_phase);
    forever begin
      clk_core = functional_clocks_on;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0 - SAMPLE_LEAD);
      if (functional_clocks_on)
        -> core_sample;
      #(SAMPLE_LEAD);
    end
  end

  initial begin : link_clock
    #(0.5 + link_phase);
    forever begin
      clk_link = functional_clocks_on;
      #(LINK_PERIOD / 2.0);
      clk_link = 1'b0;
      #(LINK_PERIOD / 2.0 - SAMPLE_LEAD);
      if (functional_clocks_on)
        -> link_sample;
      #(SAMPLE_LEAD);
    end
  end

  initial begin : reg_clock
    #(0.5 + reg_phase);
    forever begin
      clk_reg = functional_clocks_on;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0 - SAMPLE_LEAD);
      if (functional_clocks_on)
        -> reg_sample;
      #(SAMPLE_LEAD);
    end
  end

  initial begin : test_clock
    #(3.3);
    forever begin
      clk_test = test_clock_on;
      #(TEST_PERIOD / 2.0);
      clk_test = 1'b0;
      #(TEST_PERIOD / 2.0 - SAMPLE_LEAD);
      if (test_clock_on)
        -> test_sample;
      #(SAMPLE_LEAD);
    end
  end

  // ==================================================================
  // Reset state seen by the monitors
  // ==================================================================

  bit  checks_on         = 1'b0;
  bit  stream_checks_on  = 1'b0;
  int  core_closed       = 0;
  int  link_closed       = 0;
  int  reg_closed        = 0;
  int  core_low_samples  = 0;
  bit  core_reset_event[2] = '{1'b0, 1'b0};
  real last_link_reset_ns = -1.0e9;
  real acquire_ns         = 0.0;
  real last_reg_reset_ns  = -1.0e9;
  real last_reg_release_ns = -1.0e9;
  bit  pause_all_seen    = 1'b0;

  // ==================================================================
  // Transmitters
  // ==================================================================

  typedef struct {
    int     frame;
    int     line;
    int     fault;
    int     fault_arg;
    int     status;
    longint start_cycle;
    int     gap;
    bit     ignore_pause;
  } tx_item_t;

  typedef struct {
    int  status;
    real start_ns;
    real end_ns;
    bit  counter;
    bit  pause_during;
  } packet_record_t;

  tx_item_t       tx_queue[CHIPS][$];
  link_words_t    tx_words[CHIPS];
  tx_item_t       tx_current[CHIPS];
  int             tx_position[CHIPS];
  bit             tx_active[CHIPS];
  bit             tx_lost[CHIPS];
  bit             tx_pause_during[CHIPS];
  int             tx_gap[CHIPS];
  int             tx_started[CHIPS];
  real            tx_start_ns[CHIPS];
  longint         tx_padding_end[CHIPS];
  packet_record_t sent[CHIPS][int];
  real            clear_ns[CHIPS];
  bit             uncertain[CHIPS];

  longint         link_cycle   = 0;
  real            link_edge_ns = 0.0;
  logic [15:0]    pause_seen   = '1;

  // Reads of the record table go through here. Verilator inserts a
  // default entry when a missing key is read, even inside a guarded
  // expression, so every read is a statement behind exists().
  function automatic bit find_packet(int chip, int frame, int line, output packet_record_t record);
    int key;
    key = serial(frame, line);
    record = '{status: SENT_LOST, start_ns: 0.0, end_ns: 0.0, counter: 1'b0, pause_during: 1'b0};
    if (chip < 0 || chip >= CHIPS)
      return 1'b0;
    if (!sent[chip].exists(key))
      return 1'b0;
    record = sent[chip][key];
    return 1'b1;
  endfunction

  function automatic bit counter_of(int frame);
    return frame[0];
  endfunction

  function automatic link_words_t tx_build(int lane, tx_item_t item);
    line_pixels_t pixels;
    link_words_t  words;
    logic [31:0]  hash;
    hash = mix32(seed ^ 32'h5EED0000 ^ (lane << 24) ^ serial(item.frame, item.line));
    line_pixels(seed, lane, item.frame, item.line, pixels);
    words = link_packet(item.frame, counter_of(item.frame), item.line, hash[6:0], hash[31:16], pixels);
    case (item.fault)
      FAULT_CRC:
        words[PACKET_WORDS - 1] = words[PACKET_WORDS - 1] ^ (16'h0001 << hash[11:8]);
      FAULT_FLIP:
        words[item.fault_arg / 16] = words[item.fault_arg / 16] ^ (16'h0001 << (item.fault_arg % 16));
      FAULT_SHORT:
        while (words.size() > item.fault_arg)
          void'(words.pop_back());
      FAULT_LONG:
        while (words.size() < item.fault_arg)
          words.push_back(16'(random32()));
      default: ;
    endcase
    return words;
  endfunction

  function automatic void tx_finish(int lane, real end_ns);
    packet_record_t record;
    record.status       = tx_lost[lane] ? SENT_LOST : tx_current[lane].status;
    record.start_ns     = tx_start_ns[lane];
    record.end_ns       = end_ns;
    record.counter      = counter_of(tx_current[lane].frame);
    record.pause_during = tx_pause_during[lane];
    sent[lane][serial(tx_current[lane].frame, tx_current[lane].line)] = record;

    // The last word is sampled at the next edge and link_valid is low at
    // the one after. The padding writes follow that low edge.
    if (record.status != SENT_LOST)
      tx_padding_end[lane] = link_cycle + 2 + padding_words(tx_words[lane].size());
  endfunction

  // Decide the word that the lane presents at the next edge.
  function automatic void tx_step(int lane);
    logic [15:0] word;
    logic        valid;
    word  = '0;
    valid = 1'b0;
    if (tx_active[lane]) begin
      word  = tx_words[lane][tx_position[lane]];
      valid = 1'b1;
      if (pause_seen[lane])
        tx_pause_during[lane] = 1'b1;
      tx_position[lane]++;
      if (tx_position[lane] == tx_words[lane].size()) begin
        tx_active[lane] = 1'b0;
        tx_gap[lane]    = 0;
        tx_finish(lane, link_edge_ns + LINK_PERIOD);
      end
    end else if (tx_queue[lane].size() != 0 && tx_gap[lane] >= tx_queue[lane][0].gap &&
                 tx_queue[lane][0].start_cycle <= link_cycle + 1 &&
                 (!pause_seen[lane] || tx_queue[lane][0].ignore_pause)) begin
      tx_current[lane]      = tx_queue[lane].pop_front();
      tx_words[lane]        = tx_build(lane, tx_current[lane]);
      tx_start_ns[lane]     = link_edge_ns + LINK_PERIOD;
      tx_lost[lane]         = 1'b0;
      tx_pause_during[lane] = 1'b0;
      tx_started[lane]++;
      // A start inside the padding of a short packet is ignored by the
      // lane, whatever the test expected of the packet.
      if (link_cycle + 1 <= tx_padding_end[lane])
        tx_lost[lane] = 1'b1;
      word  = tx_words[lane][0];
      valid = 1'b1;
      tx_position[lane] = 1;
      tx_active[lane]   = 1'b1;
      tx_gap[lane]      = 0;
      // A packet of one word ends where it starts
      if (tx_words[lane].size() == 1) begin
        tx_active[lane] = 1'b0;
        tx_finish(lane, link_edge_ns + LINK_PERIOD);
      end
    end else if (tx_gap[lane] < 1000000) begin
      tx_gap[lane]++;
    end
    link_data[16 * lane +: 16] = word;
    link_valid[lane]           = valid;
  endfunction

  // Link side: sample pause before the edge, then drive the next words.
  initial begin : link_side
    forever begin
      @(link_sample);
      pause_seen = link_pause;
      if (pause_seen == 16'hFFFF)
        pause_all_seen = 1'b1;
      if (checks_on) begin
        if ((!rst_link_n || link_closed > 0) && pause_seen != 16'hFFFF)
          fail($sformatf("link_pause is %h while the link domain is in reset", pause_seen));
        if (core_low_samples >= 4 && pause_seen != 16'hFFFF)
          fail($sformatf("link_pause is %h while the core domain is in reset", pause_seen));
      end
      if (!rst_link_n)
        link_closed = LINK_CLOSED_CYCLES;
      else if (link_closed > 0)
        link_closed--;
      core_low_samples = rst_core_n ? 0 : core_low_samples + 1;
      @(posedge clk_link);
      link_cycle++;
      link_edge_ns = $realtime;
      #(DRIVE_DELAY);
      for (int lane = 0; lane < CHIPS; lane++)
        tx_step(lane);
    end
  end

  // ==================================================================
  // Stream monitors and checker
  // ==================================================================

  typedef struct {
    int          frame;
    int          line;
    bit          counter;
    int          code;
    logic [15:0] missing;
    bit          frame_header[2];
    bit          cut[2];
    bit          done[2];
    bit          complete;
    bit          lost;
    real         first_ns[2];
    longint      first_cycle[2];
    real         last_ns[2];
  } line_entry_t;

  typedef struct {
    real         begin_ns;
    real         certain_ns;
    logic [31:0] control;
    logic [31:0] enable;
    logic [31:0] timeout;
  } config_t;

  line_entry_t   line_log[$];
  config_t       config_history[$];
  stream_words_t row_words[2];
  real           row_first_ns[2];
  longint        row_first_cycle[2];
  int            row_index[2]      = '{0, 0};
  bit            row_frame_known[2] = '{1'b0, 1'b0};
  bit            row_acquired[2]    = '{1'b0, 1'b0};
  int            row_last_frame[2] = '{0, 0};
  real           row_tlast_ns[2][2];
  bit            stream_prev_valid[2] = '{1'b0, 1'b0};
  bit            stream_prev_ready[2] = '{1'b0, 1'b0};
  stream_word_t  stream_prev_word[2];
  int            tready_mode[2] = '{TREADY_ALWAYS, TREADY_ALWAYS};
  int            tready_hold[2] = '{0, 0};
  bit            hold_after_tlast[2] = '{1'b0, 1'b0};
  longint        core_cycle      = 0;
  int            lines_complete  = 0;
  int            released_count  = 0;
  int            missing_count   = 0;
  int            stale_count     = 0;

  function automatic int earliest_end(int frame, int line, bit good_only);
    real best;
    int  found;
    best  = 0.0;
    found = -1;
    for (int chip = 0; chip < CHIPS; chip++) begin
      packet_record_t record;
      if (find_packet(chip, frame, line, record))
        if (record.status == SENT_GOOD || (!good_only && record.status == SENT_MAYBE))
          if (found < 0 || record.end_ns < best) begin
            best  = record.end_ns;
            found = chip;
          end
    end
    return found;
  endfunction

  function automatic real earliest_end_ns(int frame, int line, bit good_only);
    packet_record_t record;
    if (find_packet(earliest_end(frame, line, good_only), frame, line, record))
      return record.end_ns;
    return 0.0;
  endfunction

  function automatic int format_of(logic [31:0] control);
    return int'(control[2:1]);
  endfunction

  // FORMAT 3 packs as 12-bit and is sent as 0 in the headers
  function automatic bit format_matches(int header_code, logic [31:0] control);
    return header_code == ((format_of(control) == 3) ? 0 : format_of(control));
  endfunction

  // Configuration, missing mask and presence of one row of a released line.
  function automatic void check_line(int row, int frame, int line, int code, bit with_frame,
                                     logic [7:0] enabled, logic [7:0] missing, real header_ns);
    real         low_ns, first_ns;
    bit          format_ok, enabled_ok;
    logic [15:0] enabled_all, enabled_any;
    int          timeout_min;
    string       where;
    where       = $sformatf("row %0d frame %h line %0d", row, frame, line);
    low_ns      = (earliest_end(frame, line, 1'b0) >= 0) ? earliest_end_ns(frame, line, 1'b0) : header_ns;
    first_ns    = (earliest_end(frame, line, 1'b1) >= 0) ? earliest_end_ns(frame, line, 1'b1) : header_ns;
    format_ok   = 1'b0;
    enabled_ok  = !with_frame;
    enabled_all = 16'hFFFF;
    enabled_any = 16'h0000;
    timeout_min = 32'h7FFFFFFF;
    for (int k = 0; k < config_history.size(); k++) begin
      if (config_history[k].begin_ns > header_ns)
        continue;
      if (k + 1 < config_history.size() && config_history[k + 1].certain_ns <= low_ns)
        continue;
      if (format_matches(code, config_history[k].control))
        format_ok = 1'b1;
      if (with_frame && enabled == config_history[k].enable[8 * row +: 8])
        enabled_ok = 1'b1;
      enabled_all = enabled_all & config_history[k].enable[15:0];
      enabled_any = enabled_any | config_history[k].enable[15:0];
      if (int'(config_history[k].timeout[15:0]) < timeout_min)
        timeout_min = int'(config_history[k].timeout[15:0]);
    end
    if (!format_ok)
      fail($sformatf("%s: format %0d is not the configured one", where, code));
    if (!enabled_ok)
      fail($sformatf("%s: frame header shows enabled chips %h, not CHIP_ENABLE", where, enabled));

    for (int k = 0; k < ROW_CHIPS; k++) begin
      int             chip;
      bit             known;
      packet_record_t record;
      chip  = ROW_CHIPS * row + k;
      known = find_packet(chip, frame, line, record);
      if (missing[k]) begin
        if (enabled_all[chip] && !uncertain[chip] && known &&
            record.status == SENT_GOOD && record.end_ns > clear_ns[chip] && record.end_ns <= header_ns - MARGIN_NS &&
            record.end_ns <= first_ns + timeout_min * core_period - MARGIN_NS)
          fail($sformatf("%s: chip %0d is missing, though its packet ended at %0.3f us, %0.3f us after the first, header at %0.3f us, TIMEOUT %0d",
                         where, chip, record.end_ns / 1000.0, (record.end_ns - first_ns) / 1000.0, header_ns / 1000.0, timeout_min));
        // Its tag for the line arrives or waits behind N, and is dropped
        // as stale.
        if (enabled_all[chip] && known && record.status == SENT_GOOD)
          stale_count++;
        if (enabled_any[chip]) begin
          bit excused;
          excused = 1'b0;
          if (known && (record.status == SENT_BAD || record.status == SENT_LOST)) begin
            int             next_line, next_frame;
            packet_record_t next;
            next_line  = (line + 1) & 255;
            next_frame = (next_line == 0) ? ((frame + 1) & 16'hFFFF) : frame;
            if (find_packet(chip, next_frame, next_line, next))
              if (next.status == SENT_GOOD && next.end_ns <= first_ns + timeout_min * core_period - MARGIN_NS)
                excused = 1'b1;
          end
          if (!excused)
            uncertain[chip] = 1'b1;
        end
      end else begin
        if (!enabled_any[chip])
          fail($sformatf("%s: chip %0d is present but disabled", where, chip));
        if (!known || record.status == SENT_BAD || record.status == SENT_LOST)
          fail($sformatf("%s: chip %0d is present without a valid packet for the line", where, chip));
        uncertain[chip] = 1'b0;
      end
    end
  endfunction

  function automatic bit cut_allowed(int row);
    return last_link_reset_ns >= row_tlast_ns[row][1] && last_link_reset_ns <= $realtime;
  endfunction

  // A line released before a link reset and sent after it, the one being
  // sent or the one waiting behind it, may lose its pixels to zero. It must
  // never carry a pixel of a line written after the reset.
  function automatic bit released_before_reset(int row, int frame, int line, logic [7:0] missing);
    if (!cut_allowed(row))
      return 1'b0;
    for (int k = 0; k < ROW_CHIPS; k++) begin
      packet_record_t record;
      if (!missing[k] && find_packet(ROW_CHIPS * row + k, frame, line, record))
        if (record.end_ns >= last_link_reset_ns)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void complete_entry(int index);
    line_log[index].complete = 1'b1;
    lines_complete++;
    released_count++;
    missing_count += $countones(line_log[index].missing);
  endfunction

  function automatic void row_packet(int row);
    stream_words_t words;
    int            at, frame, line, code, count, index, width, first_bad;
    bit            counter, with_frame, cut, zeroed;
    logic [7:0]    missing, enabled;
    logic [63:0]   header;
    chip_pixels_t  pixels;
    row_pixels_t   expected, actual;
    packed_words_t actual_words, repacked;
    string         where;

    words      = row_words[row];
    with_frame = words[0].data[63:56] == FRAME_MARK;
    at         = with_frame ? 1 : 0;
    if (words.size() <= at + 1 || words[at].data[63:56] != LINE_MARK) begin
      fail($sformatf("row %0d: a packet of %0d words has no line header (first word %h)", row, words.size(), words[0].data));
      return;
    end
    header  = words[at].data;
    counter = header[51];
    code    = int'(header[50:49]);
    missing = header[47:40];
    line    = int'(header[39:32]);
    frame   = int'(header[31:16]);
    count   = int'(header[15:0]);
    where   = $sformatf("row %0d frame %h line %0d", row, frame, line);
    if (header[55:52] != 4'h0 || header[48] != row[0])
      fail($sformatf("%s: line header %h has a wrong row or reserved field", where, header));
    if (count != pixel_words(code) || words.size() != at + 1 + count) begin
      fail($sformatf("%s: format %0d, header counts %0d pixel words, packet holds %0d", where, code, count, words.size() - at - 1));
      return;
    end

    // Header words
    enabled = with_frame ? words[0].data[47:40] : 8'h00;
    if (with_frame && words[0].data != frame_header(row, code, frame, counter, enabled))
      fail($sformatf("%s: frame header %h, expected %h", where, words[0].data, frame_header(row, code, frame, counter, enabled)));
    for (int i = 0; i <= at; i++)
      if (words[i].keep != 8'hFF || words[i].last || words[i].user != (with_frame && i == 0))
        fail($sformatf("%s: header word %0d has tkeep %h tlast %b tuser %b", where, i, words[i].keep, words[i].last, words[i].user));
    // A frame header goes ahead of a new frame number and ahead of the
    // first line released after an acquisition.
    begin
      bit after_acquisition;
      after_acquisition = !row_acquired[row] && earliest_end_ns(frame, line, 1'b0) > acquire_ns;
      if ((row_frame_known[row] && row_last_frame[row] == frame && !after_acquisition) == with_frame)
        fail($sformatf("%s: frame header %s", where, with_frame ? "on a line of a continuing frame" : "missing on a new frame"));
      if (after_acquisition)
        row_acquired[row] = 1'b1;
    end
    row_frame_known[row] = 1'b1;
    row_last_frame[row]  = frame;

    // Line record shared by both rows
    index = row_index[row];
    row_index[row]++;
    if (index == line_log.size()) begin
      line_entry_t entry;
      entry = '{frame: frame, line: line, counter: counter, code: code, missing: 16'h0000,
                frame_header: '{1'b0, 1'b0}, cut: '{1'b0, 1'b0}, done: '{1'b0, 1'b0},
                complete: 1'b0, lost: 1'b0, first_ns: '{0.0, 0.0}, first_cycle: '{0, 0}, last_ns: '{0.0, 0.0}};
      if (index > 0 && !line_log[index - 1].lost &&
          tag_order(serial(frame, line), serial(line_log[index - 1].frame, line_log[index - 1].line)) != TAG_NEWER)
        fail($sformatf("%s follows line %h/%0d: not newer", where, line_log[index - 1].frame, line_log[index - 1].line));
      line_log.push_back(entry);
    end else if (line_log[index].frame != frame || line_log[index].line != line ||
                 line_log[index].counter != counter || line_log[index].code != code) begin
      fail($sformatf("%s: the other stream sent frame %h line %0d format %0d counter %0d at this place", where,
                     line_log[index].frame, line_log[index].line, line_log[index].code, line_log[index].counter));
    end
    begin
      packet_record_t first;
      if (find_packet(earliest_end(frame, line, 1'b0), frame, line, first))
        if (first.counter != counter)
          fail($sformatf("%s: counter select %0d differs from the one the chips sent", where, counter));
    end
    line_log[index].missing[8 * row +: 8] = missing;
    line_log[index].frame_header[row]     = with_frame;
    line_log[index].first_ns[row]         = row_first_ns[row];
    line_log[index].first_cycle[row]      = row_first_cycle[row];
    line_log[index].last_ns[row]          = $realtime;

    check_line(row, frame, line, code, with_frame, enabled, missing, row_first_ns[row]);

    // Pixels
    for (int k = 0; k < ROW_CHIPS; k++) begin
      int chip;
      chip = ROW_CHIPS * row + k;
      if (missing[k])
        pixels[chip] = '{default: 16'h0000};
      else
        line_pixels(seed, chip, frame, line, pixels[chip]);
    end
    row_sequence(row, pixels, missing, expected);
    for (int i = 0; i < count; i++)
      actual_words.push_back(words[at + 1 + i].data);
    unpack_row(actual_words, code, actual);
    width     = format_width(code);
    first_bad = -1;
    for (int i = 0; i < ROW_PIXELS; i++) begin
      expected[i] = saturate(expected[i], width);
      if (first_bad < 0 && actual[i] != expected[i])
        first_bad = i;
    end
    cut = words[words.size() - 1].user;
    line_log[index].cut[row] = cut;
    zeroed = released_before_reset(row, frame, line, missing);
    if (zeroed)
      for (int i = 0; i < ROW_PIXELS; i++)
        if (actual[i] != expected[i] && actual[i] != 16'h0000) begin
          fail($sformatf("%s: line released before a link reset has pixel %0d = %h, neither %h nor zero", where, i,
                         actual[i], expected[i]));
          break;
        end
    if (cut) begin
      if (!cut_allowed(row))
        fail($sformatf("%s: tuser at tlast, but no link reset cut the line", where));
      if (first_bad >= 0)
        for (int i = first_bad; i < ROW_PIXELS; i++)
          if (actual[i] != 16'h0000) begin
            fail($sformatf("%s: cut line has pixel %0d = %h after its first zeroed pixel %0d", where, i, actual[i], first_bad));
            break;
          end
    end else if (first_bad >= 0 && !zeroed) begin
      fail($sformatf("%s: pixel %0d (chip %0d) is %h, expected %h", where, first_bad,
                     sequence_chip(row, first_bad), actual[first_bad], expected[first_bad]));
    end
    repacked = pack_row(actual, code);
    foreach (repacked[i])
      if (repacked[i] != actual_words[i]) begin
        fail($sformatf("%s: pixel word %0d is %h, its padding bits must be zero", where, i, actual_words[i]));
        break;
      end
    for (int i = 0; i < count; i++) begin
      stream_word_t word;
      bit           final_word;
      word       = words[at + 1 + i];
      final_word = (i == count - 1);
      if (word.keep != (final_word ? last_keep(code) : 8'hFF) || word.last != final_word || (!final_word && word.user))
        fail($sformatf("%s: pixel word %0d has tkeep %h tlast %b tuser %b", where, i, word.keep, word.last, word.user));
    end

    row_tlast_ns[row][1] = row_tlast_ns[row][0];
    row_tlast_ns[row][0] = $realtime;
    line_log[index].done[row] = 1'b1;
    if (line_log[index].done[0] && line_log[index].done[1])
      complete_entry(index);
  endfunction

  function automatic void drop_partial_lines();
    for (int row = 0; row < 2; row++) begin
      row_words[row].delete();
      row_frame_known[row]   = 1'b0;
      stream_prev_valid[row] = 1'b0;
    end
    foreach (line_log[i])
      if (!line_log[i].complete)
        line_log[i].lost = 1'b1;
    row_index[0]   = line_log.size();
    row_index[1]   = line_log.size();
    released_count = 0;
    missing_count  = 0;
    stale_count    = 0;
  endfunction

  function automatic void stream_transfer(int row, stream_word_t word);
    if (row_words[row].size() == 0) begin
      row_first_ns[row]    = $realtime + SAMPLE_LEAD;
      row_first_cycle[row] = core_cycle + 1;
    end
    row_words[row].push_back(word);
    if (word.last) begin
      row_packet(row);
      row_words[row].delete();
    end else if (row_words[row].size() > MAX_LINE_WORDS) begin
      fail($sformatf("row %0d: %0d words without tlast", row, row_words[row].size()));
      row_words[row].delete();
    end
  endfunction

  function automatic void core_monitor();
    for (int row = 0; row < 2; row++) begin
      stream_word_t word;
      logic         valid, ready;
      valid = row ? axis1_tvalid : axis0_tvalid;
      ready = row ? axis1_tready : axis0_tready;
      word  = row ? '{data: axis1_tdata, keep: axis1_tkeep, last: axis1_tlast, user: axis1_tuser}
                  : '{data: axis0_tdata, keep: axis0_tkeep, last: axis0_tlast, user: axis0_tuser};
`ifdef JFA_TB_FAULT
`include "jfa_tb_fault.svh"
`define JFA_TB_FAULT_HOLD
`include "jfa_tb_fault.svh"
`undef JFA_TB_FAULT_HOLD
`endif
      if (checks_on && (!rst_core_n || core_closed > 0) && valid)
        fail($sformatf("axis%0d_tvalid is high while the core domain is in reset", row));

      // Word held while tvalid is low, after reset
      if (stream_checks_on && rst_core_n && !core_reset_event[row] && !valid && word != stream_prev_word[row])
        fail($sformatf("axis%0d word changed from %h %h %b %b to %h %h %b %b while tvalid was low", row,
                       stream_prev_word[row].data, stream_prev_word[row].keep, stream_prev_word[row].last,
                       stream_prev_word[row].user, word.data, word.keep, word.last, word.user));
      if (stream_checks_on && rst_core_n && core_closed == 0) begin
        if (stream_prev_valid[row] && !stream_prev_ready[row] && !core_reset_event[row]) begin
          if (!valid)
            fail($sformatf("axis%0d_tvalid fell before its word was transferred", row));
          else if (word != stream_prev_word[row])
            fail($sformatf("axis%0d word changed from %h to %h while tready was low", row,
                           stream_prev_word[row].data, word.data));
        end
        if (valid && ready)
          stream_transfer(row, word);
        if (valid && ready && word.last && hold_after_tlast[row]) begin
          tready_mode[row]      = TREADY_HELD;
          hold_after_tlast[row] = 1'b0;
        end
      end
      core_reset_event[row]  = 1'b0;
      stream_prev_valid[row] = valid;
      stream_prev_ready[row] = ready;
      stream_prev_word[row]  = word;
    end
    if (!rst_core_n)
      core_closed = CORE_CLOSED_CYCLES;
    else if (core_closed > 0)
      core_closed--;
  endfunction

  function automatic logic next_tready(int row);
    case (tready_mode[row])
      TREADY_HELD:
        return 1'b0;
      TREADY_RANDOM: begin
        if (tready_hold[row] > 0) begin
          tready_hold[row]--;
          return 1'b0;
        end
        if (random_below(64) == 0)
          tready_hold[row] = 1 + random_below(60);
        return random_below(8) < 5;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  initial begin : core_side
    forever begin
      @(core_sample);
      core_monitor();
      @(posedge clk_core);
      core_cycle++;
      #(DRIVE_DELAY);
      axis0_tready = next_tready(0);
      axis1_tready = next_tready(1);
    end
  end

  // ==================================================================
  // Register port
  // ==================================================================

  bit  reg_transfer_write = 1'b0;
  real reg_req_ns   = 0.0;
  real reg_ack_ns   = 0.0;
  event reg_request_raised;

  initial begin : reg_side
    forever begin
      @(reg_sample);
      if (checks_on) begin
        if ((!rst_reg_n || reg_closed > 0) && reg_ack)
          fail("reg_ack is high while the register domain is in reset");
        if ((!reg_ack || reg_transfer_write) && reg_rdata != 32'h0)
          fail($sformatf("reg_rdata is %h outside a read acknowledge", reg_rdata));
      end
      if (!rst_reg_n)
        reg_closed = REG_CLOSED_CYCLES;
      else if (reg_closed > 0)
        reg_closed--;
    end
  end

  // Four-phase transfer: hold the request until reg_ack, then drop it and
  // see reg_ack fall in the next cycle.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_transfer_write = write;
    reg_write  = write;
    reg_addr   = address;
    reg_wdata  = write ? data : random32();
    reg_req    = 1'b1;
    reg_req_ns = $realtime;
    -> reg_request_raised;
    cycles = 0;
    forever begin
      @(reg_sample);
      if (reg_ack)
        break;
      cycles++;
      if (cycles > REG_ACK_BOUND) begin
        fail($sformatf("no reg_ack within %0d cycles for a %s of %h", REG_ACK_BOUND, write ? "write" : "read", address));
        break;
      end
    end
    read_data  = reg_rdata;
    reg_ack_ns = $realtime;
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    cycles  = 0;
    forever begin
      @(reg_sample);
      if (!reg_ack)
        break;
      cycles++;
      if (cycles >= 2) begin
        fail($sformatf("reg_ack stays high after reg_req fell (address %h)", address));
        break;
      end
    end
    reg_transfer_write = 1'b0;
    reg_wdata = random32();
  endtask

  function automatic void record_config(logic [7:0] address, logic [31:0] value, real begin_ns, real certain_ns);
    config_t entry;
    entry = config_history[config_history.size() - 1];
    case (address & 8'hFC)
      CONTROL:     entry.control = value & 32'h7;
      CHIP_ENABLE: entry.enable  = value & 32'hFFFF;
      TIMEOUT:     entry.timeout = value & 32'hFFFF;
      default:     return;
    endcase
    entry.begin_ns   = begin_ns;
    entry.certain_ns = certain_ns;
    config_history.push_back(entry);
  endfunction

  function automatic void record_default_config(real begin_ns, real certain_ns);
    config_t entry;
    entry = '{begin_ns: begin_ns, certain_ns: certain_ns, control: CONTROL_RESET, enable: ENABLE_RESET,
              timeout: TIMEOUT_RESET};
    config_history.push_back(entry);
  endfunction

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          running;
    running = config_history[config_history.size() - 1].control[0];
    reg_access(1'b1, address, value, unused);
    record_config(address, value, reg_req_ns, reg_ack_ns + CONFIG_SETTLE_NS);
    if ((address & 8'hFC) == CONTROL && value[0] && !running)
      start_acquisition();
  endtask

  task automatic reg_read_value(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read_value(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // ==================================================================
  // Resets
  // ==================================================================

  // A core reset, a link reset, BIST and RUN rising start an acquisition,
  // in which every chip waits for line 0 of a new frame.
  function automatic void start_acquisition();
    acquire_ns      = $realtime;
    row_acquired[0] = 1'b0;
    row_acquired[1] = 1'b0;
    for (int lane = 0; lane < CHIPS; lane++)
      uncertain[lane] = 1'b0;
  endfunction

  function automatic void clear_lanes(bit lose_current);
    for (int lane = 0; lane < CHIPS; lane++) begin
      if (tx_active[lane] && lose_current)
        tx_lost[lane] = 1'b1;
      if (lose_current)
        tx_padding_end[lane] = 0;
      clear_ns[lane] = $realtime + 6 * LINK_PERIOD;
    end
    start_acquisition();
  endfunction

  function automatic void core_reset_asserted();
    clear_lanes(1'b1);
    drop_partial_lines();
    core_reset_event[0] = 1'b1;
    core_reset_event[1] = 1'b1;
  endfunction

  function automatic void link_reset_asserted();
    clear_lanes(1'b1);
    last_link_reset_ns = $realtime;
  endfunction

  task automatic check_tvalid_fell();
    #(0.2);
    if (axis0_tvalid || axis1_tvalid)
      fail("tvalid did not fall at once with rst_core_n");
  endtask

  // The resets of the domains asserted together and released after
  // their own lengths.
  task automatic pulse_resets(input bit core, input bit link, input bit register,
                              input real core_ns, input real link_ns, input real reg_ns);
    real longest;
    longest = 0.0;
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_asserted();
      longest = core_ns;
    end
    if (link) begin
      rst_link_n = 1'b0;
      link_reset_asserted();
      if (link_ns > longest)
        longest = link_ns;
    end
    if (register) begin
      rst_reg_n = 1'b0;
      last_reg_reset_ns = $realtime;
      if (reg_ns > longest)
        longest = reg_ns;
    end
    pause_all_seen = 1'b0;
    fork
      if (core) begin
        check_tvalid_fell();
        #(core_ns - 0.2);
        rst_core_n = 1'b1;
      end
      if (link) begin
        #(link_ns);
        rst_link_n = 1'b1;
      end
      if (register) begin
        #(reg_ns);
        rst_reg_n = 1'b1;
        last_reg_release_ns = $realtime;
        record_default_config(last_reg_reset_ns, $realtime + CONFIG_SETTLE_NS);
      end
    join
  endtask

  task automatic pulse_core_reset(input real length_ns);
    pulse_resets(1'b1, 1'b0, 1'b0, length_ns, 0.0, 0.0);
  endtask

  task automatic pulse_link_reset(input real length_ns);
    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, length_ns, 0.0);
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, length_ns);
  endtask

  // ==================================================================
  // Scenario helpers
  // ==================================================================

  typedef int skew_t[CHIPS];

  skew_t no_skew = '{default: 0};

  function automatic skew_t random_skew(int lowest, int highest);
    skew_t skew;
    for (int lane = 0; lane < CHIPS; lane++)
      skew[lane] = lowest + random_below(highest - lowest + 1);
    return skew;
  endfunction

  function automatic void advance_line(inout int frame, inout int line);
    line = line + 1;
    if (line == LINE_PIXELS) begin
      line  = 0;
      frame = (frame + 1) & 16'hFFFF;
    end
  endfunction

  // Queue lines on the lanes of mask: line k of lane i is due at
  // base + k * period + skew[i]. Returns the base of the line after.
  function automatic longint schedule_lines(logic [15:0] lanes, int frame, int line, int count,
                                            longint base, int period, skew_t skew);
    int f, l;
    f = frame;
    l = line;
    for (int k = 0; k < count; k++) begin
      for (int lane = 0; lane < CHIPS; lane++)
        if (lanes[lane]) begin
          tx_item_t item;
          item = '{frame: f, line: l, fault: FAULT_NONE, fault_arg: 0, status: SENT_GOOD,
                   start_cycle: base + longint'(k) * period + skew[lane], gap: 1, ignore_pause: 1'b0};
          tx_queue[lane].push_back(item);
        end
      advance_line(f, l);
    end
    return base + longint'(count) * period;
  endfunction

  function automatic longint base_now(int lead);
    return link_cycle + lead;
  endfunction

  function automatic int item_of(int lane, int frame, int line);
    foreach (tx_queue[lane][i])
      if (tx_queue[lane][i].frame == frame && tx_queue[lane][i].line == line)
        return i;
    fail($sformatf("lane %0d has no queued line %h/%0d", lane, frame, line));
    return -1;
  endfunction

  function automatic void set_fault(int lane, int frame, int line, int fault, int fault_arg);
    int i;
    i = item_of(lane, frame, line);
    if (i >= 0) begin
      tx_queue[lane][i].fault     = fault;
      tx_queue[lane][i].fault_arg = fault_arg;
      tx_queue[lane][i].status    = SENT_BAD;
    end
  endfunction

  function automatic void set_item(int lane, int frame, int line, longint start_cycle, int status, bit ignore_pause);
    int i;
    i = item_of(lane, frame, line);
    if (i >= 0) begin
      tx_queue[lane][i].start_cycle  = start_cycle;
      tx_queue[lane][i].status       = status;
      tx_queue[lane][i].ignore_pause = ignore_pause;
    end
  endfunction

  function automatic void set_gap(int lane, int frame, int line, int gap);
    int i;
    i = item_of(lane, frame, line);
    if (i >= 0)
      tx_queue[lane][i].gap = gap;
  endfunction

  // Take a queued line off one lane, so that the transmitter never sends it.
  function automatic void remove_item(int lane, int frame, int line);
    int i;
    i = item_of(lane, frame, line);
    if (i >= 0)
      tx_queue[lane].delete(i);
  endfunction

  // Send another line in the place of a queued one.
  function automatic void replace_item(int lane, int frame, int line, int new_frame, int new_line, int status);
    int i;
    i = item_of(lane, frame, line);
    if (i >= 0) begin
      tx_queue[lane][i].frame  = new_frame;
      tx_queue[lane][i].line   = new_line;
      tx_queue[lane][i].status = status;
    end
  endfunction

  function automatic void flush_queues();
    for (int lane = 0; lane < CHIPS; lane++)
      tx_queue[lane].delete();
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < CHIPS; lane++)
      if (tx_active[lane] || tx_queue[lane].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_link_cycles(input int count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic wait_lanes_idle(input real limit_us, input string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!lanes_idle()) begin
      @(posedge clk_link);
      if ($realtime > deadline) begin
        fail($sformatf("%s: the transmitters are still busy after %0.1f us", what, limit_us));
        return;
      end
    end
  endtask

  task automatic wait_pause(input logic [15:0] level, input real limit_us, input string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      @(link_sample);
      #(SAMPLE_LEAD / 2.0);
      if (pause_seen == level)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: link_pause is %h, not %h, after %0.1f us", what, pause_seen, level, limit_us));
        return;
      end
    end
  endtask

  function automatic int entry_of(int frame, int line);
    for (int i = line_log.size() - 1; i >= 0; i--)
      if (line_log[i].complete && line_log[i].frame == frame && line_log[i].line == line)
        return i;
    return -1;
  endfunction

  task automatic wait_line(input int frame, input int line, input real limit_us, input string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (entry_of(frame, line) < 0) begin
      @(posedge clk_link);
      if ($realtime > deadline) begin
        fail($sformatf("%s: line %h/%0d was not sent on both streams within %0.1f us", what, frame, line, limit_us));
        return;
      end
    end
  endtask

  // Wait until the row 0 stream is inside a line packet.
  task automatic wait_inside_line(input int lowest, input int highest, input real limit_us, input string what);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      @(core_sample);
      #(SAMPLE_LEAD / 2.0);
      if (row_words[0].size() >= lowest && row_words[0].size() <= highest &&
          row_words[1].size() >= lowest && row_words[1].size() <= highest)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: no line was being sent within %0.1f us", what, limit_us));
        return;
      end
    end
  endtask

  // Wait for the line header of a line on row 0, in progress or sent.
  task automatic wait_line_header(input int frame, input int line, input real limit_us, input string what,
                                  output int code);
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    code     = -1;
    forever begin
      @(core_sample);
      #(SAMPLE_LEAD / 2.0);
      for (int at = 0; at < 2; at++)
        if (row_words[0].size() > at && row_words[0][at].data[63:56] == LINE_MARK &&
            int'(row_words[0][at].data[31:16]) == frame && int'(row_words[0][at].data[39:32]) == line) begin
          code = int'(row_words[0][at].data[50:49]);
          return;
        end
      if (entry_of(frame, line) >= 0) begin
        code = line_log[entry_of(frame, line)].code;
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: no line header of line %h/%0d within %0.1f us", what, frame, line, limit_us));
        return;
      end
    end
  endtask

  function automatic void expect_line(int frame, int line, logic [15:0] missing, logic [15:0] care, string what);
    int i;
    i = entry_of(frame, line);
    if (i < 0)
      fail($sformatf("%s: line %h/%0d was not sent", what, frame, line));
    else if ((line_log[i].missing & care) != (missing & care)) begin
      fail($sformatf("%s: line %h/%0d has missing chips %h, expected %h (of %h), header at %0.3f us", what, frame, line,
                     line_log[i].missing, missing & care, care, line_log[i].first_ns[0] / 1000.0));
      for (int chip = 0; chip < CHIPS; chip++) begin
        packet_record_t record;
        if ((((line_log[i].missing ^ missing) & care) >> chip & 1) && find_packet(chip, frame, line, record))
          note($sformatf("  chip %0d packet for the line ended at %0.3f us", chip, record.end_ns / 1000.0));
      end
    end
  endfunction

  function automatic void expect_no_line(int frame, int line, string what);
    foreach (line_log[i])
      if (line_log[i].frame == frame && line_log[i].line == line && (line_log[i].done[0] || line_log[i].done[1]))
        fail($sformatf("%s: line %h/%0d was sent", what, frame, line));
  endfunction

  function automatic void expect_format(int frame, int line, int code, string what);
    int i;
    i = entry_of(frame, line);
    if (i >= 0 && format_width(line_log[i].code) != format_width(code))
      fail($sformatf("%s: line %h/%0d has format %0d, expected %0d", what, frame, line, line_log[i].code, code));
  endfunction

  // Time from the end of the last present chip's packet to the first word
  // of the line on row 0, in core cycles.
  function automatic real release_latency(int frame, int line);
    int  i;
    real last_end;
    i = entry_of(frame, line);
    if (i < 0)
      return -1.0;
    last_end = 0.0;
    for (int chip = 0; chip < CHIPS; chip++) begin
      packet_record_t record;
      if (!line_log[i].missing[chip] && find_packet(chip, frame, line, record))
        if (record.end_ns > last_end)
          last_end = record.end_ns;
    end
    return (line_log[i].first_ns[0] - last_end) / core_period;
  endfunction

  function automatic real first_word_ns(int frame, int line);
    int i;
    i = entry_of(frame, line);
    return (i < 0) ? 0.0 : line_log[i].first_ns[0];
  endfunction

  task automatic expect_counters(input string what, input longint released, input longint skipped,
                                 input longint missing, input longint bad, input longint stale,
                                 input longint overflow, input longint marks);
    logic [31:0] value;
    longint      expected[7];
    logic [7:0]  address[7];
    expected = '{released, skipped, missing, bad, stale, overflow, marks};
    address  = '{LINES_RELEASED, LINES_SKIPPED, CHIPS_MISSING, TAGS_BAD, TAGS_STALE, OVERFLOW, TIMEOUT_MARKS};
    for (int i = 0; i < 7; i++)
      if (expected[i] >= 0) begin
        reg_read_value(address[i], value);
        if (value != expected[i][31:0])
          fail($sformatf("%s: register %h reads %0d (%h), the bench counted %0d", what, address[i], value, value, expected[i]));
      end
  endtask

  task automatic wait_open(input real limit_us, input string what);
    logic [31:0] value;
    real         deadline;
    deadline = $realtime + limit_us * 1000.0;
    forever begin
      reg_read_value(STATUS, value);
      if (value[1:0] == 2'b11)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS reads %h, the domains did not open within %0.1f us", what, value, limit_us));
        return;
      end
    end
    wait_pause(16'h0000, limit_us, what);
  endtask

  // ==================================================================
  // Tests
  // ==================================================================

`include "jfa_tb_tests.svh"

  // ==================================================================
  // Run
  // ==================================================================

  function automatic void self_test();
    if (crc16_bytes("123456789") != 16'h29B1)
      fail("model: CRC-16/CCITT-FALSE of 123456789 is not 29B1");
    if (pixel_words(0) != 387 || pixel_words(1) != 258 || pixel_words(2) != 129)
      fail("model: pixel words per line are not 387, 258 and 129");
    if (last_keep(0) != 8'h1F || last_keep(1) != 8'h3F || last_keep(2) != 8'h7F)
      fail("model: tkeep of the last words are not 1F, 3F and 7F");
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  endtask

  // A run names one test or several joined by '+'. Each test after the
  // first starts from a reset of every domain.
  string test_list[$];

  function automatic void split_tests(string names);
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == "+") begin
        if (i > start)
          test_list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin : watchdog
    #(1.0);
    #(watchdog_us * 1000.0 * ((test_list.size() > 1) ? test_list.size() : 1));
    fail($sformatf("watchdog: test %s did not finish within %0.0f us per test", test_name, watchdog_us));
    finish_run();
  end

  // Each test runs in a process of its own, which waits for its number
  // in running_test and sets it back to -1 when the test ends. Verilator
  // inlines every task into the process that calls it, so that each
  // test's code becomes a C++ function of its own, which the compiler
  // builds in minutes at -O1.
  int running_test = -1;

  task automatic run_test(input string name);
    int number;
    case (name)
      "workload":        number = 0;
      "shift_random":    number = 1;
      "basic":           number = 2;
      "skew":            number = 3;
      "errors":          number = 4;
      "pause":           number = 5;
      "backpressure":    number = 6;
      "resets":          number = 7;
      "reset_sweep":     number = 8;
      "bist":            number = 9;
      "bist_late":       number = 10;
      "registers":       number = 11;
      "pause_stall":     number = 12;
      "crc_depth":       number = 13;
      "acquire_skew":    number = 14;
      "link_reset_tags": number = 15;
      "acquire_timeout": number = 16;
      "acquire_late":    number = 17;
      "resync_crc":      number = 18;
      default: begin
        fail($sformatf("unknown test %s", name));
        return;
      end
    endcase
    running_test = number;
    wait (running_test == -1);
  endtask

  initial forever begin : process_workload
    wait (running_test == 0);
    test_workload();
    running_test = -1;
  end

  initial forever begin : process_shift_random
    wait (running_test == 1);
    test_shift_random();
    running_test = -1;
  end

  initial forever begin : process_basic
    wait (running_test == 2);
    test_basic();
    running_test = -1;
  end

  initial forever begin : process_skew
    wait (running_test == 3);
    test_skew();
    running_test = -1;
  end

  initial forever begin : process_errors
    wait (running_test == 4);
    test_errors();
    running_test = -1;
  end

  initial forever begin : process_pause
    wait (running_test == 5);
    test_pause();
    running_test = -1;
  end

  initial forever begin : process_backpressure
    wait (running_test == 6);
    test_backpressure();
    running_test = -1;
  end

  initial forever begin : process_resets
    wait (running_test == 7);
    test_resets();
    running_test = -1;
  end

  initial forever begin : process_reset_sweep
    wait (running_test == 8);
    test_reset_sweep();
    running_test = -1;
  end

  initial forever begin : process_bist
    wait (running_test == 9);
    test_bist();
    running_test = -1;
  end

  initial forever begin : process_bist_late
    wait (running_test == 10);
    test_bist_late();
    running_test = -1;
  end

  initial forever begin : process_registers
    wait (running_test == 11);
    test_registers();
    running_test = -1;
  end

  initial forever begin : process_pause_stall
    wait (running_test == 12);
    test_pause_stall();
    running_test = -1;
  end

  initial forever begin : process_crc_depth
    wait (running_test == 13);
    test_crc_depth();
    running_test = -1;
  end

  initial forever begin : process_acquire_skew
    wait (running_test == 14);
    test_acquire_skew();
    running_test = -1;
  end

  initial forever begin : process_link_reset_tags
    wait (running_test == 15);
    test_link_reset_tags();
    running_test = -1;
  end

  initial forever begin : process_acquire_timeout
    wait (running_test == 16);
    test_acquire_timeout();
    running_test = -1;
  end

  initial forever begin : process_acquire_late
    wait (running_test == 17);
    test_acquire_late();
    running_test = -1;
  end

  initial forever begin : process_resync_crc
    wait (running_test == 18);
    test_resync_crc();
    running_test = -1;
  end


  // The transmitters stop, every domain is reset together and the
  // bench forgets the lines sent so far.
  task automatic restart_run(input string name);
    note($sformatf("test %s", name));
    flush_queues();
    tready_mode      = '{TREADY_ALWAYS, TREADY_ALWAYS};
    hold_after_tlast = '{1'b0, 1'b0};
    wait_lanes_idle(60.0, name);
    pulse_resets(1'b1, 1'b1, 1'b1, CORE_RESET_NS, LINK_RESET_NS, REG_RESET_NS);
    flush_queues();
    foreach (line_log[i])
      line_log[i].lost = 1'b1;
    for (int lane = 0; lane < CHIPS; lane++)
      sent[lane].delete();
    wait_open(20.0, name);
  endtask

  initial begin : main
    config_t defaults;
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = mix32(seed ^ 32'h9E3779B9) | 32'h1;
    core_phase   = core_period * random_below(1000) / 1000.0;
    link_phase   = LINK_PERIOD * random_below(1000) / 1000.0;
    reg_phase    = REG_PERIOD * random_below(1000) / 1000.0;
    for (int lane = 0; lane < CHIPS; lane++) begin
      tx_position[lane]     = 0;
      tx_active[lane]       = 1'b0;
      tx_lost[lane]         = 1'b0;
      tx_pause_during[lane] = 1'b0;
      tx_gap[lane]          = 1;
      tx_started[lane]      = 0;
      tx_start_ns[lane]     = 0.0;
      tx_padding_end[lane]  = 0;
      clear_ns[lane]        = 0.0;
      uncertain[lane]       = 1'b0;
    end
    for (int row = 0; row < 2; row++) begin
      row_first_ns[row]    = 0.0;
      row_first_cycle[row] = 0;
      row_tlast_ns[row][0] = 0.0;
      row_tlast_ns[row][1] = 0.0;
      stream_prev_word[row] = '0;
    end
    defaults = '{begin_ns: 0.0, certain_ns: 0.0, control: CONTROL_RESET, enable: ENABLE_RESET, timeout: TIMEOUT_RESET};
    config_history.push_back(defaults);
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, TAG_DEPTH %0d", test_name, seed, core_period, TAG_DEPTH));
    self_test();

    // Power-up reset of every domain, asserted twice. A simulator resets a
    // flip-flop only on the falling edge of its reset or at its clock, so
    // from a random start a gated register behind a reset synchronizer that
    // started at 0 would keep its random state. The first reset falls ahead
    // of the first clock edge, so that no assertion judges that state. Each
    // is then released for two edges of its clock, which brings every
    // synchronizer output to 1, and asserted again before the third.
    #(0.25);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_reg_n  = 1'b0;
    #(LINK_RESET_NS);
    fork
      begin
        @(posedge clk_core);
        #(DRIVE_DELAY);
        rst_core_n = 1'b1;
        repeat (2) @(posedge clk_core);
        #(0.1);
        rst_core_n = 1'b0;
      end
      begin
        @(posedge clk_link);
        #(DRIVE_DELAY);
        rst_link_n = 1'b1;
        repeat (2) @(posedge clk_link);
        #(0.1);
        rst_link_n = 1'b0;
      end
      begin
        @(posedge clk_reg);
        #(DRIVE_DELAY);
        rst_reg_n = 1'b1;
        repeat (2) @(posedge clk_reg);
        #(0.1);
        rst_reg_n = 1'b0;
      end
    join

    // The scan enable stages are cleared by scan_mode falling, and no
    // clock reaches them in the functional modes, so from a random start
    // they would keep clock gates open. scan_mode is raised while every
    // functional clock is high and lowered while every one is low, so
    // that the switch of the clock multiplexers makes no rising edge.
    forever begin
      @(posedge clk_core);
      #(0.1);
      if (clk_link && clk_reg)
        break;
    end
    scan_mode = 1'b1;
    forever begin
      @(negedge clk_core);
      #(0.1);
      if (!clk_link && !clk_reg)
        break;
    end
    scan_mode = 1'b0;
    #(1.0);
    checks_on = 1'b1;
    #(300.0 + random_below(100));
    rst_link_n = 1'b1;
    #(random_below(60));
    rst_reg_n = 1'b1;
    #(random_below(60));
    rst_core_n = 1'b1;
    stream_checks_on = 1'b1;
    wait_open(20.0, "power-up");

    if (test_list.size() == 0)
      fail("no test named");
    foreach (test_list[i]) begin
      if (i > 0)
        restart_run(test_list[i]);
      run_test(test_list[i]);
    end
    finish_run();
  end

endmodule
