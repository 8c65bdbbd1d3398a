# --------------------------------------------------------------------
# views_check.tcl
# Read-back of the LEF and Liberty views in a small top
# --------------------------------------------------------------------

source scripts/timing_session.tcl

set lef_file     [require_file [require VIEWS_LEF]]
set lib_file     [require_file [require VIEWS_LIB]]
set netlist_file [require_file [require VIEWS_NETLIST]]
set sdc_file     [require_file [require VIEWS_SDC]]
set table_file   [require_file [require PORTS_TABLE]]
set corner       [require VIEW_CORNER]
set work_dir     [require CHECK_DIR]
set tolerance    0.050
file mkdir $work_dir

# --------------------------------------------------------------------
# Netlist ports
# --------------------------------------------------------------------

# name -> direction, one entry per bit
set ports [dict create]
set buses {}
set input [open $netlist_file]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line match direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
    lappend buses [list $direction $high $low $name]
  }
}
close $input
puts "netlist    [dict size $ports] port bits in [llength $buses] ports"
if {[dict size $ports] == 0} {
  fail "no port found in $netlist_file"
  exit 1
}

# --------------------------------------------------------------------
# LEF pins
# --------------------------------------------------------------------

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $lef_file
set master [[ord::get_db] findMaster jerboa_fa]
if {$master eq "NULL"} {
  fail "$lef_file has no macro jerboa_fa"
  exit 1
}

set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "LEF supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
        incr shapes
      }
    }
    puts [format "LEF        %-4s %s, %d shapes on TopMetal1" $name [$mterm getSigType] $shapes]
    if {$shapes != 5} {
      fail "LEF supply pin $name has $shapes shapes, not the five tap straps"
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set area 0.0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq $layer} {
      set area [expr {$area + [$obstruction getDX] / 1000.0 * [$obstruction getDY] / 1000.0}]
    }
  }
  puts [format "LEF        obstruction on %-9s %12.0f um2" $layer $area]
  if {$layer eq "TopMetal2" && $area > 0} {
    fail "LEF obstructs TopMetal2, which belongs to the chip"
  } elseif {$layer ne "TopMetal2" && $area == 0} {
    fail "LEF leaves $layer open over the block"
  }
}

# Every signal pin carries antenna data for the chip's check: an input
# the gate area that it reaches, which is 0 for an unused one, and an
# output the diffusion of its driver.
set antennas [dict create]
set input [open $lef_file]
set pin ""
while {[gets $input line] >= 0} {
  if {[regexp {^\s+PIN\s+(\S+)} $line match pin]} {
    dict set antennas $pin {}
  } elseif {[regexp {^\s+END\s+(\S+)} $line match name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line match kind area]} {
    dict set antennas $pin $kind $area
  }
}
close $input
set with_antennas 0
set unused {}
dict for {name direction} $lef_pins {
  if {$direction eq "output"} {
    if {![dict exists $antennas $name DIFF] || [dict get $antennas $name DIFF] <= 0} {
      fail "$name: LEF pin has no antenna diffusion area"
      continue
    }
  } elseif {![dict exists $antennas $name GATE]} {
    fail "$name: LEF pin has no antenna gate area"
    continue
  } elseif {[dict get $antennas $name GATE] == 0} {
    lappend unused $name
  }
  incr with_antennas
}
puts "LEF        $with_antennas of [dict size $lef_pins] signal pins with antenna data,\
  [llength $unused] inputs with a gate area of 0"

# --------------------------------------------------------------------
# Liberty pins
# --------------------------------------------------------------------

read_liberty $platform_dir/lib/[expr {$corner eq "slow" ? "sg13g2_stdcell_slow_1p08V_125C.lib" : "sg13g2_stdcell_fast_1p32V_m40C.lib"}]
read_liberty $lib_file
set cells [get_lib_cells -quiet */jerboa_fa]
if {[llength $cells] != 1} {
  fail "$lib_file has no cell jerboa_fa"
  exit 1
}
set lib_pins [dict create]
foreach pin [get_lib_pins -of_objects $cells] {
  if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
}

foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$name: no $view pin"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$name: $view pin is [dict get $pins $name], netlist port is $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      fail "$view pin $name is not a netlist port"
    }
  }
  puts "[format %-10s $view] [dict size $pins] signal pins"
}

