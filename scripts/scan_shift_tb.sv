// --------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern shifted through all sixteen scan chains
// --------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS    = 16;
  localparam int MAX_STEPS = 4096;

  // Chain lengths and output inversions, one plusarg each per chain
  int   length [CHAINS];
  logic invert [CHAINS];
  int   steps;

  // ------------------------------------------------------------------
  // Block in scan mode
  // ------------------------------------------------------------------

  logic        clk_test   = 1'b0;
  logic        scan_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;
  logic        scan_phase;

  always #5 clk_test = !clk_test;

  jerboa_fa dut (
    .clk_link     (1'b0),
    .rst_link_n   (1'b1),
    .link_data    (256'h0),
    .link_valid   (16'h0),
    .link_pause   (),
    .clk_core     (1'b0),
    .rst_core_n   (rst_core_n),
    .axis0_tdata  (),
    .axis0_tkeep  (),
    .axis0_tlast  (),
    .axis0_tuser  (),
    .axis0_tvalid (),
    .axis0_tready (1'b0),
    .axis1_tdata  (),
    .axis1_tkeep  (),
    .axis1_tlast  (),
    .axis1_tuser  (),
    .axis1_tvalid (),
    .axis1_tready (1'b0),
    .clk_reg      (1'b0),
    .rst_reg_n    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'h00),
    .reg_wdata    (32'h0),
    .reg_ack      (),
    .reg_rdata    (),
    .clk_test     (clk_test),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase)
  );

  // ------------------------------------------------------------------
  // Phase of the shift clocks
  // ------------------------------------------------------------------

  // scan_phase rises after the test clock edge on which clk_shift0 rises.
  // Group g rises 10 g ns later, every 40 ns.
  realtime test_edge;
  realtime shift0_edge = -1.0;

  always @(posedge clk_test) begin
    test_edge = $realtime;
  end

  always @(posedge scan_phase) begin
    if (shift0_edge < 0.0) begin
      shift0_edge = test_edge;
    end
  end

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------

  // Bit k is driven 20 ns after rise k of the group's clock and taken at
  // rise k+1. scan_out is sampled 30 ns after each rise, so sample k holds
  // the bit driven at step k - length.
  logic [MAX_STEPS-1:0] driven  [CHAINS];
  logic [MAX_STEPS-1:0] sampled [CHAINS];

  task automatic shift_group(input int group, input realtime start);
    for (int step = 0; step < steps; step++) begin
      #(start + 40.0 * step + 20.0 - $realtime);
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        scan_in[chain] = driven[chain][step];
      end
      #10.0;
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        sampled[chain][step] = scan_out[chain];
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Judgement
  // ------------------------------------------------------------------

  // A lag fits when every sample from the lag on equals the bit driven
  // that many steps before. The random pattern lets only the true
  // length fit.
  function automatic logic fits(input int chain, input int lag);
    for (int step = lag; step < steps; step++) begin
      if (sampled[chain][step] !== (driven[chain][step - lag] ^ invert[chain])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int failures = 0;

  task automatic judge(input int chain);
    int fit_lag;
    int fit_count;
    int unknown;
    fit_lag   = -1;
    fit_count = 0;
    unknown = 0;
    for (int step = length[chain]; step < steps; step++) begin
      logic value;
      value = sampled[chain][step];
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown = unknown + 1;
      end
    end
    for (int lag = 0; lag < steps - 64; lag++) begin
      if (fits(chain, lag)) begin
        fit_lag   = lag;
        fit_count = fit_count + 1;
      end
    end
    if (fit_count == 1 && fit_lag == length[chain] && unknown == 0) begin
      $display("chain %2d  group %0d  length %4d  scan_out follows scan_in after %4d shifts",
               chain, chain / 4, length[chain], fit_lag);
    end else begin
      failures = failures + 1;
      if (fit_count == 0) begin
        $display("FAIL  chain %2d  group %0d  length %4d  scan_out follows scan_in at no shift count (%0d unknown samples)",
                 chain, chain / 4, length[chain], unknown);
      end else begin
        $display("FAIL  chain %2d  group %0d  length %4d  scan_out follows scan_in after %4d shifts (%0d fits, %0d unknown samples)",
                 chain, chain / 4, length[chain], fit_lag, fit_count, unknown);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    int longest;
    int seed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), flag)) begin
        $display("FAIL  no length or inversion given for chain %0d", chain);
        $display("SCAN SHIFT SIMULATION FAILED");
        $finish;
      end
      length[chain] = value;
      invert[chain] = flag[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    steps = 2 * longest + 128;
    if (steps > MAX_STEPS) begin
      $display("FAIL  chains of %0d flip-flops need more than %0d steps", longest, MAX_STEPS);
      $display("SCAN SHIFT SIMULATION FAILED");
      $finish;
    end

    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < MAX_STEPS; step++) begin
        driven[chain][step] = $random(seed);
      end
    end

    // Scan mode with the scan-mode reset held for four shift periods,
    // then released and the scan enable raised
    #100.0;
    scan_mode = 1'b1;
    #(8 * 40.0);
    rst_core_n = 1'b1;
    scan_en    = 1'b1;
    #(4 * 40.0);
    if (shift0_edge < 0.0) begin
      $display("FAIL  scan_phase never rose");
      $display("SCAN SHIFT SIMULATION FAILED");
      $finish;
    end
    $display("%0.3f ns: clk_shift0 rose at %0.3f ns, shifting %0d steps", $realtime, shift0_edge, steps);

    begin : shift
      realtime first;
      first = shift0_edge + 40.0 * ($ceil(($realtime - shift0_edge) / 40.0) + 1);
      fork
        shift_group(0, first);
        shift_group(1, first + 10.0);
        shift_group(2, first + 20.0);
        shift_group(3, first + 30.0);
      join
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT SIMULATION PASSED");
    end else begin
      $display("SCAN SHIFT SIMULATION FAILED: %0d chains", failures);
    end
    $finish;
  end

endmodule
