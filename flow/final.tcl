# --------------------------------------------------------------------
# final.tcl
# Metal fill, netlist, parasitics, timing and GDS inputs
# --------------------------------------------------------------------

source flow/common.tcl
open_report 12_final

read_db $build_dir/11_eco.odb
read_corners

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Metal fill
# --------------------------------------------------------------------

# The rules are the kit's without TopMetal2, written by the make stage.
density_fill -rules $build_dir/fill.json

# --------------------------------------------------------------------
# Netlist and parasitics
# --------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches. The kit's extraction rules hold one corner.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $build_dir/final.v

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef

# --------------------------------------------------------------------
# Timing with extracted parasitics
# --------------------------------------------------------------------

read_corner_spef $build_dir/final.spef
set ::clock_tree_built 1
foreach line [read_constraints 0] {
  report_line "sdc: $line"
}

foreach {corner delay} {slow max fast max slow min fast min} {
  report_line [format "%-34s %10.3f ns" "func, worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}
report_line [format "%-34s %10.3f ns" "func, setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
write_endpoint_slack $report_dir/12_final_endpoints.tsv

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / ($dbu * $dbu)}]
report_line [format "%-34s %10.0f um2" "standard cell area" $cell_area]
report_line [format "%-34s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

tee -file $report_dir/12_final_paths.rpt -quiet \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded}
tee -file $report_dir/12_final_paths.rpt -append -quiet \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded}

close $report
