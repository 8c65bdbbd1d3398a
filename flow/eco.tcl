# --------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# --------------------------------------------------------------------

source flow/common.tcl

# The stage runs twice. The first round starts from the routed database
# and the global route stage's guides, the second from the first round's
# result, its extraction and its guides, and mends what the first
# round's routing changed (runs/route.rst, section 17).
set input  $::env(ECO_INPUT)
set result $::env(ECO_RESULT)
set guides $::env(ECO_GUIDES)
open_report $result

read_db $build_dir/$input.odb
read_corners
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# --------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------

# Extraction drops the router's patches, so the parasitics come from a
# session of their own (flow/extract.tcl).
read_corner_spef $build_dir/$input.spef

set ::clock_tree_built 1
foreach line [read_constraints] {
  report_line "sdc: $line"
}

foreach {corner delay} {slow max fast max slow min fast min} {
  report_line [format "%-34s %10.3f ns" "routed, worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}

# --------------------------------------------------------------------
# Global routes of the route stage
# --------------------------------------------------------------------

# A global route made afresh over the routed design ended congested on
# R3 and on trial G2, and the detailed route then stopped on its guides
# (DRT-0352). The repair starts from the global route stage's own routes
# instead. The antenna rounds of the route stage added diodes after
# those routes, and the resizer stops on a route that misses a pin
# (RSZ-0074), so the nets of every diode are routed globally again first.
read_guides $build_dir/$guides
global_route -start_incremental
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $iterm disconnect
    $iterm connect $net
    incr diodes
  }
}
global_route -end_incremental
report_line "diode nets routed globally again: $diodes"

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

# Fill is taken out so that new and resized cells find room, and put back
# after legalization.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# --------------------------------------------------------------------
# Shift clock balance on the extracted parasitics
# --------------------------------------------------------------------

