# --------------------------------------------------------------------
# pause_latency.tcl
# FIFO write to link_pause latency of every lane
# --------------------------------------------------------------------

source scripts/timing_session.tcl

# One link cycle plus five core cycles
set limit [expr {52.083 + 5 * 8.680}]
set deepest 4

open_session
sta::worst_slack_cmd max

# Each path search warns again that the asynchronous clocks share no
# period, which has no bearing on a path within clk_link.
suppress_message STA 1010

proc period {pin} {
  set periods {}
  foreach clock [dict keys [clock_arrivals $pin]] {
    lappend periods [get_property [get_clocks $clock] period]
  }
  if {[llength $periods] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$periods]
}

# --------------------------------------------------------------------
# Register stages from the write pointer to the port
# --------------------------------------------------------------------

# A write steps the lane's write pointer on the edge that also loads the
# SRAM write enable. The search walks back from the port one register
# stage at a time, through data inputs only, until it meets that
# lane's write pointer. Each stage after the write pointer adds its
# clock period, and the port adds its latest arrival from the clock edge,
# clock insertion included.
puts ""
puts "lane  stages  periods (ns)  port arrival (ns)  latency (ns)  limit (ns)"
set worst 0.0
for {set lane 0} {$lane < 16} {incr lane} {
  set port [get_ports "link_pause\[$lane\]"]
  set source_pattern "^g_chip\\\[$lane\\\]\\.u_link_lane\\.write_pointer\\\[\[0-9\]+\\\]"

  # Each frontier entry is a register clock pin and the clock pins of
  # the stages between that register and the port.
  set frontier {}
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    lappend frontier [list $start {}]
  }
  set found {}
  set seen [dict create]
  for {set depth 1} {$depth <= $deepest && $found eq "" && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry pin chain
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[regexp $source_pattern $name]} {
        set found $chain
        set source $name
        break
      }
      if {[regexp {^g_chip\[([0-9]+)\]\.u_link_lane\.write_pointer\[} $name match other] && $other != $lane} {
        fail "link_pause\[$lane\] is reached from the write pointer of lane $other"
      }
      set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
      if {[llength $data] == 0} {
        continue
      }
      foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          lappend next [list $start [concat [list $pin] $chain]]
        }
      }
    }
    set frontier $next
  }

  if {$found eq ""} {
    fail "no write pointer of lane $lane within $deepest register stages of link_pause\[$lane\]"
    continue
  }

  set periods 0.0
  foreach pin $found {
    set clock_period [period $pin]
    if {$clock_period eq ""} {
      fail "[get_full_name $pin] has no clock"
      set clock_period 0.0
    }
    set periods [expr {$periods + $clock_period}]
  }
  set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
  if {$path_end eq ""} {
    fail "link_pause\[$lane\] has no timed path"
    continue
  }
  set arrival [expr {[$path_end data_arrival_time] * 1e9}]
  set latency [expr {$periods + $arrival}]
  set worst [expr {max($worst, $latency)}]
  puts [format "%4d  %6d  %12.3f  %17.3f  %12.3f  %10.3f" $lane [llength $found] $periods $arrival $latency $limit]
  if {$lane == 0} {
    puts "      from   $source"
    foreach pin $found {
      puts "      stage  [get_full_name [get_cells -of_objects $pin]]"
    }
  }
  if {$latency > $limit} {
    fail [format "lane %d: FIFO write reaches link_pause\[%d\] after %.3f ns, over %.3f ns" $lane $lane $latency $limit]
  }
}
puts [format "worst latency %.3f ns" $worst]

finish "PAUSE LATENCY $corner"
