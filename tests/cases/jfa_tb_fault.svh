// --------------------------------------------------------------------
// jfa_tb_fault.svh
// Bad monitor inputs that the bench must reject
// --------------------------------------------------------------------

`ifdef JFA_TB_FAULT_SCAN

// The scan port monitor takes scan_phase one clk_test period late
if ($test$plusargs("fault_scan") && phase >= 0)
  phase = (phase + 3) % 4;

`elsif JFA_TB_FAULT_HOLD

// The stream monitor sees bit 0 of axis0_tdata inverted while tvalid is
// low after the first line
if ($test$plusargs("fault_hold") && row == 0 && !valid && line_log.size() == 1)
  word.data[0] = ~word.data[0];

`elsif JFA_TB_FAULT_RELEASE

// The pause release monitor sees link_pause[5] one link cycle late
if ($test$plusargs("fault_release"))
  pause[5] = previous[5];

`elsif JFA_TB_FAULT_STUCK

// The SRAM of chip 15 leaves out the stuck cell that the bench expects
// BIST to report
if ($test$plusargs("fault_stuck"))
  jfa_tb_sram_fault::chips[15] = 1'b0;

`else

// The stream monitor sees bit 0 of pixel word 99 of the third line on
// axis1 inverted
if (!$test$plusargs("fault_scan") && !$test$plusargs("fault_hold") && !$test$plusargs("fault_release") &&
    !$test$plusargs("fault_stuck") && row == 1 && valid && ready &&
    line_log.size() == 2 && row_words[1].size() == 100)
  word.data[0] = ~word.data[0];

`endif
