# --------------------------------------------------------------------
# macros.tcl
# SRAM field: channel sizing, placement and keep-outs
# --------------------------------------------------------------------

source flow/common.tcl
open_report 3_macros

read_db $build_dir/2_floorplan.odb

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# --------------------------------------------------------------------
# SRAMs by chip index
# --------------------------------------------------------------------

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  if {![regexp {^g_chip\[([0-9]+)\]\.} [plain_name [$inst getName]] match chip]} {
    error "SRAM [$inst getName] is outside the g_chip hierarchy"
  }
  dict set srams $chip $inst
}
if {[dict size $srams] != 16} {
  error "found [dict size $srams] SRAMs, expected 16"
}

set sram_master [[dict get $srams 0] getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]

# --------------------------------------------------------------------
# Cell area of each floorplan unit
# --------------------------------------------------------------------

set labels [label_units $block]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  set twin [scan_twin $master_name]
  if {$twin ne "" && ![regexp $plain_flop_pattern [plain_name [$inst getName]]]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$inst getName]
  set label [expr {[dict exists $labels $name] ? [dict get $labels $name] : "free"}]
  if {![dict exists $unit_area $label]} {
    dict set unit_area $label 0.0
  }
  dict set unit_area $label [expr {[dict get $unit_area $label] + $area}]
}

proc unit_area {unit} {
  if {[dict exists $::unit_area $unit]} {
    return [dict get $::unit_area $unit]
  }
  return 0.0
}

report_line "cell area by unit (scan twins counted)"
foreach unit [lsort -dictionary [dict keys $unit_area]] {
  report_line [format "  %-12s %10.0f um2" $unit [unit_area $unit]]
}

# --------------------------------------------------------------------
# Crossing signals
# --------------------------------------------------------------------

# Levels of the units from north to south. The east strip (level 0)
# reaches every level without crossing the SRAM field.
proc unit_level {label} {
  if {[string is integer -strict $label]} {
    return [expr {$label < 8 ? 4 : 2}]
  }
  return [dict get {south 1 east 0 free 0} $label]
}

proc is_register {inst} {
  return [regexp {^(sg13g2_s?df|sg13g2_dl|sg13g2_s?lgcp|RM_)} [[$inst getMaster] getName]]
}

# Signals are counted between registers. From every register output the
# logic cone is followed to the register inputs that it reaches (clock
# pins aside). Between two levels, the count is the smaller of the
# sources that reach the other level and the inputs reached there, since
# a reduction such as the per-row OR bus is taken in its own channel.
set sources [dict create]
set sinks   [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_register $inst] || ![dict exists $labels $name]} {
    continue
  }
  set own [unit_level [dict get $labels $name]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} {
      continue
    }
    set reached {}
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $frontier] > 0} {
      set next {}
      foreach frontier_net $frontier {
        foreach sink [$frontier_net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set sink_inst [$sink getInst]
          if {[is_register $sink_inst]} {
            set sink_name [$sink_inst getName]
            if {[string match *CLK* [[$sink getMTerm] getName]] || ![dict exists $labels $sink_name]} {
              continue
            }
            set level [unit_level [dict get $labels $sink_name]]
            if {$level != $own} {
              dict set sinks $own>$level $sink_name/[[$sink getMTerm] getName] 1
              if {$level ni $reached} {
                lappend reached $level
              }
            }
            continue
          }
          foreach output [$sink_inst getITerms] {
            set output_net [$output getNet]
            if {[$output isOutputSignal] && $output_net ne "NULL" &&
                ![dict exists $seen [$output_net getName]]} {
              dict set seen [$output_net getName] 1
              lappend next $output_net
            }
          }
        }
      }
      set frontier $next
    }
    foreach level $reached {
      dict incr sources $own>$level
    }
  }
}

set signals [dict create]
dict for {pair count} $sources {
  dict set signals $pair [expr {min($count, [dict size [dict get $sinks $pair]])}]
}

