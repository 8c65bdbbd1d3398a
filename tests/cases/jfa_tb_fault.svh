// --------------------------------------------------------------------
// jfa_tb_fault.svh
// Bad stream input that the bench must reject
// --------------------------------------------------------------------

// Invert bit 0 of pixel word 99 of the third line on axis1
if (row == 1 && valid && ready && line_log.size() == 2 && row_words[1].size() == 100)
  word.data[0] = ~word.data[0];
