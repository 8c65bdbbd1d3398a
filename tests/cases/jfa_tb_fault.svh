// --------------------------------------------------------------------
// jfa_tb_fault.svh
// Bad monitor inputs that the bench must reject
// --------------------------------------------------------------------

`ifdef JFA_TB_FAULT_SCAN

// The scan port monitor takes scan_phase one clk_test period late
if ($test$plusargs("fault_scan") && phase >= 0)
  phase = (phase + 3) % 4;

`else

// The stream monitor sees bit 0 of pixel word 99 of the third line on
// axis1 inverted
if (!$test$plusargs("fault_scan") && row == 1 && valid && ready && line_log.size() == 2 && row_words[1].size() == 100)
  word.data[0] = ~word.data[0];

`endif
