// --------------------------------------------------------------------
// jfa_fifo_sram.sv
// Chip FIFO macro with ties and scan isolation
// --------------------------------------------------------------------

module jfa_fifo_sram
  import jfa_pkg::*;
(
  input  logic                    write_clock,
  input  logic                    read_clock,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic                    scan_mode,

  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [DATA_BITS-1:0]    write_data,

  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [DATA_BITS-1:0]    read_data,

  input  logic                    bist_select,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic [DATA_BITS-1:0]    bist_data
);

  logic                 bist_clock;
  logic                 a_memory_enable;
  logic                 b_memory_enable;
  logic                 a_bist_memory_enable;
  logic                 b_bist_memory_enable;
  logic [DATA_BITS-1:0] b_data_out;

  // ------------------------------------------------------------------
  // Memory enables, held low in scan
  // ------------------------------------------------------------------

  assign a_memory_enable      = write_enable && !scan_mode;
  assign b_memory_enable      = read_enable  && !scan_mode;
  assign a_bist_memory_enable = bist_write   && !scan_mode;
  assign b_bist_memory_enable = bist_read    && !scan_mode;

  // ------------------------------------------------------------------
  // BIST write clock
  // ------------------------------------------------------------------

  jfa_clock_gate u_bist_clock_gate (
    .clock       (read_clock),
    .enable      (bist_select),
    .test_enable (test_enable),
    .gated_clock (bist_clock)
  );

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  // The write and read enables are tied active, so each access is set by its memory enable alone.
  // B_BIST_CLK shares the B_CLK net because the Liberty times B_DOUT from B_CLK only.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
    .A_CLK       (write_clock),
    .A_MEN       (a_memory_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({DATA_BITS{1'b1}}),
    .A_BIST_CLK  (bist_clock),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (a_bist_memory_enable),
    .A_BIST_WEN  (1'b1),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({DATA_BITS{1'b1}}),
    .B_CLK       (read_clock),
    .B_MEN       (b_memory_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       ({DATA_BITS{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_data_out),
    .B_BM        ({DATA_BITS{1'b0}}),
    .B_BIST_CLK  (read_clock),
    .B_BIST_EN   (bist_select),
    .B_BIST_MEN  (b_bist_memory_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({DATA_BITS{1'b0}}),
    .B_BIST_BM   ({DATA_BITS{1'b0}})
  );

  // Scan bypass of the macro output
  assign read_data = scan_mode ? write_data : b_data_out;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // No access in the cycle before and after a change of BIST_EN
  logic [3:0] memory_enables;

  assign memory_enables = {a_memory_enable, b_memory_enable, a_bist_memory_enable, b_bist_memory_enable};

  assert property (@(posedge read_clock) disable iff (!reset_n)
    $changed(bist_select) |-> (memory_enables == '0) && ($past(memory_enables) == '0));

  assert property (@(posedge read_clock) disable iff (!reset_n)
    $changed(bist_select) |=> (memory_enables == '0));

endmodule
