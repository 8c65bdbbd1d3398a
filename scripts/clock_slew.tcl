# --------------------------------------------------------------------
# clock_slew.tcl
# Clock tree slew against the SDC clock path limit
# --------------------------------------------------------------------

source scripts/timing_session.tcl

# --------------------------------------------------------------------
# Limits set by the constraints
# --------------------------------------------------------------------

# Without any set_max_transition in the constraints there is no clock
# path limit, and the database is not read.
set sdc_files [glob -nocomplain constraints/*.sdc]
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  lappend sdc_files $::env(CHECK_SDC)
}
set limit_lines 0
foreach file $sdc_files {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\M} $line]} {
      incr limit_lines
    }
  }
  close $handle
}
if {$limit_lines == 0} {
  puts "no clock path slew limit is set: no set_max_transition in [lsort $sdc_files]"
  puts "CLOCK SLEW PASSED (nothing to judge)"
  exit 0
}

# A limit on a clock applies to its clock paths unless it is given for
# data paths only. The SDC's own command is kept and every clock limit
# is recorded as clock -> rise/fall -> ns.
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set flags [lrange $args 0 end-2]
  lassign [lrange $args end-1 end] value objects
  if {"-data_path" ni $flags || "-clock_path" in $flags} {
    set transitions {rise fall}
    if {"-rise" in $flags && "-fall" ni $flags} {
      set transitions rise
    } elseif {"-fall" in $flags && "-rise" ni $flags} {
      set transitions fall
    }
    foreach clock [get_clocks -quiet $objects] {
      foreach transition $transitions {
        set name [get_name $clock]
        if {![dict exists $::clock_limits $name $transition] ||
            $value < [dict get $::clock_limits $name $transition]} {
          dict set ::clock_limits $name $transition $value
        }
      }
    }
  }
  sdc_set_max_transition {*}$args
}

open_session
sta::worst_slack_cmd max

if {[dict size $clock_limits] == 0} {
  puts "no clock path slew limit is set in mode $mode"
  finish "CLOCK SLEW $corner $mode"
}

# --------------------------------------------------------------------
# Clock tree pins
# --------------------------------------------------------------------

# Each clock is followed from its source through every cell that passes
# it (buffers, inverters, gates and multiplexers) to the clock pins of
# registers and SRAMs. Every input and output pin on the way is judged.
proc carries {pin clock} {
  foreach transition {rise fall} {
    if {[dict exists [clock_arrivals $pin $transition] $clock]} {
      return 1
    }
  }
  return 0
}

proc tree_pins {clock} {
  set found [dict create]
  set drivers {}
  foreach source [get_property [get_clocks $clock] sources] {
    lappend drivers $source
  }
  while {[llength $drivers] > 0} {
    set next {}
    foreach driver $drivers {
      if {[dict exists $found [get_full_name $driver]]} {
        continue
      }
      # A clock on a port starts at the net of the port's name
      if {[llength [get_pins -quiet [get_full_name $driver]]] > 0} {
        dict set found [get_full_name $driver] $driver
        set nets [get_nets -quiet -of_objects $driver]
      } else {
        set nets [get_nets -quiet [get_full_name $driver]]
      }
      foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          if {[dict exists $found [get_full_name $load]] || ![carries $load $clock]} {
            continue
          }
          dict set found [get_full_name $load] $load
          if {[get_property $load is_register_clock]} {
            continue
          }
          foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            if {[carries $output $clock]} {
              lappend next $output
            }
          }
        }
      }
    }
    set drivers $next
  }
  return $found
}

# --------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------

dict for {clock limits} $clock_limits {
  set pins [tree_pins $clock]
  set over 0
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $pins {
    dict for {transition limit} $limits {
      set slew [get_property $pin slew_max_$transition]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 20} {
          fail [format "%s %s slew %.3f ns at %s is over %.3f ns" $clock $transition $slew $name $limit]
        }
      }
    }
  }
  puts [format "%-10s  %5d tree pins  worst slew %.3f ns at %s  limit %s" $clock [dict size $pins] \
    $worst $worst_pin [dict values $limits]]
  if {$over > 20} {
    fail "$clock is over its limit at [expr {$over - 20}] more pin transitions"
  }
  if {[dict size $pins] < 2} {
    fail "$clock reaches no clock tree pin"
  }
}

finish "CLOCK SLEW $corner $mode"
