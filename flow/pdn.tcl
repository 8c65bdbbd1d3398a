# --------------------------------------------------------------------
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1, with edge taps
# --------------------------------------------------------------------

source flow/common.tcl
open_report 6_pdn

read_db $build_dir/5_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# --------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------

# The SRAM array supply joins VDD, since the block has one supply.
add_global_connection -net VDD -pin_pattern {^VDD$}        -power
add_global_connection -net VSS -pin_pattern {^VSS$}        -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}       -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}  -power
add_global_connection -net VSS -pin_pattern {^VSS!$}       -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Rails and TopMetal1 straps
# --------------------------------------------------------------------

# The grid is built in two passes. Metal1 and Metal5 both run
# horizontally, and pdngen drops the stacked vias from the rails to
# TopMetal1 when Metal5 straps belong to the same grid.
#
# Each net has a TopMetal1 strap every 37.8 um, so every run of rails
# between the SRAM halos that is 43 um or longer meets both nets. The
# narrowest, beside the SRAMs in the west strip and in the spine, are
# about 55 and 50 um long.
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width 5.0  -spacing 13.9 -pitch 37.8 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}
pdngen -dont_add_pins
pdngen -reset

# --------------------------------------------------------------------
# Metal5 straps and SRAM supply pins
# --------------------------------------------------------------------

# Metal5 straps repeat every 37.8 um, less than the 47 um height of an
# SRAM's VDD! pins less one strap width, so every SRAM meets at least one
# strap of each net wherever its row falls.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 3.0 -spacing 15.9 -pitch 37.8 -offset 9.45
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

define_pdn_grid -name sram -macro -cells $sram_name -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
pdngen -dont_add_pins

# --------------------------------------------------------------------
# Tap pins
# --------------------------------------------------------------------

# The chip feeds each rail through five TopMetal1 taps on the north edge
# and five on the south edge, at the straps nearest to 10, 30, 50, 70 and
# 90% of the die width.
set tap_length 10.0
set top_metal  [[$block getTech] findLayer TopMetal1]
set die_width  [expr {[$die dx] / double($dbu)}]

proc edge_straps {net layer die} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && [$box isVia] == 0 &&
          [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        lappend straps $box
      }
    }
  }
  return $straps
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps [edge_straps $net $top_metal $die]
  for {set tap 0} {$tap < 5} {incr tap} {
    set target [expr {round((2 * $tap + 1) * $die_width / 10.0 * $dbu)}]
    set best ""
    foreach box $straps {
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $box
        set best_distance $distance
      }
    }
    foreach {y0 y1} [list [$die yMin] [expr {[$die yMin] + round($tap_length * $dbu)}] \
                          [expr {[$die yMax] - round($tap_length * $dbu)}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_metal [$best xMin] $y0 [$best xMax] $y1
      $bpin setPlacementStatus FIRM
    }
    report_line [format "%-4s tap %d  x %8.2f um" $net_name $tap \
      [expr {([$best xMin] + [$best xMax]) / 2.0 / $dbu}]]
  }
}

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

set failures 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $report_dir/6_pdn_$net_name.rpt} result]} {
    report_line "check_power_grid $net_name failed: $result"
    incr failures
  } else {
    report_line "check_power_grid $net_name clean"
  }
}

set unreached [check_sram_supply $block]
report_line "SRAM supply pin shapes without a via: $unreached"

write_db $build_dir/6_pdn.odb
close $report
if {$failures || $unreached} {
  exit 1
}