# The clock stage brings the middles of the shift sub-trees together on
# estimated wires, and the routed wires moved them apart again: on R12
# the core common sub-tree of group 1 came 0.25 ns after the rest of its
# group, where the clock stage had put it 0.03 ns before the target
# (runs/cts.rst section 17). Each round of this stage reads the middle
# of every shift sub-tree again on the extraction, one scan flip-flop for
# each leaf net as in the clock stage, and puts delay cells ahead of the
# shift input of each multiplexer whose middle lies 0.10 ns or more
# before the latest of all four groups, counted from each group's edge.
# The functional clocks do not pass these cells. The second round reads
# the first round's cells on its own extraction.
proc latest_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# The shift group, 0 to 3, whose clock reaches the shift input of MUX, or
# an empty string.
proc shift_group {mux} {
  set pin [get_pins -of_objects $mux -filter "lib_pin_name == A1"]
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^u_test_clocks\.g_shift\[([0-3])\]\.} [get_full_name $cell] -> group]} {
      return $group
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

# Delay cells and their delay at slow ahead of a multiplexer input, as
# read on the extraction after a first round on R12's routed database:
# sg13g2_buf_1 took 0.093 to 0.244 ns (mean 0.130), where the clock
# stage's table takes 0.08 ns, so chains of it overshot their need;
# sg13g2_dlygate4sd2_1 took 0.297 and sg13g2_dlygate4sd1_1 0.213 ns on
# the mean. An overshoot stays, since a round only adds delay, so the
# small cell is taken at 0.16 ns, over its mean, and the second round
# adds what the first left short. The largest cell was not placed there
# and keeps the clock stage's figure.
set balance_cells {
  0.60 sg13g2_dlygate4sd3_1
  0.30 sg13g2_dlygate4sd2_1
  0.21 sg13g2_dlygate4sd1_1
  0.16 sg13g2_buf_1
}
set balance_tolerance 0.10

sta::worst_slack -max
set insertion_of [dict create]
set latest_of [dict create]
set leaves_of [dict create]
set mux_of [dict create]
foreach mux [get_cells *.u_clock_mux.u_cell*] {
  set group [shift_group $mux]
  if {$group eq ""} {
    continue
  }
  set leaves [dict create]
  foreach pin [get_fanout -from [get_pins -of_objects $mux -filter "lib_pin_name == X"] -endpoints_only -flat] {
    if {[get_property $pin is_register_clock] &&
        [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $leaves $net]} {
        dict set leaves $net $pin
      }
    }
  }
  set times {}
  set leaf_times {}
  dict for {net pin} $leaves {
    set time [latest_arrival $pin clk_shift$group]
    if {$time ne ""} {
      lappend times $time
      lappend leaf_times $net [list $pin $time]
    }
  }
  if {[llength $times] == 0} {
    continue
  }
  set edge [expr {$group * [get_property [get_clocks clk_shift$group] period] / 4.0}]
  set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  dict set insertion_of [get_full_name $mux] [expr {$middle - $edge}]
  dict set latest_of [get_full_name $mux] [list $group [expr {[tcl::mathfunc::min {*}$times] - $edge}] \
    [expr {[tcl::mathfunc::max {*}$times] - $edge}]]
  dict set mux_of [get_full_name $mux] [sta::sta_to_db_inst $mux]
  dict set leaves_of [get_full_name $mux] $leaf_times
}
if {[dict size $insertion_of] == 0} {
  close $report
  error "no shift sub-tree found"
}
set shift_target [tcl::mathfunc::max {*}[dict values $insertion_of]]
set added_of [dict create]
set shift_cells 0
set shift_muxes 0
dict for {name insertion} $insertion_of {
  set remaining [expr {$shift_target - $insertion}]
  report_line [format "shift sub-tree middle %8.3f ns after its edge, %+.3f ns from the latest  %s" \
    $insertion [expr {-$remaining}] [plain_name $name]]
  if {$remaining < $balance_tolerance} {
    continue
  }
  set mux [dict get $mux_of $name]
  set shift_input [$mux findITerm A1]
  # Cells of the chain, largest first, to the need less half the tolerance
  set remaining [expr {$remaining - $balance_tolerance / 2.0}]
  set chain {}
  set added 0.0
  foreach {delay cell} $balance_cells {
    while {$remaining >= $delay} {
      lappend chain $cell
      set remaining [expr {$remaining - $delay}]
      set added [expr {$added + $delay}]
    }
  }
  lassign [dict get $latest_of $name] group earliest latest
  dict set latest_of $name [list $group [expr {$earliest + $added}] [expr {$latest + $added}]]
  dict set added_of $name $added
  foreach master_name $chain {
    set net [$shift_input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] \
      "[regsub {^[0-9]+_} $result ""]_shift_$shift_cells"]
    set output [odb::dbNet_create $block "[regsub {^[0-9]+_} $result ""]_shift_${shift_cells}_net"]
    $output setSigType CLOCK
    $shift_input disconnect
    $shift_input connect $output
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation {*}[$mux getLocation]
    $cell setPlacementStatus PLACED
    set shift_input [$cell findITerm A]
    incr shift_cells
  }
  incr shift_muxes
}
# The earliest and latest shift arrival of each group, with the delay
# cells at their figures above
set shift_range [dict create]
dict for {name entry} $latest_of {
  lassign $entry group earliest latest
  if {[dict exists $shift_range $group]} {
    lassign [dict get $shift_range $group] other_earliest other_latest
    set earliest [expr {min($earliest, $other_earliest)}]
    set latest [expr {max($latest, $other_latest)}]
  }
  dict set shift_range $group [list $earliest $latest]
}
foreach group [lsort [dict keys $shift_range]] {
  lassign [dict get $shift_range $group] earliest latest
  report_line [format "shift group %s after the balance: %.3f to %.3f ns after its edge, range %.3f ns" \
    $group $earliest $latest [expr {$latest - $earliest}]]
}
report_line [format "latest shift sub-tree middle: %.3f ns after its edge" $shift_target]
report_line "shift inputs given delay cells: $shift_muxes, $shift_cells cells"

# --------------------------------------------------------------------
# Shift group trim on the extraction
# --------------------------------------------------------------------

# The balance above moves whole sub-trees and leaves the spread inside
# each. On R21 group 0 read a range of 0.626 ns here in both rounds and
# 0.625 ns at sign-off, over the 0.6 ns limit, because of one clock pin
# that came 0.16 ns after every other of its group: a register of merge
# lane 0 whose clock gate copy lies 600 um south of the lane, behind a
# delay cell of the clock stage's leaf balance (clkleaf_16,
# sg13g2_dlygate4sd3_1) at the far end of a root net of 0.60 pF, which
# took 0.84 ns from a 0.60 ns input slew at slow (runs/route.rst,
# section 30).
#
# A group whose range here is over skew_range takes its latest leaf
# nets first. The nearest delay cell on the way up from a leaf to its
# multiplexer is replaced by the next smaller cell of trim_cells, and
# the change is kept only when every leaf net below the cell stays at or
# after the group's earliest, and every data input and clock gate enable
# that the moved registers capture keeps skew_margin of setup, or
# loses none. The leaves' times are the balance's, less what this
# session reads each change to take off. Hold is repaired below in
# every mode, as for the clock delay cells.
#
# skew_margin and skew_range serve the clock delay step below too: a
# range of 0.52 ns leaves 0.08 ns to the 0.6 ns limit for the difference
# from the sign-off's reading.
set skew_margin 0.35
set skew_range 0.52
set trim_cells {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd1_1 sg13g2_buf_1
}

