# --------------------------------------------------------------------
# views_ports.tcl
# Port slack of the routed block, for the view read-back
# --------------------------------------------------------------------

source scripts/timing_session.tcl

set table_file [require PORTS_TABLE]
open_session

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
