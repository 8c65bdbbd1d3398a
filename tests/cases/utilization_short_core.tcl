# --------------------------------------------------------------------
# utilization_short_core.tcl
# Database whose core loses a tenth of its height
# --------------------------------------------------------------------

# With a tenth of the height cut from the top, the core is near 1.67
# times as wide as high and the cells fill about 57% of it.
read_db $::env(CASE_SOURCE_DB)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set top   [expr {[$core yMax] - [$core dy] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
puts "core top moved from [$core yMax] to $top"

write_db $::env(CASE_DB)
