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
global_route -start_incremental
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
set macro_nets {}
set macro_buffers 0
for {set round 0} {$round < 3} {incr round} {
  tee -variable violators -quiet [list report_check_types -max_slew -max_capacitance -violators]
  set drivers {}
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
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set resized 0
  set buffered 0
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set larger [next_size [get_property $cell ref_name]]
    if {$larger ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      incr resized
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      # An SRAM output cannot be sized: R12's sign-off read one at
      # 64.28 fF against its 64 fF limit. A buffer beside the pin takes
      # the net's loads, and the SRAM drives its input alone.
      foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] != 1 || [lsearch -exact $macro_nets [get_full_name $net]] >= 0} {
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
        set buffer_name "[regsub {^[0-9]+_} $result ""]_macro_$macro_buffers"
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name $buffer_name \
          -net_name "${buffer_name}_net" -location [lmap value $location {expr {$value / 1000.0}}]
        lappend macro_nets [get_full_name $net]
        incr macro_buffers
        incr buffered
      }
    }
  }
  report_line "electrical round [expr {$round + 1}]: [llength [lsort -unique $drivers]] drivers, $resized sized up, $buffered SRAM outputs buffered"
  incr sized_drivers $resized
  if {$resized == 0 && $buffered == 0} {
    break
  }
}

# Hold is repaired to a margin over every mode and corner. The margin
# covers the reading of the new delay cells' nets, which have no
# extraction here: on trial E4 this session read +0.021 ns of hold at
# fast where the sign-off read -0.057 ns after extraction.
set hold_margin 0.10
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
