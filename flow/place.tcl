# --------------------------------------------------------------------
# place.tcl
# Electrical repair, legal placement and placed timing
# --------------------------------------------------------------------

source flow/common.tcl
open_report 8_place

read_db $build_dir/7_chains.odb
read_corners
foreach line [read_constraints] {
  report_line "sdc: $line"
}

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# The clock inputs and the shift clocks reach the sub-tree multiplexers
# on data pins, so repair would buffer them as data. The tree builder
# buffers them instead.
set clock_nets [get_nets {clk_core clk_link clk_reg clk_test}]
foreach driver [get_cells {u_test_clocks.g_shift*.u_driver.g_cell.u_cell}] {
  lappend clock_nets [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
}
set_dont_touch $clock_nets

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# --------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------

# The legalizer had not finished after six minutes with the unit regions
# as fences, against under one minute without, so they are taken off
# here. Cells that legalization pushes out of their region are pulled
# back and legalized again, up to three times.
set regions [dict create]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set insts {}
  foreach group [$region getGroups] {
    set insts [concat $insts [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  dict set regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $insts]
  odb::dbRegion_destroy $region
}

detailed_placement
for {set round 0} {$round < 3} {incr round} {
  lassign [pull_into_regions $regions] moved distance
  report_line "legalization round [expr {$round + 1}]: $moved cells outside their unit region"
  if {$moved == 0} {
    break
  }
  detailed_placement
}
# A region keeps a unit beside its SRAM and its channel half, and a cell
# that legalization leaves a few rows over the edge still serves that.
# The stage fails only on a cell more than 20 um outside its region. Tie
# cells drive a constant and are counted but not held to that limit (on
# the groups of commit 1e9bb7b a tie cell of chip 15's tag queue stayed
# 20.5 um out through eight rounds).
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set outside 0
set far_outside 0
set farthest 0
set dbu [$block getDbUnitsPerMicron]
dict for {unit region} $regions {
  lassign $region x0 y0 x1 y1 insts
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {max($x0 - $x, $x - $x1, $y0 - $y, $y - $y1, 0) / double($dbu)}]
    if {$distance > 0} {
      incr outside
    }
    if {$distance > 20 && [[$inst getMaster] getName] ni $tie_masters} {
      incr far_outside
    }
    set farthest [expr {max($farthest, $distance)}]
  }
}
report_line "cells outside their unit region after legalization: $outside"
report_line [format "cells over 20 um outside their unit region: %d (farthest %.1f um)" $far_outside $farthest]
if {$far_outside > 0} {
  close $report
  error "$far_outside cells lie over 20 um outside their unit region"
}

# --------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------

# The broadcasts from the east strip to the sixteen slices leave the
# placer with long nets that only sizing and buffering can close.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10
report_line "buffers of repair chains removed: [remove_buffer_chains]"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10 -skip_buffering
detailed_placement
optimize_mirroring
global_connect

set placement_errors [catch {check_placement -verbose -report_file_name $report_dir/8_place_check.rpt} result]
report_line "check_placement: [expr {$placement_errors ? $result : "clean"}]"

# --------------------------------------------------------------------
# Placed timing
# --------------------------------------------------------------------

estimate_parasitics -placement

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / ($dbu * $dbu)}]

report_line [format "%-30s %10d" "instances" [llength [$block getInsts]]]
report_line [format "%-30s %10.0f um2" "standard cell area" $cell_area]
report_line [format "%-30s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

foreach {corner delay} {slow max fast max slow min fast min} {
  report_line [format "%-30s %10.3f ns" "worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}
report_line [format "%-30s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]

write_db $build_dir/8_place.odb

tee -file $report_dir/8_place_paths.rpt -quiet \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded}
tee -file $report_dir/8_place_paths.rpt -append -quiet \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded}
tee -file $report_dir/8_place_paths.rpt -append -quiet \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

close $report
