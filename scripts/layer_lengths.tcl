# --------------------------------------------------------------------
# layer_lengths.tcl
# Routed length per layer of a sample of signal nets
# --------------------------------------------------------------------

# Reads the routed database RC_DB and prints, for up to 1000 signal nets
# whose pins span over 50 um, the detailed route's length on each layer.
# The nets are taken evenly from the database's order. scripts/layer_rc.py
# reads the output with the database's SPEF.

if {![info exists ::env(RC_DB)] || ![file readable $::env(RC_DB)]} {
  puts "FAIL  RC_DB is not a readable database"
  exit 1
}
read_db $::env(RC_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  if {$span > 50} {
    lappend names [$net getName]
  }
}
set step [expr {max(1, [llength $names] / 1000)}]
set sample {}
for {set i 0} {$i < [llength $names] && [llength $sample] < 1000} {incr i $step} {
  lappend sample [lindex $names $i]
}
puts "sampled nets: [llength $sample] of [llength $names]"
report_wire_length -net $sample -detailed_route -verbose