# --------------------------------------------------------------------
# Top with one instance of the block
# --------------------------------------------------------------------

set top [open $work_dir/jerboa_fa_top.v w]
set names {}
foreach bus $buses {
  lappend names [lindex $bus 3]
}
puts $top "module jerboa_fa_top ([join $names {, }]);"
foreach bus $buses {
  lassign $bus direction high low name
  if {$high eq ""} {
    puts $top "  $direction $name;"
  } else {
    puts $top "  $direction \[$high:$low\] $name;"
  }
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $top "  jerboa_fa u_block ([join $connections {, }]);"
puts $top "endmodule"
close $top

read_verilog $work_dir/jerboa_fa_top.v
link_design jerboa_fa_top

# The top keeps the hand-off SDC's clocks, port delays, drivers, loads,
# derates and port case values. The model's arcs carry no derate, so the
# top derates them as cell delays. The shift clocks are created at the
# clk_test port with -add, because a clock created on the block's pin
# would stop clk_test there. The model relates the scan ports to that pin.
set input  [open $sdc_file]
set output [open $work_dir/jerboa_fa_top.sdc w]
set command ""
while {[gets $input line] >= 0} {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  set words [split [string trim $command]]
  set verb  [lindex $words 0]
  if {$verb eq "create_generated_clock" &&
      [regexp {^(create_generated_clock .*) \[get_pins \{[^\}]*\}\]$} $command match head]} {
    puts $output "$head -add \[get_ports {clk_test}\]"
  } elseif {$verb in {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
                      set_driving_cell set_load set_case_analysis set_timing_derate} &&
            ![string match {*get_pins*} $command] && ![string match {*get_cells*} $command]} {
    puts $output $command
  }
  set command ""
}
close $input
close $output
read_sdc $work_dir/jerboa_fa_top.sdc

# --------------------------------------------------------------------
# Port slack, block against model
# --------------------------------------------------------------------

set compared 0
set bounded  0
set worst    0.0
set input [open $table_file]
while {[gets $input line] >= 0} {
  lassign $line name direction side kind clock block_slack
  if {$kind ne "clocked"} {
    incr bounded
    continue
  }
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $side]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $name] -path_delay $side]
  }
  set model_slack ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$model_slack eq "" || $slack < $model_slack} {
      set model_slack $slack
    }
  }
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  if {$model_slack eq ""} {
    fail "$name: no $label arc to $clock in the model"
    continue
  }
  incr compared
  set difference [expr {$model_slack - $block_slack}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  if {abs($difference) > $tolerance} {
    fail [format "%s: %s slack %.3f ns from the model, %.3f ns in the block (%+.3f)" \
      $name $label $model_slack $block_slack $difference]
  }
}
close $input

puts "ports      $compared port and side pairs compared, $bounded bounded by exceptions and left out"
puts [format "difference largest %+.3f ns, tolerance %.3f ns" $worst $tolerance]

# --------------------------------------------------------------------
# Hand-off SDC against the project SDC
# --------------------------------------------------------------------

# Printed for the record and not judged, for the ports without an
# exception. On the shift clocks the two differ, because the timer reads
# a reference pin on a generated clock otherwise than a number.
proc read_table {path} {
  set table [dict create]
  set input [open $path]
  while {[gets $input line] >= 0} {
    lassign $line name direction side kind clock slack
    if {$kind ne "bound"} {
      dict set table "$name $side" $slack
    }
  }
  close $input
  return $table
}
set project  [read_table [require_file [require PROJECT_TABLE]]]
set handoff  [read_table $table_file]
set lowest   0.0
set highest  0.0
set matched  0
dict for {key project_slack} $project {
  if {[dict exists $handoff $key]} {
    set difference [expr {[dict get $handoff $key] - $project_slack}]
    set lowest  [expr {min($lowest, $difference)}]
    set highest [expr {max($highest, $difference)}]
    incr matched
  }
}
puts [format "hand-off   %d of %d port and side pairs of the project SDC, slack %+.3f to %+.3f ns against it" \
  $matched [dict size $project] $lowest $highest]

finish "VIEWS CHECK"
