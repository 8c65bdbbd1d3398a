# --------------------------------------------------------------------
# sdc_root_without_shift_clock.tcl
# Capture SDC refused on a root without a shift clock
# --------------------------------------------------------------------

# Run from the project root on a synthesized netlist:
#   NETLIST=build/flow/1_synth.v openroad -no_init -exit tests/cases/sdc_root_without_shift_clock.tcl
# The register root multiplexer is moved from its shift clock driver to
# the clk_test net, so the capture constraints cannot find its group and
# must stop with an error.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef     $platform/lef/sg13g2_tech.lef
read_lef     $platform/lef/sg13g2_stdcell.lef
read_lef     $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design  jerboa_fa

# Bad input
set block [ord::get_db_block]
set shift_input [[$block findInst u_reg_root.u_clock_mux.u_cell] findITerm A1]
$shift_input disconnect
$shift_input connect [$block findNet clk_test]

if {[catch {read_sdc constraints/jerboa_fa.capture.sdc} message]} {
  puts "refused as expected: $message"
  exit 0
}
puts "FAIL: the capture constraints accepted a root without a shift clock"
exit 1
