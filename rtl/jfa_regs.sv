// --------------------------------------------------------------------
// jfa_regs.sv
// Register port, configuration registers and shadow handshakes
// --------------------------------------------------------------------

module jfa_regs
  import jfa_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        test_enable,

  input  logic                        open,
  input  logic                        core_in_reset,
  input  logic                        link_in_reset,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [7:0]                  reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  output logic                        core_config_request,
  output jfa_core_config_t            core_config,
  input  logic                        core_config_ack,

  output logic                        link_config_request,
  output logic [LINK_CONFIG_BITS-1:0] link_config,
  input  logic                        link_config_ack,

  output logic                        snapshot_request,
  output logic [3:0]                  snapshot_select,
  input  logic                        snapshot_ack,
  input  logic [31:0]                 snapshot_data,

  output logic                        bist_request,
  input  logic                        bist_ack,

  input  logic [CHIPS-1:0]            overflow
);

  // Word offsets of the register map
  localparam logic [5:0]  WORD_ID              = 6'h00;
  localparam logic [5:0]  WORD_CONTROL         = 6'h01;
  localparam logic [5:0]  WORD_CHIP_ENABLE     = 6'h02;
  localparam logic [5:0]  WORD_TIMEOUT         = 6'h03;
  localparam logic [5:0]  WORD_PAUSE_THRESHOLD = 6'h04;
  localparam logic [5:0]  WORD_BIST_CONTROL    = 6'h05;
  localparam logic [5:0]  WORD_BIST_STATUS     = 6'h06;
  localparam logic [5:0]  WORD_STATUS          = 6'h07;
  localparam logic [5:0]  WORD_TAGS_STALE      = 6'h0C;
  localparam logic [5:0]  WORD_OVERFLOW        = 6'h0D;
  localparam logic [5:0]  WORD_TIMEOUT_MARKS   = 6'h0E;

  localparam logic [31:0] BLOCK_ID             = 32'h4A46_4101;
  localparam logic [15:0] TIMEOUT_RESET        = 16'h0C40;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_SNAPSHOT,
    PORT_ACK
  } port_state_t;

  port_state_t state;
  logic [5:0]  word;
  logic        in_snapshot;
  logic        accepted;
  logic        write_strobe;
  logic [31:0] local_data;
  logic        rdata_load;
  logic [31:0] rdata_next;

  logic                        run;
  logic [1:0]                  format;
  logic [15:0]                 chip_enable;
  logic [15:0]                 timeout;
  logic [LINK_CONFIG_BITS-1:0] pause_threshold;

  logic             core_ack_synchronized;
  logic             link_ack_synchronized;
  logic             snapshot_ack_synchronized;
  logic             bist_ack_synchronized;
  logic [CHIPS-1:0] overflow_synchronized;

  logic core_write;
  logic core_pending;
  logic core_send;
  logic core_loaded;
  logic link_write;
  logic link_pending;
  logic link_send;
  logic link_loaded;

  logic enable_clock;
  logic timeout_clock;
  logic threshold_clock;
  logic core_hold_clock;
  logic link_hold_clock;
  logic rdata_clock;
  logic in_reset;

  // Gated banks with visible reset values also clock during reset, so they
  // take those values in a simulation that starts with reset low and random
  // register contents.
  assign in_reset = !reset_n;

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  jfa_sync #(
    .WIDTH (4)
  ) u_ack_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  ({bist_ack, snapshot_ack, link_config_ack, core_config_ack}),
    .data_out ({bist_ack_synchronized, snapshot_ack_synchronized, link_ack_synchronized, core_ack_synchronized})
  );

  jfa_sync #(
    .WIDTH (CHIPS)
  ) u_overflow_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (overflow),
    .data_out (overflow_synchronized)
  );

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  assign word         = reg_addr[7:2];
  assign in_snapshot  = (word >= WORD_BIST_STATUS && word <= WORD_TAGS_STALE) || word == WORD_TIMEOUT_MARKS;
  assign accepted     = state == PORT_IDLE && open && reg_req;
  assign write_strobe = accepted && reg_write;

  always_comb begin
    case (word)
      WORD_ID:              local_data = BLOCK_ID;
      WORD_CONTROL:         local_data = {29'd0, format, run};
      WORD_CHIP_ENABLE:     local_data = {16'd0, chip_enable};
      WORD_TIMEOUT:         local_data = {16'd0, timeout};
      WORD_PAUSE_THRESHOLD: local_data = {22'd0, pause_threshold};
      WORD_STATUS:          local_data = {30'd0, link_loaded, core_loaded};
      WORD_OVERFLOW:        local_data = {16'd0, overflow_synchronized};
      default:              local_data = '0;
    endcase
  end

  // ------------------------------------------------------------------
  // Port sequence
  // ------------------------------------------------------------------

  // A snapshot read waits for the previous snapshot acknowledgement to
  // fall. While the core is in reset it reads 0 without a snapshot.
  always_comb begin
    rdata_load = 1'b0;
    rdata_next = '0;
    case (state)
      PORT_IDLE: begin
        if (accepted && !reg_write && !(in_snapshot && !core_in_reset)) begin
          rdata_load = 1'b1;
          rdata_next = local_data;
        end
      end
      PORT_SNAPSHOT: begin
        if (core_in_reset) begin
          rdata_load = 1'b1;
          rdata_next = local_data;
        end else if (snapshot_ack_synchronized) begin
          rdata_load = 1'b1;
          rdata_next = local_data | snapshot_data;
        end
      end
      default: begin
        rdata_load = !reg_req;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state            <= PORT_IDLE;
      reg_ack          <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_select  <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (accepted) begin
            if (reg_write || !in_snapshot || core_in_reset) begin
              reg_ack <= 1'b1;
              state   <= PORT_ACK;
            end else if (!snapshot_ack_synchronized) begin
              snapshot_request <= 1'b1;
              snapshot_select  <= word[3:0];
              state            <= PORT_SNAPSHOT;
            end
          end
        end
        PORT_SNAPSHOT: begin
          if (core_in_reset || snapshot_ack_synchronized) begin
            snapshot_request <= 1'b0;
            reg_ack          <= 1'b1;
            state            <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state   <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  jfa_clock_gate u_rdata_gate (
    .clock       (clock),
    .enable      (rdata_load || in_reset),
    .test_enable (test_enable),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_next;
    end
  end

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run    <= 1'b1;
      format <= '0;
    end else if (write_strobe && word == WORD_CONTROL) begin
      run    <= reg_wdata[0];
      format <= reg_wdata[2:1];
    end
  end

  jfa_clock_gate u_enable_gate (
    .clock       (clock),
    .enable      ((write_strobe && word == WORD_CHIP_ENABLE) || in_reset),
    .test_enable (test_enable),
    .gated_clock (enable_clock)
  );

  always_ff @(posedge enable_clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_enable <= '1;
    end else begin
      chip_enable <= reg_wdata[15:0];
    end
  end

  jfa_clock_gate u_timeout_gate (
    .clock       (clock),
    .enable      ((write_strobe && word == WORD_TIMEOUT) || in_reset),
    .test_enable (test_enable),
    .gated_clock (timeout_clock)
  );

  always_ff @(posedge timeout_clock or negedge reset_n) begin
    if (!reset_n) begin
      timeout <= TIMEOUT_RESET;
    end else begin
      timeout <= reg_wdata[15:0];
    end
  end

  jfa_clock_gate u_threshold_gate (
    .clock       (clock),
    .enable      (link_write || in_reset),
    .test_enable (test_enable),
    .gated_clock (threshold_clock)
  );

  always_ff @(posedge threshold_clock or negedge reset_n) begin
    if (!reset_n) begin
      pause_threshold <= PAUSE_THRESHOLD_RESET;
    end else begin
      pause_threshold <= reg_wdata[LINK_CONFIG_BITS-1:0];
    end
  end

  // ------------------------------------------------------------------
  // Core shadow handshake
  // ------------------------------------------------------------------

  // Every shadow is pending from reset and for as long as its domain is in
  // reset, so it is sent again whenever either side leaves reset. A write
  // in the cycle that a handshake starts leaves it pending for the next.
  assign core_write = write_strobe && (word == WORD_CONTROL || word == WORD_CHIP_ENABLE || word == WORD_TIMEOUT);
  assign core_send  = core_pending && !core_config_request && !core_ack_synchronized && !core_in_reset;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_pending        <= 1'b1;
      core_config_request <= 1'b0;
      core_loaded         <= 1'b0;
    end else begin
      core_pending <= core_in_reset || core_write || (core_pending && !core_send);
      if (core_in_reset) begin
        core_config_request <= 1'b0;
        core_loaded         <= 1'b0;
      end else if (core_send) begin
        core_config_request <= 1'b1;
      end else if (core_config_request && core_ack_synchronized) begin
        core_config_request <= 1'b0;
        core_loaded         <= 1'b1;
      end
    end
  end

  jfa_clock_gate u_core_hold_gate (
    .clock       (clock),
    .enable      (core_send || in_reset),
    .test_enable (test_enable),
    .gated_clock (core_hold_clock)
  );

  always_ff @(posedge core_hold_clock or negedge reset_n) begin
    if (!reset_n) begin
      core_config <= '{run: 1'b1, format: 2'd0, chip_enable: '1, timeout: TIMEOUT_RESET};
    end else begin
      core_config <= '{run: run, format: format, chip_enable: chip_enable, timeout: timeout};
    end
  end

  // ------------------------------------------------------------------
  // Link shadow handshake
  // ------------------------------------------------------------------

  assign link_write = write_strobe && word == WORD_PAUSE_THRESHOLD;
  assign link_send  = link_pending && !link_config_request && !link_ack_synchronized && !link_in_reset;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_pending        <= 1'b1;
      link_config_request <= 1'b0;
      link_loaded         <= 1'b0;
    end else begin
      link_pending <= link_in_reset || link_write || (link_pending && !link_send);
      if (link_in_reset) begin
        link_config_request <= 1'b0;
        link_loaded         <= 1'b0;
      end else if (link_send) begin
        link_config_request <= 1'b1;
      end else if (link_config_request && link_ack_synchronized) begin
        link_config_request <= 1'b0;
        link_loaded         <= 1'b1;
      end
    end
  end

  jfa_clock_gate u_link_hold_gate (
    .clock       (clock),
    .enable      (link_send || in_reset),
    .test_enable (test_enable),
    .gated_clock (link_hold_clock)
  );

  always_ff @(posedge link_hold_clock or negedge reset_n) begin
    if (!reset_n) begin
      link_config <= PAUSE_THRESHOLD_RESET;
    end else begin
      link_config <= pause_threshold;
    end
  end

  // ------------------------------------------------------------------
  // BIST start
  // ------------------------------------------------------------------

  // A start while a request is still open is ignored, as is one while the
  // core is in reset.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
    end else if (core_in_reset) begin
      bist_request <= 1'b0;
    end else if (write_strobe && word == WORD_BIST_CONTROL && reg_wdata[0] && !bist_ack_synchronized) begin
      bist_request <= 1'b1;
    end else if (bist_ack_synchronized) begin
      bist_request <= 1'b0;
    end
  end

endmodule
