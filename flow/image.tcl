# --------------------------------------------------------------------
# image.tcl
# Outlines of the design for the layout pictures
# --------------------------------------------------------------------

source flow/common.tcl

set image_db    $build_dir/8_place.odb
set image_boxes $report_dir/placed.boxes
if {[info exists ::env(IMAGE_DB)]} {
  set image_db $::env(IMAGE_DB)
}
if {[info exists ::env(IMAGE_BOXES)]} {
  set image_boxes $::env(IMAGE_BOXES)
}
read_db $image_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set boxes [open $image_boxes w]

proc write_box {kind box} {
  puts $::boxes [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

write_box die [$block getDieArea]

# --------------------------------------------------------------------
# Keep-outs and grid straps
# --------------------------------------------------------------------

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    write_box keepout [$blockage getBBox]
  }
}

# Only the straps are drawn. The Metal1 rails and the short Metal5
# pieces under the rail vias would cover the cells.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        write_box [[$box getTechLayer] getName] $box
      }
    }
  }
}

# --------------------------------------------------------------------
# SRAMs and cells
# --------------------------------------------------------------------

# The filler cells of the final database are removed first, in this
# session only, because labelling passes over every cell up to twenty
# times.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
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
