# --------------------------------------------------------------------
# floorplan_bad_supply.tcl
# Placed database with clock, macro and supply faults
# --------------------------------------------------------------------

# Each fault must make flow/ci_checks.tcl fail, as must the constraint
# fault of floorplan_bad_constraints.sdc:
#   openroad -exit tests/cases/floorplan_bad_supply.tcl
#   CI_DB=build/flow/cases/floorplan_bad_supply.odb FLOW_SDC=tests/cases/floorplan_bad_constraints.sdc \
#     openroad -exit flow/ci_checks.tcl

read_db build/flow/ci/placed.odb
set block [ord::get_db_block]

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_chip\\\[([0-9]+)\\\]} [$inst getName] match chip]} {
    dict set srams $chip $inst
  }
}

# Chip 5 moved off the manufacturing grid and onto chip 7
set sram [dict get $srams 5]
set other [[dict get $srams 7] getBBox]
$sram setPlacementStatus PLACED
$sram setLocation [expr {[$other xMin] - 100003}] [$other yMin]
$sram setPlacementStatus FIRM

# Chip 3's array supply left off its net
[[dict get $srams 3] findITerm VDDARRAY!] disconnect

# One cell's ground pin left off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    [$inst findITerm VSS] disconnect
    break
  }
}

# One aligner register without its clock, which leaves it unconstrained
foreach inst [$block getInsts] {
  if {[string match u_aligner.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    [$inst findITerm CLK] disconnect
    break
  }
}

file mkdir build/flow/cases
write_db build/flow/cases/floorplan_bad_supply.odb
