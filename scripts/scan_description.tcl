# --------------------------------------------------------------------
# scan_description.tcl
# Scan group and chain description from the routed database
# --------------------------------------------------------------------

set database build/flow/final.odb
if {[info exists ::env(SCAN_DB)]} {
  set database $::env(SCAN_DB)
}
set output handoff/jerboa_fa.scan.json
if {[info exists ::env(SCAN_JSON)]} {
  set output $::env(SCAN_JSON)
}
read_db $database

set block  [ord::get_db_block]
set groups 4
set chains 16

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# --------------------------------------------------------------------
# Chain walk
# --------------------------------------------------------------------

# From one net the next scan element is found through buffers,
# inverters and hold delay cells that repair may have put on the way.
# Returns the element's input terminal and the inversion on the way, or
# the scan output.
proc next_element {net chain} {
  set frontier [list [list $net 0]]
  set seen [dict create]
  set found {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend found [list port $bterm $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
          lappend found [list flop $inst $inverted]
        } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
          lappend found [list lockup $inst $inverted]
        } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master match kind]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set failures 0
set chain_text {}
set group_flops [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set group [expr {$chain / ($chains / $groups)}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL  scan_in\[$chain\] is missing or unconnected"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set elements {}
  set length 0
  set ended 0
  for {set step 0} {$step < 5000} {incr step} {
    set found [next_element $net $chain]
    if {[llength $found] != 1} {
      puts "FAIL  chain $chain has [llength $found] next elements after step $step"
      incr failures
      break
    }
    lassign [lindex $found 0] kind object inverted
    if {$kind eq "port"} {
      set ended 1
      break
    }
    set name [plain_name [$object getName]]
    set inverting [expr {$inverted ? "true" : "false"}]
    lappend elements [format {{"name": "%s", "kind": "%s", "inverting": %s}} $name $kind $inverting]
    if {$kind eq "flop"} {
      incr length
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      puts "FAIL  chain $chain ends at $name, whose output is open"
      incr failures
      break
    }
  }
  if {!$ended} {
    puts "FAIL  chain $chain does not reach scan_out\[$chain\]"
    incr failures
    continue
  }
  dict incr group_flops $group $length
  lappend chain_text [format "    {\"chain\": %d, \"group\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\",\n     \"length\": %d, \"elements\": \[\n      %s\]}" \
    $chain $group $chain $chain $length [join $elements ",\n      "]]
  puts [format "chain %2d  group %d  %4d flip-flops" $chain $group $length]
}

if {$failures} {
  puts "FAILED  $failures faults in the chains"
  exit 1
}

# --------------------------------------------------------------------
# Description
# --------------------------------------------------------------------

set group_text {}
for {set group 0} {$group < $groups} {incr group} {
  set members {}
  for {set index 0} {$index < $chains / $groups} {incr index} {
    lappend members [expr {$group * $chains / $groups + $index}]
  }
  lappend group_text [format {    {"group": %d, "clock": "clk_shift%d", "chains": [%s], "flops": %d}} \
    $group $group [join $members ", "] [dict get $group_flops $group]]
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "{\"design\": \"jerboa_fa\","
puts $file " \"generator\": \"scripts/scan_description.tcl from the routed database, by make scan-description\","
puts $file " \"groups\": \[\n[join $group_text ",\n"]\],"
puts $file " \"chains\": \[\n[join $chain_text ",\n"]\]}"
close $file
puts "PASSED  chain description written to $output"
