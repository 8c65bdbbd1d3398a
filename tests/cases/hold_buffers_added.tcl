# --------------------------------------------------------------------
# hold_buffers_added.tcl
# Database with delay cells over the hold limit
# --------------------------------------------------------------------

# Adds unplaced delay cells named as hold repair names them, 12% of the
# standard cell area, to a copy of the database.
read_db $::env(CASE_SOURCE_DB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [[$inst getMaster] getArea]}]
  }
}

set added 0
for {set index 1} {$added < 0.12 * $cell_area} {incr index} {
  odb::dbInst_create $block $master "hold$index"
  set added [expr {$added + [$master getArea]}]
}
puts "added [expr {$index - 1}] delay cells"

write_db $::env(CASE_DB)
