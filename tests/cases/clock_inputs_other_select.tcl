# --------------------------------------------------------------------
# clock_inputs_other_select.tcl
# Database with one multiplexer copy on another select signal
# --------------------------------------------------------------------

# The north copy of the core common multiplexer takes its select from a
# register output in place of the original's select.
read_db $::env(CASE_SOURCE_DB)

set block [ord::get_db_block]
set copy  [$block findInst u_core_common_root.u_clock_mux.u_cell_north]
set other ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    set other [[$inst findITerm Q] getNet]
    break
  }
}
if {$copy eq "NULL" || $other eq ""} {
  puts "no copy or register found"
  exit 1
}
set select [$copy findITerm S]
$select disconnect
$select connect $other
puts "[$copy getName]/S moved to [$other getName]"

write_db $::env(CASE_DB)
