# --------------------------------------------------------------------
# gpl.tcl
# Global placement with unit regions
# --------------------------------------------------------------------

source flow/common.tcl
open_report 7_gpl

read_db $build_dir/6_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------
# Region boxes
# --------------------------------------------------------------------

# The hard blockages cover the SRAM rows, two SRAMs and their gap each.
set row_blocks {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend row_blocks [$blockage getBBox]
  }
}

proc block_edge {blocks box side} {
  foreach block_box $blocks {
    if {[$block_box xMin] <= [$box xMin] && [$block_box xMax] >= [$box xMax] &&
        [$block_box yMin] <= [$box yMin] && [$block_box yMax] >= [$box yMax]} {
      return [$block_box $side]
    }
  }
  error "no blockage covers an SRAM"
}

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    regexp {^g_chip\[([0-9]+)\]\.} [plain_name [$inst getName]] match chip
    dict set srams $chip [$inst getBBox]
  }
}

# A chip slice stays in the half of its channel beside its own SRAM's
# pins. The SRAM of chip 2k faces that of chip 2k+1 across the channel,
# and they split it at the middle.
set region_boxes [dict create]
dict for {chip box} $srams {
  set facing [dict get $srams [expr {$chip ^ 1}]]
  if {$chip % 2 == 0} {
    set y1 [block_edge $row_blocks $box yMin]
    set y0 [expr {([block_edge $row_blocks $facing yMax] + $y1) / 2}]
  } else {
    set y0 [block_edge $row_blocks $box yMax]
    set y1 [expr {($y0 + [block_edge $row_blocks $facing yMin]) / 2}]
  }
  dict set region_boxes $chip [list [$box xMin] $y0 [$box xMax] $y1]
}

# The register block and test clocks stay in the south strip below the
# last SRAM column, where their signals to the east strip cross no SRAM.
# The common logic of the east strip takes no region. Folding it into the
# strip crowded the strip and overflowed the route trial there, while the
# placer alone keeps it at the east end of the channels.
set south_top   [block_edge $row_blocks [dict get $srams 9] yMin]
set south_left  [[dict get $srams 15] xMin]

dict set region_boxes south [list $south_left [$core yMin] [$core xMax] $south_top]

set labels [label_units $block]
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isFixed] && [dict exists $labels $name] && [dict exists $region_boxes [dict get $labels $name]]} {
    dict lappend members [dict get $labels $name] $inst
  }
}

report_line "unit    region (um)                               cells"
foreach unit [lsort -dictionary [dict keys $region_boxes]] {
  set box [dict get $region_boxes $unit]
  report_line [format "%-7s %8.2f %8.2f %8.2f %8.2f   %6d" $unit \
    {*}[lmap value $box {expr {$value / double($dbu)}}] \
    [expr {[dict exists $members $unit] ? [llength [dict get $members $unit]] : 0}]]
}

# --------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------

# Timing-driven placement is left off, as is usual on this kit with scan
# flip-flops. The cells fill about 27% of the free core, so a low target
# density spreads them and leaves routing room over the whole channel.
set_routing_layers -signal Metal2-Metal5
global_placement -density 0.45 -routability_driven -pad_left 1 -pad_right 1

# --------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------

# The placer's regions do not work beside fixed macros here: it takes
# every macro and blockage from each region's free area and diverges,
# and it ignores them inside a region's boxes. Each unit is therefore
# placed freely, and its cells outside its region are then folded inside.
# The regions are kept in the database.
set regions [dict create]
dict for {unit insts} $members {
  dict set regions $unit [concat [dict get $region_boxes $unit] [list $insts]]
}
lassign [pull_into_regions $regions] moved distance
report_line [format "cells moved into their regions: %d, %.1f um on average" $moved \
  [expr {$moved ? $distance / double($moved) / $dbu : 0}]]

dict for {unit region} $regions {
  lassign $region x0 y0 x1 y1 insts
  set region [odb::dbRegion_create $block unit_$unit]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region unit_$unit]
  foreach inst $insts {
    $group addInst $inst
  }
}

write_db $build_dir/7_gpl.odb
close $report
