// --------------------------------------------------------------------
// jfa_tag_queue.sv
// Line tag queue with Johnson-coded pointers
// --------------------------------------------------------------------

module jfa_tag_queue
  import jfa_pkg::*;
(
  input  logic                      write_clock,
  input  logic                      write_reset_n,
  input  logic                      test_enable,
  input  logic                      write_clear,
  input  logic                      push,
  input  jfa_tag_t                  tag_in,
  output logic [TAG_LEVEL_BITS-1:0] write_level,

  input  logic                      read_clock,
  input  logic                      read_reset_n,
  input  logic                      read_clear,
  input  logic                      pop,
  output logic                      head_valid,
  output jfa_tag_t                  head
);

  localparam int CODES = 2 * TAG_DEPTH;

  typedef logic [TAG_POINTER_BITS-1:0] pointer_t;
  typedef logic [3:0]                  count_t;

  // ------------------------------------------------------------------
  // Johnson code helpers
  // ------------------------------------------------------------------

  function automatic pointer_t johnson_next(pointer_t code);
    return {code[TAG_POINTER_BITS-2:0], ~code[TAG_POINTER_BITS-1]};
  endfunction

  function automatic count_t johnson_count(pointer_t code);
    count_t ones;
    ones = '0;
    for (int b = 0; b < TAG_POINTER_BITS; b++) begin
      ones = ones + count_t'(code[b]);
    end
    return code[TAG_POINTER_BITS-1] ? count_t'(CODES) - ones : ones;
  endfunction

  // The one-hot entry select is the code position modulo TAG_DEPTH.
  function automatic logic [TAG_DEPTH-1:0] johnson_select(pointer_t code);
    logic [TAG_DEPTH-1:0] select;
    select[0] = code[0] ^ ~code[TAG_POINTER_BITS-1];
    for (int b = 1; b < TAG_DEPTH; b++) begin
      select[b] = code[b] ^ code[b-1];
    end
    return select;
  endfunction

  function automatic count_t distance(count_t ahead, count_t behind);
    return (ahead >= behind) ? ahead - behind : ahead + count_t'(CODES) - behind;
  endfunction

  function automatic logic johnson_valid(pointer_t code);
    logic [TAG_DEPTH-1:0] select;
    select = johnson_select(code);
    return (select != '0) && ((select & (select - 1'b1)) == '0);
  endfunction

  // ------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------

  pointer_t             write_pointer;
  pointer_t             read_pointer;
  pointer_t             read_pointer_synchronized;
  pointer_t             write_pointer_synchronized;
  logic [TAG_DEPTH-1:0] write_select;
  count_t               write_held;
  logic                 write_space;

  assign write_select = johnson_select(write_pointer);
  assign write_held   = distance(johnson_count(write_pointer), johnson_count(read_pointer_synchronized));
  assign write_space  = write_held < count_t'(TAG_DEPTH);
  assign write_level  = write_held[TAG_LEVEL_BITS-1:0];

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
    end else if (push && write_space) begin
      write_pointer <= johnson_next(write_pointer);
    end
  end

  // The entries have no reset. They are read only behind the write
  // pointer, and a clear at a link reset would change a tag that the core
  // still sees as queued until the pointer's reset has passed its
  // synchronizer.
  jfa_tag_t entry [TAG_DEPTH];

  for (genvar e = 0; e < TAG_DEPTH; e++) begin : g_entry
    logic     entry_clock;
    jfa_tag_t value;

    jfa_clock_gate u_clock_gate (
      .clock       (write_clock),
      .enable      (push && write_space && write_select[e]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= tag_in;
    end

    assign entry[e] = value;
  end

  jfa_sync #(
    .WIDTH (TAG_POINTER_BITS)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_pointer),
    .data_out (read_pointer_synchronized)
  );

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------

  logic [TAG_DEPTH-1:0] read_select;

  jfa_sync #(
    .WIDTH (TAG_POINTER_BITS)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_pointer),
    .data_out (write_pointer_synchronized)
  );

  assign read_select = johnson_select(read_pointer);

  // The queue is empty exactly when the two codes are equal, because both
  // pointers only ever hold valid Johnson codes. The compare keeps the
  // count decode off the path through the reader's pop to its status.
  assign head_valid  = (write_pointer_synchronized != read_pointer) && !read_clear;

  always_comb begin
    head = '0;
    for (int e = 0; e < TAG_DEPTH; e++) begin
      if (read_select[e]) begin
        head = head | entry[e];
      end
    end
  end

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
    end else if (pop && head_valid) begin
      read_pointer <= johnson_next(read_pointer);
    end
  end

  // ------------------------------------------------------------------
  // Pointer crossing checks
  // ------------------------------------------------------------------

  // A clear on the far side returns its pointer to code 0 at once, so that jump is allowed.
  assert property (@(posedge read_clock) disable iff (!read_reset_n || read_clear)
    $stable(write_pointer_synchronized)
    || (write_pointer_synchronized == johnson_next($past(write_pointer_synchronized)))
    || (write_pointer_synchronized == '0));

  assert property (@(posedge write_clock) disable iff (!write_reset_n || write_clear)
    johnson_valid(read_pointer_synchronized) && (write_held <= count_t'(TAG_DEPTH)));

  // An invalid code that enters during a clear and then stays passes the
  // step check, and would break the equality compare for head_valid.
  assert property (@(posedge read_clock) disable iff (!read_reset_n || read_clear)
    johnson_valid(write_pointer_synchronized));

endmodule
