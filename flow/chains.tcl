# --------------------------------------------------------------------
# chains.tcl
# Scan chains stitched by group, sub-tree and location
# --------------------------------------------------------------------

source flow/common.tcl
open_report 7_chains

read_db $build_dir/7_gpl.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set groups          4
set chains_per_group 4
set stripe          [expr {round(20.0 * $dbu)}]

# --------------------------------------------------------------------
# Clock sub-tree of every scan flip-flop
# --------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock net back through clock gates and buffers to the
# multiplexer at the root of its sub-tree.
proc clock_root {net} {
  global root_cache
  set start [$net getName]
  if {[info exists root_cache($start)]} {
    return $root_cache($start)
  }
  set root ""
  for {set step 0} {$step < 20} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *u_clock_mux.u_cell [plain_name [$inst getName]]]} {
      set root $inst
      break
    }
    set input [expr {[string match sg13g2_*lgcp* $master] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  set root_cache($start) $root
  return $root
}

proc root_group {root} {
  set driver [driver_of [[$root findITerm A1] getNet]]
  if {$driver eq "" ||
      ![regexp {^u_test_clocks\.g_shift\[([0-9])\]\.} [plain_name [[$driver getInst] getName]] match group]} {
    error "clock multiplexer [$root getName] takes no shift clock"
  }
  return $group
}

set members [dict create]
set root_of [dict create]
set unrooted 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    report_line "no clock root: [plain_name [$inst getName]]"
    incr unrooted
    continue
  }
  dict lappend members [$root getName] $inst
  dict set root_of [$inst getName] $root
}
if {$unrooted} {
  error "$unrooted scan flip-flops reach no clock multiplexer"
}

set subtrees [dict create]
dict for {root_name insts} $members {
  set root [$block findInst $root_name]
  dict lappend subtrees [root_group $root] $root_name
}

