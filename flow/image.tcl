# --------------------------------------------------------------------
# image.tcl
# Outlines of the placed design for the layout picture
# --------------------------------------------------------------------

source flow/common.tcl

read_db [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$build_dir/8_place.odb"}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes [open $report_dir/placed.boxes w]

proc write_box {kind box} {
  puts $::boxes [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

write_box die [$block getDieArea]

foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        write_box strap $box
      }
    }
  }
}

# Cells are drawn by their unit, labelled as for the placement regions.
set labels [label_units $block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    write_box sram [$inst getBBox]
    continue
  }
  set kind other
  if {[dict exists $labels [$inst getName]]} {
    set kind [dict get $labels [$inst getName]]
    if {[string is integer -strict $kind]} {
      set kind slice
    }
  }
  write_box $kind [$inst getBBox]
}

close $boxes
