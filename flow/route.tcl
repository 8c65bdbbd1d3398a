# --------------------------------------------------------------------
# route.tcl
# Detailed route and antenna repair
# --------------------------------------------------------------------

source flow/common.tcl
open_report 11_route

read_db $build_dir/10_grt.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

# The seed and the thread count are fixed, so a run repeats exactly.
set route_arguments [list \
  -output_drc $report_dir/11_route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 42 \
  -drc_report_iter_step 10 \
  -verbose 1]

detailed_route {*}$route_arguments
write_db $build_dir/11_route_first.odb

# --------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------

# Each antenna round reroutes the repaired nets. On a routed database
# the repair takes one iteration a round; with three, its own global
# route stopped on congestion (GRT-0232). The fill cells take every free
# site, so they leave room for the diodes while the antennas are repaired.
for {set round 0} {$round < 3} {incr round} {
  use_strict_antennas $antenna_limit
  set violations [check_antennas -report_file $report_dir/11_route_antennas.rpt]
  report_line "antenna violations under $antenna_limit, round [expr {$round + 1}]: $violations"
  if {$violations > 0} {
    remove_fillers
    repair_antennas -ratio_margin 20
  }
  use_kit_antennas
  if {$violations == 0} {
    break
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  detailed_route {*}$route_arguments
}

# --------------------------------------------------------------------
# Result
# --------------------------------------------------------------------

set drc_count 0
if {[file exists $report_dir/11_route_drc.rpt]} {
  set drc_file [open $report_dir/11_route_drc.rpt]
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
report_line "antenna violations under $antenna_limit: [check_antennas -report_file $report_dir/11_route_antennas.rpt]"
use_kit_antennas

write_db $build_dir/11_route.odb
close $report
