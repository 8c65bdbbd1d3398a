# --------------------------------------------------------------------
# views_ports.tcl
# Port slack of the routed block, for the view read-back
# --------------------------------------------------------------------

source scripts/timing_session.tcl

# The parasitics are read ahead of the SDC, because the project SDC picks
# the register that its budgets count from by the clock arrival of the
# routed trees.
set ::clock_tree_built 1
set table_file [require PORTS_TABLE]
set corner     [require CHECK_CORNER]
set sdc_file   constraints/jerboa_fa.[require CHECK_MODE].sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  set sdc_file $::env(CHECK_SDC)
}
read_db [require_file [require CHECK_DB]]
if {$corner eq "slow"} {
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib
}
read_spef [require_file [require CHECK_SPEF]]
read_sdc [require_file $sdc_file]
puts "corner      $corner"
puts "constraints $sdc_file"

# With PORTS_PIN_SLACK set, only the worst slack at each port is
# written, from one timing update. The project SDC's reference pins make
# a path search from each port too slow for the read-back.
if {[info exists ::env(PORTS_PIN_SLACK)] && $::env(PORTS_PIN_SLACK) ne ""} {
  set table [open $table_file w]
  foreach port [get_ports *] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $table [format "%-18s %-6s %-3s %-7s %-12s %9.4f" [get_full_name $port] \
          [sta::port_direction $port] $side pin - $slack]
      }
    }
  }
  close $table
  puts "port slack written to $table_file"
  exit 0
}

# The timer credits the common clock path between a shift clock's source
# and its registers to port paths, although the hand-off SDC's port delays
# already hold the whole latency. The model has no such path, so the
# credit is left out here.
sta::set_crpr_enabled 0

# Worst slack of each port and side, as one line each:
#   port direction side kind clock slack
# kind is "clocked" for a setup, hold or output check, and "bound" for a
# set_max_delay or false path exception, which a port model cannot hold.
# clock is the capture clock of an input's path and the launch clock of
# an output's.
set table [open $table_file w]
foreach port [get_ports *] {
  set name      [get_full_name $port]
  set direction [sta::port_direction $port]
  if {$direction ni {input output}} {
    continue
  }
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      continue
    }
    set kind [expr {[$worst is_path_delay] ? "bound" : "clocked"}]
    if {$direction eq "input"} {
      set clock [get_property $worst endpoint_clock]
    } else {
      set clock [get_property $worst startpoint_clock]
    }
    set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
    puts $table [format "%-18s %-6s %-3s %-7s %-12s %9.4f" $name $direction $side $kind $clock_name \
      [expr {[get_property $worst slack] * 1.0}]]
  }
}
close $table
puts "port slack written to $table_file"
