// --------------------------------------------------------------------
// four_state_tb.sv
// Control outputs known after every reset
// --------------------------------------------------------------------

`timescale 1ns/10ps

module four_state_tb;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  localparam real CORE_PERIOD = 8.680;
  localparam real LINK_PERIOD = 52.083;
  localparam real REG_PERIOD  = 40.000;
  localparam real TEST_PERIOD = 10.000;

  // Minimum reset lengths and settle counts of the specification
  localparam real CORE_RESET  = 20.0;
  localparam real LINK_RESET  = 110.0;
  localparam real REG_RESET   = 80.0;
  localparam real SETTLE      = 32 * CORE_PERIOD + 8 * LINK_PERIOD + 8 * REG_PERIOD;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_reg  = 1'b0;
  logic clk_test = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(LINK_PERIOD / 2) clk_link = !clk_link;
  always #(REG_PERIOD / 2)  clk_reg  = !clk_reg;
  always #(TEST_PERIOD / 2) clk_test = !clk_test;

  // ------------------------------------------------------------------
  // Block
  // ------------------------------------------------------------------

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
  logic [63:0]  axis1_tdata;
  logic [7:0]   axis1_tkeep;
  logic         axis1_tlast;
  logic         axis1_tuser;
  logic         axis1_tvalid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic         scan_phase;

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
    .axis0_tready (1'b1),
    .axis1_tdata  (axis1_tdata),
    .axis1_tkeep  (axis1_tkeep),
    .axis1_tlast  (axis1_tlast),
    .axis1_tuser  (axis1_tuser),
    .axis1_tvalid (axis1_tvalid),
    .axis1_tready (1'b1),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'h00),
    .reg_wdata    (32'h0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_test     (clk_test),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase)
  );

  // ------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------

  wire [23:0] control = {link_pause, axis0_tvalid, axis0_tlast, axis0_tuser,
                         axis1_tvalid, axis1_tlast, axis1_tuser, reg_ack, scan_phase};

  logic   checking = 1'b0;
  integer checks   = 0;
  integer unknowns = 0;

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns = unknowns + 1;
      if (unknowns <= 20) begin
        $display("FAIL  %0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  // Sampled on both core clock edges
  always @(clk_core) begin
    if (checking) begin
      checks = checks + 1;
      for (int lane = 0; lane < 16; lane++) begin
        report_unknown($sformatf("link_pause[%0d]", lane), link_pause[lane]);
      end
      report_unknown("axis0_tvalid", axis0_tvalid);
      report_unknown("axis0_tlast",  axis0_tlast);
      report_unknown("axis0_tuser",  axis0_tuser);
      report_unknown("axis1_tvalid", axis1_tvalid);
      report_unknown("axis1_tlast",  axis1_tlast);
      report_unknown("axis1_tuser",  axis1_tuser);
      report_unknown("reg_ack",      reg_ack);
      report_unknown("scan_phase",   scan_phase);
    end
  end

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // Power-up leaves every register unknown. All three resets are then
  // applied at their minimum lengths with the clocks running, and each
  // domain is reset alone once more while the others run. Checking
  // starts when the first three have ended.
  initial begin
    #(10 * LINK_PERIOD + 3.1);
    $display("%0.3f ns: every reset asserted", $realtime);
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_reg_n  = 1'b0;
    fork
      #(CORE_RESET) rst_core_n = 1'b1;
      #(LINK_RESET) rst_link_n = 1'b1;
      #(REG_RESET)  rst_reg_n  = 1'b1;
    join
    checking = 1'b1;
    $display("%0.3f ns: every reset released, checking", $realtime);
    #(SETTLE);

    $display("%0.3f ns: link reset alone", $realtime);
    rst_link_n = 1'b0;
    #(LINK_RESET) rst_link_n = 1'b1;
    #(SETTLE);

    $display("%0.3f ns: core reset alone", $realtime);
    rst_core_n = 1'b0;
    #(CORE_RESET) rst_core_n = 1'b1;
    #(SETTLE);

    $display("%0.3f ns: register reset alone", $realtime);
    rst_reg_n = 1'b0;
    #(REG_RESET) rst_reg_n = 1'b1;
    #(SETTLE);

    $display("%0.3f ns: %0d samples of %0d control outputs, %0d unknown", $realtime, checks,
             $bits(control), unknowns);
    if (unknowns == 0 && checks > 0) begin
      $display("FOUR STATE SIMULATION PASSED");
    end else begin
      $display("FOUR STATE SIMULATION FAILED");
    end
    $finish;
  end

endmodule
