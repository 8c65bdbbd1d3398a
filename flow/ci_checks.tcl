# --------------------------------------------------------------------
# ci_checks.tcl
# Constraints, macros and supplies of the placed database
# --------------------------------------------------------------------

source flow/common.tcl
open_report ci_checks

set database $build_dir/ci/placed.odb
if {[info exists ::env(CI_DB)]} {
  set database $::env(CI_DB)
}
read_db $database
read_corners

set block    [ord::get_db_block]
set failures 0

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# The SDC is read as sign-off reads the functional mode, with its case
# analysis in force.
foreach line [read_constraints 0] {
  report_line "constraint: $line"
  incr failures
}

# Two kinds of listed endpoint are left out: scan inputs, which stay
# open until the chains are stitched, and inputs of flip-flops that the
# mode's case analysis holds in reset.
tee -variable setup_output -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set open_scan 0
set held     0
foreach line [split [string trim $setup_output] "\n"] {
  if {[regexp {unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {[regexp {^\s+(\S+)/(\S+)$} $line match inst_name pin]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst ne "NULL" && $pin in {SCD SCE} && [[$inst findITerm $pin] getNet] eq "NULL"} {
      incr open_scan
      continue
    }
    set reset [get_pins -quiet $inst_name/RESET_B]
    if {$inst ne "NULL" && $reset ne "" && [sta::pin_sim_logic_value $reset] eq "0"} {
      incr held
      continue
    }
  }
  report_line "check_setup: $line"
  incr failures
}
report_line "open scan inputs left out: $open_scan"
report_line "inputs of flip-flops held in reset left out: $held"

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

set illegal [check_macros $block]
report_line "illegal macros: $illegal"
incr failures $illegal

# --------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      report_line "unconnected supply pin: [plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
report_line "unconnected supply pins: $loose"
incr failures $loose

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} result]} {
    report_line "check_power_grid $net_name: $result"
    incr failures
  }
}

set unreached [check_sram_supply $block]
report_line "SRAM supply pin shapes without a via: $unreached"
incr failures $unreached

report_line "CI placement checks: [expr {$failures ? "$failures failures" : "clean"}]"
close $report
if {$failures} {
  exit 1
}