# Rows B and C lie between levels 4 and 2, row D between 2 and 1.
set crossing [dict create B 0 C 0 D 0]
set along    [dict create N 0 S 0]
report_line "signals between levels (4 north channel, 2 south channel, 1 south strip, 0 east)"
foreach pair [lsort [dict keys $signals]] {
  lassign [split $pair >] from to
  set count [dict get $signals $pair]
  report_line [format "  %s  %5d  (%d sources, %d inputs)" $pair $count \
    [dict get $sources $pair] [dict size [dict get $sinks $pair]]]
  set high [expr {max($from, $to)}]
  set low  [expr {min($from, $to)}]
  if {$low > 0} {
    foreach {row level} {B 4 C 4 D 2} {
      if {$high >= $level && $low < $level} {
        dict incr crossing $row $count
      }
    }
  } elseif {$high == 4} {
    dict incr along N $count
  } elseif {$high == 2} {
    dict incr along S $count
  }
}

# Crossings run upright on Metal2 and Metal4, horizontal runs on Metal3
# and Metal5, each filling at most half of its tracks.
set upright_per_um    [expr {2 * 0.5 / 0.48}]
set horizontal_per_um [expr {2 * 0.5 / 0.42}]

report_line "signals crossing each SRAM row"
foreach row {B C D} {
  report_line [format "  row %s        %6d  (%.1f um at half the Metal2 and Metal4 tracks)" \
    $row [dict get $crossing $row] [expr {[dict get $crossing $row] / $upright_per_um}]]
}
report_line "signals running east along each channel"
foreach channel {N S} {
  report_line [format "  %-12s %6d  (%.1f um at half the Metal3 and Metal5 tracks)" \
    $channel [dict get $along $channel] [expr {[dict get $along $channel] / $horizontal_per_um}]]
}

# --------------------------------------------------------------------
# Columns, gaps, spine and strips
# --------------------------------------------------------------------

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

set site_width     0.48
set row_height     3.78
set sram_gap       20.0
set spine_minimum  60.0
set halo           5.0
set pin_halo       10.0
set cell_density   0.5

set crossing_max [tcl::mathfunc::max {*}[dict values $crossing]]
set crossing_width [expr {$crossing_max / $upright_per_um}]
set spine [expr {max($spine_minimum, $crossing_width - 2 * $sram_gap)}]
set spine [snap $spine $site_width]

set field_w [expr {4 * $sram_w + 2 * $sram_gap + $spine}]
set east_need [expr {[unit_area east] / ($cell_density * $core_h)}]
set spare_x [expr {$core_w - $field_w - $east_need}]
if {$spare_x < 0} {
  error [format "the SRAM field (%.1f um) and east strip (%.1f um) exceed the core width (%.1f um)" \
    $field_w $east_need $core_w]
}
# Width left over beside the field is shared by the west strip, which
# carries the links and some crossings, and the east strip.
set west [snap [expr {$spare_x / 2}] $site_width]

set column_x {}
set x [expr {$core_x + $west}]
foreach gap [list $sram_gap $spine $sram_gap 0] {
  lappend column_x $x
  set x [snap [expr {$x + $sram_w + $gap}] $site_width]
}
set field_right [expr {[lindex $column_x 3] + $sram_w}]
set east [expr {$core_x + $core_w - $field_right}]

report_line [format "%-28s %8.2f um" "west strip" $west]
report_line [format "%-28s %8.2f um" "spine" $spine]
report_line [format "%-28s %8.2f um" "gap within a row" $sram_gap]
report_line [format "%-28s %8.2f um  (%.1f um for cells)" "east strip" $east $east_need]

# --------------------------------------------------------------------
# Channels and bands
# --------------------------------------------------------------------

# A channel holds the slices of two facing rows, one half for each, and
# must also carry its eastward signals. Rows B and C stand back to back
# with their halos only, since the common logic sits in the east strip
# and a band between them would draw slice logic away from its SRAM.
# Height left over goes two fifths to each channel and one fifth to the
# south strip, and four rows are kept for rounding to the row grid.
set slice_max_north 0.0
set slice_max_south 0.0
for {set chip 0} {$chip < 16} {incr chip} {
  if {$chip < 8} {
    set slice_max_north [expr {max($slice_max_north, [unit_area $chip])}]
  } else {
    set slice_max_south [expr {max($slice_max_south, [unit_area $chip])}]
  }
}
set need [dict create]
dict set need north_channel [expr {max(2 * $slice_max_north / ($cell_density * $sram_w), \
  [dict get $along N] / $horizontal_per_um) + 2 * $pin_halo}]
