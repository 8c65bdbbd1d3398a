# --------------------------------------------------------------------
# views.tcl
# Hand-off LEF abstract and netlists
# --------------------------------------------------------------------

source flow/common.tcl

set views_dir $::env(VIEWS_DIR)
read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# --------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------

# Fill, decap and antenna cells are physical only. The kit has no tap
# cells.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
puts "physical-only cells: $physical"
write_verilog -remove_cells $physical $views_dir/jerboa_fa.v
write_verilog -include_pwr_gnd $views_dir/jerboa_fa.physical.v

# --------------------------------------------------------------------
# Supply pins on the tap straps
# --------------------------------------------------------------------

# The grid stage gives each rail ten short pins, at the north and south
# ends of five TopMetal1 straps. The abstract offers the whole strap
# under each pair, so that the chip can drop its TopVia2 anywhere along
# it.
set top_metal [[$block getTech] findLayer TopMetal1]
set tap_straps {}
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set columns {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend columns [list [$box xMin] [$box xMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach column [lsort -unique $columns] {
    lassign $column x0 x1
    set strap ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal && [$box xMin] == $x0 && [$box xMax] == $x1} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      error "$net_name: no TopMetal1 strap under the tap at x [expr {$x0 / double($dbu)}]"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_metal $x0 [$strap yMin] $x1 [$strap yMax]
    $bpin setPlacementStatus FIRM
    lappend tap_straps [list $x0 $x1]
    puts [format "%-4s tap strap x %8.2f to %8.2f um, y %8.2f to %8.2f um" $net_name \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {[$strap yMin] / double($dbu)}] [expr {[$strap yMax] / double($dbu)}]]
  }
}

# --------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------

# Every layer from Metal1 to TopMetal1 is obstructed over the whole
# block, except the tap straps on TopMetal1. TopMetal2 carries nothing
# of the block and stays free.
write_abstract_lef -bloat_occupied_layers $views_dir/jerboa_fa.raw.lef

# --------------------------------------------------------------------
# Pin antenna data
# --------------------------------------------------------------------

# Gate and diffusion areas of the cell pins, from the cells' LEF. A pin
# that gives several layers keeps its largest value.
array set cell_area {}
foreach path [list $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_name.lef] {
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line match macro]} {
      continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line match pin]} {
      continue
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line match kind area]} {
      set key $macro/$pin/$kind
      if {![info exists cell_area($key)] || $area > $cell_area($key)} {
        set cell_area($key) $area
      }
    }
  }
  close $input
}

# Each signal pin takes the gate area of the cell inputs on its net and
# the diffusion area of the drivers and diodes there, on the layer of its
# own shape. An input that reaches no gate states an area of 0.
set pin_antennas [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set area [dict create GATE 0.0 DIFF 0.0]
  foreach iterm [[$bterm getNet] getITerms] {
    foreach kind {GATE DIFF} {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/$kind
      if {[info exists cell_area($key)]} {
        dict set area $kind [expr {[dict get $area $kind] + $cell_area($key)}]
      }
    }
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set lines {}
  if {[dict get $area DIFF] > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $area DIFF] $layer]
  }
  if {[dict get $area GATE] > 0 || [$bterm getIoType] ne "OUTPUT"} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $area GATE] $layer]
  }
  dict set pin_antennas [$bterm getName] $lines
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set gaps {}
set x [$die xMin]
foreach column [lsort -integer -index 0 $tap_straps] {
  lassign $column x0 x1
  lappend gaps [list $x $x0]
  set x $x1
}
lappend gaps [list $x [$die xMax]]

set input  [open $views_dir/jerboa_fa.raw.lef]
set output [open $views_dir/jerboa_fa.lef w]
set layer   ""
set section ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s+LAYER (\S+) ;} $line match layer]} {
    if {$layer eq "TopMetal2"} {
      error "the block has shapes on TopMetal2"
    }
  }
  if {$layer eq "TopMetal1" && [regexp {^\s+RECT } $line] && [string match "*OBS*" $section]} {
    foreach gap $gaps {
      lassign $gap x0 x1
      puts $output "     RECT  [microns $x0] [microns [$die yMin]] [microns $x1] [microns [$die yMax]] ;"
    }
    continue
  }
  if {[regexp {^\s+(OBS|PIN \S+)} $line match section]} {
    set layer ""
  }
  puts $output $line
  if {[regexp {^\s+USE SIGNAL ;} $line] && [regexp {^PIN (\S+)} $section match pin] &&
      [dict exists $pin_antennas $pin]} {
    foreach antenna_line [dict get $pin_antennas $pin] {
      puts $output $antenna_line
    }
  }
}
close $input
close $output
file delete $views_dir/jerboa_fa.raw.lef
