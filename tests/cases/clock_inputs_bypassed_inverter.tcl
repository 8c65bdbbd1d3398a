# --------------------------------------------------------------------
# clock_inputs_bypassed_inverter.tcl
# Database with one clk_core trunk inverter taken out
# --------------------------------------------------------------------

# The loads of the first trunk inverter on the north path move to its
# input, so every multiplexer behind it sees five inverters.
read_db $::env(CASE_SOURCE_DB)

set block    [ord::get_db_block]
set inverter [$block findInst clktrunk_north_1]
set input    [[$inverter findITerm A] getNet]
set output   [[$inverter findITerm Y] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $inverter
puts "clktrunk_north_1 taken out"

write_db $::env(CASE_DB)
