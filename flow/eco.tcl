# --------------------------------------------------------------------
# eco.tcl
# Timing repair on the routed database with extracted parasitics
# --------------------------------------------------------------------

source flow/common.tcl
open_report 11_eco

read_db $build_dir/11_route.odb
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
read_corner_spef $build_dir/11_route.spef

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
read_guides $build_dir/10_grt.guide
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
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -max_passes 5 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp

# Delay at fast and at slow of each cell, driving one flip-flop input
set delay_cells {
  sg13g2_dlygate4sd3_1  0.30  0.90
  sg13g2_dlygate4sd2_1  0.17  0.50
  sg13g2_dlygate4sd1_1  0.10  0.30
  sg13g2_buf_1          0.04  0.12
}
set hold_cells 0
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  foreach pin [concat [all_registers -data_pins] \
                 [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] -filter "lib_pin_name == GATE"]] {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= 0.02} {
      continue
    }
    set setup [get_property $pin slack_max]
    set need [expr {0.02 - $hold}]
    set master ""
    foreach {cell fast slow} $delay_cells {
      if {$fast <= $need + 0.05 && $setup - $slow > 0.05} {
        set master $cell
        break
      }
    }
    if {$master eq ""} {
      continue
    }
    set name "eco_hold_$hold_cells"
    insert_buffer -buffer_cell $master -load_pins [list $pin] -buffer_name $name -net_name "${name}_net" \
      -location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] {expr {$value / 1000.0}}]
    incr hold_cells
    incr inserted
  }
  report_line "hold round [expr {$round + 1}]: $inserted delay cells"
  if {$inserted == 0} {
    break
  }
}

# Slew and capacitance misses are mended by sizing their driver up, in
# place of repair_design, which buffers on the same missing estimates.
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

set sized_drivers 0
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
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set larger [next_size [get_property $cell ref_name]]
    if {$larger ne ""} {
      replace_cell $cell [lindex [get_lib_cells */$larger] 0]
      incr resized
    }
  }
  report_line "electrical round [expr {$round + 1}]: [llength [lsort -unique $drivers]] drivers, $resized sized up"
  incr sized_drivers $resized
  if {$resized == 0} {
    break
  }
}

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
  -congestion_report_file $report_dir/11_eco_congestion.rpt]
foreach line [split $route_output "\n"] {
  if {[regexp {overflow|Total} $line]} {
    puts $::report $line
  }
}

# --------------------------------------------------------------------
# Detailed route of the changed nets
# --------------------------------------------------------------------

set route_arguments [list \
  -output_drc $report_dir/11_eco_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 42 \
  -verbose 1]
detailed_route {*}$route_arguments

for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $report_dir/11_eco_antennas.rpt]
  report_line "antenna violations, round [expr {$round + 1}]: $violations"
  if {$violations == 0} {
    break
  }
  repair_antennas -ratio_margin 20
  global_connect
  detailed_route {*}$route_arguments
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

# --------------------------------------------------------------------
# Result
# --------------------------------------------------------------------

set drc_count 0
if {[file exists $report_dir/11_eco_drc.rpt]} {
  set drc_file [open $report_dir/11_eco_drc.rpt]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $drc_file
}
report_line "routing DRC violations: $drc_count"
report_line "antenna violations: [check_antennas]"
set placement_errors [catch {check_placement -verbose -report_file_name $report_dir/11_eco_check.rpt} result]
report_line "check_placement: [expr {$placement_errors ? $result : "clean"}]"

write_db $build_dir/11_eco.odb
close $report