# --------------------------------------------------------------------
# Order within a sub-tree
# --------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flip-flops are taken in horizontal stripes 20 um high, west to east and
# back, from the stripe nearest the entry point.
proc serpentine {insts stripe from_y} {
  set rows [dict create]
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $stripe}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $rows]]
  if {abs([lindex $keys end] * $stripe - $from_y) < abs([lindex $keys 0] * $stripe - $from_y)} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach pair $row {
      lappend order [lindex $pair 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

proc subtree_centre {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [centre $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# A synchronizer's second stage follows its first in the chain, so the
# first stage feeds no other flip-flop.
proc stages_together {order} {
  set present [dict create]
  foreach inst $order {
    dict set present [plain_name [$inst getName]] $inst
  }
  set result {}
  foreach inst $order {
    set name [plain_name [$inst getName]]
    if {[regexp {^(.*)\.u_stage2$} $name match prefix] && [dict exists $present $prefix.u_stage1]} {
      continue
    }
    lappend result $inst
    if {[regexp {^(.*)\.u_stage1$} $name match prefix] && [dict exists $present $prefix.u_stage2]} {
      lappend result [dict get $present $prefix.u_stage2]
    }
  }
  return $result
}

# --------------------------------------------------------------------
# Chains of each group
# --------------------------------------------------------------------

# Sub-trees are visited nearest first from the group's scan inputs on the
# south edge, and the group's flip-flops are then cut into four chains of
# equal length.
set scan_enable_of [dict create]
for {set group 0} {$group < $groups} {incr group} {
  set stage [$block findInst "u_test_clocks.scan_enable\\\[$group\\\]\$_DFF_PN0_"]
  if {$stage eq "NULL"} {
    error "no scan enable stage for group $group"
  }
  dict set scan_enable_of $group [[$stage findITerm Q] getNet]
}

proc port_point {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lengths of the chains of one group: each is the short length or one
# more, the long ones as many as the remainder, and no chain but the last
# ends on a synchronizer's first stage. Returns an empty list where no
# arrangement does.
proc chain_lengths {order chains} {
  set count [llength $order]
  set short [expr {$count / $chains}]
  set long [expr {$count % $chains}]
  for {set mask 0} {$mask < (1 << $chains)} {incr mask} {
    set lengths {}
    set longs 0
    for {set index 0} {$index < $chains} {incr index} {
      if {($mask >> $index) & 1} {
        lappend lengths [expr {$short + 1}]
        incr longs
      } else {
        lappend lengths $short
      }
    }
    if {$longs != $long} {
      continue
    }
    set end -1
    set good 1
    foreach length [lrange $lengths 0 end-1] {
      incr end $length
      if {[string match *.u_stage1 [plain_name [[lindex $order $end] getName]]]} {
        set good 0
        break
      }
    }
    if {$good} {
      return $lengths
    }
  }
  return {}
}

# Where every arrangement of lengths cuts after a first stage, as when a
# group divides evenly, one flip-flop that belongs to no synchronizer is
# taken from before each such cut and put after its second stage. The
# lengths stay, and each first stage keeps its second stage next to it.
proc clear_first_stage_cuts {order chains} {
  set count [llength $order]
  set short [expr {$count / $chains}]
  set long [expr {$count % $chains}]
  set end -1
  for {set index 0} {$index < $chains - 1} {incr index} {
    incr end [expr {$index < $long ? $short + 1 : $short}]
    if {![string match *.u_stage1 [plain_name [[lindex $order $end] getName]]]} {
      continue
    }
    set moved -1
    for {set candidate [expr {$end - 1}]} {$candidate > $end - $short} {incr candidate -1} {
      if {![string match {*.u_stage[12]} [plain_name [[lindex $order $candidate] getName]]]} {
        set moved $candidate
        break
      }
    }
    if {$moved < 0} {
      return {}
    }
    set flop [lindex $order $moved]
    set order [lreplace $order $moved $moved]
    set order [linsert $order [expr {$end + 1}] $flop]
  }
  return $order
}

set chain_order [dict create]
for {set group 0} {$group < $groups} {incr group} {
  lassign [port_point "scan_in\[[expr {$chains_per_group * $group}]\]"] px py
  set left [dict get $subtrees $group]
  set order {}
  while {[llength $left] > 0} {
    set best ""
    foreach root_name $left {
      lassign [subtree_centre [dict get $members $root_name]] cx cy
      set distance [expr {abs($cx - $px) + abs($cy - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $root_name
        set best_distance $distance
      }
    }
    set part [stages_together [serpentine [dict get $members $best] $stripe $py]]
    set order [concat $order $part]
    lassign [centre [lindex $part end]] px py
    set left [lsearch -all -inline -not -exact $left $best]
  }

  # A chain must not end on a synchronizer's first stage, whose output
  # would then feed more than its second stage. The chains of a group
  # differ by one flip-flop at most: each takes the short length or one
  # more, and the long ones are placed so that no cut falls after a first
  # stage (the first such arrangement in order of the long chains).
  set count [llength $order]
  set lengths [chain_lengths $order $chains_per_group]
  if {$lengths eq ""} {
    set order [clear_first_stage_cuts $order $chains_per_group]
    if {$order ne ""} {
      set lengths [chain_lengths $order $chains_per_group]
    }
  }
  if {$lengths eq ""} {
    error "group $group: no cut of $count flip-flops into $chains_per_group chains avoids a synchronizer's first stage"
  }
  set start 0
  for {set index 0} {$index < $chains_per_group} {incr index} {
    set chain [expr {$chains_per_group * $group + $index}]
    set length [lindex $lengths $index]
    dict set chain_order $chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  report_line [format "group %d  %d sub-trees  %d flip-flops" $group \
    [llength [dict get $subtrees $group]] $count]
}

# --------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name [$inst getName]]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A lockup latch opens while the launching sub-tree's clock is low, so
# the next flip-flop sees the new bit half a shift period later. It is
# placed at that flip-flop, so that the long hop between sub-trees falls
# on the full period ahead of the latch and not on the half period after.
proc lockup_latch {chain number source destination} {
  global block latch_master tie_master
  set name "scan_lockup_${chain}_$number"
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
  lassign [centre $destination] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $source Q]
  return $latch
}

set latches 0
report_line "chain  group  length  lockup latches"
dict for {chain part} $chain_order {
  set group [expr {$chain / $chains_per_group}]
  set enable [dict get $scan_enable_of $group]
  set previous ""
  set chain_latches 0
  foreach inst $part {
    connect_pin $inst SCE $enable
    if {$previous eq ""} {
      set bterm [$block findBTerm "scan_in\[$chain\]"]
      set net [$bterm getNet]
    } elseif {[dict get $root_of [$previous getName]] ne [dict get $root_of [$inst getName]]} {
      set latch [lockup_latch $chain $chain_latches $previous $inst]
      incr chain_latches
      set net [output_net $latch Q]
    } else {
      set net [output_net $previous Q]
    }
    connect_pin $inst SCD $net
    set previous $inst
  }

  # The scan output port leaves its tie cell for the chain's last Q.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect [output_net $previous Q]
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  report_line [format "%-6d %-6d %-7d %d" $chain $group [llength $part] $chain_latches]
  incr latches $chain_latches
}
report_line "lockup latches: $latches"

# The new latches and tie cells take their supplies from the rules that
# the power grid stage left in the database.
global_connect

write_db $build_dir/7_chains.odb
close $report
