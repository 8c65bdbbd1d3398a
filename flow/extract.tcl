# --------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed database for the timing repair
# --------------------------------------------------------------------

source flow/common.tcl

set stage 11_route
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}
read_db $build_dir/$stage.odb

# The database is not written again here, since extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef
