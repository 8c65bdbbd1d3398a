# --------------------------------------------------------------------
# clock_image.tcl
# Clock trunks and sub-trees for the clock tree picture
# --------------------------------------------------------------------

source flow/common.tcl

set image_db     $build_dir/9_cts.odb
set image_shapes $report_dir/clock_tree.shapes
if {[info exists ::env(CLOCK_IMAGE_DB)]} {
  set image_db $::env(CLOCK_IMAGE_DB)
}
if {[info exists ::env(CLOCK_IMAGE_SHAPES)]} {
  set image_shapes $::env(CLOCK_IMAGE_SHAPES)
}
read_db $image_db

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set shapes [open $image_shapes w]

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc write_box {kind box} {
  puts $::shapes "box $kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc write_point {kind point} {
  lassign $point x y
  puts $::shapes "point $kind [microns $x] [microns $y]"
}

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

write_box die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    write_box sram [$inst getBBox]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    write_box cell [$inst getBBox]
  }
}

# --------------------------------------------------------------------
# Net tracing
# --------------------------------------------------------------------

# Nets are classed by tracing down from the clock roots, not by their
# names, since the tree builder and a hand-built trunk name their buffers
# freely.
set repeater_pattern {^sg13g2_(buf|inv|dlygate)}
set gate_pattern     {^sg13g2_s?lgcp}

proc driver_point {net} {
  foreach bterm [$net getBTerms] {
    return [centre [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getBBox]]
    }
  }
  return ""
}

# A routed net is drawn by its wire, an unrouted one by a line from its
# driver to each load. Antenna diodes are no loads here.
proc write_net {kind net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia]} {
          write_box $kind $shape
        }
      }
    }
    return
  }
  set source [driver_point $net]
  if {$source eq ""} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lassign $source x0 y0
      lassign [centre [$iterm getBBox]] x1 y1
      puts $::shapes "line $kind [microns $x0] [microns $y0] [microns $x1] [microns $y1]"
    }
  }
}

# Follows a clock from NET down through buffers, inverters and delay
# cells, and through clock gates when GATES is set, drawing each net as
# KIND. A multiplexer input ends the trace and is returned as its
# instance and pin, and so is every other load.
proc trace_clock {kind net gates} {
  set reached {}
  set open [list $net]
  set seen [dict create]
  while {[llength $open] > 0} {
    set open [lassign $open net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    write_net $kind $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      } elseif {[string match *u_clock_mux* [$inst getName]]} {
        lappend reached [list $inst [[$iterm getMTerm] getName]]
        continue
      } elseif {[regexp $::repeater_pattern $master]} {
        set output [$inst getFirstOutput]
      } elseif {$gates && [regexp $::gate_pattern $master]} {
        set output [$inst findITerm GCLK]
      } else {
        lappend reached [list $inst [[$iterm getMTerm] getName]]
      }
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend open [$output getNet]
      }
    }
  }
  return [list [dict size $seen] $reached]
}

proc count_pins {reached pin} {
  return [llength [lsearch -all -index 1 $reached $pin]]
}

# --------------------------------------------------------------------
# Core clock trunk
# --------------------------------------------------------------------

set port [$block findBTerm clk_core]
lassign [trace_clock trunk [$port getNet] 0] nets reached
write_point port [centre [$port getBBox]]
puts [format "%-28s %4d nets  %3d multiplexer A0 pins  %3d other loads" "clk_core trunk" $nets \
  [count_pins $reached A0] [expr {[llength $reached] - [count_pins $reached A0]}]]

# --------------------------------------------------------------------
# Shift clock trees
# --------------------------------------------------------------------

# The drivers' branch buffers are loads of their drivers, so the trace
# starts from the four drivers alone.
foreach inst [$block getInsts] {
  if {![regexp {^u_test_clocks\.g_shift\\?\[([0-3])\\?\]\.u_driver\.g_cell\.u_cell$} [$inst getName] -> group]} {
    continue
  }
  lassign [trace_clock shift$group [[$inst getFirstOutput] getNet] 0] nets reached
  write_point shift$group [centre [$inst getBBox]]
  puts [format "%-28s %4d nets  %3d multiplexer A1 pins  %3d other loads" "shift clock $group" $nets \
    [count_pins $reached A1] [expr {[llength $reached] - [count_pins $reached A1]}]]
}

# --------------------------------------------------------------------
# Sub-tree roots and sub-trees
# --------------------------------------------------------------------

set roots 0
set sinks 0
foreach inst [$block getInsts] {
  if {![string match *u_clock_mux* [$inst getName]]} {
    continue
  }
  lassign [trace_clock subtree [[$inst getFirstOutput] getNet] 1] nets reached
  write_point root [centre [$inst getBBox]]
  incr roots
  incr sinks [llength $reached]
}
puts [format "%-28s %4d roots  %5d clock pins" "sub-trees" $roots $sinks]

close $shapes
