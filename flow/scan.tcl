# --------------------------------------------------------------------
# scan.tcl
# Scan twins for every functional flip-flop
# --------------------------------------------------------------------

source flow/common.tcl
open_report 5_scan

read_db $build_dir/4_pins.odb
read_corners

set block [ord::get_db_block]

# scan_replace leaves every dont_touch instance alone, which keeps the
# test clock flip-flops plain. It must run before the power grid exists,
# because it crashes on this kit once the grid is built.
set plain {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne "" &&
      [regexp $plain_flop_pattern [plain_name [$inst getName]]]} {
    $inst setDoNotTouch 1
    lappend plain $inst
  }
}

scan_replace

foreach inst $plain {
  $inst setDoNotTouch 0
}

# --------------------------------------------------------------------
# Result
# --------------------------------------------------------------------

set scan_flops  0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan_flops
  } elseif {[scan_twin $master] ne ""} {
    lappend plain_flops [plain_name [$inst getName]]
  }
}

report_line "scan flip-flops    $scan_flops"
report_line "plain flip-flops   [llength $plain_flops]"
foreach name [lsort $plain_flops] {
  report_line "  $name"
}

write_db $build_dir/5_scan.odb
close $report
