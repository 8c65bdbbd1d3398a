# --------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a placed database
# --------------------------------------------------------------------

set database build/flow/ci/placed.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
}
read_db $database

set block    [ord::get_db_block]
set tech     [$block getTech]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures 0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# --------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------

set utilization_target    52.0
set utilization_tolerance 2.0
set halo                  5.0
set pin_halo              10.0
set sram_gap              20.0
set spine_minimum         60.0
set sram_name             RM_IHPSG13_2P_512x32_c2_bm_bist
set row_orientation       {A R0 B MX C R0 D MX}
set signal_layers         {Metal2 Metal3 Metal4 Metal5}
set supply_layer          TopMetal1
set taps_per_edge         5

# --------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization            %6.2f %%" $utilization]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization %.2f %% is outside %.0f +- %.0f %%" $utilization \
    $utilization_target $utilization_tolerance]
}

# --------------------------------------------------------------------
# SRAM rows, columns and orientation
# --------------------------------------------------------------------

set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name &&
      [regexp {^g_chip\[([0-9]+)\]\.} [plain_name [$inst getName]] match chip]} {
    dict set srams $chip $inst
  }
}
if {[dict size $srams] != 16} {
  fail "[dict size $srams] SRAMs in g_chip, expected 16"
}

# Chip 2k and 2k+1 share column k of the upper rows A and B, chip 8+2k
# and 9+2k that of the lower rows C and D.
set row_y    [dict create]
set column_x [dict create]
dict for {chip inst} $srams {
  set row [lindex {A B C D} [expr {2 * ($chip >= 8) + $chip % 2}]]
  set column [expr {($chip % 8) / 2}]
  set box [$inst getBBox]
  dict lappend row_y $row [$box yMin]
  dict lappend column_x $column [$box xMin]
  if {[$inst getOrient] ne [dict get $row_orientation $row]} {
    fail "chip $chip in row $row is [$inst getOrient], expected [dict get $row_orientation $row]"
  }
}
foreach key [dict keys $row_y] {
  if {[llength [lsort -unique [dict get $row_y $key]]] != 1} {
    fail "row $key is not aligned"
  }
}
foreach key [dict keys $column_x] {
  if {[llength [lsort -unique [dict get $column_x $key]]] != 1} {
    fail "column $key is not aligned"
  }
}
set rows_low_to_high [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::row_y $a] 0] - [lindex [dict get $::row_y $b] 0]}
}}} [dict keys $row_y]]
if {$rows_low_to_high ne {D C B A}} {
  fail "rows from south to north are $rows_low_to_high, expected D C B A"
}

# --------------------------------------------------------------------
# Gaps, spine and keep-outs
# --------------------------------------------------------------------

set sram_w [um [[[dict get $srams 0] getMaster] getWidth]]
set x {}
foreach column {0 1 2 3} {
  lappend x [um [lindex [dict get $column_x $column] 0]]
}
foreach {left right minimum what} [list 0 1 $sram_gap gap 1 2 $spine_minimum spine 2 3 $sram_gap gap] {
  set width [expr {[lindex $x $right] - [lindex $x $left] - $sram_w}]
  puts [format "%-22s %6.2f um" "$what $left-$right" $width]
  if {$width < $minimum - 1e-6} {
    fail [format "%s between columns %d and %d is %.2f um, under %.0f um" $what $left $right $width $minimum]
  }
}

set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}

dict for {chip inst} $srams {
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set need_below [expr {round(($pins_down ? $pin_halo : $halo) * $dbu)}]
  set need_above [expr {round(($pins_down ? $halo : $pin_halo) * $dbu)}]
  set need_side  [expr {round($halo * $dbu)}]
  set covered 0
  foreach blockage $hard {
    if {[$blockage xMin] <= [$box xMin] - $need_side && [$blockage xMax] >= [$box xMax] + $need_side &&
        [$blockage yMin] <= [$box yMin] - $need_below && [$blockage yMax] >= [$box yMax] + $need_above} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "chip $chip SRAM lacks its keep-out"
  }
}

set spine_left  [expr {round(([lindex $x 1] + $sram_w) * $dbu)}]
set spine_right [expr {round([lindex $x 2] * $dbu)}]
set spine_kept 0
foreach blockage $soft {
  if {[$blockage xMin] >= $spine_left && [$blockage xMax] <= $spine_right} {
    incr spine_kept
  }
}
if {$spine_kept < 4} {
  fail "the spine has $spine_kept buffer-only blockages beside the SRAM rows, expected 4"
}

# Cells can stand in a keep-out only once they are legalized, which is
# when every cell sits on the row grid.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height} {
    set legal 0
    break
  }
  foreach blockage $hard {
    if {[$box xMin] < [$blockage xMax] && [$blockage xMin] < [$box xMax] &&
        [$box yMin] < [$blockage yMax] && [$blockage yMin] < [$box yMax]} {
      incr intruders
      break
    }
  }
}
if {!$legal} {
  puts "keep-out occupancy     not judged before legal placement"
} elseif {$intruders > 0} {
  fail "$intruders standard cells overlap SRAM keep-outs"
} else {
  puts "keep-out occupancy     none"
}

# --------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------

proc row_edge {row side} {
  set values {}
  dict for {chip inst} $::srams {
    if {[lindex {A B C D} [expr {2 * ($chip >= 8) + $chip % 2}]] eq $row} {
      lappend values [[$inst getBBox] $side]
    }
  }
  return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}

set north_channel [list [row_edge B yMax] [row_edge A yMin]]
set band          [list [row_edge C yMax] [row_edge B yMin]]
set south_channel [list [row_edge D yMax] [row_edge C yMin]]
set whole_height  [list [$die yMin] [$die yMax]]

