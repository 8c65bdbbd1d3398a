# --------------------------------------------------------------------
# eco_mode.tcl
# Hold endpoints of one mode at one corner, for the ECO stage
# --------------------------------------------------------------------

# The ECO stage (flow/eco.tcl) times in the flow's own session, which
# holds the functional constraints at the slow and fast corners at once.
# The scan modes time paths between the shift groups that the functional
# mode cuts, and their shift clocks are divided clocks, whose latency a
# session with several corners mixes. Each mode and corner is therefore
# timed here in a session of its own, as the sign-off times it, and the
# endpoints whose hold slack is under the margin are written out with
# their setup slack in the same session.

source flow/common.tcl

foreach name {ECO_DB ECO_MODE ECO_CORNER ECO_SPEF ECO_OUTPUT ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode    $::env(ECO_MODE)
set corner  $::env(ECO_CORNER)
set margin  $::env(ECO_HOLD_MARGIN)
set sdc     constraints/jerboa_fa.$mode.sdc

set libraries [dict create \
  slow    [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib] \
  typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib] \
  fast    [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  error "unknown corner $corner"
}
foreach path [concat [list $::env(ECO_DB) $sdc $::env(ECO_SPEF)] [dict get $libraries $corner]] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

read_db $::env(ECO_DB)
foreach library [dict get $libraries $corner] {
  read_liberty $library
}

# The SDC takes its port delays from the register nearest the mean clock
# arrival, so the parasitics are read first.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# Every endpoint under the margin: one path each, all groups
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -unique_paths_to_endpoint]
# The path ends are read out before any other query, which would update
# the timing and free them.
set endpoints {}
foreach path $paths {
  lappend endpoints [get_full_name [[$path vertex] pin]] [sta::time_sta_ui [$path slack]]
}
set output [open $::env(ECO_OUTPUT).tmp w]
puts $output "# mode $mode, corner $corner, hold margin $margin ns"
puts $output "# endpoint\thold_slack_ns\tsetup_slack_ns"
set count 0
foreach {name hold} $endpoints {
  set object [get_pins -quiet $name]
  if {[llength $object] != 1} {
    set object [get_ports $name]
  }
  set setup [get_property $object slack_max]
  if {$setup eq "" || $setup > 1e29} {
    set setup 1e30
  }
  puts $output [format "%s\t%.4f\t%.4f" $name $hold $setup]
  incr count
}
close $output
file rename -force $::env(ECO_OUTPUT).tmp $::env(ECO_OUTPUT)
puts "eco_mode: $mode $corner: $count endpoints under $margin ns of hold"
