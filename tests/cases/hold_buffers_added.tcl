# --------------------------------------------------------------------
# hold_buffers_added.tcl
# Database with delay cells over the hold limit
# --------------------------------------------------------------------

# Adds unplaced cells named as hold repair names them, 12% of the
# standard cell area, to a copy of the database: delay cells named
# hold<N> as repair_timing -hold names them, or with CASE_MASTER and
# CASE_PREFIX set, for example sg13g2_buf_1 cells named as the ECO
# stage names its hold cells (eco_hold_<N>).
read_db $::env(CASE_SOURCE_DB)

set master_name sg13g2_dlygate4sd3_1
set prefix      hold
if {[info exists ::env(CASE_MASTER)]} {
  set master_name $::env(CASE_MASTER)
  set prefix      $::env(CASE_PREFIX)
}
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
  puts "no master $master_name"
  exit 1
}

set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [[$inst getMaster] getArea]}]
  }
}

set added 0
for {set index 1} {$added < 0.12 * $cell_area} {incr index} {
  odb::dbInst_create $block $master "$prefix$index"
  set added [expr {$added + [$master getArea]}]
}
puts "added [expr {$index - 1}] $master_name cells named $prefix<N>"

write_db $::env(CASE_DB)