dict set need band [expr {2 * $halo}]
dict set need south_channel [expr {max(2 * $slice_max_south / ($cell_density * $sram_w), \
  [dict get $along S] / $horizontal_per_um) + 2 * $pin_halo}]
dict set need south_strip [expr {[unit_area south] / ($cell_density * $core_w) + $halo}]

set total_need 0.0
foreach value [dict values $need] {
  set total_need [expr {$total_need + $value}]
}
set spare_y [expr {$core_h - 4 * $sram_h - $halo - $total_need - 4 * $row_height}]
if {$spare_y < 0} {
  error [format "channels and bands need %.1f um more height than the core has" [expr {-$spare_y}]]
}

set height $need
foreach {part share} {north_channel 0.4 south_channel 0.4 south_strip 0.2} {
  dict set height $part [expr {[dict get $need $part] + $share * $spare_y}]
}
foreach part {north_channel band south_channel south_strip} {
  report_line [format "%-28s %8.2f um  (%.1f um needed)" [string map {_ " "} $part] \
    [dict get $height $part] [dict get $need $part]]
}

set row_y [dict create]
set y [snap [expr {$core_y + [dict get $height south_strip]}] $row_height]
dict set row_y D $y
set y [snap [expr {$y + $sram_h + [dict get $height south_channel]}] $row_height]
dict set row_y C $y
set y [snap [expr {$y + $sram_h + [dict get $height band]}] $row_height]
dict set row_y B $y
set y [snap [expr {$y + $sram_h + [dict get $height north_channel]}] $row_height]
dict set row_y A $y
if {[dict get $row_y A] + $sram_h > $core_y + $core_h} {
  error "row A ends above the core"
}

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

# Rows A and C face down and rows B and D face up, so that each pair
# turns its pins toward its channel.
set row_orientation {A R0 B MX C R0 D MX}

report_line "chip  row  column  orientation  x         y"
foreach chip [lsort -integer [dict keys $srams]] {
  set inst [dict get $srams $chip]
  set upper [expr {$chip < 8}]
  set row [expr {$upper ? ($chip % 2 ? "B" : "A") : ($chip % 2 ? "D" : "C")}]
  set column [expr {($chip % 8) / 2}]
  set x [lindex $column_x $column]
  set y [dict get $row_y $row]
  set orientation [dict get $row_orientation $row]
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
  report_line [format "%-5d %-4s %-7d %-12s %-9.2f %.2f" $chip $row $column $orientation $x $y]
}

# --------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------

# Each pair of SRAMs beside a gap is covered by one blockage that holds
# both halos and the gap, so gaps within a row take no cells. The halo is
# wider on the pin edge to leave room for the escape of the 376 signal
# pins. The spine takes only buffers, so long crossings can be repeated.
foreach row {A B C D} {
  if {[dict get $row_orientation $row] eq "R0"} {
    set below $pin_halo
    set above $halo
  } else {
    set below $halo
    set above $pin_halo
  }
  set y0 [expr {[dict get $row_y $row] - $below}]
  set y1 [expr {[dict get $row_y $row] + $sram_h + $above}]
  foreach {left right} {0 1 2 3} {
    create_blockage -region [list [expr {[lindex $column_x $left] - $halo}] $y0 \
      [expr {[lindex $column_x $right] + $sram_w + $halo}] $y1]
  }
  create_blockage -soft -region [list [expr {[lindex $column_x 1] + $sram_w + $halo}] $y0 \
    [expr {[lindex $column_x 2] - $halo}] $y1]
}

# The row grid leaves up to one row between the halos of rows B and C.
# It is closed, so that no cell is placed behind the SRAMs.
create_blockage -region [list [expr {[lindex $column_x 0] - $halo}] \
  [expr {[dict get $row_y C] + $sram_h + $halo}] [expr {$field_right + $halo}] \
  [expr {[dict get $row_y B] - $halo}]]

# Rows are cut around each SRAM and its halo. The piece left in a gap
# within a row is shorter than the 43 um that a run of rails needs to meet
# a TopMetal1 strap of each net (pdn.tcl), and takes no cells, so it goes.
set rail_run_minimum 43.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $rail_run_minimum
report_line [format "%-28s %8d" "rows after the cut" [llength [$block getRows]]]

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

set illegal [check_macros $block]
report_line "illegal macros: $illegal"

write_db $build_dir/3_macros.odb
close $report
if {$illegal} {
  exit 1
}
