# --------------------------------------------------------------------
# views.tcl
# Hand-off LEF and timing model of one corner
# --------------------------------------------------------------------

source flow/common.tcl

set corner    $::env(VIEW_CORNER)
set views_dir build/views
file mkdir $views_dir

read_db $build_dir/final.odb

# Each corner is written in a session of its own. With both loaded, the
# fast model takes the slow clock-to-output and hides hold at the top.
if {$corner eq "slow"} {
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib
  write_abstract_lef -bloat_occupied_layers $views_dir/jerboa_fa.lef
} else {
  read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib
}
read_spef $build_dir/final.spef

set ::clock_tree_built 1
read_sdc constraints/jerboa_fa.func.sdc
write_timing_model -library_name jerboa_fa_$corner $views_dir/jerboa_fa_$corner.lib