# The nearest delay cell above a register clock pin, up to its clock
# multiplexer, through buffers, inverters and clock gates, or an empty
# string.
proc clock_delay_cell {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *.u_clock_mux.u_cell* [get_full_name $cell]]} {
      return ""
    }
    set master [get_property $cell ref_name]
    if {[string match sg13g2_dlygate* $master]} {
      return $cell
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match sg13g2_*lgcp* $master]} {
      set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
  return ""
}

# Leaf nets of each group as net -> {pin time}, in the balance's times
set group_leaves [dict create]
dict for {name leaf_times} $leaves_of {
  set group [lindex [dict get $latest_of $name] 0]
  set added [expr {[dict exists $added_of $name] ? [dict get $added_of $name] : 0.0}]
  set edge [expr {$group * [get_property [get_clocks clk_shift$group] period] / 4.0}]
  dict for {net entry} $leaf_times {
    lassign $entry pin time
    dict set group_leaves $group $net [list $pin [expr {$time - $edge + $added}]]
  }
}

proc leaf_range {leaves} {
  set times [lmap entry [dict values $leaves] {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Setup slack of the data inputs and clock gate enables of the
# registers and gates below CELL, as pin name -> ns
proc captured_slacks {cell} {
  set slacks [dict create]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $output -flat] {
    set load [get_cells -of_objects $pin]
    set master [get_property $load ref_name]
    if {[string match sg13g2_*lgcp* $master]} {
      set inputs [get_pins -of_objects $load -filter "lib_pin_name == GATE"]
    } elseif {[get_property $pin is_register_clock]} {
      set inputs [get_pins -quiet -of_objects $load -filter "lib_pin_name == D"]
    } else {
      continue
    }
    foreach input $inputs {
      set value [get_property $input slack_max]
      if {$value ne ""} {
        dict set slacks [get_full_name $input] $value
      }
    }
  }
  return $slacks
}

# The trim works in a procedure of its own, so that its names stay out
# of the stage's tables. It returns the number of cells trimmed and
# updates group_leaves and shift_range.
proc shift_trim {} {
  upvar #0 group_leaves group_leaves shift_range shift_range trim_cells trim_cells
  upvar #0 skew_range skew_range skew_margin skew_margin
  set trimmed 0
  foreach group [lsort [dict keys $group_leaves]] {
    set leaves [dict get $group_leaves $group]
    lassign [leaf_range $leaves] earliest latest
    set clock clk_shift$group
    set tried [dict create]
    for {set step 0} {$step < 40 && $latest - $earliest > $skew_range} {incr step} {
      # The latest leaf whose delay cell has not been tried at its size
      set found ""
      foreach {net entry} [lsort -stride 2 -index {1 1} -real -decreasing $leaves] {
        lassign $entry pin time
        if {$time - $earliest <= $skew_range} {
          break
        }
        set cell [clock_delay_cell $pin]
        if {$cell eq ""} {
          continue
        }
        set master [get_property $cell ref_name]
        if {[dict exists $tried "[get_full_name $cell] $master"] || ![dict exists $trim_cells $master]} {
          continue
        }
        set found $cell
        break
      }
      if {$found eq ""} {
        report_line [format "shift trim: group %s, range %.3f ns, no delay cell left to trim" \
          $group [expr {$latest - $earliest}]]
        break
      }
      set cell $found
      set master [get_property $cell ref_name]
      set smaller [dict get $trim_cells $master]
      dict set tried "[get_full_name $cell] $master" 1
      # The leaf nets below the cell and their arrivals before the change
      set below [dict create]
      foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        if {![get_property $pin is_register_clock]} {
          continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $leaves $net] && ![dict exists $below $net]} {
          dict set below $net [latest_arrival [lindex [dict get $leaves $net] 0] $clock]
        }
      }
      set slacks [captured_slacks $cell]
      replace_cell $cell [lindex [get_lib_cells */$smaller] 0]
      sta::worst_slack -max
      set reason ""
      set new_times [dict create]
      dict for {net trim_before} $below {
        lassign [dict get $leaves $net] pin time
        set trim_after [latest_arrival $pin $clock]
        if {$trim_before eq "" || $trim_after eq ""} {
          set reason "arrival unread at [get_full_name $pin]"
          break
        }
        set trim_time [expr {$time - ($trim_before - $trim_after)}]
        if {$trim_time < $earliest} {
          set reason [format "%s would come %.3f ns before the earliest" [get_full_name $pin] [expr {$earliest - $trim_time}]]
          break
        }
        dict set new_times $net $trim_time
      }
      if {$reason eq ""} {
        dict for {name now} [captured_slacks $cell] {
          if {[dict exists $slacks $name]} {
            set old [dict get $slacks $name]
            if {$now < $skew_margin && $now < $old - 0.001} {
              set reason [format "%s setup %+.3f ns, was %+.3f ns" $name $now $old]
              break
            }
          }
        }
      }
      set text [format "shift trim: group %s, %s %s -> %s, %d leaf nets" \
        $group [plain_name [get_full_name $cell]] $master $smaller [dict size $below]]
      if {$reason ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        sta::worst_slack -max
        report_line "$text: undone, $reason"
        continue
      }
      dict for {net time} $new_times {
        dict set leaves $net [list [lindex [dict get $leaves $net] 0] $time]
      }
      set old_latest $latest
      lassign [leaf_range $leaves] earliest latest
      report_line [format "%s: kept, group latest %.3f -> %.3f ns" $text $old_latest $latest]
      incr trimmed
    }
    dict set group_leaves $group $leaves
    dict set shift_range $group [list $earliest $latest]
    report_line [format "shift group %s after the trim: %.3f to %.3f ns after its edge, range %.3f ns" \
      $group $earliest $latest [expr {$latest - $earliest}]]
  }
  return $trimmed
}
report_line "shift delay cells trimmed: [shift_trim]"

