# --------------------------------------------------------------------
# clock_tree.tcl
# Core insertion delay and shift group skew
# --------------------------------------------------------------------

source scripts/timing_session.tcl

set insertion_limit   3.0
set skew_limit        0.6
set east_plan         1.5

open_session
sta::worst_slack_cmd max
puts "arrivals    latest, with the mode's late derate, from the source clock edge"

proc name {pin} {
  return [get_full_name $pin]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# --------------------------------------------------------------------
# Clock pins
# --------------------------------------------------------------------

# Every flip-flop of the kit takes the rising edge, and so does every
# SRAM clock pin. Latches are counted and left out.
set sram_cells [get_cells -quiet -filter "ref_name == $sram_name"]
set sram_pins  {}
foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
  foreach cell $sram_cells {
    lappend sram_pins [get_pins [get_full_name $cell]/$pin_name]
  }
}

set flop_pins {}
set master_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $sram_name} {
    continue
  }
  if {![regexp {^sg13g2_s?df} $master]} {
    fail "[get_full_name $cell] is a $master, not a rising-edge flip-flop"
  }
  lappend flop_pins $pin
  dict set master_of [get_full_name $pin] $master
}
set latches [all_registers -level_sensitive]
puts "flip-flops  [llength $flop_pins]"
puts "latches     [llength $latches] (left out)"
puts "SRAMs       [llength $sram_cells]"

# Arrival of each clock at every pin, as clock -> pin name -> ns
set arrival      [dict create]
set sram_arrival [dict create]
foreach pin $flop_pins {
  dict for {clock time} [clock_arrivals $pin] {
    dict set arrival $clock [name $pin] $time
  }
}
foreach pin $sram_pins {
  dict for {clock time} [clock_arrivals $pin] {
    dict set sram_arrival $clock [name $pin] $time
  }
}

proc pins_of {clock {table arrival}} {
  upvar #0 $table arrivals
  if {[dict exists $arrivals $clock]} {
    return [dict get $arrivals $clock]
  }
  return {}
}

proc spread {pins} {
  set times [dict values $pins]
  set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $pins] 0]
  set earliest [lindex [lsort -stride 2 -index 1 -real $pins] 0]
  return [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
    $earliest $latest]
}

# --------------------------------------------------------------------
# Core insertion delay
# --------------------------------------------------------------------

proc core_insertion {} {
  set pins [dict merge [pins_of clk_core] [pins_of clk_core sram_arrival]]
  if {[dict size $pins] == 0} {
    fail "clk_core reaches no register or SRAM clock pin"
    return
  }
  lassign [spread $pins] earliest mean latest first last
  puts ""
  puts "clk_core"
  puts [format "  clock pins                    %6d" [dict size $pins]]
  puts [format "  insertion, earliest           %6.3f ns  %s" $earliest $first]
  puts [format "  insertion, mean               %6.3f ns" $mean]
  puts [format "  insertion, latest             %6.3f ns  %s" $latest $last]
  if {$latest > $::insertion_limit} {
    fail [format "clk_core insertion delay %.3f ns at %s is over %.1f ns" $latest $last $::insertion_limit]
  }

  # East port registers, for information
  set outputs [get_ports {axis0_t* axis1_t*} -filter "direction == output"]
  set inputs  [get_ports {axis0_tready axis1_tready}]
  set east {}
  foreach pin [concat [get_fanin -to $outputs -startpoints_only -flat] \
                      [get_pins -quiet -of_objects [get_cells -quiet -of_objects \
                        [get_fanout -from $inputs -endpoints_only -flat]] -filter "is_register_clock"]] {
    if {[dict exists $pins [name $pin]]} {
      dict set east [name $pin] [dict get $pins [name $pin]]
    }
  }
  if {[dict size $east] > 0} {
    set east_mean [mean [dict values $east]]
    puts [format "  east port registers, mean     %6.3f ns  (%d registers, %+.3f ns from the core mean; plan about %.1f ns)" \
      $east_mean [dict size $east] [expr {$east_mean - $mean}] $::east_plan]
  } else {
    puts "  east port registers           none found"
  }
}

# --------------------------------------------------------------------
# SRAM clock pins against their drivers, for information
# --------------------------------------------------------------------

proc sram_lead {} {
  set leads [dict create]
  foreach cell $::sram_cells {
    foreach {pin_name prefix exclude} {A_CLK A_ A_BIST_ B_CLK B_ B_BIST_ A_BIST_CLK A_BIST_ {} B_BIST_CLK B_BIST_ {}} {
      set clock_pin "[get_full_name $cell]/$pin_name"
      set inputs {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {[string match $prefix* $port] && $port ne $pin_name &&
            ($exclude eq "" || ![string match $exclude* $port])} {
          lappend inputs $pin
        }
      }
      set starts [get_fanin -to $inputs -startpoints_only -flat]
      dict for {clock pins} $::sram_arrival {
        if {![dict exists $pins $clock_pin]} {
          continue
        }
        set drivers {}
        foreach start $starts {
          if {[dict exists $::arrival $clock [name $start]]} {
            lappend drivers [dict get $::arrival $clock [name $start]]
          }
        }
        if {[llength $drivers] > 0} {
          dict lappend leads "$pin_name $clock" [expr {[mean $drivers] - [dict get $pins $clock_pin]}]
        }
      }
    }
  }
  puts ""
  puts "SRAM clock pins, lead over the registers that drive their inputs (plan about 0.7 ns)"
  dict for {key values} $leads {
    lassign $key pin_name clock
    puts [format "  %-11s %-9s  mean %6.3f ns  least %6.3f ns  most %6.3f ns  (%d pins)" \
      $pin_name $clock [mean $values] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# --------------------------------------------------------------------
# Skew within each shift group
# --------------------------------------------------------------------

# A group is its scanned flip-flops. The scan enable and reset stages of
# the test clock logic sit at the shift clock drivers, outside every
# sub-tree, and are printed apart.
proc shift_skew {} {
  puts ""
  foreach group {0 1 2 3} {
    set clock clk_shift$group
    set pins {}
    set stages {}
    dict for {pin time} [pins_of $clock] {
      if {[regexp {^sg13g2_sdf} [dict get $::master_of $pin]]} {
        dict set pins $pin $time
      } else {
        dict set stages $pin $time
      }
    }
    if {[dict size $stages] > 0} {
      lassign [spread $stages] earliest mean latest
      puts [format "%s  %5d plain flip-flops, insertion %6.3f to %6.3f ns (not judged)" \
        $clock [dict size $stages] $earliest $latest]
    }
    if {[dict size $pins] == 0} {
      fail "$clock reaches no register"
      continue
    }
    lassign [spread $pins] earliest mean latest first last
    set skew [expr {$latest - $earliest}]
    puts [format "%s  %5d pins  insertion %6.3f to %6.3f ns, mean %6.3f ns  skew %6.3f ns" \
      $clock [dict size $pins] $earliest $latest $mean $skew]
    puts "  earliest  $first"
    puts "  latest    $last"
    if {$skew > $::skew_limit} {
      fail [format "%s skew %.3f ns is over %.1f ns" $clock $skew $::skew_limit]
    }
  }
}

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

switch $mode {
  func -
  bist {
    core_insertion
    sram_lead
  }
  capture -
  shift {
    shift_skew
  }
  default {
    fail "unknown mode $mode"
  }
}

finish "CLOCK TREE $corner $mode"
