// --------------------------------------------------------------------
// jfa_aligner.sv
// Frame aligner: next line, release decision, time-out
// --------------------------------------------------------------------

module jfa_aligner
  import jfa_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic [CHIPS-1:0][1:0] status,
  input  logic [15:0]           frame_bus,
  output logic [CHIPS-1:0]      frame_select,
  input  logic [ROWS-1:0]       row_match_counter,

  input  logic                  run,
  input  logic [CHIPS-1:0]      chip_enable,
  input  logic [15:0]           timeout,

  input  logic [ROWS-1:0]       line_done,
  input  logic                  hold,
  input  logic                  open,
  input  logic                  restart,
  input  logic                  link_in_reset,
  input  logic [CHIPS-1:0]      stale_drop,

  output logic [15:0]           next_frame,
  output logic [7:0]            next_line,
  output logic                  acquire,
  output logic                  acquire_floor,
  output logic                  resync,

  output logic [CHIPS-1:0]      release_take,
  output logic [CHIPS-1:0]      release_drop,
  output logic                  release_valid,
  output logic [15:0]           release_frame,
  output logic [7:0]            release_line,
  output logic                  release_counter,
  output logic [CHIPS-1:0]      release_missing,
  output logic [CHIPS-1:0]      release_enable,
  output logic                  release_first,

  output logic [CHIPS-1:0]      timeout_marks,
  output logic                  idle,
  output logic                  line_released,
  output logic                  line_skipped,
  output logic [4:0]            missing_count
);

  // The readers register the next line, their head and the key compare
  // before the status, and the status is registered again here, so the
  // statuses reflect a release five cycles later. One cycle is spare.
  localparam logic [2:0] HOLDOFF_CYCLES = 3'd6;
  localparam logic [1:0] ROW_LINES      = 2'd2;
  localparam int         CHIP_BITS      = $clog2(CHIPS);

  // Chip k is selected at index k + 1, and its frame reaches the compare
  // at index k + 3, through the reader's register and the bus register.
  localparam logic [CHIP_BITS:0] SELECT_LAST = (CHIP_BITS + 1)'(CHIPS + 3);

  logic [CHIPS-1:0][1:0] status_held;
  logic [ROWS-1:0]       row_counter_held;

  logic [CHIPS-1:0] ready;
  logic [CHIPS-1:0] matched;
  logic [CHIPS-1:0] waiting;
  logic [CHIPS-1:0] present;
  logic [CHIPS-1:0] resync_mask;

  logic all_ready;
  logic any_ready;
  logic any_present;

  logic [CHIPS-1:0] ahead;
  logic [CHIPS-1:0] leading;
  logic             listened;
  logic             any_fresh;
  logic             first_fresh;

  logic [2:0] holdoff;
  logic       listening;
  logic       stall;
  logic       allowed;
  logic       decide;
  logic       select_start;
  logic       release_decide;
  logic       sent;
  logic       advance;

  logic run_delayed;
  logic acquire_start;
  logic next_valid;
  logic link_in_reset_delayed;

  logic                  selecting;
  logic [CHIP_BITS:0]    select_index;
  logic [CHIPS-1:0]      select_sent;
  logic [CHIPS-1:0]      select_arrived;
  logic [15:0]           frame_held;
  logic                  candidate_valid;
  logic [15:0]           candidate_distance;
  logic                  candidate_older;
  logic                  select_found;
  logic [15:0]           select_frame;
  logic                  select_end;
  logic                  select_load;

  logic        bus_counter;
  logic [23:0] following_line;
  logic        frame_is_new;
  logic        last_valid;

  logic        timer_running;
  logic        timer_fresh;
  logic        timer_restart;
  logic        timer_start;
  logic        timer_clear;
  logic        timer_enable;
  logic [15:0] timer_count;
  logic        low_count_full;
  logic        expired;

  logic [ROWS-1:0][1:0] held_lines;
  logic [4:0]           missing_total;

  logic line_clock;
  logic descriptor_clock;
  logic timer_clock;

  // ------------------------------------------------------------------
  // Reader inputs
  // ------------------------------------------------------------------

  // The statuses and row buses come from readers up to 2.3 mm away, so
  // they are registered here and the release decision starts from local
  // flip-flops.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status_held      <= '0;
      row_counter_held <= '0;
      frame_held       <= '0;
    end else begin
      status_held      <= status;
      row_counter_held <= row_match_counter;
      frame_held       <= frame_bus;
    end
  end

  // ------------------------------------------------------------------
  // Chip status decode
  // ------------------------------------------------------------------

  // Resynchronizing chips are excused only outside acquisition, because
  // acquisition already discards every tag up to line 0 on every chip.
  always_comb begin
    for (int i = 0; i < CHIPS; i++) begin
      ready[i]   = status_held[i] != STATUS_NONE;
      matched[i] = status_held[i] == STATUS_MATCH;
      waiting[i] = chip_enable[i] && !timeout_marks[i] && !(resync_mask[i] && !acquire);
    end
  end

  assign present     = matched & chip_enable;
  assign all_ready   = &(ready | ~waiting);
  assign any_ready   = |(ready & waiting);
  assign any_present = |present;

  // A chip that already shows a status in the first cycle of listening
  // held its tag before N became the next line: it is ahead, as the
  // chips of a newer frame after an acquisition and the chips that a
  // stalled or paused neighbour left a line ahead are. A MATCH that
  // appears later comes from a tag that arrived while N was next, and
  // only such a fresh status times the others. NEWER is never fresh,
  // because the chip that shows it holds a later line.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      listened <= 1'b0;
      ahead    <= '0;
    end else if (decide || acquire_start || link_in_reset || select_end) begin
      listened <= 1'b0;
    end else if (listening && !listened) begin
      listened <= 1'b1;
      ahead    <= ready;
    end
  end

  // A chip that was ahead while some waiting chip was not stays leading
  // on the lines that follow. A leading chip that its pause held until
  // the last release receives each tag just after N advances, less than
  // a line ahead of the others, and must not start the time-out for
  // them. It leads no longer once it shows nothing when the first fresh
  // status comes, or when no waiting chip is left that does not lead.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      leading <= '0;
    end else if (acquire_start || link_in_reset || !(|(waiting & ~leading))) begin
      leading <= '0;
    end else if (listening && !listened && !all_ready) begin
      leading <= leading | (ready & waiting);
    end else if (first_fresh) begin
      leading <= leading & ready;
    end
  end

  assign any_fresh   = listened && |(matched & waiting & ~ahead & ~leading);
  assign first_fresh = (timer_start || timer_running) && !timer_fresh && listening && any_fresh;

  // ------------------------------------------------------------------
  // Release decision
  // ------------------------------------------------------------------

  // A line is released only once some waiting chip has a tag, so a wait
  // set that is empty (all chips disabled or excused) never releases.
  // Statuses are ignored while BIST holds the aligner, because the readers
  // then see their lanes cleared before they are flushed themselves.
  assign listening = holdoff == 3'd0 && !hold && !selecting;

  always_comb begin
    stall = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (held_lines[r] == ROW_LINES && !line_done[r]) begin
        stall = 1'b1;
      end
    end
  end

  assign allowed = listening && !stall && open && run && !link_in_reset;
  assign decide         = allowed && ((all_ready && any_ready) || expired);
  assign select_start   = decide && acquire;
  assign release_decide = decide && !acquire;
  assign sent           = release_decide && any_present;
  assign advance        = release_decide;

  // ------------------------------------------------------------------
  // Mode events
  // ------------------------------------------------------------------

  // Every chip resynchronizes after a link reset, so the aligner acquires
  // again rather than skipping the rest of the frame line by line.
  assign acquire_start = restart || (run && !run_delayed) || (link_in_reset_delayed && !link_in_reset);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_delayed           <= 1'b0;
      link_in_reset_delayed <= 1'b0;
      resync                <= 1'b0;
    end else begin
      run_delayed           <= run;
      link_in_reset_delayed <= link_in_reset;
      resync                <= restart || (link_in_reset_delayed && !link_in_reset);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (decide || acquire_start || link_in_reset || select_end) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acquire <= 1'b1;
    end else if (acquire_start) begin
      acquire <= 1'b1;
    end else if (select_load) begin
      acquire <= 1'b0;
    end
  end

  // N is kept through BIST. A chip that was later than the time-out just
  // before BIST still holds that line and sends it after BIST, so in the
  // acquisition that follows a line-0 tag older than N is stale.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
    end else if ((run && !run_delayed) || link_in_reset) begin
      next_valid <= 1'b0;
    end else if (advance) begin
      next_valid <= 1'b1;
    end
  end

  assign acquire_floor = acquire && next_valid;

  // ------------------------------------------------------------------
  // Frame selection at acquisition
  // ------------------------------------------------------------------

  // The chips that match in an acquisition can hold line 0 of different
  // frames, because a chip that drops its tags is not held back by its
  // FIFO while a stalled stream holds the chips of its row. The decision
  // therefore releases nothing. Each matching chip is selected in turn to
  // drive its frame onto the bus, the oldest frame becomes N, and line 0
  // of that frame is then released by the usual rules. Chips with a newer
  // line 0 show NEWER and keep their tags, so they pause until N reaches
  // them.
  assign select_end         = selecting && select_index == SELECT_LAST;
  assign select_load        = select_end && select_found;
  assign candidate_valid    = |(select_arrived & present);
  assign candidate_distance = frame_held - select_frame;
  assign candidate_older    = candidate_distance[15];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      selecting      <= 1'b0;
      select_index   <= '0;
      frame_select   <= '0;
      select_sent    <= '0;
      select_arrived <= '0;
      select_found   <= 1'b0;
      select_frame   <= '0;
    end else if (acquire_start || link_in_reset || hold || !run || !open) begin
      selecting      <= 1'b0;
      frame_select   <= '0;
      select_sent    <= '0;
      select_arrived <= '0;
    end else if (select_start) begin
      selecting    <= 1'b1;
      select_index <= '0;
      select_found <= 1'b0;
    end else if (selecting) begin
      frame_select   <= select_index[CHIP_BITS] ? '0 : CHIPS'(1) << select_index[CHIP_BITS-1:0];
      select_sent    <= frame_select;
      select_arrived <= select_sent;
      if (candidate_valid && (!select_found || candidate_older)) begin
        select_frame <= frame_held;
        select_found <= 1'b1;
      end
      if (select_end) begin
        selecting <= 1'b0;
      end else begin
        select_index <= select_index + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Next line
  // ------------------------------------------------------------------

  assign bus_counter    = |row_counter_held;
  assign following_line = {next_frame, next_line} + 24'd1;

  jfa_clock_gate u_line_gate (
    .clock       (clock),
    .enable      (advance || select_load),
    .test_enable (test_enable),
    .gated_clock (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      next_frame <= '0;
      next_line  <= '0;
    end else if (acquire) begin
      next_frame <= select_frame;
      next_line  <= 8'd0;
    end else begin
      next_frame <= following_line[23:8];
      next_line  <= following_line[7:0];
    end
  end

  // ------------------------------------------------------------------
  // Release descriptor
  // ------------------------------------------------------------------

  // The last sent frame stays in release_frame, so it serves as the
  // reference for the frame header decision.
  assign frame_is_new = !last_valid || next_frame != release_frame;

  jfa_clock_gate u_descriptor_gate (
    .clock       (clock),
    .enable      (sent),
    .test_enable (test_enable),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock or negedge reset_n) begin
    if (!reset_n) begin
      release_frame   <= '0;
      release_line    <= '0;
      release_counter <= 1'b0;
      release_missing <= '0;
      release_enable  <= '0;
      release_first   <= 1'b0;
    end else begin
      release_frame   <= next_frame;
      release_line    <= next_line;
      release_counter <= bus_counter;
      release_missing <= ~present;
      release_enable  <= chip_enable;
      release_first   <= frame_is_new;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
    end else if (acquire_start) begin
      last_valid <= 1'b0;
    end else if (sent) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_take  <= '0;
      release_drop  <= '0;
    end else begin
      release_valid <= sent;
      release_take  <= release_decide ? present : '0;
      release_drop  <= release_decide ? matched & ~chip_enable : '0;
    end
  end

  // ------------------------------------------------------------------
  // Time-out
  // ------------------------------------------------------------------

  // The count starts with the first status of a waiting chip. While
  // only chips that are ahead or leading show one, it runs to 65,535
  // cycles, so that the chips behind them, up to a line time away, are
  // not marked for it. The first fresh status starts it again from 0,
  // and from there it expires at TIMEOUT.
  assign timer_clear   = decide || !run || !open || link_in_reset || acquire_start;
  assign timer_start   = !timer_running && listening && any_ready;
  assign timer_restart = timer_running && !timer_fresh && listening && any_fresh;
  assign timer_enable  = timer_running || timer_start;

  jfa_clock_gate u_timer_gate (
    .clock       (clock),
    .enable      (timer_enable),
    .test_enable (test_enable),
    .gated_clock (timer_clock)
  );

  // The count is split into two bytes and the carry between them is
  // registered one count ahead, because a 16-bit ripple increment does
  // not fit the core cycle at the slow corner.
  always_ff @(posedge timer_clock or negedge reset_n) begin
    if (!reset_n) begin
      timer_count    <= '0;
      low_count_full <= 1'b0;
    end else if (timer_restart) begin
      timer_count    <= '0;
      low_count_full <= 1'b0;
    end else if (timer_running) begin
      timer_count[7:0] <= timer_count[7:0] + 8'd1;
      low_count_full   <= timer_count[7:0] == 8'hFE;
      if (low_count_full) begin
        timer_count[15:8] <= timer_count[15:8] + 8'd1;
      end
    end else begin
      timer_count    <= '0;
      low_count_full <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timer_running <= 1'b0;
      timer_fresh   <= 1'b0;
      expired       <= 1'b0;
    end else if (timer_clear) begin
      timer_running <= 1'b0;
      timer_fresh   <= 1'b0;
      expired       <= 1'b0;
    end else begin
      if (timer_start) begin
        timer_running <= 1'b1;
      end
      if (first_fresh) begin
        timer_fresh <= 1'b1;
      end
      if (timer_running && !timer_restart &&
          (timer_fresh ? timer_count >= timeout : timer_count == 16'hFFFF)) begin
        expired <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Time-out marks and resynchronization mask
  // ------------------------------------------------------------------

  // A stale tag also clears the mark, because it shows that the chip is
  // alive. A chip that lags the others by a few cycles after one lost
  // line would otherwise stay marked, and missing, for good. An
  // acquisition clears every mark, so that each chip is waited for at
  // line 0.

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timeout_marks <= '0;
    end else if (acquire_start) begin
      timeout_marks <= '0;
    end else begin
      for (int i = 0; i < CHIPS; i++) begin
        if (decide && expired && chip_enable[i] && !ready[i]) begin
          timeout_marks[i] <= 1'b1;
        end else if ((listening && ready[i]) || stale_drop[i]) begin
          timeout_marks[i] <= 1'b0;
        end
      end
    end
  end

  // The mask follows the reader's resynchronization, which its first
  // good line-0 tag ends: as a status, or as a stale drop when that tag
  // comes after its line was released.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      resync_mask <= '0;
    end else if (link_in_reset || restart) begin
      resync_mask <= '1;
    end else begin
      for (int i = 0; i < CHIPS; i++) begin
        if ((listening && ready[i]) || stale_drop[i]) begin
          resync_mask[i] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Lines held by the merge lanes
  // ------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_lines <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (sent && !line_done[r]) begin
          held_lines[r] <= held_lines[r] + 2'd1;
        end else if (!sent && line_done[r]) begin
          held_lines[r] <= held_lines[r] - 2'd1;
        end
      end
    end
  end

  assign idle = held_lines == '0;

  // ------------------------------------------------------------------
  // Counter events
  // ------------------------------------------------------------------

  always_comb begin
    missing_total = '0;
    for (int i = 0; i < CHIPS; i++) begin
      missing_total = missing_total + 5'(release_missing[i]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_released <= 1'b0;
      line_skipped  <= 1'b0;
      missing_count <= '0;
    end else begin
      line_released <= release_valid;
      line_skipped  <= release_decide && !any_present;
      missing_count <= release_valid ? missing_total : 5'd0;
    end
  end

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : g_held_check
    assert property (@(posedge clock) disable iff (!reset_n) held_lines[r] <= ROW_LINES);
    assert property (@(posedge clock) disable iff (!reset_n) !(line_done[r] && held_lines[r] == 2'd0));
  end

  // Registered carry against the low byte
  assert property (@(posedge timer_clock) disable iff (!reset_n)
    low_count_full == (timer_count[7:0] == 8'hFF));

endmodule