# --------------------------------------------------------------------
# Clock delay at setup endpoints
# --------------------------------------------------------------------

# A few endpoints are launched from a late branch of the clock and
# captured on an early one: the aligner's descriptor gate copies 2 and 3
# sit on a root buffer's net, and u_aligner.release_drop[5] on an early
# branch of the north common sub-tree, while the registers that launch
# them lie behind a gated branch or behind a delay cell of the clock
# stage's leaf balance. On R13, in the slow corner's own reading of the
# routed extraction, they stood at +0.221, +0.234 and -0.057 ns, and
# the sizing took them no further than +0.255 to +0.268 ns at sign-off,
# where its own estimate read +0.274 ns or more: a reading after the
# sizing does not show them (runs/route.rst section 25).
#
# This is read on the extraction ahead of the sizing. A clk_core register
# whose data input, or a clock gate whose enable, stands under the margin
# takes a chain of delay cells ahead of its clock pin. The delay covers
# the margin where it can, and is cut so that every register that it
# moves keeps the margin on the paths that it launches, comes no later
# than the latest clk_core register or 2.8 ns, whichever is later, so that
# the core insertion stays 0.2 ns inside the 3.0 ns of the plan, and in
# its shift group no later than the group's latest register
# or its earliest and 0.52 ns, whichever is later, which leaves 0.08 ns
# to the 0.6 ns limit for the difference from the sign-off's reading.
# The registers' inputs gain the delay at capture, and hold is repaired
# below in every mode. The second round reads the first round's cells on its own
# extraction and adds what is still short. The link clocks' paths are
# left to the sizing, which left none of them under the margin on R13.
# skew_margin and skew_range are set with the shift group trim above.
# Delay at slow of each cell ahead of one clock pin, as R14's second
# round read them on the first round's cells (0.31 to 0.33 and 0.25 to
# 0.27 ns); the buffer keeps the shift balance's mean
set skew_cells {
  0.31 sg13g2_dlygate4sd2_1
  0.25 sg13g2_dlygate4sd1_1
  0.13 sg13g2_buf_1
}

# The clock multiplexer at the root of the sub-tree of a clock pin,
# followed up through buffers, inverters, delay cells and clock gates,
# or an empty string.
proc clock_root_mux {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *.u_clock_mux.u_cell* [get_full_name $cell]]} {
      return $cell
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
      set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
  return ""
}

