# --------------------------------------------------------------------
# utilization.tcl
# Core aspect ratio and starting utilization
# --------------------------------------------------------------------

source flow/common.tcl

set aspect_target       1.5
set utilization_target  52.0
set utilization_points  1.0
set failures            0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

foreach name {CHECK_DB CHECK_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
    exit 1
  }
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# --------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------

# Rows and sites quantize the outline, so the width may miss 1.5 times
# the height by up to one site.
set width       [um [$core dx]]
set height      [um [$core dy]]
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set core_area   [expr {$width * $height}]
set miss        [expr {$width - $aspect_target * $height}]

puts "database                        $::env(CHECK_DB)"
puts [format "core                            %.2f x %.2f um (%d rows)" $width $height [llength [$block getRows]]]
puts [format "aspect ratio                    %.4f (width off 1.5 x height by %+.2f um, site %.2f um)" \
  [expr {$width / $height}] $miss $site_width]
if {abs($miss) > $site_width + 1e-6} {
  fail [format "core width %.2f um is %+.2f um from 1.5 times its height, more than one site" $width $miss]
}

# --------------------------------------------------------------------
# Starting utilization from the synthesized netlist
# --------------------------------------------------------------------

# The floorplan's rule: buffers that synthesis inserted (unnamed) are
# left out, because the floorplan removes them, every flip-flop outside
# the test clock logic counts at its scan twin's area, and each tie cell
# counts once per load pin that it reaches through those buffers, since
# the floorplan gives every load its own tie cell.
set instances {}
set loads     [dict create]
set netlist   [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\(} $line match master_name instance]} {
    set instance [plain_name $instance]
    set removed [expr {[regexp {^sg13g2_buf_} $master_name] && [regexp {^_[0-9]+_$} $instance]}]
    lappend instances [list $master_name $instance $removed]
  } elseif {[regexp {^\s*\.(\w+)\((.+)\),?\s*$} $line match pin net] && [llength $instances] > 0} {
    lassign [lindex $instances end] master_name instance removed
    foreach net [split [string trim $net " {}"] ,] {
      set net [string trim $net]
      if {$pin in {X Y L_HI L_LO}} {
        dict set driver_of $instance $net
      } else {
        dict lappend loads $net [list $instance $removed]
      }
    }
  }
}
close $netlist

proc tie_loads {net} {
  set count 0
  if {[dict exists $::loads $net]} {
    foreach load [dict get $::loads $net] {
      lassign $load instance removed
      if {$removed} {
        incr count [tie_loads [dict get $::driver_of $instance]]
      } else {
        incr count
      }
    }
  }
  return $count
}

set db          [ord::get_db]
set cell_area   0.0
set macro_area  0.0
set counted     0
set buffers     0
set ties        0
foreach entry $instances {
  lassign $entry master_name instance removed
  if {$removed} {
    incr buffers
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "$master_name of $instance is in no library of the database"
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin ne "" && ![regexp $plain_flop_pattern $instance]} {
    set master [$db findMaster $twin]
  }
  set copies 1
  if {[regexp {^sg13g2_tie} $master_name]} {
    set copies [tie_loads [dict get $driver_of $instance]]
    incr ties $copies
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } else {
    set cell_area [expr {$cell_area + $copies * [area $master]}]
  }
  incr counted
}
if {$counted == 0} {
  fail "no cell found in $::env(CHECK_NETLIST)"
}

set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "netlist                         $::env(CHECK_NETLIST)"
puts [format "instances                       %d (%d synthesis buffers left out, %d tie cells)" \
  $counted $buffers $ties]
puts [format "standard cells, scan twins      %.0f um2" $cell_area]
puts [format "macros                          %.0f um2" $macro_area]
puts [format "starting utilization            %.2f %% (target %.0f %% within %.0f point)" \
  $starting $utilization_target $utilization_points]
if {abs($starting - $utilization_target) > $utilization_points} {
  fail [format "starting utilization %.2f %% is outside %.0f +- %.0f %%" \
    $starting $utilization_target $utilization_points]
}

# --------------------------------------------------------------------
# Final utilization, for information
# --------------------------------------------------------------------

# Fill and decap cells are left out
set final_cells 0.0
set final_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set final_macros [expr {$final_macros + [area $master]}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set final_cells [expr {$final_cells + [area $master]}]
  }
}
puts [format "final utilization               %.2f %% (cells %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($final_cells + $final_macros) / $core_area}] $final_cells $final_macros]

if {$failures > 0} {
  puts "UTILIZATION FAILED: $failures"
  exit 1
}
puts "UTILIZATION PASSED"
