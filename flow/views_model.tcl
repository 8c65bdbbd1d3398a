# --------------------------------------------------------------------
# views_model.tcl
# Liberty port timing model of one mode and corner
# --------------------------------------------------------------------

source flow/common.tcl

set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set sdc_file  $views_dir/jerboa_fa.$mode.$corner.sdc

read_db $build_dir/final.odb
if {$corner eq "slow"} {
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib
}
read_spef $views_dir/jerboa_fa.$corner.spef

set block [ord::get_db_block]

# Late or early arrival of a clock's rising edge at a pin, in ns
proc clock_arrival {pin_name clock side} {
  sta::worst_slack -$side
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set edge   [[sta::find_clock $clock] time rise]
  set found  ""
  set paths  [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] match name] || $name ne $clock} {
      continue
    }
    set time [expr {([$path arrival] - $edge) * 1e9}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $clock arrival at $pin_name"
  }
  return $found
}

# --------------------------------------------------------------------
# Shift clocks at the clk_test port
# --------------------------------------------------------------------

# The model relates a port only to clocks that enter at a port, and the
# shift clocks are generated inside, at the divider's driver cells. In
# the scan modes the input of each buffer driver is moved in this session
# onto the clk_test port net and its clock is created there with its own
# phase. The driver, its net and the tree below keep their cells and
# parasitics, so every register of a group keeps its place in the tree
# (R7's views, which moved the loads of the driver's net instead, lost
# that net's wire and slew, up to 0.296 ns at group 0's port registers).
# An inverting driver would turn the clock created at the port, so the
# loads of an inverter's net are moved instead, as before, and keep the
# error of that net's wire.
# A source latency then restores the nominal delay of the divider that
# the hand-off SDC states for a register of the group, derated as the
# SDC derates the divider's cells, so the model gives the scan ports'
# arcs against the clk_test pin.
set shift_clocks {}
set moved        {}
if {$mode in {capture shift}} {
  set input [open $sdc_file]
  while {[gets $input line] >= 0} {
    if {[regexp {^# divider (clk_shift[0-3]) +(\S+) (\S+)$} $line match clock delay pin]} {
      dict set shift_clocks $clock [list $pin $delay]
    }
  }
  close $input
  if {[dict size $shift_clocks] != 4} {
    error "$sdc_file states the divider delay of [dict size $shift_clocks] shift clocks, not 4"
  }

  # The moved driver inputs load the clk_test net in this session only, so the
  # model takes the pin capacitance of the net as it is.
  tee -variable net_report -quiet {report_net -digits 4 clk_test}
  if {![regexp {Total capacitance: ([0-9.]+)} $net_report match test_capacitance]} {
    error "no capacitance of clk_test in: $net_report"
  }

  set test_net   [$block findNet clk_test]
  set test_loads [get_pins -of_objects [get_nets clk_test] -filter "direction == input"]
  set test_load  [lindex [lsort [lmap pin $test_loads {get_full_name $pin}]] 0]
  set moved      [dict create]
  foreach group {0 1 2 3} {
    set driver [sta::sta_to_db_inst [get_cells "u_test_clocks.g_shift\[$group\].u_driver.g_cell.u_cell"]]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set iterms [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } elseif {[string match sg13g2_inv_* $master]} {
      set tree_net [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
      set iterms [lmap iterm [$tree_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    } else {
      error "shift clock driver of group $group is a $master, neither buffer nor inverter"
    }
    if {[llength $iterms] == 0} {
      error "shift clock driver of group $group: no pin to move"
    }
    puts "clk_shift$group: $master driver, [llength $iterms] pins moved onto clk_test"
    foreach iterm $iterms {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect $test_net
      dict lappend moved clk_shift$group [get_pins $name]
    }
  }
}

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock ports into
# every arc, and the chip's own driver would then be counted twice. After
# a timing update it also adds the port load to the output tables, which
# are indexed by load already. The model is written from the hand-off
# SDC without its driving cells and loads.
set input  [open $sdc_file]
set output [open $views_dir/jerboa_fa.$mode.$corner.model.sdc w]
while {[gets $input line] >= 0} {
  if {[string match set_driving_cell* $line] || [string match set_load* $line]} {
    continue
  }
  if {[regexp {^create_clock -name clk_test -period (\S+)} $line match test_period]} {
    set half [expr {$test_period / 2.0}]
  }
  if {[dict size $shift_clocks] > 0 &&
      [regexp {^create_generated_clock -name (clk_shift[0-3]) .* -edges \{(\d+) (\d+) (\d+)\}} $line match clock first second third]} {
    set rise [expr {($first - 1) * $half}]
    set fall [expr {($second - 1) * $half}]
    set line [format "create_clock -name %s -period %.4f -waveform {%.4f %.4f} -add \[get_ports {clk_test}\]" \
      $clock [expr {($third - $first) * $half}] $rise $fall]
  }
  puts $output $line
}
close $input
close $output
read_sdc $views_dir/jerboa_fa.$mode.$corner.model.sdc
file delete $views_dir/jerboa_fa.$mode.$corner.model.sdc

# The inputs keep the slew of their driving cells, which sets the delay
# of the first stage behind each port and of each clock tree.
set input [open $sdc_file]
while {[gets $input line] >= 0} {
  if {[regexp {^# slew (\S+) +rise (\S+) fall (\S+)$} $line match port rise fall]} {
    set_input_transition -rise $rise [get_ports $port]
    set_input_transition -fall $fall [get_ports $port]
  }
}
close $input

# Each shift clock reaches its own tree only, and clk_test none of them
dict for {clock pins} $moved {
  set others $test_loads
  dict for {other other_pins} $moved {
    if {$other ne $clock} {
      set others [concat $others $other_pins]
    }
  }
  set_sense -type clock -stop_propagation -clocks [get_clocks $clock] $others
  set_sense -type clock -stop_propagation -clocks [get_clocks clk_test] $pins
}

set early_derate 1.0
set late_derate  1.0
set input [open $sdc_file]
while {[gets $input line] >= 0} {
  regexp {^set_timing_derate -early (\S+)$} $line match early_derate
  regexp {^set_timing_derate -late (\S+)$} $line match late_derate
}
close $input

proc set_derates {early late} {
  set_timing_derate -early $early
  set_timing_derate -late  $late
  dict for {clock delay} $::divider_delays {
    set_clock_latency -source -early [expr {$early * $delay}] [get_clocks $clock]
    set_clock_latency -source -late  [expr {$late * $delay}] [get_clocks $clock]
  }
}

set divider_delays {}
set_derates 1.0 1.0
dict for {clock reference} $shift_clocks {
  lassign $reference pin delay
  set tree_delay [expr {[clock_arrival $pin $clock max] - [clock_arrival $test_load clk_test max]}]
  dict set divider_delays $clock [expr {$delay - $tree_delay}]
}
set_derates 1.0 1.0
dict for {clock reference} $shift_clocks {
  lassign $reference pin delay
  puts [format "%-12s divider %.4f, nominal %.4f at %s from %s, hand-off SDC %.4f" $clock \
    [dict get $divider_delays $clock] \
    [expr {[clock_arrival $pin $clock max] - [clock_arrival $test_load clk_test max]}] $pin $test_load $delay]
}
set_derates $early_derate $late_derate

# --------------------------------------------------------------------
# Variation in the checks
# --------------------------------------------------------------------

# write_timing_model leaves the SDC's derates out of every arc. Delay
# arcs stay nominal, for the chip to derate as the block's cell delay.
# Each input's setup and hold constraints are raised instead by the slack
# that the derates take from that port here, because a derate on a cell
# does not reach a check arc.
proc port_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs] {
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    if {[string is double -strict $setup] && abs($setup) < 1e6 &&
        [string is double -strict $hold] && abs($hold) < 1e6} {
      dict set slacks [get_full_name $port] [list $setup $hold]
    }
  }
  return $slacks
}

set derated [port_slacks]
set_derates 1.0 1.0
set corrections [dict create]
dict for {name slacks} [port_slacks] {
  if {[dict exists $derated $name]} {
    lassign [dict get $derated $name] setup hold
    lassign $slacks nominal_setup nominal_hold
    dict set corrections $name [list [expr {max(0.0, $nominal_setup - $setup)}] [expr {max(0.0, $nominal_hold - $hold)}]]
  }
}
puts "checks raised on [dict size $corrections] inputs"

# write_timing_model leaves the source latency out too, so in the scan
# modes each port's arcs take the nominal divider delay of the shift
# clock that its SDC delays name: earlier setup, later hold and later
# outputs.
set port_dividers [dict create]
if {[dict size $divider_delays] > 0} {
  set input [open $sdc_file]
  while {[gets $input line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(clk_shift[0-3])\}\] .*\[get_ports \{(\S+)\}\]$} \
          $line match clock port]} {
      dict set port_dividers $port [dict get $divider_delays $clock]
    }
  }
  close $input
}

write_timing_model -library_name jerboa_fa_${mode}_$corner $views_dir/jerboa_fa.$mode.$corner.raw.lib

# --------------------------------------------------------------------
# Supply pins and corrected checks
# --------------------------------------------------------------------

# The block's supply terminals come out as plain input pins, and are
# given as supply pins here.
set voltage [expr {$corner eq "slow" ? 1.08 : 1.32}]
set input  [open $views_dir/jerboa_fa.$mode.$corner.raw.lib]
set output [open $views_dir/jerboa_fa.$mode.$corner.lib w]
set pin    ""
set check  ""
set table  ""
while {[gets $input line] >= 0} {
  if {[regexp {^  nom_voltage} $line]} {
    puts $output $line
    puts $output "  voltage_map (VDD, $voltage);"
    puts $output "  voltage_map (VSS, 0.0);"
    continue
  }
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{} $line match indent supply]} {
    while {[gets $input line] >= 0 && ![regexp {^\s*\}\s*$} $line]} {}
    set type [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}]
    puts $output "${indent}pg_pin (\"$supply\") \{"
    puts $output "${indent}  voltage_name : $supply;"
    puts $output "${indent}  pg_type : $type;"
    puts $output "${indent}\}"
    continue
  }
  if {[regexp {^\s*pin\("(.+)"\) \{} $line match pin]} {
    set check ""
  }
  if {$pin eq "clk_test" && [info exists test_capacitance] && [regexp {^(\s*capacitance : )} $line match head]} {
    set line "$head[format %.4f $test_capacitance];"
  }
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set check ""
  }
  regexp {timing_type : (setup|hold|rising_edge|falling_edge)} $line match check
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line match table
  if {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line match head values tail]} {
    set divider    [expr {[dict exists $port_dividers $pin] ? [dict get $port_dividers $pin] : 0.0}]
    set correction 0.0
    if {[dict exists $corrections $pin]} {
      lassign [dict get $corrections $pin] setup_correction hold_correction
    } else {
      lassign {0.0 0.0} setup_correction hold_correction
    }
    switch -glob -- $check,$table {
      setup,*_constraint  { set correction [expr {$setup_correction - $divider}] }
      hold,*_constraint   { set correction [expr {$hold_correction + $divider}] }
      *_edge,cell_*       { set correction $divider }
    }
    if {$correction != 0.0} {
      set shifted {}
      foreach value [split $values ,] {
        lappend shifted [format %.5f [expr {[string trim $value] + $correction}]]
      }
      set line "$head[join $shifted {,}]$tail"
    }
  }
  puts $output $line
}
close $input
close $output
file delete $views_dir/jerboa_fa.$mode.$corner.raw.lib