# The latest clk_core arrival at any register, one register clock pin
# for each leaf net below each multiplexer
set core_latest ""
foreach mux [get_cells *.u_clock_mux.u_cell*] {
  set leaves [dict create]
  foreach pin [get_fanout -from [get_pins -of_objects $mux -filter "lib_pin_name == X"] -endpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  foreach pin [dict values $leaves] {
    set time [latest_arrival $pin clk_core]
    if {$time ne "" && ($core_latest eq "" || $time > $core_latest)} {
      set core_latest $time
    }
  }
}
if {$core_latest eq ""} {
  close $report
  error "no clk_core register arrival read"
}
report_line [format "latest clk_core register: %.3f ns" $core_latest]

# On R18 u_aligner.release_drop[15] stayed at -0.045 ns, because its clock
# pin came 0.055 ns before the latest register and the smallest cell is
# 0.13 ns.
set core_limit [expr {max($core_latest, 2.8)}]

# The smallest cell that covers NEED, or chains of the largest first,
# cut to the largest chain whose delay stays within LIMIT
proc skew_chain {need limit} {
  set chain {}
  set total 0.0
  while {$need > 0} {
    set master ""
    foreach {delay cell} $::skew_cells {
      if {$delay >= $need} {
        set master $cell
        set added $delay
      }
    }
    if {$master eq ""} {
      lassign [lrange $::skew_cells 0 1] added master
    }
    lappend chain $master
    set total [expr {$total + $added}]
    set need [expr {$need - $added}]
  }
  if {$total <= $limit} {
    return [list $chain $total]
  }
  set chain {}
  set total 0.0
  foreach {delay cell} $::skew_cells {
    while {$total + $delay <= $limit} {
      lappend chain $cell
      set total [expr {$total + $delay}]
    }
  }
  return [list $chain $total]
}

# The latest arrival of CLOCK over the clock pins of REGISTERS, or an
# empty string
proc registers_latest {registers clock} {
  set latest ""
  foreach register $registers {
    foreach pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"] {
      set time [latest_arrival $pin $clock]
      if {$time ne "" && ($latest eq "" || $time > $latest)} {
        set latest $time
      }
    }
  }
  return $latest
}

