// --------------------------------------------------------------------
// jfa_tb_tests.svh
// Test sequences of the jerboa_fa testbench
// --------------------------------------------------------------------

  localparam logic [15:0] ALL_LANES   = 16'hFFFF;
  localparam int          FULL_RATE   = PACKET_WORDS + 1;
  localparam int          RELEASE_GAP = 300;

  // ==================================================================
  // Sustained workload (R7)
  // ==================================================================

  task automatic test_workload();
    skew_t  skew;
    int     frame, first, last, value;
    longint cycles, pixels;
    frame = 16'h0100;
    skew  = random_skew(0, 3);
    void'(schedule_lines(ALL_LANES, frame, 0, 24, base_now(4), FULL_RATE, skew));
    wait_line(frame, 23, 400.0, "workload");
    wait_lanes_idle(20.0, "workload");

    // A release is observed at the port as the first word of its line on
    // axis0. The window runs from the release of line 4 to that of line 20.
    first = entry_of(frame, 4);
    last  = entry_of(frame, 20);
    if (first < 0 || last < 0) begin
      fail("workload: the lines of the throughput window were not sent");
    end else begin
      cycles = line_log[last].first_cycle[0] - line_log[first].first_cycle[0];
      pixels = longint'(last - first) * CHIPS * LINE_PIXELS;
      value  = int'(pixels * 1000 / cycles);
      $display("FIGURE pixels_per_kcycle %0d", value);
      $display("FIGURE workload_start_ns %0d", longint'(line_log[first].first_ns[0]));
      $display("FIGURE workload_end_ns %0d", longint'(line_log[last].first_ns[0]));
      note($sformatf("workload: %0d pixels in %0d core cycles", pixels, cycles));
      if (value < 2600)
        fail($sformatf("workload: %0d pixels per 1,000 core cycles, below 2,600", value));
    end
    for (int line = 0; line < 24; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, "workload");
    expect_counters("workload", released_count, 0, 0, 0, 0, 0, 0);
  endtask

  // ==================================================================
  // Scan shift with random fill
  // ==================================================================

  // 720 is over the 697 flip-flops of the longest chain stitched so far,
  // so that the chains of a new layout fit too.
  localparam int LONGEST_CHAIN = 720;

  // scan_phase must be high for one clk_test period in every four, from
  // a fixed number of clk_test edges after scan_mode rises. The window
  // starts after the fill shifts.
  task automatic shift_window(input int fill_cycles, input int shift_cycles, output int latency,
                              output real start_ns, output real end_ns);
    int mismatches;
    @(posedge clk_test);
    #(DRIVE_DELAY);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    latency   = -1;
    for (int edge_count = 1; edge_count <= 64 && latency < 0; edge_count++) begin
      @(test_sample);
      if (scan_phase)
        latency = edge_count;
      @(posedge clk_test);
      #(DRIVE_DELAY);
      scan_in = 16'(random32());
    end
    if (latency < 0)
      fail("shift: scan_phase did not rise within 64 clk_test edges of scan_mode");
    start_ns   = $realtime;
    mismatches = 0;
    for (int i = 1; i < 4 * (fill_cycles + shift_cycles); i++) begin
      if (i == 4 * fill_cycles)
        start_ns = $realtime;
      @(test_sample);
      if (scan_phase != (i % 4 == 0)) begin
        if (mismatches == 0)
          fail($sformatf("shift: scan_phase is %b in clk_test period %0d after its first high", scan_phase, i));
        mismatches++;
      end
      @(posedge clk_test);
      #(DRIVE_DELAY);
      if (i % 4 == 0)
        scan_in = 16'(random32());
    end
    end_ns  = $realtime;
    scan_en = 1'b0;
    #(TEST_PERIOD);
    scan_mode = 1'b0;
  endtask

  task automatic test_shift_random();
    int  latency_first, latency_second, frame;
    real start_ns, end_ns, unused_start, unused_end;
    skew_t skew;

    // Functional clocks stop, the test clock runs
    checks_on            = 1'b0;
    stream_checks_on     = 1'b0;
    functional_clocks_on = 1'b0;
    #(200.0);
    test_clock_on = 1'b1;
    repeat (8) @(posedge clk_test);

    // One pass fills every chain with random data, and the power window
    // holds the three passes after it.
    shift_window(LONGEST_CHAIN, 3 * LONGEST_CHAIN, latency_first, start_ns, end_ns);
    $display("FIGURE shift_start_ns %0d", longint'(start_ns));
    $display("FIGURE shift_end_ns %0d", longint'(end_ns));
    repeat (8) @(posedge clk_test);
    shift_window(0, 16, latency_second, unused_start, unused_end);
    if (latency_first != latency_second)
      fail($sformatf("shift: scan_phase first rose %0d and then %0d clk_test edges after scan_mode",
                     latency_first, latency_second));
    repeat (4) @(posedge clk_test);
    test_clock_on = 1'b0;

    // Back to functional mode through a reset of every domain
    #(50.0);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_reg_n  = 1'b0;
    core_reset_asserted();
    link_reset_asserted();
    record_default_config($realtime, $realtime + CONFIG_SETTLE_NS);
    #(1.0);
    functional_clocks_on = 1'b1;
    checks_on            = 1'b1;
    #(300.0);
    rst_link_n = 1'b1;
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    stream_checks_on = 1'b1;
    wait_open(20.0, "after shift");

    frame = 16'h0B00;
    skew  = random_skew(0, 3);
    void'(schedule_lines(ALL_LANES, frame, 0, 3, base_now(4), FULL_RATE, skew));
    wait_line(frame, 2, 80.0, "after shift");
    for (int line = 0; line < 3; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, "after shift");
    expect_counters("after shift", released_count, 0, 0, 0, 0, 0, 0);
    test_scan_reset();
  endtask

  // ==================================================================
  // Scan-mode reset from a running state
  // ==================================================================

  // In the scan modes a port of group g changes only in the clk_test
  // period that starts with the rise of clk_shift<g>, and scan_phase is
  // high in the period of clk_shift0. Ports 0 to 15 are the link lanes,
  // then axis0, axis1 and the register port, in the groups of the scan
  // mode port table of the constraints.
  localparam int SCAN_PORTS = CHIPS + 3;
  localparam int SCAN_PORT_GROUP [SCAN_PORTS] = '{0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 3, 3, 0, 3, 2};
  localparam int AXIS0_PORT = CHIPS;
  localparam int AXIS1_PORT = CHIPS + 1;
  localparam int REG_PORT   = CHIPS + 2;

  bit scan_port_check = 1'b0;
  int scan_port_changes[SCAN_PORTS];
  int scan_port_misplaced[SCAN_PORTS];

  function automatic logic [79:0] scan_port_value(int port);
    case (port)
      AXIS0_PORT: return {axis0_tvalid, axis0_tlast, axis0_tuser, axis0_tkeep, axis0_tdata};
      AXIS1_PORT: return {axis1_tvalid, axis1_tlast, axis1_tuser, axis1_tkeep, axis1_tdata};
      REG_PORT:   return 80'({reg_ack, reg_rdata});
      default:    return 80'(link_pause[port]);
    endcase
  endfunction

  initial begin : scan_port_monitor
    int          phase;
    logic [79:0] previous[SCAN_PORTS];
    phase = -1;
    forever begin
      @(test_sample);
      if (!scan_port_check)
        phase = -1;
      else if (scan_phase)
        phase = 0;
      else if (phase >= 0)
        phase = (phase + 1) % 4;
`ifdef JFA_TB_FAULT
`define JFA_TB_FAULT_SCAN
`include "jfa_tb_fault.svh"
`undef JFA_TB_FAULT_SCAN
`endif
      for (int port = 0; port < SCAN_PORTS; port++) begin
        if (phase >= 0 && scan_port_value(port) != previous[port]) begin
          scan_port_changes[port]++;
          if (phase != SCAN_PORT_GROUP[port]) begin
            if (scan_port_misplaced[port] == 0)
              fail($sformatf("scan mode: a port of group %0d (%0d) changed %0d clk_test periods after the rise of clk_shift0",
                             SCAN_PORT_GROUP[port], port, phase));
            scan_port_misplaced[port]++;
          end
        end
        previous[port] = scan_port_value(port);
      end
    end
  end

  task automatic expect_reset_ports(input string what);
    if (link_pause != 16'hFFFF || axis0_tvalid || axis1_tvalid || reg_ack || reg_rdata != 32'h0)
      fail($sformatf("%s: link_pause %h, tvalid %b%b, reg_ack %b, reg_rdata %h, not their reset values", what,
                     link_pause, axis1_tvalid, axis0_tvalid, reg_ack, reg_rdata));
  endtask

  // Every flip-flop is reset by rst_core_n in scan mode, so the state
  // left by traffic (OVERFLOW, registers, held handshakes) must be gone.
  task automatic test_scan_reset();
    int  frame, cycles;
    real deadline;

    // Running state: registers away from their reset values, an overflow
    // on every lane, a line held on both streams and a read held at
    // reg_ack. Line 3 is short and line 4 starts in its padding.
    reg_write_value(CONTROL, 32'h1 | (1 << 1));
    reg_write_value(TIMEOUT, 32'h0123);
    reg_write_value(PAUSE_THRESHOLD, 300);
    frame = 16'h0B00;
    void'(schedule_lines(ALL_LANES, frame, 3, 3, base_now(4), FULL_RATE, no_skew));
    for (int lane = 0; lane < CHIPS; lane++) begin
      set_fault(lane, frame, 3, FAULT_SHORT, 40);
      set_item(lane, frame, 4, 0, SENT_LOST, 1'b0);
    end
    tready_mode = '{TREADY_HELD, TREADY_HELD};
    wait_lanes_idle(60.0, "scan reset");
    deadline = $realtime + 40000.0;
    while (!(axis0_tvalid && axis1_tvalid) && $realtime < deadline)
      @(posedge clk_core);
    if (!(axis0_tvalid && axis1_tvalid))
      fail("scan reset: line 5 was not presented on both streams");
    reg_expect(OVERFLOW, 32'h0000FFFF, "scan reset: overflow on every lane");
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_write = 1'b0;
    reg_addr  = ID;
    reg_req   = 1'b1;
    cycles    = 0;
    while (!reg_ack && cycles < REG_ACK_BOUND) begin
      @(reg_sample);
      cycles++;
    end
    #(SAMPLE_LEAD);
    if (!reg_ack)
      fail("scan reset: the held read of ID was not acknowledged");

    // Scan mode. Every stage is clear while scan_mode is 0, so every
    // group is in reset as soon as scan_mode rises.
    checks_on            = 1'b0;
    stream_checks_on     = 1'b0;
    functional_clocks_on = 1'b0;
    #(200.0);
    test_clock_on = 1'b1;
    repeat (4) @(posedge clk_test);
    #(DRIVE_DELAY);
    scan_mode = 1'b1;
    scan_en   = 1'b0;
    #(TEST_PERIOD / 2.0);
    expect_reset_ports("scan reset: scan_mode rising");
    scan_port_changes   = '{default: 0};
    scan_port_misplaced = '{default: 0};
    scan_port_check     = 1'b1;

    // The groups leave reset on their own clocks, the link domain opens
    // and the held read is acknowledged.
    deadline = $realtime + 20000.0;
    while (!(link_pause == 16'h0000 && reg_ack) && $realtime < deadline)
      @(test_sample);
    if (!(link_pause == 16'h0000 && reg_ack))
      fail($sformatf("scan reset: in capture the link did not open (link_pause %h) or the read not end (reg_ack %b)",
                     link_pause, reg_ack));
    if (reg_rdata != ID_VALUE)
      fail($sformatf("scan reset: the read of ID in capture returned %h", reg_rdata));

    // rst_core_n low for four shift periods and more, from a random phase
    @(posedge clk_test);
    #(DRIVE_DELAY + random_below(8));
    rst_core_n = 1'b0;
    repeat (16 + random_below(8))
      @(posedge clk_test);
    #(DRIVE_DELAY);
    expect_reset_ports("scan reset: rst_core_n low for four shift periods");
    note($sformatf("scan reset: %0d port changes in capture, %0d of them outside their group's period",
                   scan_port_changes.sum(), scan_port_misplaced.sum()));
    for (int port = 0; port < SCAN_PORTS; port++)
      if (port != AXIS0_PORT && port != AXIS1_PORT && scan_port_changes[port] < 2)
        fail($sformatf("scan reset: a port of group %0d (%0d) changed %0d times, so its phase was not seen",
                       SCAN_PORT_GROUP[port], port, scan_port_changes[port]));
    scan_port_check = 1'b0;
    reg_req = 1'b0;

    // Out of scan mode with rst_core_n still low, the reset state of
    // every flip-flop is kept, so every domain starts as from power-up.
    @(posedge clk_test);
    #(DRIVE_DELAY);
    scan_mode = 1'b0;
    repeat (4) @(posedge clk_test);
    test_clock_on = 1'b0;
    core_reset_asserted();
    link_reset_asserted();
    last_reg_reset_ns = $realtime;
    record_default_config($realtime, $realtime + CONFIG_SETTLE_NS);
    tready_mode          = '{TREADY_ALWAYS, TREADY_ALWAYS};
    functional_clocks_on = 1'b1;
    checks_on            = 1'b1;
    #(300.0);
    rst_core_n       = 1'b1;
    stream_checks_on = 1'b1;
    wait_open(20.0, "after the scan-mode reset");
    reg_expect(CONTROL, CONTROL_RESET, "after the scan-mode reset");
    reg_expect(TIMEOUT, TIMEOUT_RESET, "after the scan-mode reset");
    reg_expect(PAUSE_THRESHOLD, THRESHOLD_RESET, "after the scan-mode reset");
    reg_expect(STATUS, 32'h7, "after the scan-mode reset");
    expect_counters("after the scan-mode reset", 0, 0, 0, 0, 0, 0, 0);
    released_count = 0;
    missing_count  = 0;
    frame = 16'h0B02;
    void'(schedule_lines(ALL_LANES, frame, 0, 2, base_now(4), FULL_RATE, no_skew));
    wait_line(frame, 1, 60.0, "after the scan-mode reset");
    expect_line(frame, 0, 16'h0000, 16'hFFFF, "after the scan-mode reset");
    expect_line(frame, 1, 16'h0000, 16'hFFFF, "after the scan-mode reset");
  endtask

  // ==================================================================
  // Normal operation, mirrored row, gap pixels, packing formats
  // ==================================================================

  task automatic test_basic();
    skew_t  skew;
    longint base;
    int     frame;
    frame = 16'hFFFF;
    skew  = random_skew(0, 3);
    reg_expect(STATUS, 32'h7, "basic: open and acquiring");
    base = schedule_lines(ALL_LANES, frame, 0, 10, base_now(4), FULL_RATE, skew);

    // One format change after every second line
    wait_line(frame, 1, 60.0, "basic");
    reg_write_value(CONTROL, 32'h1 | (1 << 1));
    wait_line(frame, 3, 60.0, "basic");
    reg_write_value(CONTROL, 32'h1 | (2 << 1));
    wait_line(frame, 5, 60.0, "basic");
    reg_write_value(CONTROL, 32'h1 | (3 << 1));
    wait_line(frame, 7, 60.0, "basic");
    reg_write_value(CONTROL, 32'h1);
    wait_line(frame, 9, 60.0, "basic");
    reg_expect(STATUS, 32'h3, "basic: open with a next line");

    // Frame FFFF stops at line 9, and the frame number wraps to 0000.
    // Lines 10 to 255 are released with no chip present and skipped.
    base = schedule_lines(ALL_LANES, 0, 0, 3, base, FULL_RATE, skew);
    wait_line(0, 2, 80.0, "basic: next frame");
    wait_lanes_idle(10.0, "basic");

    for (int line = 0; line < 10; line++) begin
      expect_line(frame, line, 16'h0000, 16'hFFFF, "basic");
      expect_format(frame, line, (line / 2) % 4, "basic");
    end
    for (int line = 0; line < 3; line++) begin
      expect_line(0, line, 16'h0000, 16'hFFFF, "basic: next frame");
      expect_format(0, line, 0, "basic: next frame");
    end
    expect_counters("basic", released_count, 246, 0, 0, 0, 0, 0);
    reg_expect(CONTROL, 32'h1, "basic");
  endtask

  // ==================================================================
  // Skew, late, dead, masked and silent chips (R3)
  // ==================================================================

  task automatic test_skew();
    skew_t       skew, late;
    longint      base;
    int          frame, unused_code;
    real         interval, first_end;
    frame = 16'h0200;
    reg_write_value(TIMEOUT, 600);

    // R3: skew below the time-out leaves no chip missing
    skew     = random_skew(0, 60);
    skew[0]  = 0;
    skew[15] = 60;
    base = schedule_lines(ALL_LANES, frame, 0, 4, base_now(4), FULL_RATE, skew);
    wait_line(frame, 3, 100.0, "skew");
    wait_lanes_idle(10.0, "skew");
    for (int line = 0; line < 4; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, "skew below the time-out");
    reg_expect(TIMEOUT_MARKS, 32'h0, "skew below the time-out");

    // Chip 6 ends lines 4 and 5 later than the time-out, then leads line
    // 6. Its late tag of line 4 is dropped as stale, which clears the
    // mark, so line 5 waits for a second time-out.
    late = random_skew(10, 30);
    base = base_now(4);
    void'(schedule_lines(ALL_LANES, frame, 4, 4, base, 481, late));
    set_item(6, frame, 4, base + late[6] + 170, SENT_GOOD, 1'b0);
    set_item(6, frame, 5, base + 481 + late[6] + 170, SENT_GOOD, 1'b0);
    set_item(6, frame, 6, base + 2 * 481, SENT_GOOD, 1'b0);
    wait_line_header(frame, 4, 60.0, "late chip", unused_code);
    reg_expect(TIMEOUT_MARKS, 32'h0040, "late chip");
    wait_line(frame, 7, 120.0, "late chip");
    wait_lanes_idle(10.0, "late chip");
    expect_line(frame, 4, 16'h0040, 16'hFFFF, "late chip");
    expect_line(frame, 5, 16'h0040, 16'hFFFF, "late chip");
    for (int line = 4; line < 6; line++) begin
      first_end = earliest_end_ns(frame, line, 1'b1);
      if (first_word_ns(frame, line) < first_end + 600 * core_period)
        fail($sformatf("late chip: line %0d was released before the time-out", line));
    end
    for (int line = 6; line < 8; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, "late chip back in step");
    reg_expect(TIMEOUT_MARKS, 32'h0, "late chip back in step");

    // R3: dead chip 3, enabled. One time-out, then no more waiting.
    skew = random_skew(0, 3);
    base = schedule_lines(ALL_LANES & ~16'h0008, frame, 8, 6, base_now(4), FULL_RATE, skew);
    wait_line(frame, 13, 120.0, "dead chip");
    wait_lanes_idle(10.0, "dead chip");
    for (int line = 8; line < 14; line++)
      expect_line(frame, line, 16'h0008, 16'hFFFF, "dead chip");
    first_end = earliest_end_ns(frame, 8, 1'b1);
    if (first_word_ns(frame, 8) < first_end + 600 * core_period)
      fail("dead chip: line 8 was released before the time-out");
    for (int line = 9; line < 14; line++)
      if (release_latency(frame, line) > RELEASE_GAP)
        fail($sformatf("dead chip: line %0d waited %0.0f core cycles after the last chip", line, release_latency(frame, line)));
    // Line 9 waits for the stream while line 8 is still sent, so the
    // line times are taken from line 10 on.
    for (int line = 11; line < 14; line++) begin
      interval = first_word_ns(frame, line) - first_word_ns(frame, line - 1);
      if (interval < FULL_RATE * LINK_PERIOD - 40 * core_period || interval > FULL_RATE * LINK_PERIOD + 40 * core_period)
        fail($sformatf("dead chip: lines %0d and %0d are %0.3f us apart, not one line time", line - 1, line, interval / 1000.0));
    end
    reg_expect(TIMEOUT_MARKS, 32'h0008, "dead chip");

    // R3: the dead chip masked in CHIP_ENABLE
    reg_write_value(CHIP_ENABLE, ENABLE_RESET & ~32'h0008);
    base = schedule_lines(ALL_LANES & ~16'h0008, frame, 14, 3, base_now(4), FULL_RATE, skew);
    wait_line(frame, 16, 60.0, "masked chip");
    wait_lanes_idle(10.0, "masked chip");
    for (int line = 14; line < 17; line++) begin
      expect_line(frame, line, 16'h0008, 16'hFFFF, "masked chip");
      if (release_latency(frame, line) > RELEASE_GAP)
        fail($sformatf("masked chip: line %0d waited %0.0f core cycles", line, release_latency(frame, line)));
    end

    // Chip 3 enabled again, ahead of the others, so it clears its mark
    reg_write_value(CHIP_ENABLE, ENABLE_RESET);
    late    = random_skew(6, 9);
    late[3] = 0;
    void'(schedule_lines(ALL_LANES, frame, 17, 2, base_now(4), FULL_RATE, late));
    wait_line(frame, 18, 60.0, "chip returns");
    wait_lanes_idle(10.0, "chip returns");
    expect_line(frame, 17, 16'h0000, 16'hFFFF, "chip returns");
    expect_line(frame, 18, 16'h0000, 16'hFFFF, "chip returns");

    // R3: chip 12 silent from the start of an acquisition
    reg_write_value(CONTROL, 32'h0);
    #(2000.0);
    reg_write_value(CONTROL, 32'h1);
    frame = 16'h0201;
    void'(schedule_lines(ALL_LANES & ~16'h1000, frame, 0, 4, base_now(4), FULL_RATE, skew));
    wait_line(frame, 3, 100.0, "silent chip");
    wait_lanes_idle(10.0, "silent chip");
    for (int line = 0; line < 4; line++)
      expect_line(frame, line, 16'h1000, 16'hFFFF, "silent chip");
    first_end = earliest_end_ns(frame, 0, 1'b1);
    if (first_word_ns(frame, 0) < first_end + 600 * core_period)
      fail("silent chip: line 0 was released before the time-out");
    for (int line = 1; line < 4; line++)
      if (release_latency(frame, line) > RELEASE_GAP)
        fail($sformatf("silent chip: line %0d waited %0.0f core cycles", line, release_latency(frame, line)));
    if (stale_count < 2)
      fail($sformatf("skew: the bench counted %0d stale tags, at least chip 6 on lines 4 and 5", stale_count));
    expect_counters("skew", released_count, 0, missing_count, 0, stale_count, 0, 32'h1000);

    // Link reset while the time-out runs in an acquisition. Chip 2 alone
    // sends a line 0, and the link reset comes well inside TIMEOUT. No
    // line may follow with no chip present, and the block stays in
    // acquisition until the next line 0.
    reg_write_value(CONTROL, 32'h0);
    #(2000.0);
    reg_write_value(CONTROL, 32'h1);
    frame = 16'h0203;
    void'(schedule_lines(16'h0004, frame, 0, 1, base_now(4), FULL_RATE, no_skew));
    wait_lanes_idle(30.0, "link reset in a time-out");
    #(200 * core_period);
    pulse_link_reset(LINK_RESET_NS);
    wait_pause(16'h0000, 20.0, "link reset in a time-out");
    #(3 * 600 * core_period);
    reg_expect(STATUS, 32'h7, "link reset in a time-out: STATUS.ACQUIRE");
    reg_expect(LINES_SKIPPED, 32'h0, "link reset in a time-out");
    expect_no_line(frame, 0, "link reset in a time-out");
    frame = 16'h0204;
    void'(schedule_lines(ALL_LANES, frame, 0, 2, base_now(4), FULL_RATE, skew));
    wait_line(frame, 1, 60.0, "after the link reset in a time-out");
    expect_line(frame, 0, 16'h0000, 16'hFFFF, "after the link reset in a time-out");
    expect_line(frame, 1, 16'h0000, 16'hFFFF, "after the link reset in a time-out");

    // A disabled chip that keeps sending. Chip 9 is disabled and sends a
    // line 0 of another frame ahead of the others in an acquisition. The
    // line takes the frame of the enabled chips and chip 9 is missing from
    // every line. When the others fall silent its link keeps draining.
    reg_write_value(CHIP_ENABLE, ENABLE_RESET & ~32'h0200);
    reg_write_value(CONTROL, 32'h0);
    #(2000.0);
    reg_write_value(CONTROL, 32'h1);
    frame = 16'h0205;
    base  = base_now(4);
    void'(schedule_lines(16'h0200, 16'h0310, 0, 6, base, FULL_RATE, no_skew));
    void'(schedule_lines(ALL_LANES & ~16'h0200, frame, 0, 3, base + 150, FULL_RATE, skew));
    wait_line(frame, 2, 80.0, "disabled chip");
    wait_lanes_idle(60.0, "disabled chip");
    wait_pause(16'h0000, 10.0, "disabled chip drains");
    for (int line = 0; line < 3; line++)
      expect_line(frame, line, 16'h0200, 16'hFFFF, "disabled chip");
    for (int line = 0; line < 6; line++)
      expect_no_line(16'h0310, line, "disabled chip");
    reg_expect(LINES_SKIPPED, 32'h0, "disabled chip");
    reg_write_value(CHIP_ENABLE, ENABLE_RESET);
  endtask

  // ==================================================================
  // Link errors (R4)
  // ==================================================================

  task automatic test_errors();
    skew_t       skew;
    int          frame;
    int          short_length[CHIPS];
    logic [15:0] expected[20];
    logic [15:0] overflow_lanes;
    frame = 16'h0400;
    skew  = random_skew(0, 3);
    short_length = '{1, 2, 3, 4, 5, 6, 7, 8, 50, 99, 100, 131, 200, 259, 258, 60};
    overflow_lanes = 16'h0000;
    for (int lane = 0; lane < CHIPS; lane++)
      overflow_lanes[lane] = short_length[lane] <= 200;

    // Lines 6 and 7 wait two line times for chip 14, longer than the reset
    // time-out, so TIMEOUT is raised to keep time-out marks out of the run.
    reg_write_value(TIMEOUT, 32'h4000);
    void'(schedule_lines(ALL_LANES, frame, 0, 20, base_now(4), FULL_RATE + 20, skew));

    set_fault(1, frame, 2, FAULT_CRC, 0);

    // A short packet pads its slot. A packet that starts during the
    // padding is ignored and counted as an overflow.
    set_fault(9, frame, 4, FAULT_SHORT, 120);
    set_gap(9, frame, 5, 150);
    set_fault(14, frame, 6, FAULT_SHORT, 120);
    set_item(14, frame, 7, 0, SENT_LOST, 1'b0);
    set_fault(5, frame, 8, FAULT_LONG, 300);

    // R4: header bit 7 of word 1 turns line 10 into line 138
    set_fault(11, frame, 10, FAULT_FLIP, 16 + 7);

    // The same line corrupted on every lane is skipped
    for (int lane = 0; lane < CHIPS; lane++)
      set_fault(lane, frame, 12, FAULT_CRC, 0);

    // R4: frame number bit 3 flipped
    set_fault(0, frame, 14, FAULT_FLIP, 3);

    // Short packets of every length class on every lane, from the frame
    // word alone to a packet that lacks only its CRC word. On the lanes
    // that pad for more than two cycles the next packet starts inside the
    // padding, whatever the pause, and is ignored. Then a long packet on
    // every lane. Lane 14 pads one word, so its line 17 is ignored too
    // when pause has delayed line 16 and line 17 follows at the minimum
    // gap, as at TAG_DEPTH 2. The transmitter marks such a start as lost.
    for (int lane = 0; lane < CHIPS; lane++) begin
      set_fault(lane, frame, 16, FAULT_SHORT, short_length[lane]);
      if (short_length[lane] <= 200)
        set_item(lane, frame, 17, 0, SENT_LOST, 1'b1);
      set_fault(lane, frame, 18, FAULT_LONG, PACKET_WORDS + 1 + lane);
    end

    wait_line(frame, 19, 400.0, "errors");
    wait_lanes_idle(10.0, "errors");
    expected = '{default: 16'h0000};
    expected[2]  = 16'h0002;
    expected[4]  = 16'h0200;
    expected[6]  = 16'h4000;
    expected[7]  = 16'h4000;
    expected[8]  = 16'h0020;
    expected[10] = 16'h0800;
    expected[14] = 16'h0001;
    for (int lane = 0; lane < CHIPS; lane++) begin
      packet_record_t record;
      if (short_length[lane] <= 200)
        expected[17][lane] = 1'b1;
      if (find_packet(lane, frame, 17, record) && record.status == SENT_LOST)
        expected[17][lane] = 1'b1;
    end
    for (int line = 0; line < 20; line++)
      if (line != 12 && line != 16 && line != 18)
        expect_line(frame, line, expected[line], 16'hFFFF, "errors");
    expect_no_line(frame, 12, "errors: line corrupted on every lane");
    expect_no_line(frame, 16, "errors: short packet on every lane");
    expect_no_line(frame, 18, "errors: long packet on every lane");
    expect_no_line(frame, 138, "errors: flipped header bit");
    expect_counters("errors", released_count, 3, missing_count, 54, stale_count, 32'h4000 | overflow_lanes, 0);
  endtask

  // ==================================================================
  // Pause, thresholds and overflow
  // ==================================================================

  function automatic bit all_started(int expected[CHIPS], int offset);
    for (int lane = 0; lane < CHIPS; lane++)
      if (tx_started[lane] < expected[lane] + offset)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic expect_started(input int expected[CHIPS], input int offset, input string what);
    for (int lane = 0; lane < CHIPS; lane++)
      if (tx_started[lane] != expected[lane] + offset)
        fail($sformatf("%s: lane %0d started %0d packets, expected %0d", what, lane,
                       tx_started[lane] - expected[lane], offset));
  endtask

  task automatic test_pause();
    skew_t       skew;
    int          frame, started[CHIPS], extra;
    real         deadline;
    frame = 16'h0500;
    skew  = random_skew(0, 3);
    for (int lane = 0; lane < CHIPS; lane++)
      started[lane] = tx_started[lane];

    // Streams held: two lines are released, the third fills every FIFO
    // past the threshold of 320 words and the fourth waits.
    tready_mode = '{TREADY_HELD, TREADY_HELD};
    void'(schedule_lines(ALL_LANES, frame, 0, 8, base_now(4), FULL_RATE, skew));
    deadline = $realtime + 80000.0;
    while (!all_started(started, 3) && $realtime < deadline)
      @(posedge clk_link);
    wait_link_cycles(400);
    expect_started(started, 3, "pause at 384 words");
    if (pause_seen != 16'hFFFF)
      fail($sformatf("pause at 384 words: link_pause is %h", pause_seen));
    reg_expect(OVERFLOW, 32'h0, "pause at 384 words");

    // Threshold at the fill, then one above it
    extra = 3;
    reg_write_value(PAUSE_THRESHOLD, 384);
    for (int i = 0; i < 60; i++) begin
      @(link_sample);
      #(SAMPLE_LEAD / 2.0);
      if (pause_seen != 16'hFFFF) begin
        fail($sformatf("PAUSE_THRESHOLD 384: link_pause fell to %h with 384 words in every FIFO", pause_seen));
        break;
      end
    end
    reg_write_value(PAUSE_THRESHOLD, 385);
    if (TAG_DEPTH >= 3) begin
      wait_link_cycles(60);
      if (!all_started(started, 4))
        fail("PAUSE_THRESHOLD 385: not every lane started its fourth packet");
      wait_link_cycles(400);
      extra = 4;
    end else begin
      wait_link_cycles(200);
    end
    expect_started(started, extra, "PAUSE_THRESHOLD 385");
    if (pause_seen != 16'hFFFF)
      fail($sformatf("PAUSE_THRESHOLD 385: link_pause is %h with every FIFO full", pause_seen));

    // Lane 5 ignores pause for two packets, and at least the second finds
    // no free slot.
    for (int k = 0; k < 2; k++)
      set_item(5, frame, extra + k, 0, SENT_MAYBE, 1'b1);
    deadline = $realtime + 40000.0;
    while ((tx_started[5] < started[5] + extra + 2 || tx_active[5]) && $realtime < deadline)
      @(posedge clk_link);
    wait_link_cycles(10);
    reg_expect(OVERFLOW, 32'h0020, "transmitter ignoring pause");
    reg_write_value(PAUSE_THRESHOLD, THRESHOLD_RESET);

    // Streams released: every line follows
    tready_mode = '{TREADY_ALWAYS, TREADY_ALWAYS};
    wait_line(frame, 7, 200.0, "pause released");
    wait_lanes_idle(10.0, "pause released");
    for (int line = 0; line < 8; line++)
      expect_line(frame, line, 16'h0000, ~16'h0020, "pause released");
    expect_counters("pause", released_count, 0, missing_count, 0, -1, 32'h0020, -1);

    // RUN = 0 with held streams: released lines are still sent, the
    // rest are dropped and the FIFOs drain.
    frame = 16'h0501;
    for (int lane = 0; lane < CHIPS; lane++)
      started[lane] = tx_started[lane];
    tready_mode = '{TREADY_HELD, TREADY_HELD};
    void'(schedule_lines(ALL_LANES, frame, 0, 4, base_now(4), FULL_RATE, skew));
    deadline = $realtime + 80000.0;
    while (!all_started(started, 3) && $realtime < deadline)
      @(posedge clk_link);
    wait_link_cycles(300);
    reg_write_value(CONTROL, 32'h0);
    tready_mode = '{TREADY_ALWAYS, TREADY_ALWAYS};
    wait_line(frame, 1, 40.0, "RUN = 0");
    wait_lanes_idle(60.0, "RUN = 0");
    wait_pause(16'h0000, 20.0, "RUN = 0 drains the FIFOs");
    #(5000.0);
    expect_no_line(frame, 2, "RUN = 0");
    expect_no_line(frame, 3, "RUN = 0");
    reg_write_value(CONTROL, 32'h1);
    frame = 16'h0502;
    void'(schedule_lines(ALL_LANES, frame, 0, 2, base_now(4), FULL_RATE, skew));
    wait_line(frame, 1, 60.0, "RUN = 1");
    expect_line(frame, 0, 16'h0000, 16'hFFFF, "RUN = 1");
    expect_line(frame, 1, 16'h0000, 16'hFFFF, "RUN = 1");

    test_pause_release();
  endtask

  // ==================================================================
  // Fall of pause as the readers free a slot
  // ==================================================================

  bit  release_watch = 1'b0;
  real release_core_edge_ns = 0.0;
  real release_fall_ns[CHIPS];
  real release_low_ns[CHIPS];
  real release_high_ns[CHIPS];
  int  release_after[CHIPS];
  int  release_started[CHIPS];
  real link_edge_history[4] = '{0.0, 0.0, 0.0, 0.0};

  always @(posedge clk_link) begin
    for (int k = 3; k > 0; k--)
      link_edge_history[k] = link_edge_history[k - 1];
    link_edge_history[0] = $realtime;
  end

  // A fall at edge n places the freeing core edge between edges n-3 and
  // n-2. Until its transmitter has started the next packet, a lane's pause
  // may not rise again, because nothing fills its FIFO.
  initial begin : pause_release_monitor
    logic [15:0] pause, previous;
    previous = '1;
    forever begin
      @(link_sample);
      pause = link_pause;
`ifdef JFA_TB_FAULT
`define JFA_TB_FAULT_RELEASE
`include "jfa_tb_fault.svh"
`undef JFA_TB_FAULT_RELEASE
`endif
      previous = link_pause;
      if (release_watch)
        for (int lane = 0; lane < CHIPS; lane++) begin
          if (release_fall_ns[lane] < 0.0) begin
            if (!pause[lane]) begin
              release_fall_ns[lane] = link_edge_history[0];
              release_low_ns[lane]  = link_edge_history[3];
              release_high_ns[lane] = link_edge_history[2];
              release_after[lane]   = 0;
            end
          end else if (release_after[lane] >= 0) begin
            release_after[lane]++;
            if (pause[lane]) begin
              if (tx_started[lane] == release_started[lane] || release_after[lane] <= 3)
                fail($sformatf("link_pause[%0d] rose %0d link cycles after it fell, with no packet written", lane,
                               release_after[lane]));
              release_after[lane] = -1;
            end else if (tx_started[lane] != release_started[lane] && release_after[lane] > 3) begin
              release_after[lane] = -1;
            end
          end
        end
    end
  end

  // A row frees the slots of its chips 129 core cycles apart, so the
  // freeing edges that its eight falls allow must meet in one clk_core
  // edge. The edge matters: the link and core periods differ by 0.13 ns
  // over 258 core cycles, which leaves a sliver of overlap when one lane
  // falls a link cycle early.
  function automatic void check_release_row(int row, string what);
    real lowest, highest, edge_ns;
    lowest  = -1.0e18;
    highest = 1.0e18;
    for (int position = 0; position < ROW_CHIPS; position++) begin
      int  chip;
      real shift;
      chip  = row_chip(row, position);
      shift = 129.0 * position * core_period;
      if (release_low_ns[chip] - shift > lowest)
        lowest = release_low_ns[chip] - shift;
      if (release_high_ns[chip] - shift < highest)
        highest = release_high_ns[chip] - shift;
    end
    edge_ns = release_core_edge_ns + $ceil((lowest - 0.001 - release_core_edge_ns) / core_period) * core_period;
    if (edge_ns > highest + 0.001) begin
      fail($sformatf("%s: the falls of link_pause on row %0d do not follow the read order to the link cycle", what, row));
      for (int position = 0; position < ROW_CHIPS; position++)
        note($sformatf("  chip %0d fell at %0.3f us, freed between %0.3f and %0.3f us less %0d core cycles",
                       row_chip(row, position), release_fall_ns[row_chip(row, position)] / 1000.0,
                       release_low_ns[row_chip(row, position)] / 1000.0,
                       release_high_ns[row_chip(row, position)] / 1000.0, 129 * position));
    end
  endfunction

  // Every FIFO holds three lines with pause high, the streams are held at
  // the start of the oldest line, and its next line is queued behind
  // pause. tready rises at the given core edge after a link edge, and is
  // held again after the oldest line.
  task automatic release_episode(input int threshold, input int phase, input int frame, input int line,
                                 input string what);
    real         deadline;
    logic [15:0] fallen;
    reg_write_value(PAUSE_THRESHOLD, threshold);
    wait_link_cycles(20);
    if (pause_seen != 16'hFFFF)
      fail($sformatf("%s: link_pause is %h with three lines in every FIFO", what, pause_seen));
    void'(schedule_lines(ALL_LANES, frame, line, 1, 0, FULL_RATE, no_skew));
    for (int lane = 0; lane < CHIPS; lane++) begin
      release_fall_ns[lane] = -1.0;
      release_after[lane]   = -1;
      release_started[lane] = tx_started[lane];
    end
    release_watch = 1'b1;

    @(posedge clk_link);
    repeat (phase) @(posedge clk_core);
    release_core_edge_ns = $realtime;
    hold_after_tlast = '{1'b1, 1'b1};
    tready_mode      = '{TREADY_ALWAYS, TREADY_ALWAYS};

    deadline = $realtime + 30000.0;
    forever begin
      @(posedge clk_link);
      fallen = '0;
      for (int lane = 0; lane < CHIPS; lane++)
        fallen[lane] = release_fall_ns[lane] >= 0.0;
      if (fallen == 16'hFFFF || $realtime > deadline)
        break;
    end
    if (fallen != 16'hFFFF)
      fail($sformatf("%s: link_pause fell only on lanes %h", what, fallen));
    else if (TAG_DEPTH >= 3) begin
      check_release_row(0, what);
      check_release_row(1, what);
    end

    wait_lanes_idle(40.0, what);
    release_watch = 1'b0;
    deadline = $realtime + 20000.0;
    while (hold_after_tlast[0] || hold_after_tlast[1]) begin
      @(posedge clk_link);
      if ($realtime > deadline) begin
        fail($sformatf("%s: the oldest line did not end", what));
        break;
      end
    end
    wait_link_cycles(4);
  endtask

  // The thresholds put the crossing of the fill on the change of one read
  // pointer bit: offset 2^b into the slot for Gray bits 3 to 6, and the
  // slot's last word for bits 7 (slots 0 and 2), 8 (slot 1) and 9 (slot 3).
  // Bits 0 to 2 change within every few words and need no threshold of
  // their own. Each threshold comes twice, half a link cycle apart,
  // because the link edge before the crossing samples one of six pointer
  // values. The first episode stalls behind a frame header and only sets
  // up the others. A link reset first brings the pointers to slot 0. With
  // TAG_DEPTH 2 a lane stays paused by its queued tag, so the test is left
  // out there.
  task automatic test_pause_release();
    int frame, first_phase, lines;
    int thresholds[$];
    int phases[$];
    int bit_phase[10];
    frame = 16'h0503;
    if (TAG_DEPTH < 3) begin
      note("pause release: left out at TAG_DEPTH 2");
      return;
    end
    for (int b = 0; b < 10; b++)
      bit_phase[b] = 1 + random_below(3);
    thresholds = '{321, 257, 257, 257, 257, 257, 377, 257, 377, 369, 369, 353, 353, 321, 321};
    phases     = '{2, bit_phase[8], bit_phase[7], bit_phase[9], bit_phase[7] + 3, bit_phase[8] + 3, bit_phase[3],
                   bit_phase[9] + 3, bit_phase[3] + 3, bit_phase[4], bit_phase[4] + 3, bit_phase[5],
                   bit_phase[5] + 3, bit_phase[6], bit_phase[6] + 3};

    wait_lanes_idle(20.0, "pause release");
    tready_mode = '{TREADY_ALWAYS, TREADY_ALWAYS};
    pulse_link_reset(LINK_RESET_NS);
    flush_queues();
    wait_pause(16'h0000, 20.0, "pause release: link reset");
    tready_mode = '{TREADY_HELD, TREADY_HELD};
    void'(schedule_lines(ALL_LANES, frame, 0, 3, base_now(2), FULL_RATE, no_skew));
    wait_lanes_idle(60.0, "pause release: three lines");

    lines = 3;
    foreach (thresholds[e]) begin
      release_episode(thresholds[e], phases[e], frame, lines,
                      $sformatf("pause release, slot %0d, PAUSE_THRESHOLD %0d", e % 4, thresholds[e]));
      lines++;
    end

    tready_mode = '{TREADY_ALWAYS, TREADY_ALWAYS};
    reg_write_value(PAUSE_THRESHOLD, THRESHOLD_RESET);
    wait_line(frame, lines - 1, 60.0, "pause release");
    for (int line = 0; line < lines; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, "pause release");
  endtask

  // ==================================================================
  // Backpressure and a link reset with tready low
  // ==================================================================

  task automatic test_backpressure();
    skew_t       skew;
    int          frame, cut_frame, cut_line, at, started[CHIPS];
    real         deadline;
    logic [63:0] header;
    frame = 16'h0600;
    skew  = random_skew(0, 3);
    tready_mode = '{TREADY_RANDOM, TREADY_RANDOM};
    void'(schedule_lines(ALL_LANES, frame, 0, 9, base_now(4), FULL_RATE, skew));
    wait_line(frame, 5, 120.0, "backpressure");
    for (int line = 0; line < 6; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, "backpressure");

    // Link reset while both streams are inside a line with tready low and
    // the next line is released and waits behind it. tvalid stays high,
    // and the line ends with zero pixels and tuser. New lines are written
    // into the cleared FIFOs before tready rises, and the waiting line
    // must carry none of their pixels (checked in row_packet).
    wait_inside_line(10, 100, 40.0, "link reset with tready low");
    tready_mode = '{TREADY_HELD, TREADY_HELD};
    repeat (5) @(posedge clk_core);
    at     = (row_words[0][0].data[63:56] == FRAME_MARK) ? 1 : 0;
    header = row_words[0][at].data;
    cut_frame = int'(header[31:16]);
    cut_line  = int'(header[39:32]);
    #(1.5 * FULL_RATE * LINK_PERIOD);
    pulse_link_reset(LINK_RESET_NS);
    flush_queues();
    #(2000.0);
    if (!axis0_tvalid || !axis1_tvalid)
      fail("link reset with tready low: tvalid fell before the words were transferred");

    // A packet in the first link cycle after the link reopens
    wait_pause(16'h0000, 20.0, "link reopens");
    // Every lane writes its first new line and as many more as its pause
    // allows while the streams are held.
    frame = 16'h0601;
    for (int lane = 0; lane < CHIPS; lane++)
      started[lane] = tx_started[lane];
    void'(schedule_lines(ALL_LANES, frame, 0, 3, 0, FULL_RATE, no_skew));
    deadline = $realtime + 20000.0;
    while (!all_started(started, 1) && $realtime < deadline)
      @(posedge clk_link);
    if (!all_started(started, 1))
      fail("link reset with tready low: not every lane started a packet after the link reopened");
    wait_link_cycles(2 * FULL_RATE + 10);
    tready_mode = '{TREADY_RANDOM, TREADY_RANDOM};
    wait_line(cut_frame, cut_line, 40.0, "link reset with tready low");
    if (entry_of(cut_frame, cut_line) >= 0 &&
        !(line_log[entry_of(cut_frame, cut_line)].cut[0] && line_log[entry_of(cut_frame, cut_line)].cut[1]))
      fail($sformatf("link reset with tready low: line %h/%0d ended without tuser on both streams", cut_frame, cut_line));
    wait_line(cut_frame, cut_line + 1, 40.0, "line waiting at the link reset");
    wait_line(frame, 2, 80.0, "after the link reset");
    wait_lanes_idle(10.0, "after the link reset");
    expect_line(frame, 0, 16'h0000, 16'hFFFF, "after the link reset");
    expect_line(frame, 1, 16'h0000, 16'hFFFF, "after the link reset");
    expect_line(frame, 2, 16'h0000, 16'hFFFF, "after the link reset");
    tready_mode = '{TREADY_ALWAYS, TREADY_ALWAYS};
    expect_counters("backpressure", released_count, -1, missing_count, 0, -1, 0, -1);
  endtask

  // ==================================================================
  // Resets alone and together, in mid-traffic (R9)
  // ==================================================================

  task automatic expect_pause_after_core_reset(input string what);
    for (int i = 0; i < 10 && !pause_all_seen; i++)
      @(link_sample);
    #(SAMPLE_LEAD / 2.0);
    if (!pause_all_seen)
      fail($sformatf("%s: link_pause did not rise on every lane after rst_core_n", what));
  endtask

  task automatic test_resets();
    skew_t  skew;
    longint base;
    int     frame, mask, length_scale[3];
    real    delay[3];
    skew = random_skew(0, 3);

    // R9: core reset alone in mid-line with a non-default configuration
    frame = 16'h0700;
    reg_write_value(CONTROL, 32'h1 | (1 << 1));
    reg_write_value(CHIP_ENABLE, ENABLE_RESET & ~32'h0200);
    reg_write_value(TIMEOUT, 32'h0800);
    void'(schedule_lines(ALL_LANES, frame, 0, 6, base_now(4), FULL_RATE, skew));
    set_fault(2, frame, 1, FAULT_SHORT, 100);
    set_item(2, frame, 2, 0, SENT_LOST, 1'b0);
    wait_line(frame, 2, 80.0, "core reset");
    wait_inside_line(20, 200, 40.0, "core reset");
    pulse_core_reset(CORE_RESET_NS);
    expect_pause_after_core_reset("core reset");
    flush_queues();
    wait_open(20.0, "core reset");
    reg_expect(OVERFLOW, 32'h0004, "core reset keeps OVERFLOW");
    reg_expect(CONTROL, 32'h3, "core reset");
    reg_expect(CHIP_ENABLE, ENABLE_RESET & ~32'h0200, "core reset");
    frame = 16'h0701;
    base  = schedule_lines(ALL_LANES, frame, 0, 3, base_now(2), FULL_RATE, skew);
    wait_line(frame, 2, 80.0, "after the core reset");
    for (int line = 0; line < 3; line++) begin
      expect_line(frame, line, 16'h0200, 16'hFFFF, "configuration in force after the core reset");
      expect_format(frame, line, 1, "configuration in force after the core reset");
    end
    expect_counters("core reset", released_count, 0, missing_count, 0, 0, 32'h0004, 0);

    // R9: link reset alone in mid-line with PAUSE_THRESHOLD at 64 words,
    // which pauses every lane inside its first packet after the reset.
    // Chip 6 falls silent, so line 3 is released at the time-out and chip
    // 6 enters the link reset with a time-out mark. It is then excused in
    // the acquisition that follows, which ends without it.
    reg_write_value(PAUSE_THRESHOLD, 64);
    void'(schedule_lines(ALL_LANES, frame, 3, 4, base, FULL_RATE, skew));
    for (int line = 3; line < 7; line++)
      remove_item(6, frame, line);
    wait_line(frame, 3, 80.0, "link reset");
    wait_inside_line(20, 200, 40.0, "link reset");
    pulse_link_reset(LINK_RESET_NS);
    flush_queues();
    wait_pause(16'h0000, 20.0, "link reset");
    reg_expect(OVERFLOW, 32'h0, "link reset clears OVERFLOW");
    reg_expect(PAUSE_THRESHOLD, 64, "link reset");
    // Chip 6 sends line 1 while it resynchronizes, outside the
    // acquisition, and must drop it unseen. A line 0 of an older frame
    // then ends its resynchronization as a stale tag. It is missing up to
    // line 2 and present again from line 3.
    frame = 16'h0702;
    void'(schedule_lines(ALL_LANES, frame, 0, 3, 0, FULL_RATE, no_skew));
    remove_item(6, frame, 0);
    set_item(6, frame, 1, base_now(130), SENT_BAD, 1'b0);
    replace_item(6, frame, 2, 16'h06FF, 0, SENT_BAD);
    wait_lanes_idle(150.0, "after the link reset");
    for (int lane = 0; lane < CHIPS; lane++) begin
      packet_record_t record;
      if (!find_packet(lane, frame, (lane == 6) ? 1 : 0, record) || !record.pause_during)
        fail($sformatf("after the link reset: lane %0d was not paused inside its first packet", lane));
    end
    wait_line(frame, 2, 40.0, "after the link reset");
    for (int line = 0; line < 3; line++) begin
      expect_line(frame, line, 16'h0240, 16'hFFFF, "after the link reset, chip 6 resynchronizing");
      expect_format(frame, line, 1, "after the link reset");
    end
    reg_write_value(PAUSE_THRESHOLD, THRESHOLD_RESET);

    // Register reset alone: streams go on, configuration returns to reset
    // values from a later line. The first transfer starts in the first
    // clk_reg cycle after rst_reg_n rises.
    base = schedule_lines(ALL_LANES, frame, 3, 6, base_now(4), FULL_RATE, skew);
    wait_line(frame, 4, 40.0, "register reset");
    pulse_reg_reset(REG_RESET_NS);
    reg_expect(ID, ID_VALUE, "first transfer after rst_reg_n");
    reg_expect(CONTROL, CONTROL_RESET, "register reset");
    reg_expect(CHIP_ENABLE, ENABLE_RESET, "register reset");
    reg_expect(TIMEOUT, TIMEOUT_RESET, "register reset");
    reg_expect(PAUSE_THRESHOLD, THRESHOLD_RESET, "register reset");
    wait_line(frame, 8, 80.0, "register reset");
    for (int line = 3; line < 9; line++)
      if (entry_of(frame, line) < 0 || line_log[entry_of(frame, line)].cut[0] || line_log[entry_of(frame, line)].cut[1])
        fail($sformatf("register reset: line %0d was lost or cut", line));
    for (int line = 7; line < 9; line++) begin
      expect_line(frame, line, 16'h0000, 16'hFFFF, "register reset");
      expect_format(frame, line, 0, "register reset");
    end

    // All three resets together, each at its minimum length
    void'(schedule_lines(ALL_LANES, frame, 9, 4, base, FULL_RATE, skew));
    wait_line(frame, 10, 40.0, "resets together");
    wait_inside_line(20, 200, 40.0, "resets together");
    pulse_resets(1'b1, 1'b1, 1'b1, CORE_RESET_NS, LINK_RESET_NS, REG_RESET_NS);
    reg_expect(ID, ID_VALUE, "resets together");
    flush_queues();
    wait_open(20.0, "resets together");
    frame = 16'h0703;
    void'(schedule_lines(ALL_LANES, frame, 0, 3, 0, FULL_RATE, skew));
    wait_line(frame, 2, 80.0, "after the resets together");
    expect_line(frame, 0, 16'h0000, 16'hFFFF, "after the resets together");
    expect_line(frame, 1, 16'h0000, 16'hFFFF, "after the resets together");
    expect_line(frame, 2, 16'h0000, 16'hFFFF, "after the resets together");

    // Resets from random start times and lengths. Frame numbers follow
    // each other, since a register reset alone leaves the next line in
    // place and the lines up to the new frame are skipped one by one.
    for (int iteration = 0; iteration < 3; iteration++) begin
      frame = 16'h0704 + 2 * iteration;
      void'(schedule_lines(ALL_LANES, frame, 0, 4, base_now(4), FULL_RATE, skew));
      #(FULL_RATE * LINK_PERIOD * (1.0 + random_below(1000) / 700.0));
      mask = 1 + random_below(7);
      for (int domain = 0; domain < 3; domain++) begin
        delay[domain]        = random_below(200);
        length_scale[domain] = 1 + random_below(3);
      end
      note($sformatf("random resets: core %0d link %0d register %0d", mask & 1, (mask >> 1) & 1, (mask >> 2) & 1));
      fork
        if (mask & 1) begin
          #(delay[0]);
          pulse_core_reset(CORE_RESET_NS * length_scale[0]);
        end
        if (mask & 2) begin
          #(delay[1]);
          pulse_link_reset(LINK_RESET_NS * length_scale[1]);
        end
        if (mask & 4) begin
          #(delay[2]);
          pulse_reg_reset(REG_RESET_NS * length_scale[2]);
        end
      join
      flush_queues();
      wait_lanes_idle(20.0, "random resets");
      wait_open(20.0, "random resets");
      frame = 16'h0705 + 2 * iteration;
      void'(schedule_lines(ALL_LANES, frame, 0, 2, base_now(2), FULL_RATE, skew));
      wait_line(frame, 1, 80.0, "after random resets");
      expect_line(frame, 0, 16'h0000, 16'hFFFF, "after random resets");
      expect_line(frame, 1, 16'h0000, 16'hFFFF, "after random resets");
    end
    expect_counters("resets", released_count, -1, missing_count, 0, -1, -1, -1);
  endtask

  // ==================================================================
  // Resets swept over transfers between clocks (R9)
  // ==================================================================

  task automatic test_reset_sweep();
    skew_t       skew;
    int          frame;
    logic [31:0] written, value, unused;
    skew = random_skew(0, 3);

    // Register reset in each cycle of a CONTROL write and of the
    // handshake that carries it to the core shadow
    frame = 16'h0800;
    void'(schedule_lines(ALL_LANES, frame, 0, 11, base_now(4), FULL_RATE, skew));
    for (int offset = 0; offset < 10; offset++) begin
      wait_line(frame, offset, 40.0, "register reset sweep");
      written = 32'h1 | ((offset % 2 == 0) ? (1 << 1) : (2 << 1));
      record_config(CONTROL, written, $realtime, $realtime + 6000.0);
      fork
        reg_access(1'b1, CONTROL, written, unused);
        begin
          @(reg_request_raised);
          #(offset * REG_PERIOD + 5.0);
          pulse_reg_reset(REG_RESET_NS);
        end
      join
      if (reg_ack_ns > last_reg_release_ns)
        record_config(CONTROL, written, last_reg_release_ns, reg_ack_ns + CONFIG_SETTLE_NS);
      reg_expect(CONTROL, (reg_ack_ns > last_reg_release_ns) ? written : CONTROL_RESET,
                 $sformatf("register reset %0d register cycles into a write", offset));
    end
    wait_line(frame, 10, 40.0, "register reset sweep");
    wait_lanes_idle(10.0, "register reset sweep");

    // Core reset in each core cycle of a CONTROL write and of the
    // handshake that carries it to the core shadow. The next line's
    // header shows the format in force, and the core reset of the next
    // step then cuts that line.
    for (int offset = 0; offset < 32; offset++) begin
      int code;
      written = 32'h1 | ((offset % 2 == 0) ? (2 << 1) : (1 << 1));
      fork
        reg_write_value(CONTROL, written);
        begin
          @(reg_request_raised);
          #(offset * core_period + 3.0);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      wait_open(20.0, "core reset sweep");
      frame = 16'h0810 + offset;
      void'(schedule_lines(ALL_LANES, frame, 0, 1, base_now(2), FULL_RATE, skew));
      wait_line_header(frame, 0, 40.0, "core reset sweep", code);
      if (code >= 0 && format_width(code) != format_width(format_of(written)))
        fail($sformatf("core reset %0d core cycles into a CONTROL write: format %0d in force, %0d written",
                       offset, code, format_of(written)));
      wait_lanes_idle(10.0, "core reset sweep");
    end
    wait_line(frame, 0, 20.0, "core reset sweep");

    // A second core reset during the reload that follows the first
    for (int offset = 0; offset < 4; offset++) begin
      pulse_core_reset(CORE_RESET_NS);
      #(250.0 + 60.0 * offset);
      pulse_core_reset(CORE_RESET_NS);
      wait_open(20.0, "core reset during reload");
      frame = 16'h0830 + offset;
      void'(schedule_lines(ALL_LANES, frame, 0, 1, base_now(2), FULL_RATE, skew));
      wait_line(frame, 0, 40.0, "core reset during reload");
      expect_line(frame, 0, 16'h0000, 16'hFFFF, "core reset during reload");
      expect_format(frame, 0, format_of(written), "core reset during reload");
    end

    // Link reset in each half link cycle of a PAUSE_THRESHOLD write and
    // of its handshake
    for (int offset = 0; offset < 12; offset++) begin
      fork
        reg_write_value(PAUSE_THRESHOLD, 64);
        begin
          @(reg_request_raised);
          #(offset * LINK_PERIOD / 2.0 + 7.0);
          pulse_link_reset(LINK_RESET_NS);
        end
      join
      wait_pause(16'h0000, 20.0, "link reset sweep");
      frame = 16'h0834 + offset;
      void'(schedule_lines(ALL_LANES, frame, 0, 1, 0, FULL_RATE, no_skew));
      wait_lanes_idle(40.0, "link reset sweep");
      for (int lane = 0; lane < CHIPS; lane++) begin
        packet_record_t record;
        if (!find_packet(lane, frame, 0, record) || !record.pause_during)
          fail($sformatf("link reset %0d half link cycles into a PAUSE_THRESHOLD write: lane %0d not paused at 64 words",
                         offset, lane));
      end
      reg_write_value(PAUSE_THRESHOLD, THRESHOLD_RESET);
    end
    reg_write_value(CONTROL, written & ~32'h1);
    #(2000.0);
    reg_write_value(CONTROL, written);
    frame = 16'h0850;
    void'(schedule_lines(ALL_LANES, frame, 0, 2, base_now(2), FULL_RATE, skew));
    wait_line(frame, 1, 60.0, "after the link reset sweep");
    expect_line(frame, 0, 16'h0000, 16'hFFFF, "after the link reset sweep");
    expect_line(frame, 1, 16'h0000, 16'hFFFF, "after the link reset sweep");

    // Register and core resets during a status snapshot read
    wait_lanes_idle(10.0, "snapshot");
    #(2000.0);
    for (int offset = 0; offset < 6; offset++) begin
      fork
        reg_read_value(LINES_RELEASED, value);
        begin
          @(reg_request_raised);
          #(offset * REG_PERIOD + 5.0);
          pulse_reg_reset(REG_RESET_NS);
        end
      join
      if (value != released_count)
        fail($sformatf("register reset %0d cycles into a counter read: %0d, the bench counted %0d", offset, value, released_count));
    end
    for (int offset = 0; offset < 6; offset++) begin
      int earlier_count;
      earlier_count = released_count;
      fork
        reg_read_value(LINES_RELEASED, value);
        begin
          @(reg_request_raised);
          #(offset * REG_PERIOD / 2.0 + 5.0);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      if (value != 0 && value != earlier_count)
        fail($sformatf("core reset %0d half cycles into a counter read: %0d, not 0 or %0d", offset, value, earlier_count));
      wait_open(20.0, "core reset during a counter read");
    end
  endtask

  // ==================================================================
  // Memory BIST (R1)
  // ==================================================================

  task automatic wait_bist_done(input real limit_us, input string what, output real done_ns, output bit busy_seen,
                                input bit write_format, input logic [31:0] expected = 32'h2);
    logic [31:0] value;
    real         deadline;
    int          polls;
    deadline  = $realtime + limit_us * 1000.0;
    busy_seen = 1'b0;
    polls     = 0;
    done_ns   = 0.0;
    forever begin
      reg_read_value(BIST_STATUS, value);
      polls++;
      if (value[0])
        busy_seen = 1'b1;
      if (value[1] && !value[0]) begin
        done_ns = $realtime;
        if (value != expected)
          fail($sformatf("%s: BIST_STATUS reads %h after BIST, expected %h", what, value, expected));
        return;
      end
      if (write_format && polls == 3)
        reg_write_value(CONTROL, 32'h1 | (1 << 1));
      if ($realtime > deadline) begin
        fail($sformatf("%s: BIST_STATUS reads %h, BIST not done within %0.0f us", what, value, limit_us));
        return;
      end
      #(1000.0);
    end
  endtask

  bit bist_pause_check = 1'b0;

  initial begin : bist_pause_monitor
    forever begin
      @(link_sample);
      #(SAMPLE_LEAD / 2.0);
      if (bist_pause_check && pause_seen != 16'hFFFF) begin
        fail($sformatf("BIST: link_pause is %h during BIST", pause_seen));
        bist_pause_check = 1'b0;
      end
    end
  end

  task automatic test_bist();
    skew_t       skew;
    int          frame;
    real         start_ns, done_ns, march_ns;
    bit          busy_seen;
    logic [31:0] value;
    frame    = 16'h0900;
    skew     = random_skew(0, 3);
    march_ns = 5120 * core_period;

    // R1: BIST requested in mid-traffic
    void'(schedule_lines(ALL_LANES, frame, 0, 8, base_now(4), FULL_RATE, skew));
    wait_line(frame, 1, 60.0, "BIST");
    wait_inside_line(5, 300, 40.0, "BIST");
    reg_write_value(BIST_CONTROL, 32'h1);
    start_ns = reg_ack_ns;
    for (int lane = 0; lane < CHIPS; lane++)
      if (tx_active[lane])
        tx_current[lane].status = SENT_MAYBE;
    clear_lanes(1'b0);
    flush_queues();
    // The links pause once the merge lanes have sent the released lines,
    // and stay paused at least for the length of the march.
    wait_pause(16'hFFFF, 40.0, "BIST request");
    note("BIST: every link paused");
    bist_pause_check = 1'b1;
    fork
      begin
        #(march_ns);
        bist_pause_check = 1'b0;
      end
    join_none
    wait_bist_done(200.0, "BIST in mid-traffic", done_ns, busy_seen, 1'b1);
    if (done_ns - start_ns < march_ns)
      fail($sformatf("BIST in mid-traffic: done %0.1f us after the start, shorter than March C-", (done_ns - start_ns) / 1000.0));
    if (!busy_seen)
      fail("BIST in mid-traffic: BIST_STATUS never showed BUSY");
    wait_pause(16'h0000, 10.0, "after BIST");
    wait_lanes_idle(20.0, "after BIST");

    // Clean restart: lines resume with a new frame
    frame = 16'h0901;
    void'(schedule_lines(ALL_LANES, frame, 0, 4, 0, FULL_RATE, skew));
    wait_line(frame, 3, 100.0, "after BIST");
    for (int line = 0; line < 4; line++) begin
      expect_line(frame, line, 16'h0000, 16'hFFFF, "after BIST");
      expect_format(frame, line, 1, "after BIST");
    end
    expect_counters("BIST", released_count, -1, missing_count, 0, -1, 0, -1);

    // BIST with RUN = 0, and a second start while it runs is ignored
    wait_lanes_idle(10.0, "BIST with RUN = 0");
    reg_write_value(CONTROL, 32'h0 | (1 << 1));
    reg_write_value(BIST_CONTROL, 32'h1);
    start_ns = reg_ack_ns;
    #(15000.0);
    reg_read_value(BIST_STATUS, value);
    if (!value[0])
      fail($sformatf("BIST with RUN = 0: BIST_STATUS reads %h 15 us after the start", value));
    reg_write_value(BIST_CONTROL, 32'h1);
    wait_bist_done(200.0, "BIST with RUN = 0", done_ns, busy_seen, 1'b0);
    if (done_ns - start_ns < march_ns)
      fail($sformatf("BIST with RUN = 0: done %0.1f us after the start, shorter than March C-", (done_ns - start_ns) / 1000.0));
    if (done_ns - start_ns > march_ns + 12000.0)
      fail($sformatf("BIST with RUN = 0: done %0.1f us after the start; the second start was not ignored",
                     (done_ns - start_ns) / 1000.0));
    reg_expect(CONTROL, 32'h2, "BIST keeps RUN at 0");
    reg_write_value(CONTROL, 32'h1 | (1 << 1));
    wait_pause(16'h0000, 10.0, "after the second BIST");
    frame = 16'h0902;
    void'(schedule_lines(ALL_LANES, frame, 0, 2, base_now(2), FULL_RATE, skew));
    wait_line(frame, 1, 60.0, "after the second BIST");
    expect_line(frame, 0, 16'h0000, 16'hFFFF, "after the second BIST");
    expect_line(frame, 1, 16'h0000, 16'hFFFF, "after the second BIST");

    // One stuck cell in the SRAMs of a random half of the chips, then of
    // the other half. BIST_STATUS must name exactly those chips.
    begin
      logic [31:0] pattern;
      logic [15:0] faulty;
      pattern = random32();
      wait_lanes_idle(10.0, "BIST with stuck cells");
      for (int pass = 0; pass < 2; pass++) begin
        string what;
        faulty = pass ? ~pattern[15:0] : pattern[15:0];
        jfa_tb_sram_fault::chips     = faulty;
        jfa_tb_sram_fault::address   = random_below(512);
        jfa_tb_sram_fault::bit_index = random_below(32);
        jfa_tb_sram_fault::value     = random32() & 1;
`ifdef JFA_TB_FAULT
`define JFA_TB_FAULT_STUCK
`include "jfa_tb_fault.svh"
`undef JFA_TB_FAULT_STUCK
`endif
        what = $sformatf("BIST with bit %0d of word %0d stuck at %0d in chips %h", jfa_tb_sram_fault::bit_index,
                         jfa_tb_sram_fault::address, jfa_tb_sram_fault::value, faulty);
        note(what);
        reg_write_value(BIST_CONTROL, 32'h1);
        #(march_ns / 2.0);
        wait_bist_done(200.0, what, done_ns, busy_seen, 1'b0, (faulty == 16'h0000) ? 32'h2 : {faulty, 16'h0006});
        jfa_tb_sram_fault::chips = '0;
      end
    end
  endtask

  // ==================================================================
  // BIST after a line 0 that one chip sends later than the time-out
  // ==================================================================

  // Line 0 is released at the time-out without chip 6, and the BIST
  // pauses chip 6 before it sends that line. It sends it first after
  // BIST, well ahead of line 0 of the next frame on every chip. Line 0 of
  // the first frame must not be released a second time.
  task automatic test_bist_late();
    int     frame, code, started, sent_count;
    longint base;
    real    deadline;
    frame = 16'h0C00;
    reg_write_value(TIMEOUT, 600);
    void'(schedule_lines(ALL_LANES & ~16'h0040, frame, 0, 1, base_now(4), FULL_RATE, no_skew));
    wait_line_header(frame, 0, 60.0, "late chip before BIST", code);
    reg_write_value(BIST_CONTROL, 32'h1);
    clear_lanes(1'b0);
    wait_pause(16'hFFFF, 40.0, "BIST request");

    // Chip 6 waits for its pause to fall
    started = tx_started[6];
    void'(schedule_lines(16'h0040, frame, 0, 1, 0, FULL_RATE, no_skew));
    deadline = $realtime + 200000.0;
    while (tx_started[6] == started && $realtime < deadline)
      @(posedge clk_link);
    if (tx_started[6] == started)
      fail("BIST with a late chip: the links did not reopen within 200 us");
    base = link_cycle + 400;
    void'(schedule_lines(ALL_LANES, frame + 1, 0, 3, base, FULL_RATE, no_skew));
    reg_expect(BIST_STATUS, 32'h2, "BIST with a late chip");
    wait_line(frame + 1, 2, 100.0, "after BIST with a late chip");
    wait_lanes_idle(10.0, "after BIST with a late chip");
    sent_count = 0;
    foreach (line_log[i])
      if (line_log[i].frame == frame && line_log[i].line == 0 && (line_log[i].done[0] || line_log[i].done[1]))
        sent_count++;
    if (sent_count != 1)
      fail($sformatf("BIST with a late chip: line %h/0 was sent %0d times", frame, sent_count));
    for (int line = 0; line < 3; line++)
      expect_line(frame + 1, line, 16'h0000, 16'hFFFF, "after BIST with a late chip");
  endtask

  // ==================================================================
  // Register port
  // ==================================================================

  task automatic test_registers();
    logic [7:0]  address[15];
    logic [31:0] reset_value[15];
    logic [7:0]  writable[4];
    logic [31:0] writable_mask[4];
    logic [7:0]  unmapped[7];
    logic [31:0] value, unused;
    skew_t       skew;
    int          frame, current_line, earlier_count, at;
    address     = '{ID, CONTROL, CHIP_ENABLE, TIMEOUT, PAUSE_THRESHOLD, BIST_CONTROL, BIST_STATUS, STATUS,
                    LINES_RELEASED, LINES_SKIPPED, CHIPS_MISSING, TAGS_BAD, TAGS_STALE, OVERFLOW, TIMEOUT_MARKS};
    reset_value = '{ID_VALUE, CONTROL_RESET, ENABLE_RESET, TIMEOUT_RESET, THRESHOLD_RESET, 32'h0, 32'h0, 32'h7,
                    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    writable      = '{CONTROL, CHIP_ENABLE, TIMEOUT, PAUSE_THRESHOLD};
    writable_mask = '{32'h7, 32'hFFFF, 32'hFFFF, 32'h3FF};
    unmapped      = '{8'h3C, 8'h40, 8'h7C, 8'h80, 8'hBC, 8'hC0, 8'hFC};

    // Reset values
    for (int i = 0; i < 15; i++)
      reg_expect(address[i], reset_value[i], "reset value");

    // The two low address bits are ignored
    for (int low = 1; low < 4; low++)
      reg_expect(ID | low, ID_VALUE, "byte address");
    reg_expect(TIMEOUT | 2, TIMEOUT_RESET, "byte address");

    // Unmapped addresses read 0 and ignore writes
    for (int i = 0; i < 7; i++) begin
      reg_access(1'b1, unmapped[i], 32'hFFFFFFFF, unused);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    for (int i = 0; i < 15; i++)
      reg_expect(address[i], reset_value[i], "after writes to unmapped addresses");

    // Read/write registers keep their defined bits
    for (int i = 0; i < 4; i++) begin
      logic [31:0] patterns[4];
      patterns = '{32'hFFFFFFFF, 32'h00000000, 32'h5A5A5A5A, 32'hA5A5A5A5};
      for (int p = 0; p < 4; p++) begin
        reg_write_value(writable[i], patterns[p]);
        reg_expect(writable[i], patterns[p] & writable_mask[i], "read/write register");
      end
      if (writable[i] == PAUSE_THRESHOLD) begin
        reg_write_value(PAUSE_THRESHOLD, 0);
        wait_pause(16'hFFFF, 3.0, "PAUSE_THRESHOLD 0 pauses every lane");
      end
      reg_write_value(writable[i], reset_value[i + 1]);
    end
    wait_pause(16'h0000, 3.0, "PAUSE_THRESHOLD back at its reset value");
    reg_write_value(CHIP_ENABLE | 3, 32'h00001234);
    reg_expect(CHIP_ENABLE, 32'h00001234, "byte address write");
    reg_write_value(CHIP_ENABLE, ENABLE_RESET);

    // Read-only and write-only registers
    for (int i = 0; i < 15; i++)
      if (address[i] != CONTROL && address[i] != CHIP_ENABLE && address[i] != TIMEOUT && address[i] != PAUSE_THRESHOLD &&
          address[i] != BIST_CONTROL) begin
        reg_access(1'b1, address[i], 32'hFFFFFFFF, unused);
        reg_expect(address[i], reset_value[i], "write to a read-only register");
      end
    reg_access(1'b1, BIST_CONTROL, 32'h0, unused);
    reg_expect(BIST_CONTROL, 32'h0, "BIST_CONTROL reads 0");
    reg_expect(BIST_STATUS, 32'h0, "BIST_CONTROL written with START at 0");

    // Writes while a line is being sent apply from a later line
    frame = 16'h0A00;
    skew  = random_skew(0, 3);
    void'(schedule_lines(ALL_LANES, frame, 0, 10, base_now(4), FULL_RATE, skew));
    wait_line(frame, 1, 60.0, "write while running");
    wait_inside_line(2, 60, 40.0, "write while running");
    at           = (row_words[0][0].data[63:56] == FRAME_MARK) ? 1 : 0;
    current_line = int'(row_words[0][at].data[39:32]);
    reg_write_value(CHIP_ENABLE, ENABLE_RESET & ~32'h0010);
    reg_write_value(CONTROL, 32'h1 | (2 << 1));
    wait_line(frame, current_line + 3, 80.0, "write while running");
    expect_line(frame, current_line, 16'h0000, 16'hFFFF, "line sent during the writes");
    expect_format(frame, current_line, 0, "line sent during the writes");
    for (int line = current_line + 2; line <= current_line + 3; line++) begin
      expect_line(frame, line, 16'h0010, 16'hFFFF, "lines after the writes");
      expect_format(frame, line, 2, "lines after the writes");
    end
    reg_write_value(CHIP_ENABLE, ENABLE_RESET);
    reg_write_value(CONTROL, CONTROL_RESET);

    // Counter snapshots during traffic lie between the bench's counts
    for (int k = 0; k < 3; k++) begin
      earlier_count = released_count;
      reg_read_value(LINES_RELEASED, value);
      if (value < earlier_count || value > released_count + 3)
        fail($sformatf("LINES_RELEASED reads %0d during traffic, the bench counted %0d to %0d", value, earlier_count, released_count));
      #(4000.0);
    end
    wait_line(frame, 9, 100.0, "registers");
    wait_lanes_idle(10.0, "registers");
    expect_counters("registers", released_count, 0, missing_count, 0, 0, 0, 0);
    reg_expect(STATUS, 32'h3, "registers");

    // At TAG_DEPTH 2 a lane pauses after one queued tag, so a swept chip
    // cannot lead by a line and the sweep is left out
    if (TAG_DEPTH >= 3)
      disable_matched_sweep(frame, 10);
  endtask

  // ==================================================================
  // Chips disabled while their heads are matched (D3)
  // ==================================================================

  // The sweep runs from write edges that disable the chips well before the
  // release decision, so that they drop their heads on their own, to edges
  // late enough for them to take the heads. The check at its end fails if
  // the design's latencies move the decision out of this range. A step of
  // 4 ns and the drift of up to 1.7 ns of the link edges against clk_core
  // between trials stay under one core cycle, so no cycle is skipped.
  localparam int          SWEEP_CHIP_COUNT = 2;
  localparam int          SWEEP_CHIPS[SWEEP_CHIP_COUNT] = '{5, 14};
  localparam int          SWEEP_TRIALS     = 13;
  localparam real         SWEEP_FIRST_NS   = 66.0;
  localparam real         SWEEP_STEP_NS    = 4.0;
  localparam int          PAUSE_TRIALS     = 6;
  localparam int          PAUSE_FIRST      = 256;
  localparam int          TRIALS           = SWEEP_TRIALS + PAUSE_TRIALS;

  function automatic logic [15:0] sweep_mask();
    logic [15:0] mask;
    mask = '0;
    foreach (SWEEP_CHIPS[k])
      mask[SWEEP_CHIPS[k]] = 1'b1;
    return mask;
  endfunction

  // The trigger of a trial is the link edge that takes the last word of
  // the other chips' line. Of the 40 triggers from the earliest on, the
  // one whose nearest clk_reg edge lies closest to offset_ns after it is
  // taken, with that edge.
  function automatic longint sweep_trigger(longint earliest, real offset_ns, real reg_edge_ns, output real edge_ns);
    longint trigger;
    real    best_error;
    trigger    = earliest;
    best_error = 1.0e9;
    edge_ns    = 0.0;
    for (longint candidate = earliest; candidate < earliest + 40; candidate++) begin
      real wanted_ns, nearest_ns, error_ns;
      wanted_ns  = link_edge_ns + (candidate - link_cycle) * LINK_PERIOD + offset_ns;
      nearest_ns = reg_edge_ns + $floor((wanted_ns - reg_edge_ns) / REG_PERIOD + 0.5) * REG_PERIOD;
      error_ns   = (nearest_ns > wanted_ns) ? nearest_ns - wanted_ns : wanted_ns - nearest_ns;
      if (error_ns < best_error) begin
        best_error = error_ns;
        trigger    = candidate;
        edge_ns    = nearest_ns;
      end
    end
    return trigger;
  endfunction

  // Time from the first clk_core edge after a link edge to a clk_reg edge
  function automatic real core_offset(real link_ns, real reg_ns, real core_edge_ns);
    return reg_ns - (core_edge_ns + $ceil((link_ns - core_edge_ns) / core_period) * core_period);
  endfunction

  // As sweep_trigger over 80 triggers, but the clk_reg edge is placed
  // target_ns after the first clk_core edge that follows the trigger
  function automatic longint core_trigger(longint earliest, real target_ns, real reg_edge_ns, real core_edge_ns,
                                          real link_period_ns, output real edge_ns);
    longint trigger;
    real    best_error;
    trigger    = earliest;
    best_error = 1.0e9;
    edge_ns    = 0.0;
    for (longint candidate = earliest; candidate < earliest + 80; candidate++) begin
      real link_ns, wanted_ns, nearest_ns, error_ns;
      link_ns    = link_edge_ns + (candidate - link_cycle) * link_period_ns;
      wanted_ns  = core_edge_ns + $ceil((link_ns - core_edge_ns) / core_period) * core_period + target_ns;
      nearest_ns = reg_edge_ns + $floor((wanted_ns - reg_edge_ns) / REG_PERIOD + 0.5) * REG_PERIOD;
      error_ns   = (nearest_ns > wanted_ns) ? nearest_ns - wanted_ns : wanted_ns - nearest_ns;
      if (error_ns < best_error) begin
        best_error = error_ns;
        trigger    = candidate;
        edge_ns    = nearest_ns;
      end
    end
    return trigger;
  endfunction

  // Link cycles of the last rise and fall of each link_pause bit
  longint pause_rise_cycle[CHIPS];
  longint pause_fall_cycle[CHIPS];

  initial begin : pause_edges
    logic [15:0] previous;
    previous = '0;
    forever begin
      @(link_sample);
      for (int lane = 0; lane < CHIPS; lane++) begin
        if (!previous[lane] && link_pause[lane])
          pause_rise_cycle[lane] = link_cycle;
        if (previous[lane] && !link_pause[lane])
          pause_fall_cycle[lane] = link_cycle;
      end
      previous = link_pause;
    end
  end

  // The swept chips send lines L and L + 1 one line ahead of the others,
  // L + 1 with a CRC error, so that they hold both when the others end L.
  function automatic void sweep_schedule(int frame, int line, longint trigger);
    logic [15:0] chip_mask;
    chip_mask = sweep_mask();
    void'(schedule_lines(chip_mask, frame, line, 2, trigger - (PACKET_WORDS - 1) - FULL_RATE, FULL_RATE, no_skew));
    void'(schedule_lines(ALL_LANES & ~chip_mask, frame, line, 2, trigger - (PACKET_WORDS - 1), FULL_RATE, no_skew));
    foreach (SWEEP_CHIPS[k])
      set_fault(SWEEP_CHIPS[k], frame, line + 1, FAULT_CRC, 0);
  endfunction

  // In each trial the swept chips, one in each row, are disabled by one
  // CHIP_ENABLE write whose clk_reg edge moves in small steps against the
  // trigger, across the release decision of L, and are enabled again after
  // it. Each chip may be present or missing in L and is missing in L + 1.
  // Its bad tag of L + 1 must be dropped and counted in TAGS_BAD exactly
  // once. A second pop of a disabled chip's queue would take that tag
  // uncounted. A good tag taken that way would not show at the ports,
  // because the disabled reader drops it anyway.
  //
  // The last PAUSE_TRIALS trials place the write edge in the core cycle
  // just before the first one that lets the chips take their heads, where
  // the release drop comes before the readers' own drops. PAUSE_THRESHOLD
  // is set to PAUSE_FIRST and one word less in each such trial, so the two
  // slots of L and L + 1 raise both pauses and the first words freed let
  // them fall. Both chips get the same words on the same link edges, so
  // their pauses must fall on the same edge. A reader that freed its slot
  // one core cycle late would fall one link edge later at one of the six
  // thresholds.
  task automatic disable_matched_sweep(input int frame, input int first_line);
    longint      trigger[TRIALS];
    real         edge_ns[TRIALS];
    real         reg_edge_ns, core_edge_ns, link_start_ns, offset_ns, phase_ns, link_period_ns;
    real         last_missing_phase, first_present_phase, target_ns;
    real         first_present_ns[SWEEP_CHIP_COUNT];
    real         first_missing_ns[SWEEP_CHIP_COUNT];
    int          present_trials[SWEEP_CHIP_COUNT];
    int          missing_trials[SWEEP_CHIP_COUNT];
    longint      rise[SWEEP_CHIP_COUNT];
    longint      fall[SWEEP_CHIP_COUNT];
    longint      link_start_cycle;
    logic [15:0] chip_mask;
    logic [31:0] bad_count;
    int          line, index, threshold;
    bit          all_missing;
    string       outcome;
    chip_mask = sweep_mask();
    foreach (SWEEP_CHIPS[k]) begin
      present_trials[k]   = 0;
      missing_trials[k]   = 0;
      first_present_ns[k] = 1.0e9;
      first_missing_ns[k] = 1.0e9;
    end
    last_missing_phase  = -1.0e9;
    first_present_phase = 1.0e9;

    // Clock references
    @(posedge clk_core);
    core_edge_ns = $realtime;
    @(posedge clk_reg);
    reg_edge_ns = $realtime;
    #(DRIVE_DELAY);
    link_start_ns    = link_edge_ns;
    link_start_cycle = link_cycle;

    // First trial
    trigger[0] = sweep_trigger(link_cycle + 2 * FULL_RATE + 8, SWEEP_FIRST_NS, reg_edge_ns, edge_ns[0]);
    sweep_schedule(frame, first_line, trigger[0]);

    for (int trial = 0; trial < TRIALS; trial++) begin
      line      = first_line + 2 * trial;
      threshold = PAUSE_FIRST - (trial - SWEEP_TRIALS);

      // The first pause trial starts afresh from the boundary of the whole
      // sweep, half a core cycle inside the cycle before it. The clk_reg
      // edges are placed against the measured link period.
      if (trial >= SWEEP_TRIALS) begin
        link_period_ns = (link_edge_ns - link_start_ns) / (link_cycle - link_start_cycle);
        if (first_present_phase - last_missing_phase <= 0.0 || first_present_phase - last_missing_phase >= core_period)
          fail($sformatf("chips disabled while matched: missing up to %0.2f ns and present from %0.2f ns after a clk_core edge, no core cycle before the release",
                         last_missing_phase, first_present_phase));
        target_ns = (last_missing_phase + first_present_phase - core_period) / 2.0;
        if (trial == SWEEP_TRIALS) begin
          trigger[trial] = core_trigger(link_cycle + 2 * FULL_RATE + 8, target_ns, reg_edge_ns, core_edge_ns, link_period_ns,
                                        edge_ns[trial]);
          sweep_schedule(frame, line, trigger[trial]);
        end
      end

      // The next trial is queued before this one ends. Its trigger leaves
      // the swept chips a few link cycles for their pauses to fall, and
      // more in the pause trials.
      if (trial + 1 < SWEEP_TRIALS) begin
        trigger[trial + 1] = sweep_trigger(trigger[trial] + 2 * FULL_RATE + 8, SWEEP_FIRST_NS + (trial + 1) * SWEEP_STEP_NS,
                                           reg_edge_ns, edge_ns[trial + 1]);
        sweep_schedule(frame, line + 2, trigger[trial + 1]);
      end else if (trial >= SWEEP_TRIALS && trial + 1 < TRIALS) begin
        trigger[trial + 1] = core_trigger(trigger[trial] + 2 * FULL_RATE + 40, target_ns, reg_edge_ns, core_edge_ns,
                                          link_period_ns, edge_ns[trial + 1]);
        sweep_schedule(frame, line + 2, trigger[trial + 1]);
      end

      // Threshold of a pause trial
      if (trial >= SWEEP_TRIALS) begin
        reg_write_value(PAUSE_THRESHOLD, threshold);
        foreach (SWEEP_CHIPS[k]) begin
          pause_rise_cycle[SWEEP_CHIPS[k]] = -1;
          pause_fall_cycle[SWEEP_CHIPS[k]] = -1;
        end
      end

      // Disable at the chosen edge, enable again
      if (edge_ns[trial] > $realtime + REG_PERIOD)
        #(edge_ns[trial] - $realtime - REG_PERIOD / 2.0);
      reg_write_value(CHIP_ENABLE, ENABLE_RESET & ~chip_mask);
      offset_ns = reg_req_ns - DRIVE_DELAY - (link_edge_ns + (trigger[trial] - link_cycle) * LINK_PERIOD);
      phase_ns  = core_offset(reg_req_ns - DRIVE_DELAY - offset_ns, reg_req_ns - DRIVE_DELAY, core_edge_ns);
      #(1000.0);
      reg_write_value(CHIP_ENABLE, ENABLE_RESET);
      foreach (SWEEP_CHIPS[k]) begin
        rise[k] = pause_rise_cycle[SWEEP_CHIPS[k]];
        fall[k] = pause_fall_cycle[SWEEP_CHIPS[k]];
      end
      if (trial >= SWEEP_TRIALS)
        reg_write_value(PAUSE_THRESHOLD, THRESHOLD_RESET);

      // Each bad tag is counted once
      foreach (SWEEP_CHIPS[k]) begin
        packet_record_t record;
        while (!find_packet(SWEEP_CHIPS[k], frame, line + 1, record))
          @(posedge clk_link);
      end
      #(1000.0);
      reg_read_value(TAGS_BAD, bad_count);
      wait_line(frame, line, 40.0, "chips disabled while matched");
      index       = entry_of(frame, line);
      outcome     = "";
      all_missing = 1'b1;
      foreach (SWEEP_CHIPS[k]) begin
        if (index >= 0 && !line_log[index].missing[SWEEP_CHIPS[k]]) begin
          present_trials[k]++;
          all_missing = 1'b0;
          if (offset_ns < first_present_ns[k])
            first_present_ns[k] = offset_ns;
          outcome = {outcome, $sformatf(", chip %0d present", SWEEP_CHIPS[k])};
        end else begin
          missing_trials[k]++;
          if (offset_ns < first_missing_ns[k])
            first_missing_ns[k] = offset_ns;
          outcome = {outcome, $sformatf(", chip %0d missing", SWEEP_CHIPS[k])};
        end
      end
      if (trial < SWEEP_TRIALS) begin
        if (all_missing && phase_ns > last_missing_phase)
          last_missing_phase = phase_ns;
        if (!all_missing && phase_ns < first_present_phase)
          first_present_phase = phase_ns;
      end else begin
        outcome = {outcome, $sformatf(", PAUSE_THRESHOLD %0d, link_pause falls at link cycles %0d and %0d", threshold, fall[0], fall[1])};
      end
      note($sformatf("disable sweep: clk_reg edge %0.2f ns after the last word of line %0d (%0.2f ns after clk_core)%s, TAGS_BAD %0d",
                     offset_ns, line, phase_ns, outcome, bad_count));
      if (bad_count != (trial + 1) * SWEEP_CHIP_COUNT)
        fail($sformatf("chips disabled while matched, clk_reg edge %0.2f ns after the last word of line %0d: TAGS_BAD reads %0d, expected %0d",
                       offset_ns, line, bad_count, (trial + 1) * SWEEP_CHIP_COUNT));

      // Falls of the two pauses
      if (trial >= SWEEP_TRIALS) begin
        if (!all_missing || phase_ns < first_present_phase - core_period || phase_ns > last_missing_phase)
          fail($sformatf("chips disabled while matched, line %0d: clk_reg edge %0.2f ns after clk_core, outside the core cycle before the release (%0.2f to %0.2f ns)%s",
                         line, phase_ns, first_present_phase - core_period, last_missing_phase, outcome));
        foreach (SWEEP_CHIPS[k])
          if (rise[k] < 0 || fall[k] <= rise[k])
            fail($sformatf("chips disabled while matched, PAUSE_THRESHOLD %0d, line %0d: link_pause[%0d] did not rise and fall while the chips were disabled",
                           threshold, line, SWEEP_CHIPS[k]));
        if (all_missing && fall[1] != fall[0])
          fail($sformatf("chips disabled while matched, PAUSE_THRESHOLD %0d, line %0d: link_pause[%0d] fell at link cycle %0d, link_pause[%0d] at %0d",
                         threshold, line, SWEEP_CHIPS[1], fall[1], SWEEP_CHIPS[0], fall[0]));
      end
    end

    // Every line of the sweep, and the swept chips back in the lines after it
    line = first_line + 2 * TRIALS;
    void'(schedule_lines(ALL_LANES, frame, line, 2, trigger[TRIALS - 1] + 2 * FULL_RATE + 8, FULL_RATE, no_skew));
    wait_line(frame, line + 1, 60.0, "chips enabled after the sweep");
    wait_lanes_idle(10.0, "chips enabled after the sweep");
    for (int trial = 0; trial < TRIALS; trial++) begin
      expect_line(frame, first_line + 2 * trial, 16'h0000, ALL_LANES & ~chip_mask, "chips disabled while matched");
      expect_line(frame, first_line + 2 * trial + 1, chip_mask, ALL_LANES, "chips disabled while matched");
    end
    expect_line(frame, line, 16'h0000, ALL_LANES, "chips enabled after the sweep");
    expect_line(frame, line + 1, 16'h0000, ALL_LANES, "chips enabled after the sweep");

    // For each chip the sweep must start four core cycles before the first
    // edge that lets it take its head, and reach that edge
    foreach (SWEEP_CHIPS[k])
      if (present_trials[k] == 0 || first_missing_ns[k] > first_present_ns[k] - 4 * core_period)
        fail($sformatf("chip %0d disabled while matched: present in %0d trials from %0.2f ns, missing in %0d from %0.2f ns, the sweep does not span the release",
                       SWEEP_CHIPS[k], present_trials[k], first_present_ns[k], missing_trials[k], first_missing_ns[k]));
    expect_counters("chips disabled while matched", released_count, 0, missing_count, TRIALS * SWEEP_CHIP_COUNT, 0, 0, 0);
  endtask

  // ==================================================================
  // One stream held with PAUSE_THRESHOLD at 385
  // ==================================================================

  // The threshold lets a FIFO take a fourth line, and axis0 is held for
  // 15,000 to 30,000 core cycles while lines 3 and 4 sit in merge lane 0.
  // Every chip is paused behind them, row 0 with full FIFOs. When tready
  // rises the chips of row 0 free their slots last, and every line must
  // still wait for them, since a paused chip loses no line.
  task automatic test_pause_stall();
    skew_t skew;
    int    frame, hold_cycles;
    real   deadline;
    frame       = 16'h7F26;
    skew        = random_skew(0, 3);
    hold_cycles = 15000 + random_below(15001);
    reg_write_value(PAUSE_THRESHOLD, 385);
    void'(schedule_lines(ALL_LANES, frame - 1, 254, 16, base_now(4), FULL_RATE, skew));

    // axis0 is held after the last word of line 2
    wait_line(frame, 1, 80.0, "pause stall");
    hold_after_tlast[0] = 1'b1;
    deadline = $realtime + 40000.0;
    while (hold_after_tlast[0] && $realtime < deadline)
      @(posedge clk_core);
    if (hold_after_tlast[0])
      fail("pause stall: line 2 did not end on axis0");
    note($sformatf("pause stall: axis0_tready held low for %0d core cycles", hold_cycles));
    repeat (hold_cycles)
      @(posedge clk_core);
    tready_mode[0] = TREADY_ALWAYS;

    wait_line(frame, 13, 400.0, "pause stall");
    wait_lanes_idle(10.0, "pause stall");
    for (int line = 0; line < 14; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, "pause stall");
    expect_no_line(frame - 1, 254, "pause stall");
    expect_no_line(frame - 1, 255, "pause stall");
    expect_counters("pause stall", released_count, 0, 0, 0, -1, 0, 0);
  endtask

  // ==================================================================
  // CRC errors on one chip at every tag depth
  // ==================================================================

  // Chip 2 sends lines 11 and 12 with one pixel bit flipped. It is missing
  // from those two lines and sends line 13 ahead of the other chips, whose
  // queues are full at TAG_DEPTH 2. Line 13 must still wait for them.
  task automatic test_crc_depth();
    skew_t skew;
    int    frame;
    frame = 16'h1358;
    skew  = random_skew(0, 2);
    void'(schedule_lines(ALL_LANES, frame, 0, 16, base_now(4), FULL_RATE, skew));
    set_fault(2, frame, 11, FAULT_FLIP, 16 * (HEADER_WORDS + random_below(LINE_PIXELS)) + random_below(16));
    set_fault(2, frame, 12, FAULT_FLIP, 16 * (HEADER_WORDS + random_below(LINE_PIXELS)) + random_below(16));
    wait_line(frame, 15, 300.0, "CRC errors");
    wait_lanes_idle(10.0, "CRC errors");
    for (int line = 0; line < 16; line++)
      expect_line(frame, line, (line == 11 || line == 12) ? 16'h0004 : 16'h0000, 16'hFFFF, "CRC errors on chip 2");
    expect_counters("CRC errors", released_count, 0, missing_count, 2, stale_count, 0, 0);
  endtask

  // ==================================================================
  // Acquisition with one row a frame ahead
  // ==================================================================

  // Records of packets that ended while RUN was 0. Their tags were
  // dropped, so no released line may show them.
  function automatic void forget_packets(logic [15:0] lanes, real from_ns, real to_ns);
    for (int lane = 0; lane < CHIPS; lane++)
      if (lanes[lane]) begin
        int keys[$];
        foreach (sent[lane][key])
          if (sent[lane][key].end_ns >= from_ns && sent[lane][key].end_ns <= to_ns)
            keys.push_back(key);
        foreach (keys[k])
          sent[lane].delete(keys[k]);
      end
  endfunction

  function automatic void drop_frame_items(int lane, int frame);
    for (int i = tx_queue[lane].size() - 1; i >= 0; i--)
      if (tx_queue[lane][i].frame == frame)
        tx_queue[lane].delete(i);
  endfunction

  // Row 0 is held paused behind a stalled axis0 while RUN is 0, and row 1
  // runs on through a shortened frame 5A01 (lines 0, 1, FE and FF). After
  // RUN rises row 0 sends line 0 of 5A01 and row 1 line 0 of 5A02,
  // row1_lag link cycles later. Row 0 sends the first head_lines and the last tail_lines
  // of 5A01, which carry row 0 with row 1 missing, and both rows send
  // next_lines lines of 5A02, which carry every chip. Lines 5A00/4 to
  // 5A00/EF and the lines of 5A01 that row 0 leaves out are skipped.
  localparam logic [15:0] ROW0_LANES = 16'h00FF;
  localparam logic [15:0] ROW1_LANES = 16'hFF00;
  localparam longint      LATER      = 64'h0000_0100_0000_0000;

  task automatic acquire_rows_apart(input int timeout, input int head_lines, input int tail_lines,
                                    input int next_lines, input int row1_lag, input string what);
    skew_t       skew;
    longint      base, start;
    int          frame, started[CHIPS], extra_line[CHIPS];
    int          lines_upper[$], lines_lower[4], code_unused;
    real         run_low_ns, deadline;
    logic [15:0] done_lanes;
    frame       = 16'h5A00;
    skew        = random_skew(0, 2);
    lines_lower = '{0, 1, 254, 255};
    for (int line = 0; line < head_lines; line++)
      lines_upper.push_back(line);
    for (int line = LINE_PIXELS - tail_lines; line < LINE_PIXELS; line++)
      lines_upper.push_back(line);
    if (timeout != TIMEOUT_RESET)
      reg_write_value(TIMEOUT, timeout);

    base = schedule_lines(ALL_LANES, frame - 1, 254, 6, base_now(4), FULL_RATE, skew);
    base = schedule_lines(ALL_LANES, frame, 240, 7, base, FULL_RATE, skew);
    base = schedule_lines(ROW0_LANES, frame, 247, 3, base, FULL_RATE, skew);
    foreach (lines_upper[k])
      void'(schedule_lines(ROW0_LANES, frame + 1, lines_upper[k], 1, base + k * FULL_RATE, FULL_RATE, skew));
    foreach (lines_lower[k])
      void'(schedule_lines(ROW1_LANES, frame + 1, lines_lower[k], 1, base + k * FULL_RATE, FULL_RATE, skew));
    void'(schedule_lines(ALL_LANES, frame + 2, 0, next_lines, base, FULL_RATE, skew));
    for (int lane = 0; lane < CHIPS; lane++)
      if (ROW0_LANES[lane])
        set_item(lane, frame + 1, 0, LATER, SENT_GOOD, 1'b0);
      else
        set_item(lane, frame + 2, 0, LATER, SENT_GOOD, 1'b0);

    // axis0 held from line F2, RUN = 0 three line times later
    wait_line_header(frame, 242, 300.0, what, code_unused);
    tready_mode[0] = TREADY_HELD;
    wait_link_cycles(3 * FULL_RATE);
    reg_write_value(CONTROL, 32'h0);
    run_low_ns = reg_req_ns;

    // Row 1 sends the rest of its lines up to 5A02/0
    deadline = $realtime + 300000.0;
    forever begin
      done_lanes = '0;
      for (int lane = 0; lane < CHIPS; lane++)
        done_lanes[lane] = !tx_active[lane] && tx_queue[lane].size() != 0 && tx_queue[lane][0].frame == frame + 2;
      if ((done_lanes & ROW1_LANES) == ROW1_LANES || $realtime > deadline)
        break;
      @(posedge clk_link);
    end
    if ((done_lanes & ROW1_LANES) != ROW1_LANES)
      fail($sformatf("%s: row 1 did not run on while RUN was 0 (lanes %h done)", what, done_lanes));

    // axis0 free again. Each chip of row 0 sends one more line of 5A00
    // and leaves out the rest of that frame.
    for (int lane = 0; lane < CHIPS; lane++) begin
      started[lane]    = tx_started[lane];
      extra_line[lane] = -1;
    end
    tready_mode[0] = TREADY_ALWAYS;
    deadline = $realtime + 100000.0;
    forever begin
      done_lanes = '0;
      for (int lane = 0; lane < CHIPS; lane++)
        if (ROW0_LANES[lane] && tx_started[lane] > started[lane]) begin
          if (extra_line[lane] < 0) begin
            extra_line[lane] = tx_current[lane].line;
            drop_frame_items(lane, frame);
          end
          done_lanes[lane] = !tx_active[lane];
        end
      if (done_lanes == ROW0_LANES || $realtime > deadline)
        break;
      @(posedge clk_link);
    end
    if (done_lanes != ROW0_LANES)
      fail($sformatf("%s: row 0 did not send a line after axis0 was freed (lanes %h)", what, done_lanes));
    note($sformatf("%s: row 0 sent line %h/%0d after axis0 was freed", what, frame, extra_line[0]));

    // RUN = 1, then line 0 of each row's next frame
    reg_write_value(CONTROL, 32'h1);
    forget_packets(ALL_LANES, run_low_ns, $realtime);
    start = link_cycle + 2;
    for (int lane = 0; lane < CHIPS; lane++)
      if (ROW0_LANES[lane])
        set_item(lane, frame + 1, 0, start + skew[lane], SENT_GOOD, 1'b0);
      else
        set_item(lane, frame + 2, 0, start + row1_lag + skew[lane], SENT_GOOD, 1'b0);

    wait_line(frame + 2, next_lines - 1, 30.0 * (lines_upper.size() + next_lines), what);
    begin
      packet_record_t upper, lower;
      if (find_packet(0, frame + 1, 0, upper) && find_packet(8, frame + 2, 0, lower))
        note($sformatf("%s: line 0 ended at %0.3f us on chip 0 (5A01) and %0.3f us on chip 8 (5A02), 5A01/0 sent from %0.3f us",
                       what, upper.end_ns / 1000.0, lower.end_ns / 1000.0, first_word_ns(frame + 1, 0) / 1000.0));
    end
    for (int line = 0; line < 4; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, {what, ", first frame"});
    for (int line = 240; line < 244; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, {what, ", first frame"});
    expect_no_line(frame, 244, {what, ": RUN = 0"});
    foreach (lines_upper[k])
      expect_line(frame + 1, lines_upper[k], ROW1_LANES, 16'hFFFF, {what, ", row 1 a frame ahead"});
    for (int line = 0; line < next_lines; line++)
      expect_line(frame + 2, line, 16'h0000, 16'hFFFF, {what, ", both rows back"});
    expect_no_line(frame + 3, 0, what);
    wait_lanes_idle(10.0, what);
    expect_counters(what, released_count, 236 + LINE_PIXELS - lines_upper.size(), missing_count, 0, -1, 0, 0);
  endtask

  task automatic test_acquire_skew();
    acquire_rows_apart(TIMEOUT_RESET, 2, 2, 3, 33, "acquisition with skewed rows");
  endtask

  // TIMEOUT is under one line time. Row 1 holds line 0 of 5A02 through
  // every line of 5A01 and must not start the time-out, so row 0 stays
  // present in 5A01 and both rows in 5A02.
  task automatic test_acquire_timeout();
    acquire_rows_apart(1500, 16, 4, 24, 33, "acquisition with skewed rows, TIMEOUT 1500");
  endtask

  // TIMEOUT is 120 core cycles, and row 1 sends line 0 of 5A02 40 link
  // cycles (240 core cycles) after row 0 sends line 0 of 5A01. Row 1 is
  // marked at the acquisition's time-out, and its NEWER then appears only
  // after the hold-off. It must not start the time-out for line 1 of 5A01.
  task automatic test_acquire_late();
    acquire_rows_apart(120, 4, 2, 3, 40, "acquisition with the newer row late, TIMEOUT 120");
  endtask

  // ==================================================================
  // Link reset with tags queued behind a silent chip
  // ==================================================================

  // TIMEOUT is at its largest, so nothing is released while one chip is
  // silent after line 0 and the others queue 1 to TAG_DEPTH - 1 lines.
  // A link reset of 110 to 210 ns from a random phase clears the queues.
  // The cleared tags were never received with an error nor dropped as
  // stale, so TAGS_BAD and TAGS_STALE must not move.
  localparam int LINK_RESET_EPISODES = 4;

  task automatic test_link_reset_tags();
    skew_t       skew;
    longint      base;
    int          frame, silent, queued;
    real         length_ns, phase_ns;
    logic [31:0] bad_before, stale_before, bad_after, stale_after;
    reg_write_value(TIMEOUT, 32'hFFFF);
    for (int episode = 0; episode <= LINK_RESET_EPISODES; episode++) begin
      string what;
      frame = 16'h0D00 + episode;
      skew  = random_skew(0, 3);
      base  = schedule_lines(ALL_LANES, frame, 0, 1, base_now(4), FULL_RATE, skew);
      if (episode == LINK_RESET_EPISODES) begin
        void'(schedule_lines(ALL_LANES, frame, 1, 2, base, FULL_RATE, skew));
        wait_line(frame, 2, 80.0, "after the link resets");
        break;
      end

      silent    = random_below(CHIPS);
      queued    = 1 + episode % (TAG_DEPTH - 1);
      length_ns = (episode == 0) ? LINK_RESET_NS : (episode == 1) ? 210.0 : LINK_RESET_NS + random_below(101);
      phase_ns  = random_below(1000) * LINK_PERIOD / 1000.0;
      what      = $sformatf("link reset of %0.0f ns with chip %0d silent and %0d lines queued", length_ns, silent, queued);
      void'(schedule_lines(ALL_LANES & ~(16'h0001 << silent), frame, 1, queued, base, FULL_RATE, skew));
      wait_line(frame, 0, 80.0, what);
      wait_lanes_idle(80.0, what);
      #(4000.0);
      reg_read_value(TAGS_BAD, bad_before);
      reg_read_value(TAGS_STALE, stale_before);
      expect_no_line(frame, 1, what);

      @(posedge clk_link);
      #(phase_ns);
      note($sformatf("%s, %0.1f ns after a clk_link edge", what, phase_ns));
      pulse_link_reset(length_ns);
      wait_pause(16'h0000, 20.0, what);
      reg_read_value(TAGS_BAD, bad_after);
      reg_read_value(TAGS_STALE, stale_after);
      if (bad_after != bad_before)
        fail($sformatf("%s: TAGS_BAD went from %0d to %0d", what, bad_before, bad_after));
      if (stale_after != stale_before)
        fail($sformatf("%s: TAGS_STALE went from %0d to %0d", what, stale_before, stale_after));
      expect_no_line(frame, 1, what);
    end
    for (int episode = 0; episode <= LINK_RESET_EPISODES; episode++)
      expect_line(16'h0D00 + episode, 0, 16'h0000, 16'hFFFF, "link resets with queued tags");
    expect_line(16'h0D00 + LINK_RESET_EPISODES, 1, 16'h0000, 16'hFFFF, "after the link resets");
    expect_line(16'h0D00 + LINK_RESET_EPISODES, 2, 16'h0000, 16'hFFFF, "after the link resets");
    expect_counters("link resets with queued tags", released_count, 0, 0, 0, 0, 0, 0);
  endtask

  // ==================================================================
  // Trailing chip that fails its first line 0 after a link reset
  // ==================================================================

  // Every chip sends a line every 270 link cycles, and one chip trails
  // the others by 3 to 8 link cycles. The link reset cuts line FDC2/F4,
  // and every chip goes on from FDC2/F5. The trailing chip's line FDC3/0
  // fails its CRC, so it is missing from every line of FDC3. Its line
  // FDC4/0 ends its resynchronization, and it is present from FDC4/1 on.
  // Lines 04 to EF of FDC2 and FDC3 are left out and skipped.
  localparam int RESYNC_PERIOD = 270;
  localparam int RESYNC_LINES  = 24;

  task automatic test_resync_crc();
    skew_t       skew;
    longint      base;
    int          frame, late, code_unused, expected_stale, index;
    real         length_ns;
    logic [15:0] late_mask;
    string       what;
    frame      = 16'hFDC2;
    late       = random_below(CHIPS);
    late_mask  = 16'h0001 << late;
    skew       = no_skew;
    skew[late] = 3 + random_below(6);
    length_ns  = LINK_RESET_NS + random_below(101);
    what       = $sformatf("chip %0d %0d link cycles late, CRC error on line 0 after a link reset of %0.0f ns",
                           late, skew[late], length_ns);
    note(what);
    reg_write_value(TIMEOUT, 600);

    // Lines in step up to the reset
    base = schedule_lines(ALL_LANES, frame, 0, 4, base_now(4), RESYNC_PERIOD, skew);
    void'(schedule_lines(ALL_LANES, frame, 240, 16, base, RESYNC_PERIOD, skew));
    wait_line(frame, 243, 200.0, what);
    #(random_below(1000));
    pulse_link_reset(length_ns);
    flush_queues();

    // The checker's time-out rule does not know resynchronization, so the
    // trailing chip is left to the checks below until it is present again.
    uncertain[late] = 1'b1;
    wait_lanes_idle(20.0, what);
    wait_pause(16'h0000, 20.0, what);

    // Every chip from the same line, the trailing chip's FDC3/0 corrupted
    base = schedule_lines(ALL_LANES, frame, 245, 11, base_now(4), RESYNC_PERIOD, skew);
    base = schedule_lines(ALL_LANES, frame + 1, 0, 4, base, RESYNC_PERIOD, skew);
    base = schedule_lines(ALL_LANES, frame + 1, 240, 16, base, RESYNC_PERIOD, skew);
    void'(schedule_lines(ALL_LANES, frame + 2, 0, RESYNC_LINES + 1, base, RESYNC_PERIOD, skew));
    set_fault(late, frame + 1, 0, FAULT_CRC, 0);

    // FDC3/0 released at the time-out of the acquisition
    wait_line_header(frame + 1, 0, 400.0, what, code_unused);
    reg_expect(TIMEOUT_MARKS, late_mask, {what, ": mark after FDC3/0"});
    wait_line(frame + 2, RESYNC_LINES, 1000.0, what);
    wait_lanes_idle(20.0, what);

    for (int line = 0; line < 4; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, {what, ": before the reset"});
    for (int line = 240; line < 244; line++)
      expect_line(frame, line, 16'h0000, 16'hFFFF, {what, ": before the reset"});
    for (int line = 244; line < LINE_PIXELS; line++)
      expect_no_line(frame, line, {what, ": resynchronizing"});
    for (int line = 0; line < 4; line++)
      expect_line(frame + 1, line, late_mask, 16'hFFFF, {what, ": resynchronizing"});
    for (int line = 240; line < LINE_PIXELS; line++)
      expect_line(frame + 1, line, late_mask, 16'hFFFF, {what, ": resynchronizing"});
    expect_line(frame + 2, 0, 16'h0000, ~late_mask, {what, ": line 0 of the next frame"});
    for (int line = 1; line <= RESYNC_LINES; line++)
      expect_line(frame + 2, line, 16'h0000, 16'hFFFF, {what, ": after its next line 0"});

    // The line-0 tag that ends the resynchronization counts as stale
    // when it comes after the release of FDC4/0.
    expected_stale = 0;
    index = entry_of(frame + 2, 0);
    if (index >= 0 && line_log[index].missing[late])
      expected_stale = 1;
    note($sformatf("%s: chip %0d %s in FDC4/0", what, late, expected_stale ? "missing" : "present"));
    expect_counters(what, released_count, 2 * 236, 20 + expected_stale, 1, expected_stale, 0, 0);
  endtask