# Each rule gives the port pattern, its edge and the span along that edge.
set pin_rules [list \
  {^link_data\[([0-9]+)\]$}     west  lane_data \
  {^link_(valid|pause)\[([0-9]+)\]$} west lane_bit \
  {^(clk_link|rst_link_n)$}     west  $band \
  {^axis0_}                     east  $north_channel \
  {^axis1_}                     east  $south_channel \
  {^(clk_core|rst_core_n)$}     east  $band \
  {^(reg_|scan_|clk_test$|clk_reg$|rst_reg_n$)} south {} \
]

set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    fail "port $name is on $layer"
  }
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  set matched 0
  foreach {pattern want span} $pin_rules {
    if {![regexp $pattern $name match first second]} {
      continue
    }
    set matched 1
    if {$span eq "lane_data"} {
      set span [expr {$first / 16 < 8 ? $north_channel : $south_channel}]
    } elseif {$span eq "lane_bit"} {
      set span [expr {$second < 8 ? $north_channel : $south_channel}]
    }
    if {$edge ne $want} {
      fail "port $name is on the $edge edge, expected $want"
    } elseif {[llength $span] == 2} {
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle < [lindex $span 0] || $middle > [lindex $span 1]} {
        fail [format "port %s at y %.2f um is outside %.2f to %.2f um" $name [um $middle] \
          [um [lindex $span 0]] [um [lindex $span 1]]]
      }
    }
    break
  }
  if {!$matched} {
    fail "port $name has no edge rule"
  }
}
puts "signal ports           $signal_pins"

# --------------------------------------------------------------------
# Routing layers and supply taps
# --------------------------------------------------------------------

set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set low_signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
puts "signal routing         $low_signal to $top_signal"
if {$top_signal ni $signal_layers || $low_signal ni [concat Metal1 $signal_layers]} {
  fail "signal routing is set to $low_signal to $top_signal"
}

foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "TopMetal2"} {
    fail "TopMetal2 has routing tracks"
  }
}

set top_metal_order [[$tech findLayer $supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [[$box getBlockVia] getTopLayer]
        } else {
          set via [$via getTopLayer]
        }
        set layer $via
      }
      if {[$layer getRoutingLevel] > $top_metal_order} {
        fail "net [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no $net_name port"
    continue
  }
  set edges [dict create north 0 south 0]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        fail "$net_name pin on [[$box getTechLayer] getName]"
      }
      if {[$box yMax] == [$die yMax]} { dict incr edges north }
      if {[$box yMin] == [$die yMin]} { dict incr edges south }
    }
  }
  dict for {edge count} $edges {
    if {$count != $taps_per_edge} {
      fail "$net_name has $count taps on the $edge edge, expected $taps_per_edge"
    }
  }
}

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

# Until the chains are stitched, every flip-flop outside the test clock
# logic must be a scan flip-flop. Once they are, each scan input is
# followed through its chain to the scan output of the same index.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name [$inst getName]]
  if {[regexp {^sg13g2_sdf} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_df} $master] && ![string match u_test_clocks.* $name]} {
    incr plain
    if {$plain <= 10} {
      puts "plain flip-flop: $name"
    }
  }
}
puts "scan flip-flops        [llength $scan_flops]"
if {$plain > 0} {
  fail "$plain functional flip-flops are not scan flip-flops"
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}

if {$stitched == 0} {
  puts "chains                 not stitched"
} else {
  set lengths {}
  set on_chain 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 20000 && !$ended} {incr step} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      # A chain passes from flip-flop to flip-flop, through a lockup
      # latch or a buffer at most.
      set hop ""
      foreach {wanted pattern} {SCD {^sg13g2_sdf} D {^sg13g2_dll} A {^sg13g2_(buf|inv)}} {
        foreach iterm [$net getITerms] {
          if {$hop eq "" && [[$iterm getMTerm] getName] eq $wanted &&
              [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
            set hop $iterm
          }
        }
      }
      set next ""
      if {$hop ne ""} {
        if {[[$hop getMTerm] getName] eq "SCD"} {
          incr length
        }
        foreach output [[$hop getInst] getITerms] {
          if {[$output isOutputSignal] && [[$output getMTerm] getName] in {Q X Y}} {
            set next [$output getNet]
          }
        }
      }
      if {!$ended && $next eq ""} {
        fail "chain $chain breaks after $length flip-flops"
        break
      }
      set net $next
    }
    lappend lengths $length
    incr on_chain $length
  }
  puts "chain lengths          $lengths"
  if {$on_chain != [llength $scan_flops]} {
    fail "$on_chain of [llength $scan_flops] scan flip-flops are on chains"
  }

  # The four chains of a group are equal within one flip-flop, and each
  # group holds a quarter of the scan flip-flops within 2%.
  for {set group 0} {$group < 4} {incr group} {
    set group_lengths [lrange $lengths [expr {4 * $group}] [expr {4 * $group + 3}]]
    if {[tcl::mathfunc::max {*}$group_lengths] - [tcl::mathfunc::min {*}$group_lengths] > 1} {
      fail "chain lengths of group $group differ by more than one flip-flop"
    }
    set group_flops [tcl::mathop::+ {*}$group_lengths]
    set share [expr {4.0 * $group_flops / $on_chain - 1.0}]
    puts [format "group %d                %5d flip-flops, %+.2f %% of a quarter" $group $group_flops [expr {100 * $share}]]
    if {abs($share) > 0.02} {
      fail [format "group %d holds %.2f %% more or less than a quarter" $group [expr {100 * abs($share)}]]
    }
  }
}

# --------------------------------------------------------------------
# Result
# --------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