set skew_sinks 0
set skew_cell_count 0
set skew_names [dict create]
foreach cell [get_cells -filter "ref_name =~ sg13g2_*"] {
  set master [get_property $cell ref_name]
  set gate [string match sg13g2_*lgcp* $master]
  if {$gate} {
    set inputs [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
  } elseif {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]] == 1 &&
            [string match sg13g2_*df* $master]} {
    set inputs [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  } else {
    continue
  }
  set slack ""
  foreach pin $inputs {
    set value [get_property $pin slack_max]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq "" || $slack >= $skew_margin} {
    continue
  }
  dict set skew_names [get_full_name $cell] [list $cell $gate $slack]
}
dict for {name entry} $skew_names {
  lassign $entry cell gate slack
  set need [expr {$skew_margin + 0.02 - $slack}]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set text [format "clock delay: %s slack %+.3f ns, need %.2f ns" [plain_name $name] $slack $need]
  if {[latest_arrival $clock_pin clk_core] eq ""} {
    report_line "$text, not made: not a clk_core endpoint"
    continue
  }
  # The registers that the delay moves
  if {$gate} {
    set moved [get_cells -quiet -of_objects [get_fanout -from [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] \
                                              -endpoints_only -flat]]
  } else {
    set moved $cell
  }
  set room ""
  foreach register $moved {
    foreach output [get_pins -quiet -of_objects $register -filter "direction == output"] {
      set value [get_property $output slack_max]
      if {$value ne "" && ($room eq "" || $value < $room)} {
        set room $value
      }
    }
  }
  set latest [registers_latest $moved clk_core]
  set mux [clock_root_mux $clock_pin]
  set group [expr {$mux eq "" ? "" : [shift_group $mux]}]
  if {$room eq "" || $latest eq "" || $group eq "" || ![dict exists $shift_range $group]} {
    report_line "$text, not made: room, clk_core arrival or shift group unread"
    continue
  }
  set edge [expr {$group * [get_property [get_clocks clk_shift$group] period] / 4.0}]
  set shift [registers_latest $moved clk_shift$group]
  if {$shift eq ""} {
    report_line "$text, not made: shift arrival unread"
    continue
  }
  set shift [expr {$shift - $edge}]
  lassign [dict get $shift_range $group] earliest group_latest
  set shift_limit [expr {max($group_latest, $earliest + $skew_range)}]
  set limit [expr {min($room - 0.05 - $skew_margin, $core_limit - $latest, $shift_limit - $shift)}]
  lassign [skew_chain $need $limit] chain added
  set text [format "%s; room %+.3f ns, clk_core %.3f of %.3f ns, shift %.3f of %.3f ns (group %s)" \
    $text $room $latest $core_limit $shift $shift_limit $group]
  if {[llength $chain] == 0} {
    report_line "$text: not made"
    continue
  }
  set location [lmap value [lrange [[sta::sta_to_db_inst $cell] getLocation] 0 1] {expr {$value / 1000.0}}]
  foreach master_name $chain {
    set buffer_name "[regsub {^[0-9]+_} $result ""]_skew_$skew_cell_count"
    # insert_buffer appends a number to the names that it is given, and
    # returns the new cell.
    set buffer [insert_buffer -buffer_cell $master_name -load_pins $clock_pin -buffer_name $buffer_name \
      -net_name "${buffer_name}_net" -location $location]
    [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    incr skew_cell_count
  }
  report_line [format "%s: %.2f ns in %d cells" $text $added [llength $chain]]
  incr skew_sinks
}
report_line "clock pins given delay cells: $skew_sinks, $skew_cell_count cells"

# --------------------------------------------------------------------
# Setup, slew and capacitance
# --------------------------------------------------------------------

# The global routes read from the guides give no trustworthy estimate
# for the nets that repair builds: on R4 they read +0.05 ns of setup where
# the extraction read -1.30 ns, and trial E1, whose repair buffered nets
# on such estimates, ended 0.38 ns worse after extraction. Setup is
# therefore repaired by sizing and pin swaps alone, which keep every
# net's wire, and hold by a delay cell at each failing endpoint, whose
# new net is a few microns long.
#
# The resizer reads a resized cell's nets from its own estimate, and on
# trial E4 it read +0.012 ns where the extraction then read -0.191 ns on
# the same resized path. Setup is therefore repaired to a margin of
# 0.3 ns, which sizing alone can spend without touching a wire.
repair_timing -setup -setup_margin 0.3 -max_passes 10 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp

# Slew and capacitance misses are mended by sizing their driver up, in
# place of repair_design, which buffers on the same missing estimates.
# This comes ahead of the hold repair, since a driver sized up speeds
# its paths, and the mode sessions must read them as they end.
proc next_size {master_name} {
  if {![regexp {^(sg13g2_.*_)([0-9]+)$} $master_name match stem size]} {
    return ""
  }
  for {set next [expr {$size * 2}]} {$next <= 16} {set next [expr {$next * 2}]} {
    if {[[ord::get_db] findMaster $stem$next] ne "NULL"} {
      return $stem$next
    }
  }
  return ""
}

# The sizing works to a slew limit 5% under the Liberty's 2.5074 ns at
# slow: R7's ECO put 7 pins of the BIST select broadcast under the limit
# in its own reading, and the sign-off read them up to 0.066 ns (2.6%)
# over it after the second round's routing (runs/signoff.rst, section 16).
set_max_transition [expr {0.95 * 2.5074}] [current_design]
set sized_drivers 0
set buffered_nets {}
set drive_buffers 0
for {set round 0} {$round < 3} {incr round} {
  tee -variable violators -quiet [list report_check_types -max_slew -max_capacitance -violators]
  set drivers {}
  set driver_cells [dict create]
  foreach line [split $violators "\n"] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set driver_cell [get_cells -of_objects $driver]
      lappend drivers [get_full_name $driver_cell]
      dict set driver_cells [get_full_name $driver_cell] $driver_cell
    }
  }
  set resized 0
  set buffered 0
  # The cells are kept as objects, since a name with a bus index reads
  # as a pattern (u_aligner.frame_select[3]).
  foreach name [lsort -unique $drivers] {
    set cell [dict get $driver_cells $name]
    set larger [next_size [get_property $cell ref_name]]
    if {$larger ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      incr resized
    } else {
      # A driver with no larger size, an SRAM output among them, gets a
      # buffer beside its pin that takes the violating net's loads: R12's
      # ECO left one such driver in both rounds, and the sign-off read a
      # slew of 2.665 ns against 2.507 ns at its load, and an SRAM output
      # at 64.28 fF against its 64 fF limit.
      foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
        # An unconnected output, such as an SRAM's write-port A_DOUT,
        # reads as the net NULL.
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] != 1 || $net eq "NULL"} {
          continue
        }
        if {[lsearch -exact $buffered_nets [get_full_name $net]] >= 0} {
          report_line "electrical: [get_full_name $net] of [get_full_name $cell] buffered, read on its wire before the buffer"
          continue
        }
        set net_pins [lmap pin [get_pins -of_objects $net] {get_full_name $pin}]
        set over 0
        foreach line [split $violators "\n"] {
          if {[string match "*(VIOLATED)*" $line] && [lsearch -exact $net_pins [lindex $line 0]] >= 0} {
            set over 1
          }
        }
        if {!$over} {
          continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set location [lrange [[sta::sta_to_db_pin $driver] getAvgXY] 1 2]
        set buffer_name "[regsub {^[0-9]+_} $result ""]_drive_$drive_buffers"
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $buffer_name \
          -net_name "${buffer_name}_net" -location [lmap value $location {expr {$value / 1000.0}}]
        report_line "electrical: [get_full_name $net] of [get_full_name $cell] ([get_property $cell ref_name]) buffered"
        lappend buffered_nets [get_full_name $net]
        incr drive_buffers
        incr buffered
      }
    }
  }
  report_line "electrical round [expr {$round + 1}]: [llength [lsort -unique $drivers]] drivers, $resized sized up, $buffered nets buffered"
  incr sized_drivers $resized
  if {$resized == 0 && $buffered == 0} {
    break
  }
}

