# --------------------------------------------------------------------
# floorplan_bad_layout.tcl
# Placed database with floorplan and scan faults
# --------------------------------------------------------------------

# Each fault must make scripts/check_floorplan.tcl fail:
#   openroad -exit tests/cases/floorplan_bad_layout.tcl
#   FLOORPLAN_DB=build/flow/cases/floorplan_bad_layout.odb openroad -exit scripts/check_floorplan.tcl

read_db build/flow/ci/placed.odb
set block [ord::get_db_block]

# Chip 1 turned to face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {g_chip\\\[1\\\].*} [$inst getName]]} {
    set sram $inst
  }
}
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# A link pin moved to the east edge
set die [$block getDieArea]
place_pin -pin_name {link_data[0]} -layer Metal3 -pin_size {0.3 0.3} \
  -location [list [expr {[$die xMax] / 1000.0}] 1700.0] -force_to_die_boundary

# A functional flip-flop without a scan twin
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] g_chip_extra_flop]
$flop setLocation 100000 1300000
$flop setPlacementStatus PLACED

# A TopMetal2 strap on VDD
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[$block getTech] findLayer TopMetal2] 100000 100000 200000 110000 STRIPE

file mkdir build/flow/cases
write_db build/flow/cases/floorplan_bad_layout.odb
