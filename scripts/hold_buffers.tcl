# --------------------------------------------------------------------
# hold_buffers.tcl
# Hold repair area against standard cell area
# --------------------------------------------------------------------

set limit_percent 10.0

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL  cannot read CHECK_DB ([expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "not set"}])"
  exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# repair_timing -hold names its buffers hold<N>, and the ECO stage names
# its hold cells <stage>_hold_<N> (flow/eco.tcl), buffers and delay cells
# alike. Any other delay cell counts too, unless it is the clock tree's:
# the tree's balance and leaf cells (clk*) and the ECO stage's shift
# balance and clock delay cells (<stage>_shift_<N>, <stage>_skew_<N>).
# Up to R16 the script counted delay cells and hold<N> alone, which left
# out the ECO stage's sg13g2_buf_1 hold cells and took in the clock
# tree's delay cells.
proc is_hold {inst} {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] || [regexp {^[a-z0-9]+_hold_[0-9]+$} $name]} {
    return 1
  }
  if {[regexp {^clk} $name] || [regexp {^[a-z0-9]+_(shift|skew)_[0-9]+$} $name]} {
    return 0
  }
  return [regexp {^sg13g2_dlygate} [[$inst getMaster] getName]]
}

# --------------------------------------------------------------------
# Areas
# --------------------------------------------------------------------

# Standard cell area is that of the logic cells (class CORE), without
# fill, decap and antenna cells.
set cell_area 0.0
set hold_area 0.0
set holds     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[is_hold $inst]} {
    set hold_area [expr {$hold_area + [area $inst]}]
    lappend holds $inst
  }
}

# --------------------------------------------------------------------
# SRAM inputs
# --------------------------------------------------------------------

# A hold buffer serves an SRAM input when a chain of hold buffers from
# its output reaches an SRAM pin.
proc reaches_sram {inst depth} {
  if {$depth > 50} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {[[$other getMaster] isBlock]} {
        return 1
      }
      if {[is_hold $other] && [reaches_sram $other [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set sram_area 0.0
set sram_count 0
foreach inst $holds {
  if {[reaches_sram $inst 0]} {
    set sram_area [expr {$sram_area + [area $inst]}]
    incr sram_count
  }
}

# --------------------------------------------------------------------
# Result
# --------------------------------------------------------------------

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
puts "database                 $::env(CHECK_DB)"
puts [format "standard cell area       %12.0f um2" $cell_area]
puts [format "hold buffers             %12.0f um2  %6.2f %%  (%d cells, limit under %.0f %%)" \
  $hold_area $share [llength $holds] $limit_percent]
puts [format "  at SRAM inputs         %12.0f um2  %6.2f %%  (%d cells, %.1f %% of the hold area)" \
  $sram_area [expr {$cell_area > 0 ? 100.0 * $sram_area / $cell_area : 0}] $sram_count \
  [expr {$hold_area > 0 ? 100.0 * $sram_area / $hold_area : 0}]]

if {$cell_area == 0} {
  puts "FAIL  no standard cell in $::env(CHECK_DB)"
  exit 1
}
if {$share >= $limit_percent} {
  puts [format "FAIL  hold buffers take %.2f %% of the standard cell area, not under %.0f %%" $share $limit_percent]
  puts "HOLD BUFFERS FAILED"
  exit 1
}
puts "HOLD BUFFERS PASSED"
