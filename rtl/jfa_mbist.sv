// --------------------------------------------------------------------
// jfa_mbist.sv
// BIST sequencer: data path stop, March C- on all FIFOs
// --------------------------------------------------------------------

module jfa_mbist
  import jfa_pkg::*;
#(
  parameter int COMPARE_DELAY = 2,
  parameter int DRAIN_CYCLES  = 4
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    test_enable,

  input  logic                    start_request,
  output logic                    start_ack,

  output logic                    hold,
  input  logic                    idle,
  output logic                    stop,
  input  logic [CHIPS-1:0]        stopped,
  output logic                    clear,
  output logic                    restart,

  output logic                    bist_select,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic                    bist_value,
  output logic                    bist_compare,
  output logic                    bist_expect,
  input  logic [CHIPS-1:0]        bist_fail,

  output logic                    busy,
  output logic                    done,
  output logic [CHIPS-1:0]        fail_mask
);

  typedef enum logic [3:0] {
    BIST_IDLE,
    BIST_WAIT_IDLE,
    BIST_WAIT_STOPPED,
    BIST_DRAIN,
    BIST_ENTER,
    BIST_SETTLE,
    BIST_MARCH,
    BIST_EXIT,
    BIST_UNSELECT,
    BIST_FINISH
  } bist_state_t;

  localparam int                   STEP_BITS      = 3;
  localparam logic [2:0]           LAST_ELEMENT   = 3'd5;
  localparam logic [STEP_BITS-1:0] ENTER_STEPS    = STEP_BITS'(1);
  localparam logic [STEP_BITS-1:0] SETTLE_STEPS   = STEP_BITS'(2);
  localparam logic [STEP_BITS-1:0] EXIT_STEPS     = STEP_BITS'(COMPARE_DELAY + 2);
  localparam logic [STEP_BITS-1:0] UNSELECT_STEPS = STEP_BITS'(2);
  localparam logic [STEP_BITS-1:0] DRAIN_STEPS    = STEP_BITS'(DRAIN_CYCLES);

  bist_state_t          state;
  logic [STEP_BITS-1:0] step;
  logic                 step_done;
  logic [STEP_BITS-1:0] state_steps;

  logic             request_synchronized;
  logic             start;
  logic [CHIPS-1:0] stopped_synchronized;

  logic [2:0]              element;
  logic [ADDRESS_BITS-1:0] count;
  logic                    phase;
  logic                    two_operations;
  logic                    descending;
  logic                    operation_read;
  logic                    operation_write;
  logic                    read_value;
  logic                    write_value;
  logic                    last_operation;

  logic                     read_expect;
  logic [COMPARE_DELAY-1:0] compare_delay;
  logic [COMPARE_DELAY-1:0] expect_delay;
  logic                     finish;
  logic                     fail_clock;

  // ------------------------------------------------------------------
  // Start handshake and lane stop
  // ------------------------------------------------------------------

  jfa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (start_request),
    .data_out (request_synchronized)
  );

  jfa_sync #(
    .WIDTH (CHIPS)
  ) u_stopped_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (stopped),
    .data_out (stopped_synchronized)
  );

  // A start that arrives while BIST runs is acknowledged and ignored.
  assign start = request_synchronized && !start_ack && state == BIST_IDLE;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      start_ack <= 1'b0;
    end else begin
      start_ack <= request_synchronized;
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  always_comb begin
    case (state)
      BIST_DRAIN:    state_steps = DRAIN_STEPS;
      BIST_ENTER:    state_steps = ENTER_STEPS;
      BIST_SETTLE:   state_steps = SETTLE_STEPS;
      BIST_EXIT:     state_steps = EXIT_STEPS;
      default:       state_steps = UNSELECT_STEPS;
    endcase
  end

  assign step_done = step == state_steps - STEP_BITS'(1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= BIST_IDLE;
      step  <= '0;
    end else begin
      step <= step_done ? '0 : step + STEP_BITS'(1);
      case (state)
        BIST_IDLE: begin
          step <= '0;
          if (start) begin
            state <= BIST_WAIT_IDLE;
          end
        end
        BIST_WAIT_IDLE: begin
          step <= '0;
          if (idle) begin
            state <= BIST_WAIT_STOPPED;
          end
        end
        BIST_WAIT_STOPPED: begin
          step <= '0;
          if (&stopped_synchronized) begin
            state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (step_done) begin
            state <= BIST_ENTER;
          end
        end
        BIST_ENTER: begin
          if (step_done) begin
            state <= BIST_SETTLE;
          end
        end
        BIST_SETTLE: begin
          if (step_done) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          step <= '0;
          if (last_operation) begin
            state <= BIST_EXIT;
          end
        end
        BIST_EXIT: begin
          if (step_done) begin
            state <= BIST_UNSELECT;
          end
        end
        BIST_UNSELECT: begin
          if (step_done) begin
            state <= BIST_FINISH;
          end
        end
        default: begin
          step  <= '0;
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // The aligner holds from the start. The lanes stop only once the merge
  // lanes are idle, and the readers are cleared only once every lane has
  // stopped, so neither side of a FIFO is cleared while the other still
  // uses it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold        <= 1'b0;
      stop        <= 1'b0;
      clear       <= 1'b0;
      bist_select <= 1'b0;
      restart     <= 1'b0;
    end else begin
      hold        <= start || (state != BIST_IDLE && state != BIST_FINISH);
      stop        <= hold && state != BIST_WAIT_IDLE && state != BIST_FINISH;
      clear       <= stop && state != BIST_WAIT_STOPPED && state != BIST_FINISH;
      bist_select <= state == BIST_SETTLE || state == BIST_MARCH || state == BIST_EXIT;
      restart     <= finish;
    end
  end

  // ------------------------------------------------------------------
  // March C- elements
  // ------------------------------------------------------------------

  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
  // up(r0). One operation per cycle gives 5,120 cycles.
  assign two_operations  = element != 3'd0 && element != LAST_ELEMENT;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign operation_read  = element != 3'd0 && !phase;
  assign operation_write = element == 3'd0 || (two_operations && phase);
  assign read_value      = element == 3'd2 || element == 3'd4;
  assign write_value     = element == 3'd1 || element == 3'd3;
  assign last_operation  = state == BIST_MARCH && element == LAST_ELEMENT && count == '1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      element <= '0;
      count   <= '0;
      phase   <= 1'b0;
    end else if (state != BIST_MARCH) begin
      element <= '0;
      count   <= '0;
      phase   <= 1'b0;
    end else if (two_operations && !phase) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      count <= count + 1'b1;
      if (count == '1) begin
        element <= element + 3'd1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_address <= '0;
      bist_value   <= 1'b0;
    end else begin
      bist_write   <= state == BIST_MARCH && operation_write;
      bist_read    <= state == BIST_MARCH && operation_read;
      bist_address <= descending ? ~count : count;
      bist_value   <= write_value;
    end
  end

  // ------------------------------------------------------------------
  // Compare timing
  // ------------------------------------------------------------------

  // The collar registers the commands once, and its read data register
  // holds the word COMPARE_DELAY + 1 cycles after bist_read.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_expect   <= 1'b0;
      compare_delay <= '0;
      expect_delay  <= '0;
    end else begin
      read_expect      <= read_value;
      compare_delay[0] <= bist_read;
      expect_delay[0]  <= read_expect;
      for (int s = 1; s < COMPARE_DELAY; s++) begin
        compare_delay[s] <= compare_delay[s-1];
        expect_delay[s]  <= expect_delay[s-1];
      end
    end
  end

  assign bist_compare = compare_delay[COMPARE_DELAY-1];
  assign bist_expect  = expect_delay[COMPARE_DELAY-1];

  // ------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------

  assign finish = state == BIST_UNSELECT && step_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (finish) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // Also clocked during reset, so the mask reads 0 before the first BIST
  // in a simulation that starts with random contents.
  jfa_clock_gate u_fail_gate (
    .clock       (clock),
    .enable      (finish || !reset_n),
    .test_enable (test_enable),
    .gated_clock (fail_clock)
  );

  always_ff @(posedge fail_clock or negedge reset_n) begin
    if (!reset_n) begin
      fail_mask <= '0;
    end else begin
      fail_mask <= bist_fail;
    end
  end

endmodule
