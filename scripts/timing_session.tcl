# --------------------------------------------------------------------
# timing_session.tcl
# One corner and one mode of a routed database
# --------------------------------------------------------------------

source flow/common.tcl

set failures 0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

# A check that cannot run fails
proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
    exit 1
  }
  return $path
}

proc finish {title} {
  if {$::failures > 0} {
    puts "$title FAILED: $::failures"
    exit 1
  }
  puts "$title PASSED"
  exit 0
}

# --------------------------------------------------------------------
# Session
# --------------------------------------------------------------------

# The database is read with one corner's Liberty and parasitics and one
# mode's constraints. SPEF set to "placement" estimates the parasitics
# from placement instead, which is for trials on unrouted databases and
# is printed in the header.
proc open_session {} {
  set ::database [require_file [require CHECK_DB]]
  set ::corner   [require CHECK_CORNER]
  set ::mode     [require CHECK_MODE]
  set ::spef     [require CHECK_SPEF]
  set ::sdc_file constraints/jerboa_fa.$::mode.sdc
  if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set ::sdc_file $::env(CHECK_SDC)
  }
  require_file $::sdc_file

  set libraries [dict create \
    slow [list $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $::sram_dir/lib/${::sram_name}_slow_1p08V_125C.lib] \
    fast [list $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $::sram_dir/lib/${::sram_name}_fast_1p32V_m55C.lib]]
  if {![dict exists $libraries $::corner]} {
    fail "unknown corner $::corner"
    exit 1
  }

  read_db $::database
  foreach library [dict get $libraries $::corner] {
    read_liberty [require_file $library]
  }
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]

  if {$::spef eq "placement"} {
    source $::platform_dir/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef [require_file $::spef]
  }

  puts "database    $::database"
  puts "corner      $::corner"
  puts "mode        $::mode ($::sdc_file)"
  puts "parasitics  [expr {$::spef eq "placement" ? "estimated from placement" : $::spef}]"
}

# --------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------

# Late arrival of each clock's edge at a pin, less the time of the
# source edge that launched it, as a dict of clock to ns. Transition is
# the pin's active one (rise for every flip-flop and SRAM of the kit).
proc clock_arrivals {pin {transition rise}} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] match clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}
