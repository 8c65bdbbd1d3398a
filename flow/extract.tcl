# --------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed database for the timing repair
# --------------------------------------------------------------------

source flow/common.tcl

read_db $build_dir/11_route.odb

# The database is not written again here, since extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/11_route.spef