# Hold is repaired to a margin over every mode and corner. The margin
# covers the reading of the new delay cells' nets, which have no
# extraction here: on trial E4 this session read +0.021 ns of hold at
# fast where the sign-off read -0.057 ns after extraction. It also covers
# the change that the second round's cells and wires make to paths that
# neither round touches: on R15 both rounds read chip 3's FIFO SRAM input
# A_DIN[31] at 0.10 ns or more, and the sign-off read +0.0959 ns there at
# fast, under the +0.098 ns of release 1.1. A margin of 0.11 ns leaves
# that difference 0.012 ns to spare.
set hold_margin 0.11
set mode_spef [dict create slow $build_dir/${input}_slow.spef \
                           typical $build_dir/$input.spef \
                           fast $build_dir/${input}_fast.spef]

# Each mode and corner is timed in a session of its own
# (flow/eco_mode.tcl), as the sign-off times it, on a copy of this
# session's database. Their hold endpoints under the margin come back as
# a dict of endpoint to {hold need, setup slack}, the worst of all.
proc time_modes {pass} {
  set database $::build_dir/$::result.pass$pass.odb
  write_db $database
  set sessions {}
  foreach mode {func bist capture shift} {
    foreach corner {slow typical fast} {
      set table $::report_dir/${::result}_hold${pass}_${mode}_$corner.tsv
      file delete -force $table
      set ::env(ECO_DB)          $database
      set ::env(ECO_MODE)        $mode
      set ::env(ECO_CORNER)      $corner
      set ::env(ECO_SPEF)        [dict get $::mode_spef $corner]
      set ::env(ECO_OUTPUT)      $table
      set ::env(ECO_HOLD_MARGIN) $::hold_margin
      set log $::build_dir/logs/${::result}_hold${pass}_${mode}_$corner.log
      file mkdir [file dirname $log]

      # The session writes to its log through a shell, so that its output
      # never waits on this session, and the pipe ends with its exit.
      set channel [open [list | sh -c {exec openroad -no_init -threads 1 -exit flow/eco_mode.tcl > "$0" 2>&1} $log] r]
      lappend sessions $mode $corner $table $log $channel
    }
  }

  set found [dict create]
  foreach {mode corner table log channel} $sessions {
    read $channel
    if {[catch {close $channel} message]} {
      error "eco_mode session $mode $corner failed (see $log): $message"
    }
    if {![file readable $table]} {
      error "eco_mode session $mode $corner wrote no $table"
    }
    set input [open $table]
    set entries 0
    while {[gets $input line] >= 0} {
      if {[string match "#*" $line]} {
        continue
      }
      if {[llength [split $line "\t"]] != 3} {
        error "unparsed line in $table: $line"
      }
      lassign [split $line "\t"] endpoint hold setup
      set need [expr {$::hold_margin - $hold}]
      if {[dict exists $found $endpoint]} {
        lassign [dict get $found $endpoint] other_need other_setup
        set need  [expr {max($need, $other_need)}]
        set setup [expr {min($setup, $other_setup)}]
      }
      dict set found $endpoint [list $need $setup]
      incr entries
    }
    close $input
    report_line [format "pass %d, hold endpoints under %.2f ns, %-7s %-7s %5d" \
      $pass $::hold_margin $mode $corner $entries]
  }
  file delete $database
  return $found
}

# A port endpoint is repaired ahead of the buffer that drives the port.
proc hold_load_pin {endpoint} {
  if {[llength [get_pins -quiet $endpoint]] == 1} {
    return $endpoint
  }
  set bterm [[ord::get_db_block] findBTerm $endpoint]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  set drivers [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $drivers] != 1} {
    return ""
  }
  set cell [[lindex $drivers 0] getInst]
  if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
    return ""
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      return "[$cell getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Delay at fast and at slow of each cell, driving one flip-flop input
set delay_cells {
  sg13g2_dlygate4sd3_1  0.30  0.90
  sg13g2_dlygate4sd2_1  0.17  0.50
  sg13g2_dlygate4sd1_1  0.10  0.30
  sg13g2_buf_1          0.04  0.12
}
set hold_cells 0

