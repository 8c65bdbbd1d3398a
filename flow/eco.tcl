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

# --------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------

# Extraction drops the router's patches, so the parasitics come from a
# session of their own (flow/extract.tcl). The kit's extraction rules
# hold one corner.
read_spef -corner slow $build_dir/11_route.spef
read_spef -corner fast $build_dir/11_route.spef

set ::clock_tree_built 1
foreach line [read_constraints] {
  report_line "sdc: $line"
}

foreach {corner delay} {slow max fast max slow min fast min} {
  report_line [format "%-34s %10.3f ns" "routed, worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

# Fill is taken out so that new and resized cells find room, and put back
# after legalization. Only the nets whose pins changed are routed again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The antenna rounds changed wires after the global route that the
# database holds, and the resizer then finds routes that reach too few
# pins (RSZ-0074). Every net is routed globally again first, and only
# the nets that the repair touches lose their detailed wires.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion

# The repair takes its parasitics from these global routes. With the
# extracted ones alone, every net that it built fell back to a wire load
# model without wire, and repair_design broke up the BIST read broadcast
# with buf_1 cells of 3.3 ns on R3.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -max_passes 5 -skip_gate_cloning
repair_timing -hold -hold_margin 0.02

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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
report_line "nets routed again: [dict size $touched]"
global_route -end_incremental -allow_congestion

set route_arguments [list \
  -output_drc $report_dir/11_eco_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 42 \
  -verbose 1]
detailed_route {*}$route_arguments

# The rerouted long nets break antenna rules again (114 nets on R2), so
# the antenna rounds of the route stage follow.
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

set antenna_errors [check_antennas]
report_line "antenna violations: $antenna_errors"
set placement_errors [catch {check_placement -verbose -report_file_name $report_dir/11_eco_check.rpt} result]
report_line "check_placement: [expr {$placement_errors ? $result : "clean"}]"

write_db $build_dir/11_eco.odb
close $report
