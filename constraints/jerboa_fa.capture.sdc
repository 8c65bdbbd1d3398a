# --------------------------------------------------------------------
# jerboa_fa.capture.sdc
# Scan capture mode on the shift clocks
# --------------------------------------------------------------------

# --------------------------------------------------------------------
# Test clocks
# --------------------------------------------------------------------

create_clock -name clk_test -period 10.000 [get_ports clk_test]

# Each shift clock is defined on its driver cell and not on the divider
# flip-flop, because the tree builder fails on a generated clock at a
# register output. Groups 2 and 3 take the inverted divider outputs.
foreach {group edges} {0 {1 5 9} 1 {3 7 11} 2 {5 9 13} 3 {7 11 15}} {
  set driver [get_cells "u_test_clocks.g_shift\[$group\].u_driver.g_cell.u_cell"]
  create_generated_clock -name clk_shift$group -source [get_ports clk_test] \
    -master_clock clk_test -edges $edges \
    [get_pins -of_objects $driver -filter "direction == output"]
}

set_clock_uncertainty -setup 0.300 [get_clocks clk_test]
set_clock_uncertainty -setup 1.200 [get_clocks clk_shift*]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_test clk_shift*}]

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Every sub-tree takes its group's shift clock in the scan modes
set_case_analysis 1 [get_ports scan_mode]

# --------------------------------------------------------------------
# On-chip variation
# --------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------

# Every input, clocks included, is driven by a four-times buffer, and
# every port carries 20 fF, about 100 um of chip wiring and one input.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------
# Scan enable and resets on clk_shift0
# --------------------------------------------------------------------

# scan_en and rst_core_n are taken by the first stage flip-flop on
# clk_shift0 and passed on to the later groups inside the block. The
# other reset ports reach only deselected inputs of the reset
# multiplexers here and take the same budget.
set shift0 [at_mean_arrival clk_shift0]
set_input_delay {*}$shift0 -max 20.000 [get_ports {scan_en rst_core_n rst_link_n rst_reg_n}]
set_input_delay {*}$shift0 -min  0.000 [get_ports {scan_en rst_core_n rst_link_n rst_reg_n}]

# The functional clocks reach only deselected inputs of the root
# multiplexers, so they take the input budget of the other ports and
# time nothing.
set_input_delay {*}$shift0 -max 20.000 [get_ports {clk_core clk_link clk_reg}]
set_input_delay {*}$shift0 -min  0.000 [get_ports {clk_core clk_link clk_reg}]

# --------------------------------------------------------------------
# Functional ports on the shift clock of their sub-tree
# --------------------------------------------------------------------

# The group of a sub-tree is read from the shift clock that reaches its
# root multiplexer, through any buffers of the shift clock tree.
proc shift_clock_of {root} {
  set pin [get_pins "$root.u_clock_mux.u_cell/A1"]
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {[regexp {^u_test_clocks\.g_shift\[([0-3])\]\.} [get_full_name $cell] -> group]} {
      return clk_shift$group
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} break
  }
  error "no shift clock driver found behind $root"
}

proc set_port_delays {root inputs outputs} {
  set shift [at_mean_arrival [shift_clock_of $root]]
  set_input_delay  {*}$shift -max 20.000 [get_ports $inputs]
  set_input_delay  {*}$shift -min  0.000 [get_ports $inputs]
  set_output_delay {*}$shift -max 16.000 [get_ports $outputs]
  set_output_delay {*}$shift -min  0.000 [get_ports $outputs]
}

# West edge, lane by lane
for {set lane 0} {$lane < 16} {incr lane} {
  set inputs "link_valid\[$lane\]"
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend inputs "link_data\[$bit\]"
  }
  set_port_delays "g_chip\[$lane\].u_link_root" $inputs "link_pause\[$lane\]"
}

# East edge, row by row
foreach row {0 1} {
  set outputs [list axis${row}_tdata* axis${row}_tkeep* axis${row}_tlast axis${row}_tuser axis${row}_tvalid]
  set_port_delays "g_row\[$row\].u_row_root" axis${row}_tready $outputs
}

# South edge, register port
set_port_delays u_reg_root {reg_req reg_write reg_addr* reg_wdata*} {reg_ack reg_rdata*}

# --------------------------------------------------------------------
# South edge: scan ports on the test clocks
# --------------------------------------------------------------------

# Chain c belongs to group c / 4 and is timed on that group's shift clock
foreach group {0 1 2 3} {
  set shift [at_mean_arrival clk_shift$group]
  set chain_in  {}
  set chain_out {}
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    lappend chain_in  "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
  }
  set_input_delay  {*}$shift -max 20.000 [get_ports $chain_in]
  set_input_delay  {*}$shift -min  0.000 [get_ports $chain_in]
  set_output_delay {*}$shift -max 16.000 [get_ports $chain_out]
  set_output_delay {*}$shift -min  0.000 [get_ports $chain_out]
}

set test [at_mean_arrival clk_test]
set_output_delay {*}$test -max 4.000 [get_ports scan_phase]
set_output_delay {*}$test -min 0.000 [get_ports scan_phase]
