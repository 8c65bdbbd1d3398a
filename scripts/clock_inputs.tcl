# --------------------------------------------------------------------
# clock_inputs.tcl
# Clock polarity at every sub-tree multiplexer
# --------------------------------------------------------------------

source flow/common.tcl

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL  cannot read CHECK_DB ([expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "not set"}])"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set muxes 0
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux.u_cell* [$inst getName]]} {
    incr muxes
  }
}
puts "multiplexers  $muxes"
if {$muxes == 0} {
  puts "FAIL  no sub-tree multiplexer found"
  puts "CLOCK INPUTS FAILED"
  exit 1
}

set errors [clock_input_errors $block]
foreach line $errors {
  puts "FAIL  $line"
}
if {[llength $errors] > 0} {
  puts "CLOCK INPUTS FAILED: [llength $errors]"
  exit 1
}
puts "CLOCK INPUTS PASSED"
