# --------------------------------------------------------------------
# clock_inputs.tcl
# Clock polarity at every sub-tree multiplexer
# --------------------------------------------------------------------

source flow/common.tcl

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL  cannot read CHECK_DB ([expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "not set"}])"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set muxes 0
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux.u_cell* [$inst getName]]} {
    incr muxes
  }
}
puts "multiplexers  $muxes"
if {$muxes == 0} {
  puts "FAIL  no sub-tree multiplexer found"
  puts "CLOCK INPUTS FAILED"
  exit 1
}

# Polarity as the clock stage checks it at its end (flow/common.tcl).
# The select of a copy is compared with its original's at the first
# cell above each that is not a buffer: on layout R13 the global route
# stage's repair put a buffer (wire11799) on the core common select net
# between the original and its north copy, which the clock stage's own
# check, run before that stage, takes for another select.
proc select_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

set errors {}
foreach inst [$block getInsts] {
  if {![string match *u_clock_mux.u_cell* [$inst getName]]} {
    continue
  }
  foreach pin {A0 A1} {
    set count [clock_inversions [$inst findITerm $pin]]
    if {$count < 0 || $count % 2 != 0} {
      lappend errors "[plain_name [$inst getName]]/$pin takes its clock through $count inverters"
    }
  }
  set original [$block findInst [regsub {_(north|south|port)$} [$inst getName] ""]]
  if {$original eq "NULL"} {
    lappend errors "[plain_name [$inst getName]] has no original"
    continue
  }
  set source [select_source [$inst findITerm S]]
  if {$source eq "none" || $source ne [select_source [$original findITerm S]]} {
    lappend errors "[plain_name [$inst getName]] has another select than its original"
  }
}
foreach line $errors {
  puts "FAIL  $line"
}
if {[llength $errors] > 0} {
  puts "CLOCK INPUTS FAILED: [llength $errors]"
  exit 1
}
puts "CLOCK INPUTS PASSED"
