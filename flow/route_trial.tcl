# --------------------------------------------------------------------
# route_trial.tcl
# Global route of the placed design for congestion
# --------------------------------------------------------------------

source flow/common.tcl
open_report 9_route_trial

read_db $build_dir/8_place.odb

# Metal2 carries most pin access and the SRAM pin escapes, so it keeps
# the largest reserve.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Ten rounds of rip-up bound the run time. The overflow left after them
# is the figure of interest.
tee -variable route_output {
  global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file build/flow/reports/9_route_congestion.rpt
}
foreach line [split $route_output "\n"] {
  if {[regexp {overflow|Total|Metal[1-5] } $line]} {
    puts $::report $line
  }
}

close $report
