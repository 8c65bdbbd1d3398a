# --------------------------------------------------------------------
# jerboa_fa.func.sdc
# Functional mode clocks, port budgets and crossings
# --------------------------------------------------------------------

# --------------------------------------------------------------------
# Functional clocks
# --------------------------------------------------------------------

create_clock -name clk_core -period  8.680 [get_ports clk_core]
create_clock -name clk_link -period 52.083 [get_ports clk_link]
create_clock -name clk_reg  -period 40.000 [get_ports clk_reg]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 1.563 [get_clocks clk_link]
set_clock_uncertainty -setup 1.200 [get_clocks clk_reg]
set_clock_uncertainty -hold  0.050 [get_clocks {clk_core clk_link clk_reg}]

# --------------------------------------------------------------------
# Test clocks, stopped
# --------------------------------------------------------------------

# The divider is held in reset while scan_mode is 0, so the shift clocks
# stand still. They are defined all the same, so that the divider, the
# scan-mode synchronizer and the stage flip-flops stay clocked and the
# scan ports stay bounded.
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

# Scan logic is held off in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan enable stages are cleared asynchronously while scan_mode is 0,
# and case analysis does not pass a register, so their outputs are held
# at 0 too. They feed the test enable of every clock gate.
set_case_analysis 0 [get_pins {u_test_clocks.*scan_enable*/Q}]

# The BIST select is a core register that is 0 in functional operation,
# and each collar registers it once more. Holding both at 0 stops the
# BIST write clock of every SRAM, so the BIST port is timed in bist mode.
set_case_analysis 0 [get_pins {u_mbist.bist_select*/Q}]
set_case_analysis 0 [get_pins {g_chip[*].u_fifo_reader.sram_bist_select*/Q}]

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
# West edge: links and pauses on clk_link
# --------------------------------------------------------------------

set link [at_mean_arrival clk_link]
set_input_delay  {*}$link -max 23.437 [get_ports {link_data* link_valid*}]
set_input_delay  {*}$link -min  0.000 [get_ports {link_data* link_valid*}]
set_output_delay {*}$link -max 20.833 [get_ports link_pause*]
set_output_delay {*}$link -min  0.000 [get_ports link_pause*]

# --------------------------------------------------------------------
# East edge: streams on clk_core, at the clock pin
# --------------------------------------------------------------------

# The chip does not compensate the block's insertion delay, so the
# stream budget counts from the clk_core port and not from the mean
# register arrival.
set stream_inputs  [get_ports {axis0_tready axis1_tready}]
set stream_outputs [get_ports {axis0_t* axis1_t*} -filter "direction == output"]
set_input_delay  -clock clk_core -max 5.642 $stream_inputs
set_input_delay  -clock clk_core -min 0.000 $stream_inputs
set_output_delay -clock clk_core -max 5.642 $stream_outputs
set_output_delay -clock clk_core -min 0.000 $stream_outputs

# --------------------------------------------------------------------
# South edge: register port on clk_reg
# --------------------------------------------------------------------

set register [at_mean_arrival clk_reg]
set_input_delay  {*}$register -max 20.000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$register -min  0.000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 16.000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min  0.000 [get_ports {reg_ack reg_rdata*}]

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

# The chains join the scan ports to flip-flops of every functional
# domain, and the kit's scan flip-flops check their scan data pins with
# no scan enable condition. These paths carry data only while scan_mode
# is 1, so here they cross between the stopped shift clocks and the
# functional clocks. Each keeps the bound of one shift period, and no
# hold check toward or from a functional clock. With scan_mode held at 0
# no register takes a shift clock, so that covers every scan port path;
# the flow, which leaves scan_mode free, keeps their hold on the shift
# clocks as the capture and shift modes time it.
set functional [get_clocks {clk_core clk_link clk_reg}]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*] -to $functional
set_max_delay 40.000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from $functional -to [get_ports scan_out*]

# A chain that passes from one functional domain to another does so
# through a lockup latch, which then feeds a scan data pin under another
# functional clock. These hops take the same bound and no hold check.
# Hops inside one domain keep both checks.
foreach clock {clk_core clk_link clk_reg} {
  set lockups {}
  foreach latch [all_registers -level_sensitive -clock [get_clocks $clock]] {
    if {[string match scan_lockup_* [get_full_name $latch]]} {
      lappend lockups $latch
    }
  }
  if {[llength $lockups] > 0} {
    set others [get_clocks [lsearch -all -inline -not -exact {clk_core clk_link clk_reg} $clock]]
    set_max_delay 40.000 -ignore_clock_latency -from $lockups -to $others
    set_false_path -hold -from $lockups -to $others
  }
}

