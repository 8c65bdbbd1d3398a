# --------------------------------------------------------------------
# views_sdc.tcl
# Hand-off SDC of one mode and corner
# --------------------------------------------------------------------

source flow/common.tcl

set corner    $::env(VIEW_CORNER)
set mode      $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)

read_db $build_dir/final.odb
if {$corner eq "slow"} {
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib
}
read_spef $views_dir/jerboa_fa.$corner.spef

set ::clock_tree_built 1
read_sdc constraints/jerboa_fa.$mode.sdc
write_sdc -no_timestamp -digits 4 $views_dir/jerboa_fa.$mode.$corner.raw.sdc

# --------------------------------------------------------------------
# Port delays as numbers
# --------------------------------------------------------------------

# The project SDC counts its port delays from the clock arrival at a
# register near the mean of each tree (-reference_pin), late for -max and
# early for -min. The hand-off SDC states that arrival as a number, added
# to an input delay and taken off an output delay, since the chip's
# capture edge comes that much later. The number holds the clock's whole
# latency, so the timer must not add a shift clock's source latency from
# clk_test once more.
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

set pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{(.+?)\}\] (.*)$}
set arrivals [dict create]
set input    [open $views_dir/jerboa_fa.$mode.$corner.raw.sdc]
set lines    {}
while {[gets $input line] >= 0} {
  if {[regexp $pattern $line match command delay clock side options reference ports]} {
    set key [list $clock $reference]
    if {![dict exists $arrivals $key $side]} {
      dict set arrivals $key $side [clock_arrival $reference $clock $side]
    }
    set arrival [dict get $arrivals $key $side]
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s -source_latency_included %s%s" \
      $command $delay $clock $side $options $ports]
  } elseif {[string match {*-reference_pin*} $line]} {
    error "unexpected reference pin: $line"
  }
  lappend lines $line
}
close $input
file delete $views_dir/jerboa_fa.$mode.$corner.raw.sdc

# The model is written without the driving cells, and takes the slew
# that they give at each input from these lines instead.
set slews {}
foreach port [all_inputs] {
  lappend slews [format "# slew %-18s rise %.4f fall %.4f" [get_full_name $port] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
}

# In the scan modes the model relates the ports to the clk_test pin and
# needs each shift clock's nominal delay to its register above. It is
# counted from the first load of the clk_test port, so that it leaves
# out the driving cell in front of the port.
set test_loads {}
foreach pin [get_pins -of_objects [get_nets clk_test] -filter "direction == input"] {
  lappend test_loads [get_full_name $pin]
}
set test_load [lindex [lsort $test_loads] 0]
set shift_delays {}
if {$mode in {capture shift}} {
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  set load_arrival [clock_arrival $test_load clk_test max]
  dict for {key sides} $arrivals {
    lassign $key clock pin
    if {[string match clk_shift* $clock]} {
      set arrival [clock_arrival $pin $clock max]
      puts [format "%-12s nominal %.4f at %s, %.4f at %s" $clock $arrival $pin $load_arrival $test_load]
      lappend shift_delays [format "# divider %-12s %.4f %s" $clock [expr {$arrival - $load_arrival}] $pin]
    }
  }
}

# --------------------------------------------------------------------
# Hand-off SDC
# --------------------------------------------------------------------

set output [open $views_dir/jerboa_fa.$mode.$corner.sdc w]
puts $output "# jerboa_fa, $mode mode, $corner corner"
puts $output "# Written by flow/views_sdc.tcl from constraints/jerboa_fa.$mode.sdc on the routed layout."
puts $output "# Input delays add, and output delays take off, the clock arrival at the port registers below (ns)."
puts $output "#"
puts $output [format "# %-12s %-8s %-8s %s" clock late early "register clock pin"]
dict for {key sides} $arrivals {
  lassign $key clock pin
  set late  [expr {[dict exists $sides max] ? [format %.4f [dict get $sides max]] : "-"}]
  set early [expr {[dict exists $sides min] ? [format %.4f [dict get $sides min]] : "-"}]
  puts $output [format "# %-12s %-8s %-8s %s" $clock $late $early $pin]
  puts [format "%-12s late %-8s early %-8s at %s" $clock $late $early $pin]
}
if {[llength $shift_delays] > 0} {
  puts $output "#"
  puts $output "# Nominal delay of each shift clock from the first load of clk_test to the register (ns)."
  foreach line $shift_delays {
    puts $output $line
  }
}
puts $output "#"
puts $output "# Slew at the inputs from their driving cells (ns)."
foreach line [lsort -dictionary $slews] {
  puts $output $line
}
foreach line $lines {
  puts $output $line
}
close $output
