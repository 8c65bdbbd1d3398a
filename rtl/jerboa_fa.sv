// --------------------------------------------------------------------
// jerboa_fa.sv
// Jerboa-FA frame assembler top level
// --------------------------------------------------------------------

module jerboa_fa
  import jfa_pkg::*;
(
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic [255:0] link_data,
  input  logic [15:0]  link_valid,
  output logic [15:0]  link_pause,

  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [63:0]  axis0_tdata,
  output logic [7:0]   axis0_tkeep,
  output logic         axis0_tlast,
  output logic         axis0_tuser,
  output logic         axis0_tvalid,
  input  logic         axis0_tready,
  output logic [63:0]  axis1_tdata,
  output logic [7:0]   axis1_tkeep,
  output logic         axis1_tlast,
  output logic         axis1_tuser,
  output logic         axis1_tvalid,
  input  logic         axis1_tready,

  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         clk_test,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  output logic         scan_phase
);

  // ------------------------------------------------------------------
  // Clock sub-trees and scan groups
  // ------------------------------------------------------------------

  localparam int GROUPS           = 4;
  localparam int READ_LATENCY     = 3;

  localparam int ROOT_LINK        = 0;
  localparam int ROOT_CORE        = CHIPS;
  localparam int ROOT_CORE_COMMON = 2 * CHIPS;
  localparam int ROOT_ROW         = 2 * CHIPS + 1;
  localparam int ROOT_MBIST       = 2 * CHIPS + 3;
  localparam int ROOT_LINK_COMMON = 2 * CHIPS + 4;
  localparam int ROOT_REG         = 2 * CHIPS + 5;
  localparam int ROOTS            = 2 * CHIPS + 6;

  // Chip slices 4g to 4g+3 shift in group g, except that the core
  // sub-tree of chip 3 and the link sub-trees of chips 12 and 13 shift in
  // group 2, and the core sub-trees of chips 10 to 13 in group 3, so that
  // each group holds a quarter of the scan flip-flops within 2% (2,626,
  // 2,654, 2,607 and 2,586 of 10,473). The shared sub-trees reach every
  // slice and keep their groups. With the link common sub-tree in group 1
  // its capture paths to the lanes of group 2, a quarter of the shift
  // period later, missed setup by 1.1 ns at global route.
  localparam int SUBTREE_GROUP [ROOTS] = '{
    0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 3, 3,   // link, chips 0 to 15
    0, 0, 0, 2, 1, 1, 1, 1, 2, 2, 3, 3, 3, 3, 3, 3,   // core, chips 0 to 15
    1,                                                // core common
    0, 3,                                             // rows 0 and 1
    0,                                                // BIST sequencer
    3,                                                // link common
    2                                                 // register block
  };

  localparam jfa_core_config_t CORE_CONFIG_RESET = '{
    run         : 1'b1,
    format      : 2'd0,
    chip_enable : 16'hFFFF,
    timeout     : 16'h0C40
  };

  logic [GROUPS-1:0] shift_clock;
  logic [GROUPS-1:0] scan_enable;
  logic [GROUPS-1:0] test_reset_n;

  jfa_test_clocks #(
    .GROUPS (GROUPS)
  ) u_test_clocks (
    .test_clock     (clk_test),
    .scan_mode      (scan_mode),
    .scan_enable_in (scan_en),
    .scan_reset_n   (rst_core_n),
    .shift_clock    (shift_clock),
    .scan_enable    (scan_enable),
    .test_reset_n   (test_reset_n),
    .scan_phase     (scan_phase)
  );

  // The scan stitcher connects the chains after synthesis.
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Shared signals
  // ------------------------------------------------------------------

  // Domain control
  logic       core_in_reset;
  logic       link_in_reset;
  logic       reg_in_reset;
  logic       core_open;
  logic       link_open;
  logic       reg_open;
  logic [1:0] core_peer_in_reset;
  logic [1:0] link_peer_in_reset;
  logic [1:0] reg_peer_in_reset;
  logic [1:0] core_ack;
  logic [1:0] link_ack;
  logic [1:0] reg_ack_flags;
  logic       core_reload_done;
  logic       link_reload_done;

  // Configuration
  jfa_core_config_t            core_config_sent;
  jfa_core_config_t            core_config;
  logic                        core_config_request;
  logic                        core_config_ack;
  logic [LINK_CONFIG_BITS-1:0] link_config_sent;
  logic [LINK_CONFIG_BITS-1:0] pause_threshold;
  logic                        link_config_request;
  logic                        link_config_ack;

  // Readers and aligner
  logic [CHIPS-1:0][1:0]  reader_status;
  logic [CHIPS-1:0][15:0] match_frame;
  logic [CHIPS-1:0]       match_counter;
  logic [15:0]            frame_bus;
  logic [CHIPS-1:0]       frame_select;
  logic [ROWS-1:0]        row_match_counter;
  logic [CHIPS-1:0]       drop_bad;
  logic [CHIPS-1:0]       drop_stale;
  logic                   reader_flush;
  logic [15:0]            next_frame;
  logic [7:0]             next_line;
  logic                   acquire;
  logic                   acquire_floor;
  logic                   resync;
  logic [CHIPS-1:0]       release_take;
  logic [CHIPS-1:0]       release_drop;
  logic                   release_valid;
  logic [15:0]            release_frame;
  logic [7:0]             release_line;
  logic                   release_counter;
  logic [CHIPS-1:0]       release_missing;
  logic [CHIPS-1:0]       release_enable;
  logic                   release_first;
  logic [CHIPS-1:0]       timeout_marks;
  logic                   aligner_idle;
  logic                   line_released;
  logic                   line_skipped;
  logic [4:0]             missing_count;
  logic [ROWS-1:0]        line_done;

  // Merge lane reads
  logic [CHIPS-1:0]                read_request;
  logic [CHIPS-1:0]                read_last;
  logic [ROWS-1:0][WORD_BITS-1:0]  read_word;
  logic [CHIPS-1:0][DATA_BITS-1:0] read_data;

  // Lanes
  logic [CHIPS-1:0] lane_stopped;
  logic [CHIPS-1:0] lane_overflow;
  logic             lane_stop;
  logic             lane_flush;

  // BIST
  logic                    bist_request;
  logic                    bist_ack;
  logic                    bist_hold;
  logic                    bist_stop;
  logic                    bist_clear;
  logic                    bist_restart;
  logic                    bist_select;
  logic                    bist_write;
  logic                    bist_read;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic                    bist_value;
  logic                    bist_compare;
  logic                    bist_expect;
  logic [CHIPS-1:0]        bist_fail;
  logic                    bist_busy;
  logic                    bist_done;
  logic [CHIPS-1:0]        bist_fail_mask;

  // Streams
  logic [ROWS-1:0][63:0] stream_tdata;
  logic [ROWS-1:0][7:0]  stream_tkeep;
  logic [ROWS-1:0]       stream_tlast;
  logic [ROWS-1:0]       stream_tuser;
  logic [ROWS-1:0]       stream_tvalid;
  logic [ROWS-1:0]       stream_tready;

  // Snapshots
  logic        snapshot_request;
  logic [3:0]  snapshot_select;
  logic        snapshot_ack;
  logic [31:0] snapshot_data;

  // ------------------------------------------------------------------
  // Core common sub-tree: aligner, status, core control and shadow
  // ------------------------------------------------------------------

  logic core_common_clock;
  logic core_common_reset_n;

  jfa_clock_root u_core_common_root (
    .functional_clock (clk_core),
    .shift_clock      (shift_clock[SUBTREE_GROUP[ROOT_CORE_COMMON]]),
    .scan_mode        (scan_mode),
    .reset_n_async    (rst_core_n),
    .test_reset_n     (test_reset_n[SUBTREE_GROUP[ROOT_CORE_COMMON]]),
    .clock            (core_common_clock),
    .reset_n          (core_common_reset_n)
  );

  // Peers of the core domain: 0 link, 1 register
  jfa_domain_control #(
    .SETTLE (CORE_SETTLE)
  ) u_core_control (
    .clock         (core_common_clock),
    .reset_n       (core_common_reset_n),
    .peer_flag     ({reg_in_reset, link_in_reset}),
    .peer_in_reset (core_peer_in_reset),
    .ack           (core_ack),
    .peer_ack      ({reg_ack_flags[0], link_ack[0]}),
    .reload_done   (core_reload_done),
    .in_reset      (core_in_reset),
    .open          (core_open)
  );

  jfa_shadow #(
    .WIDTH       (CORE_CONFIG_BITS),
    .RESET_VALUE (CORE_CONFIG_RESET)
  ) u_core_shadow (
    .clock       (core_common_clock),
    .reset_n     (core_common_reset_n),
    .test_enable (scan_enable[SUBTREE_GROUP[ROOT_CORE_COMMON]]),
    .request     (core_config_request),
    .data_in     (core_config_sent),
    .ack         (core_config_ack),
    .data_out    (core_config),
    .captured    (core_reload_done)
  );

  always_comb begin
    frame_bus         = '0;
    row_match_counter = '0;
    for (int i = 0; i < CHIPS; i++) begin
      frame_bus                      = frame_bus | match_frame[i];
      row_match_counter[i/ROW_CHIPS] = row_match_counter[i/ROW_CHIPS] | match_counter[i];
    end
  end

  jfa_aligner u_aligner (
    .clock             (core_common_clock),
    .reset_n           (core_common_reset_n),
    .test_enable       (scan_enable[SUBTREE_GROUP[ROOT_CORE_COMMON]]),
    .status            (reader_status),
    .frame_bus         (frame_bus),
    .frame_select      (frame_select),
    .row_match_counter (row_match_counter),
    .run               (core_config.run),
    .chip_enable       (core_config.chip_enable),
    .timeout           (core_config.timeout),
    .line_done         (line_done),
    .hold              (bist_hold),
    .open              (core_open),
    .restart           (bist_restart),
    .link_in_reset     (core_peer_in_reset[0]),
    .stale_drop        (drop_stale),
    .next_frame        (next_frame),
    .next_line         (next_line),
    .acquire           (acquire),
    .acquire_floor     (acquire_floor),
    .resync            (resync),
    .release_take      (release_take),
    .release_drop      (release_drop),
    .release_valid     (release_valid),
    .release_frame     (release_frame),
    .release_line      (release_line),
    .release_counter   (release_counter),
    .release_missing   (release_missing),
    .release_enable    (release_enable),
    .release_first     (release_first),
    .timeout_marks     (timeout_marks),
    .idle              (aligner_idle),
    .line_released     (line_released),
    .line_skipped      (line_skipped),
    .missing_count     (missing_count)
  );

  jfa_status u_status (
    .clock            (core_common_clock),
    .reset_n          (core_common_reset_n),
    .test_enable      (scan_enable[SUBTREE_GROUP[ROOT_CORE_COMMON]]),
    .line_released    (line_released),
    .line_skipped     (line_skipped),
    .missing_count    (missing_count),
    .drop_bad         (drop_bad),
    .drop_stale       (drop_stale),
    .timeout_marks    (timeout_marks),
    .acquire          (acquire),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail_mask   (bist_fail_mask),
    .snapshot_request (snapshot_request),
    .snapshot_select  (snapshot_select),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data)
  );

  // ------------------------------------------------------------------
  // BIST sequencer sub-tree
  // ------------------------------------------------------------------

  logic mbist_clock;
  logic mbist_reset_n;

  jfa_clock_root u_mbist_root (
    .functional_clock (clk_core),
    .shift_clock      (shift_clock[SUBTREE_GROUP[ROOT_MBIST]]),
    .scan_mode        (scan_mode),
    .reset_n_async    (rst_core_n),
    .test_reset_n     (test_reset_n[SUBTREE_GROUP[ROOT_MBIST]]),
    .clock            (mbist_clock),
    .reset_n          (mbist_reset_n)
  );

  jfa_mbist u_mbist (
    .clock         (mbist_clock),
    .reset_n       (mbist_reset_n),
    .test_enable   (scan_enable[SUBTREE_GROUP[ROOT_MBIST]]),
    .start_request (bist_request),
    .start_ack     (bist_ack),
    .hold          (bist_hold),
    .idle          (aligner_idle),
    .stop          (bist_stop),
    .stopped       (lane_stopped),
    .clear         (bist_clear),
    .restart       (bist_restart),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_value    (bist_value),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail_mask     (bist_fail_mask)
  );

  // ------------------------------------------------------------------
  // Link common sub-tree: link control, shadow and stop synchronizer
  // ------------------------------------------------------------------

  logic link_common_clock;
  logic link_common_reset_n;

  jfa_clock_root u_link_common_root (
    .functional_clock (clk_link),
    .shift_clock      (shift_clock[SUBTREE_GROUP[ROOT_LINK_COMMON]]),
    .scan_mode        (scan_mode),
    .reset_n_async    (rst_link_n),
    .test_reset_n     (test_reset_n[SUBTREE_GROUP[ROOT_LINK_COMMON]]),
    .clock            (link_common_clock),
    .reset_n          (link_common_reset_n)
  );

  // Peers of the link domain: 0 core, 1 register
  jfa_domain_control #(
    .SETTLE (LINK_SETTLE)
  ) u_link_control (
    .clock         (link_common_clock),
    .reset_n       (link_common_reset_n),
    .peer_flag     ({reg_in_reset, core_in_reset}),
    .peer_in_reset (link_peer_in_reset),
    .ack           (link_ack),
    .peer_ack      ({reg_ack_flags[1], core_ack[0]}),
    .reload_done   (link_reload_done),
    .in_reset      (link_in_reset),
    .open          (link_open)
  );

  jfa_shadow #(
    .WIDTH       (LINK_CONFIG_BITS),
    .RESET_VALUE (PAUSE_THRESHOLD_RESET)
  ) u_link_shadow (
    .clock       (link_common_clock),
    .reset_n     (link_common_reset_n),
    .test_enable (scan_enable[SUBTREE_GROUP[ROOT_LINK_COMMON]]),
    .request     (link_config_request),
    .data_in     (link_config_sent),
    .ack         (link_config_ack),
    .data_out    (pause_threshold),
    .captured    (link_reload_done)
  );

  jfa_sync #(
    .WIDTH (1)
  ) u_stop_sync (
    .clock    (link_common_clock),
    .reset_n  (link_common_reset_n),
    .data_in  (bist_stop),
    .data_out (lane_stop)
  );

  assign lane_flush = link_peer_in_reset[0] || !link_open;

  // ------------------------------------------------------------------
  // Register sub-tree
  // ------------------------------------------------------------------

  logic reg_clock;
  logic reg_reset_n;

  jfa_clock_root u_reg_root (
    .functional_clock (clk_reg),
    .shift_clock      (shift_clock[SUBTREE_GROUP[ROOT_REG]]),
    .scan_mode        (scan_mode),
    .reset_n_async    (rst_reg_n),
    .test_reset_n     (test_reset_n[SUBTREE_GROUP[ROOT_REG]]),
    .clock            (reg_clock),
    .reset_n          (reg_reset_n)
  );

  // Peers of the register domain: 0 core, 1 link
  jfa_domain_control #(
    .SETTLE (REG_SETTLE)
  ) u_reg_control (
    .clock         (reg_clock),
    .reset_n       (reg_reset_n),
    .peer_flag     ({link_in_reset, core_in_reset}),
    .peer_in_reset (reg_peer_in_reset),
    .ack           (reg_ack_flags),
    // The register block shares no FIFO with the other domains and its
    // handshakes tolerate a reset on either side, so its flag waits for
    // no acknowledgement. A core or link reset held low then leaves the
    // register port open.
    .peer_ack      (2'b11),
    .reload_done   (1'b1),
    .in_reset      (reg_in_reset),
    .open          (reg_open)
  );

  jfa_regs u_regs (
    .clock               (reg_clock),
    .reset_n             (reg_reset_n),
    .test_enable         (scan_enable[SUBTREE_GROUP[ROOT_REG]]),
    .open                (reg_open),
    .core_in_reset       (reg_peer_in_reset[0]),
    .link_in_reset       (reg_peer_in_reset[1]),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .core_config_request (core_config_request),
    .core_config         (core_config_sent),
    .core_config_ack     (core_config_ack),
    .link_config_request (link_config_request),
    .link_config         (link_config_sent),
    .link_config_ack     (link_config_ack),
    .snapshot_request    (snapshot_request),
    .snapshot_select     (snapshot_select),
    .snapshot_ack        (snapshot_ack),
    .snapshot_data       (snapshot_data),
    .bist_request        (bist_request),
    .bist_ack            (bist_ack),
    .overflow            (lane_overflow)
  );

  // ------------------------------------------------------------------
  // Chip slices
  // ------------------------------------------------------------------

  // A link reset seen in the core, the BIST clear and a core that is not
  // open all hold the read side of every FIFO and tag queue clear.
  assign reader_flush = core_peer_in_reset[0] || bist_clear || !core_open;

  for (genvar i = 0; i < CHIPS; i++) begin : g_chip
    localparam int ROW         = i / ROW_CHIPS;
    localparam int LINK_GROUP  = SUBTREE_GROUP[ROOT_LINK + i];
    localparam int CORE_GROUP  = SUBTREE_GROUP[ROOT_CORE + i];

    logic link_clock;
    logic link_reset_n;
    logic core_clock;
    logic core_reset_n;
    logic chip_flush;

    logic [POINTER_BITS-1:0]   read_pointer_gray;
    logic [TAG_LEVEL_BITS-1:0] tag_level;
    logic                      tag_push;
    jfa_tag_t                  tag;
    logic                      head_valid;
    jfa_tag_t                  head;
    logic                      pop;

    logic                    write_enable;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [DATA_BITS-1:0]    write_data;
    logic                    sram_read_enable;
    logic [ADDRESS_BITS-1:0] sram_read_address;
    logic [DATA_BITS-1:0]    sram_read_data;
    logic                    sram_bist_select;
    logic                    sram_bist_write;
    logic                    sram_bist_read;
    logic [ADDRESS_BITS-1:0] sram_bist_address;
    logic [DATA_BITS-1:0]    sram_bist_data;

    jfa_clock_root u_link_root (
      .functional_clock (clk_link),
      .shift_clock      (shift_clock[LINK_GROUP]),
      .scan_mode        (scan_mode),
      .reset_n_async    (rst_link_n),
      .test_reset_n     (test_reset_n[LINK_GROUP]),
      .clock            (link_clock),
      .reset_n          (link_reset_n)
    );

    jfa_clock_root u_core_root (
      .functional_clock (clk_core),
      .shift_clock      (shift_clock[CORE_GROUP]),
      .scan_mode        (scan_mode),
      .reset_n_async    (rst_core_n),
      .test_reset_n     (test_reset_n[CORE_GROUP]),
      .clock            (core_clock),
      .reset_n          (core_reset_n)
    );

    // The reader flush is registered in each slice, because its source in
    // the east strip reaches all sixteen readers and their tag queues.
    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        chip_flush <= 1'b1;
      end else begin
        chip_flush <= reader_flush;
      end
    end

    jfa_link_lane u_link_lane (
      .clock              (link_clock),
      .reset_n            (link_reset_n),
      .test_enable        (scan_enable[LINK_GROUP]),
      .link_data          (link_data[16*i +: 16]),
      .link_valid         (link_valid[i]),
      .link_pause         (link_pause[i]),
      .pause_threshold    (pause_threshold),
      .flush              (lane_flush),
      .stop               (lane_stop),
      .stopped            (lane_stopped[i]),
      .read_pointer_gray  (read_pointer_gray),
      .tag_level          (tag_level),
      .tag_push           (tag_push),
      .tag                (tag),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data),
      .overflow           (lane_overflow[i])
    );

    jfa_tag_queue u_tag_queue (
      .write_clock   (link_clock),
      .write_reset_n (link_reset_n),
      .test_enable   (scan_enable[LINK_GROUP]),
      .write_clear   (lane_flush || lane_stopped[i]),
      .push          (tag_push),
      .tag_in        (tag),
      .write_level   (tag_level),
      .read_clock    (core_clock),
      .read_reset_n  (core_reset_n),
      .read_clear    (chip_flush),
      .pop           (pop),
      .head_valid    (head_valid),
      .head          (head)
    );

    jfa_fifo_reader u_fifo_reader (
      .clock              (core_clock),
      .reset_n            (core_reset_n),
      .test_enable        (scan_enable[CORE_GROUP]),
      .flush              (chip_flush),
      .resync             (resync),
      .read_pointer_gray  (read_pointer_gray),
      .head_valid         (head_valid),
      .head               (head),
      .pop                (pop),
      .next_frame         (next_frame),
      .next_line          (next_line),
      .acquire            (acquire),
      .acquire_floor      (acquire_floor),
      // A disabled chip's reader drops every head, so its tags never
      // match and its FIFO never fills.
      .run                (core_config.run && core_config.chip_enable[i]),
      .status             (reader_status[i]),
      .frame_select       (frame_select[i]),
      .match_frame        (match_frame[i]),
      .match_counter      (match_counter[i]),
      .release_take       (release_take[i]),
      .release_drop       (release_drop[i]),
      .drop_bad           (drop_bad[i]),
      .drop_stale         (drop_stale[i]),
      .read_request       (read_request[i]),
      .read_word          (read_word[ROW]),
      .read_last          (read_last[i]),
      .read_data          (read_data[i]),
      .sram_read_enable   (sram_read_enable),
      .sram_read_address  (sram_read_address),
      .sram_read_data     (sram_read_data),
      .sram_bist_select   (sram_bist_select),
      .sram_bist_write    (sram_bist_write),
      .sram_bist_read     (sram_bist_read),
      .sram_bist_address  (sram_bist_address),
      .sram_bist_data     (sram_bist_data),
      .bist_select        (bist_select),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_value         (bist_value),
      .bist_compare       (bist_compare),
      .bist_expect        (bist_expect),
      .bist_fail          (bist_fail[i])
    );

    jfa_fifo_sram u_fifo_sram (
      .write_clock   (link_clock),
      .read_clock    (core_clock),
      .reset_n       (core_reset_n),
      .test_enable   (scan_enable[CORE_GROUP]),
      .scan_mode     (scan_mode),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (sram_read_enable),
      .read_address  (sram_read_address),
      .read_data     (sram_read_data),
      .bist_select   (sram_bist_select),
      .bist_write    (sram_bist_write),
      .bist_read     (sram_bist_read),
      .bist_address  (sram_bist_address),
      .bist_data     (sram_bist_data)
    );
  end

  // ------------------------------------------------------------------
  // Rows: merge lane and packer
  // ------------------------------------------------------------------

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    localparam int ROW_GROUP = SUBTREE_GROUP[ROOT_ROW + r];

    logic row_clock;
    logic row_reset_n;

    logic                 beat_valid;
    logic [DATA_BITS-1:0] beat_data;
    logic                 beat_last;
    logic                 beat_lost;
    logic                 beat_credit;
    logic [15:0]          line_frame;
    logic [7:0]           line_number;
    logic                 line_counter;
    logic [ROW_CHIPS-1:0] line_missing;
    logic [ROW_CHIPS-1:0] line_enable;
    logic                 line_first;

    jfa_clock_root u_row_root (
      .functional_clock (clk_core),
      .shift_clock      (shift_clock[ROW_GROUP]),
      .scan_mode        (scan_mode),
      .reset_n_async    (rst_core_n),
      .test_reset_n     (test_reset_n[ROW_GROUP]),
      .clock            (row_clock),
      .reset_n          (row_reset_n)
    );

    jfa_merge_lane #(
      .ROW          (r),
      .READ_LATENCY (READ_LATENCY)
    ) u_merge_lane (
      .clock           (row_clock),
      .reset_n         (row_reset_n),
      .test_enable     (scan_enable[ROW_GROUP]),
      .release_valid   (release_valid),
      .release_frame   (release_frame),
      .release_line    (release_line),
      .release_counter (release_counter),
      .release_missing (release_missing[ROW_CHIPS*r +: ROW_CHIPS]),
      .release_enable  (release_enable[ROW_CHIPS*r +: ROW_CHIPS]),
      .release_first   (release_first),
      .link_in_reset   (core_peer_in_reset[0]),
      .read_request    (read_request[ROW_CHIPS*r +: ROW_CHIPS]),
      .read_word       (read_word[r]),
      .read_last       (read_last[ROW_CHIPS*r +: ROW_CHIPS]),
      .read_data       (read_data[ROW_CHIPS*r +: ROW_CHIPS]),
      .line_done       (line_done[r]),
      .beat_valid      (beat_valid),
      .beat_data       (beat_data),
      .beat_last       (beat_last),
      .beat_lost       (beat_lost),
      .beat_credit     (beat_credit),
      .line_frame      (line_frame),
      .line_number     (line_number),
      .line_counter    (line_counter),
      .line_missing    (line_missing),
      .line_enable     (line_enable),
      .line_first      (line_first)
    );

    jfa_packer #(
      .ROW (r)
    ) u_packer (
      .clock        (row_clock),
      .reset_n      (row_reset_n),
      .test_enable  (scan_enable[ROW_GROUP]),
      .format       (core_config.format),
      .beat_valid   (beat_valid),
      .beat_data    (beat_data),
      .beat_last    (beat_last),
      .beat_lost    (beat_lost),
      .beat_credit  (beat_credit),
      .line_frame   (line_frame),
      .line_number  (line_number),
      .line_counter (line_counter),
      .line_missing (line_missing),
      .line_enable  (line_enable),
      .line_first   (line_first),
      .axis_tdata   (stream_tdata[r]),
      .axis_tkeep   (stream_tkeep[r]),
      .axis_tlast   (stream_tlast[r]),
      .axis_tuser   (stream_tuser[r]),
      .axis_tvalid  (stream_tvalid[r]),
      .axis_tready  (stream_tready[r])
    );
  end

  // ------------------------------------------------------------------
  // Stream ports
  // ------------------------------------------------------------------

  assign axis0_tdata      = stream_tdata[0];
  assign axis0_tkeep      = stream_tkeep[0];
  assign axis0_tlast      = stream_tlast[0];
  assign axis0_tuser      = stream_tuser[0];
  assign axis0_tvalid     = stream_tvalid[0];
  assign stream_tready[0] = axis0_tready;

  assign axis1_tdata      = stream_tdata[1];
  assign axis1_tkeep      = stream_tkeep[1];
  assign axis1_tlast      = stream_tlast[1];
  assign axis1_tuser      = stream_tuser[1];
  assign axis1_tvalid     = stream_tvalid[1];
  assign stream_tready[1] = axis1_tready;

endmodule
