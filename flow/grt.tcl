# --------------------------------------------------------------------
# grt.tcl
# Global route, repair on routed parasitics, antennas and fill
# --------------------------------------------------------------------

source flow/common.tcl
open_report 10_grt

read_db $build_dir/9_cts.odb
read_corners
set ::clock_tree_built 1
foreach line [read_constraints] {
  report_line "sdc: $line"
}

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

# Metal2 carries most pin access and the SRAM pin escapes, so it keeps
# the largest reserve.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The tree builder gives the clock nets a non-default rule, on which the
# incremental global route stops with a heap underflow (GRT-0183).
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
report_line "non-default rules taken off: $cleared nets"

pin_access
# The command goes to tee as a list, so that the report path is
# substituted here; in braces the router kept the literal text and failed
# to write its markers later (ODB-0269).
tee -variable route_output [list global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/10_grt_congestion.rpt]
foreach line [split $route_output "\n"] {
  if {[regexp {overflow|Total|Metal[1-5] } $line]} {
    puts $::report $line
  }
}

estimate_parasitics -global_routing
foreach {corner delay} {slow max fast min slow min} {
  report_line [format "%-34s %10.3f ns" "global route, worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}

# --------------------------------------------------------------------
# Repair on routed parasitics
# --------------------------------------------------------------------

# The fitted layer RC leaves a median error of about 13% against the
# extraction, so repair keeps that much margin on slew and capacitance.
# The tree's cells stay where they are while the new cells are
# legalized, so that no clock net is routed again.
proc hold_clock_cells {status} {
  if {$status eq "PLACED"} {
    foreach inst $::held_clock_cells {
      $inst setPlacementStatus PLACED
    }
    return
  }
  set ::held_clock_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL" &&
        [[$output getNet] getSigType] eq "CLOCK" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::held_clock_cells $inst
    }
  }
}

# On R5 this stage's setup estimate was within 0.084 ns of the extraction
# at 90% of the near-critical endpoints and within 0.32 ns at 99%
# (make estimate-error), too hopeful on the long wires of the aligner's
# timer and the merge lanes. Setup is repaired to the 90% figure.
set setup_margin 0.10

# The repair's own incremental routes may pass through overflow: on R8's
# first attempt the hold repair's route stopped on it (GRT-0232) after its
# first pass. The route that ends each repair allows none, and stops the
# stage with a congestion report where some is left.
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -skip_gate_cloning
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
hold_clock_cells FIRM
detailed_placement
hold_clock_cells PLACED
global_route -end_incremental -congestion_report_file $report_dir/10_grt_congestion_repair.rpt

# The incremental route takes new paths for the nets that the repair
# changed, so timing is repaired once more on those routes.
estimate_parasitics -global_routing
foreach {corner delay} {slow max fast min slow min} {
  report_line [format "%-34s %10.3f ns" "after first repair, worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -skip_gate_cloning
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
hold_clock_cells FIRM
detailed_placement
hold_clock_cells PLACED
global_route -end_incremental -congestion_report_file $report_dir/10_grt_congestion_repair2.rpt

# --------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
set antenna_errors [check_antennas -report_file $report_dir/10_grt_antennas.rpt]
report_line "antenna violations after repair: $antenna_errors"

# --------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------

# Fill cells only, since the kit's decap cells break rule M1.b once the
# cells are routed.
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
set placement_errors [catch {check_placement -verbose -report_file_name $report_dir/10_grt_check.rpt} result]
report_line "check_placement: [expr {$placement_errors ? $result : "clean"}]"

# The estimate is written out for the clock tree scripts on this stage.
estimate_parasitics -global_routing -spef_file $build_dir/10_grt.spef
foreach {corner delay} {slow max fast max slow min fast min} {
  report_line [format "%-34s %10.3f ns" "worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}
report_line [format "%-34s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]
write_endpoint_slack $report_dir/10_grt_endpoints.tsv

write_db $build_dir/10_grt.odb
write_guides $build_dir/10_grt.guide

tee -file $report_dir/10_grt_paths.rpt -quiet \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded}
tee -file $report_dir/10_grt_paths.rpt -append -quiet \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded}

close $report