# --------------------------------------------------------------------
# Reset ports
# --------------------------------------------------------------------

# Each reset port is asynchronous. Its release is bounded to one period
# of its own domain at every reset synchronizer, which resolves it, and
# it has no hold check.
set_max_delay  8.680 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 52.083 -ignore_clock_latency -from [get_ports rst_link_n]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_reg_n}]

# --------------------------------------------------------------------
# Crossings between clk_core, clk_link and clk_reg
# --------------------------------------------------------------------

# Every crossing below is bounded to 8.680 ns, one clk_core period and
# no more than one period of any source clock, and has no hold check.

# FIFO read pointer in Gray code into two-flop synchronizers. The bound
# keeps the bits of one pointer value within one source period.
set fifo_pointer_stages [get_pins {
  g_chip[*].u_link_lane.u_read_pointer_sync.g_bit[*].u_stage1/D
}]
set_max_delay 8.680 -ignore_clock_latency -to $fifo_pointer_stages
set_false_path -hold -to $fifo_pointer_stages

# Tag-queue pointers in Johnson code into two-flop synchronizers
set tag_pointer_stages [get_pins {
  g_chip[*].u_tag_queue.u_write_pointer_sync.g_bit[*].u_stage1/D
  g_chip[*].u_tag_queue.u_read_pointer_sync.g_bit[*].u_stage1/D
}]
set_max_delay 8.680 -ignore_clock_latency -to $tag_pointer_stages
set_false_path -hold -to $tag_pointer_stages

# In-reset flags and their acknowledgements into two-flop synchronizers
set domain_stages [get_pins {
  u_core_control.u_*_sync.g_bit[*].u_stage1/D
  u_link_control.u_*_sync.g_bit[*].u_stage1/D
  u_reg_control.u_*_sync.g_bit[*].u_stage1/D
}]
set_max_delay 8.680 -ignore_clock_latency -to $domain_stages
set_false_path -hold -to $domain_stages

# Handshake requests and acknowledgements (shadows, snapshot, BIST start
# and stop), lane stop states and overflow flags into two-flop
# synchronizers
set handshake_stages [get_pins {
  u_core_shadow.u_request_sync.g_bit[*].u_stage1/D
  u_link_shadow.u_request_sync.g_bit[*].u_stage1/D
  u_status.u_request_sync.g_bit[*].u_stage1/D
  u_mbist.u_request_sync.g_bit[*].u_stage1/D
  u_mbist.u_stopped_sync.g_bit[*].u_stage1/D
  u_stop_sync.g_bit[*].u_stage1/D
  u_regs.u_ack_sync.g_bit[*].u_stage1/D
  u_regs.u_overflow_sync.g_bit[*].u_stage1/D
}]
set_max_delay 8.680 -ignore_clock_latency -to $handshake_stages
set_false_path -hold -to $handshake_stages

# Tag-queue entries are link registers written in the same edge as the
# write pointer step, and the core reads them only after that step has
# passed its synchronizer, at least one core cycle later.
set tag_entries [get_pins {g_chip[*].u_tag_queue.entry*/CLK}]
set_max_delay 8.680 -ignore_clock_latency -from $tag_entries -to [get_clocks clk_core]
set_false_path -hold -from $tag_entries -to [get_clocks clk_core]

# Configuration data is held by the register block from before its
# request until the acknowledgement falls, and each shadow takes it one
# core or link cycle after the request has passed its synchronizer.
set shadow_data [get_pins {u_core_shadow.data_out*/D u_link_shadow.data_out*/D}]
set_max_delay 8.680 -ignore_clock_latency -to $shadow_data
set_false_path -hold -to $shadow_data

# The snapshot select is held for the whole snapshot handshake and the
# snapshot until the next request, so each side reads the other only
# behind a synchronized request or acknowledgement.
set snapshot_select [get_pins {u_regs.snapshot_select*/CLK}]
set snapshot_data   [get_pins {u_status.snapshot_data*/CLK}]
set_max_delay 8.680 -ignore_clock_latency -from $snapshot_select -to [get_clocks clk_core]
set_max_delay 8.680 -ignore_clock_latency -from $snapshot_data   -to [get_clocks clk_reg]
set_false_path -hold -from $snapshot_select -to [get_clocks clk_core]
set_false_path -hold -from $snapshot_data   -to [get_clocks clk_reg]