# Delay cells go at the failing pin, in rounds. A pin's need is the
# larger of this session's reading and the mode sessions' reading less
# the fast delay already put ahead of it in this pass, and its setup
# slack the smaller, less the slow delay. Each cell stands at the pin
# itself, since an SRAM's origin can lie 600 um from its data pins.
proc repair_hold {pass modes} {
  set mode_need  [dict create]
  set mode_slack [dict create]
  dict for {endpoint reading} $modes {
    set pin [hold_load_pin $endpoint]
    if {$pin eq ""} {
      report_line "pass $pass, hold endpoint $endpoint: no pin to repair at"
      continue
    }
    dict set mode_need  $pin [lindex $reading 0]
    dict set mode_slack $pin [lindex $reading 1]
  }

  set added_fast [dict create]
  set added_slow [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    set pins [lmap pin [concat [all_registers -data_pins] \
                          [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] -filter "lib_pin_name == GATE"]] {
                get_full_name $pin
              }]
    foreach pin [lsort -unique [concat $pins [dict keys $mode_need]]] {
      set hold [get_property [get_pins $pin] slack_min]
      set need [expr {$hold eq "" ? 0.0 : $::hold_margin - $hold}]
      set setup [get_property [get_pins $pin] slack_max]
      if {$setup eq ""} {
        set setup 1e30
      }
      if {[dict exists $mode_need $pin]} {
        set added [expr {[dict exists $added_fast $pin] ? [dict get $added_fast $pin] : 0.0}]
        set need [expr {max($need, [dict get $mode_need $pin] - $added)}]
        set added [expr {[dict exists $added_slow $pin] ? [dict get $added_slow $pin] : 0.0}]
        set setup [expr {min($setup, [dict get $mode_slack $pin] - $added)}]
      }
      if {$need <= 0} {
        continue
      }
      set master ""
      foreach {cell fast slow} $::delay_cells {
        if {$fast <= $need + 0.05 && $setup - $slow > 0.05} {
          set master $cell
          break
        }
      }
      if {$master eq ""} {
        continue
      }
      set location [lrange [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] 1 2]
      set name "[regsub {^[0-9]+_} $::result ""]_hold_$::hold_cells"
      insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name $name -net_name "${name}_net" \
        -location [lmap value $location {expr {$value / 1000.0}}]
      foreach {table value} [list added_fast $fast added_slow $slow] {
        set before_value [expr {[dict exists [set $table] $pin] ? [dict get [set $table] $pin] : 0.0}]
        dict set $table $pin [expr {$before_value + $value}]
      }
      incr ::hold_cells
      incr inserted
    }
    report_line "pass $pass, hold round [expr {$round + 1}]: $inserted delay cells"
    if {$inserted == 0} {
      break
    }
  }
}

# The first pass reads the modes after the setup repair, whose sizing
# speeds up paths that the functional mode cuts, and the second reads
# them again with the first pass's cells in place.
repair_hold 1 [time_modes 1]
repair_hold 2 [time_modes 2]

foreach {corner delay} {slow max fast max slow min fast min} {
  report_line [format "%-34s %10.3f ns" "repaired, worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}

# Only new and resized cells move in legalization, so that few routed
# nets are touched.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_line "cells new, resized or moved: $changed"
report_line "nets routed again: [dict size $touched]"

tee -variable route_output [list global_route -end_incremental \
  -congestion_report_file $report_dir/${result}_congestion.rpt]
write_guides $build_dir/$result.guide
foreach line [split $route_output "\n"] {
  if {[regexp {overflow|Total} $line]} {
    puts $::report $line
  }
}

# --------------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------------

set route_arguments [list \
  -output_drc $report_dir/${result}_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 42 \
  -verbose 1]
detailed_route {*}$route_arguments

for {set round 0} {$round < 3} {incr round} {
  use_strict_antennas $antenna_limit
  set violations [check_antennas -report_file $report_dir/${result}_antennas.rpt]
  report_line "antenna violations under $antenna_limit, round [expr {$round + 1}]: $violations"
  if {$violations > 0} {
    repair_antennas -ratio_margin 20
  }
  use_kit_antennas
  if {$violations == 0} {
    break
  }
  global_connect
  detailed_route {*}$route_arguments
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# --------------------------------------------------------------------
# Result
# --------------------------------------------------------------------

set drc_count 0
if {[file exists $report_dir/${result}_drc.rpt]} {
  set drc_file [open $report_dir/${result}_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $drc_file
}
report_line "routing DRC violations: $drc_count"
report_line "antenna violations: [check_antennas]"
use_strict_antennas $antenna_limit
report_line "antenna violations under $antenna_limit: [check_antennas -report_file $report_dir/${result}_antennas.rpt]"
use_kit_antennas
set placement_errors [catch {check_placement -verbose -report_file_name $report_dir/${result}_check.rpt} placement_message]
report_line "check_placement: [expr {$placement_errors ? $placement_message : "clean"}]"

write_db $build_dir/$result.odb
close $report
