# --------------------------------------------------------------------
# cts.tcl
# Clock trees, early SRAM clocks and timing repair
# --------------------------------------------------------------------

source flow/common.tcl
open_report 9_cts

read_db $build_dir/8_place.odb
read_corners
foreach line [read_constraints 1 0] {
  report_line "sdc: $line"
}

# Clock nets are routed on Metal4 and Metal5, whose resistance is a
# quarter of the lower layers' that the platform's clock estimate takes.
# Without a corner, -layers takes the LEF's capacitance, not the fit's.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

set clock_nets [get_nets {clk_core clk_link clk_reg clk_test}]
foreach driver [get_cells {u_test_clocks.g_shift*.u_driver.g_cell.u_cell}] {
  lappend clock_nets [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
}
unset_dont_touch $clock_nets

# --------------------------------------------------------------------
# Clock gate and multiplexer of each register
# --------------------------------------------------------------------

# The first cell above a clock pin other than a buffer or delay cell: a
# clock gate, a multiplexer or a port. Copies made here carry their
# original's name with a suffix, which is dropped, so that the map taken
# before the tree can be compared with the one after it.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [regsub {(_copy[0-9]+|_port|_north|_south)$} [$driver getName] ""]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "none"
}

proc register_sources {block} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      dict set sources [$inst getName] [clock_source [$inst findITerm CLK]]
    }
  }
  return $sources
}

set sources_before [register_sources $block]

# --------------------------------------------------------------------
# Clock gates by load cluster
# --------------------------------------------------------------------

# The aligner's descriptor gate clocked registers beside both merge
# lanes, 680 um apart, and its tree reached 4.30 ns of insertion at slow
# on R4. A gate whose loads spread over 400 um is cloned, one copy for
# each cluster of loads within 300 um, split at the widest gap, and each
# copy stands among its loads. The stream port gates are cloned for every
# eight loads, so that the port registers hang on no tree of their own
# (see the early clock gates).
proc load_clusters {points limit {most 0}} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] < 2 || (max($width, $height) <= $limit && ($most == 0 || [llength $points] <= $most))} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [load_clusters [lrange $points 0 [expr {$cut - 1}]] $limit $most] \
    [load_clusters [lrange $points $cut end] $limit $most]]
}

set spread_limit  [expr {400 * $dbu}]
set cluster_limit [expr {300 * $dbu}]
set cloned_gates 0
set gate_clones  0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set most 0
  if {[string match *u_port_gate* [$inst getName]]} {
    set most 8
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  if {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) <= $spread_limit &&
      ($most == 0 || [llength $points] <= $most)} {
    continue
  }
  set clusters [lsort -integer -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    [load_clusters $points $cluster_limit $most]]
  set copy 0
  foreach cluster $clusters {
    set mean_x [expr {[tcl::mathop::+ 0 {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}]
    set mean_y [expr {[tcl::mathop::+ 0 {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
    set nearest ""
    set best 0
    foreach point $cluster {
      lassign $point x y iterm
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$iterm getInst]
        set best $distance
      }
    }
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copy"]
      set net [odb::dbNet_create $block "[$output getName]_copy$copy"]
      $net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$gate findITerm GCLK] connect $net
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_clones
    }
    $gate setLocation {*}[$nearest getLocation]
    $gate setPlacementStatus PLACED
    incr copy
  }
  incr cloned_gates
}
report_line "clock gates cloned by load cluster: $cloned_gates, $gate_clones copies"

# --------------------------------------------------------------------
# SRAM field
# --------------------------------------------------------------------

# Channels, columns, spine and east strip of the clock distribution,
# read from the SRAM rows and columns
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}
set row_bottoms   [lsort -unique -integer [lmap box $sram_boxes {$box yMin}]]
set row_tops      [lsort -unique -integer [lmap box $sram_boxes {$box yMax}]]
set column_lefts  [lsort -unique -integer [lmap box $sram_boxes {$box xMin}]]
set column_rights [lsort -unique -integer [lmap box $sram_boxes {$box xMax}]]
lassign $row_bottoms d_bottom c_bottom b_bottom a_bottom
lassign $row_tops    d_top    c_top    b_top    a_top
set channel_y [dict create north [expr {($b_top + $a_bottom) / 2}] south [expr {($d_top + $c_bottom) / 2}]]
set seam_y    [expr {($c_top + $b_bottom) / 2}]
set column_x  [lmap left $column_lefts right $column_rights {expr {($left + $right) / 2}}]
set half_x    [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
                    [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set centre_x  [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set spine_x   [expr {([lindex $column_rights 1] + [lindex $column_lefts 2]) / 2}]
set east_x    [expr {([lindex $column_rights 3] + [[$block getCoreArea] xMax]) / 2}]
report_line [format "channels at y %.1f and %.1f um, columns at x %s um, spine at x %.1f um, east strip at x %.1f um" \
  [expr {[dict get $channel_y north] / double($dbu)}] [expr {[dict get $channel_y south] / double($dbu)}] \
  [join [lmap x $column_x {format %.1f [expr {$x / double($dbu)}]}] " "] \
  [expr {$spine_x / double($dbu)}] [expr {$east_x / double($dbu)}]]

# --------------------------------------------------------------------
# Regional roots of the common and BIST sub-trees
# --------------------------------------------------------------------

# Rows B and C stand back to back and take no cells, so a sub-tree with
# registers in both channels ran its nets round an SRAM row. On R8 the
# core common and BIST sub-trees took 2.0 to 2.2 ns below their
# multiplexers. The loads in the channel that holds fewer of them move to
# a copy of the multiplexer, with the same inputs and select, in that
# channel.
set regional_copies 0
foreach root {u_core_common_root u_mbist_root} {
  set mux [$block findInst "$root.u_clock_mux.u_cell"]
  set output [[$mux findITerm X] getNet]
  set north {}
  set south {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $seam_y} {
      lappend north $iterm
    } else {
      lappend south $iterm
    }
  }
  if {[llength $north] == 0 || [llength $south] == 0} {
    continue
  }
  if {[llength $north] <= [llength $south]} {
    set side north
    set loads $north
  } else {
    set side south
    set loads $south
  }
  set copy [odb::dbInst_create $block [$mux getMaster] "[$mux getName]_$side"]
  foreach pin {A0 A1 S} {
    [$copy findITerm $pin] connect [[$mux findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$output getName]_$side"]
  $net setSigType CLOCK
  [$copy findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation {*}[$mux getLocation]
  $copy setPlacementStatus PLACED
  report_line "regional root of $root: [llength $loads] loads in the $side channel"
  incr regional_copies
}

# --------------------------------------------------------------------
# Sub-tree multiplexers
# --------------------------------------------------------------------

# The placer leaves some sub-tree multiplexers up to 800 um from the
# registers that they clock, between those and the clock ports. Each is
# moved beside the register nearest to the centre of its loads. The
# centre itself often falls on the SRAM, from where legalization took a
# multiplexer 450 um away.
set clock_muxes [get_cells *.u_clock_mux.u_cell*]
foreach mux $clock_muxes {
  set inst [sta::sta_to_db_inst $mux]
  set net [[$inst findITerm X] getNet]
  set centres {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$load getMaster] isBlock]} {
      set box [$load getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $load]
    }
  }
  if {[llength $centres] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach centre $centres {
    incr sum_x [lindex $centre 0]
    incr sum_y [lindex $centre 1]
  }
  set mean_x [expr {$sum_x / [llength $centres]}]
  set mean_y [expr {$sum_y / [llength $centres]}]
  set nearest ""
  set best 0
  foreach centre $centres {
    lassign $centre x y load
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $load
      set best $distance
    }
  }
  $inst setLocation {*}[$nearest getLocation]
}

# Shift clock drivers beside the divider
foreach driver [get_cells {u_test_clocks.g_shift*.u_driver.g_cell.u_cell}] {
  set inst [sta::sta_to_db_inst $driver]
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
    }
  }
}
detailed_placement
report_line "sub-tree multiplexers moved to their loads: [llength $clock_muxes]"

# The tree builder moves a multiplexer toward the trunk, up to 450 um,
# unless it is held.
foreach mux $clock_muxes {
  [sta::sta_to_db_inst $mux] setPlacementStatus FIRM
}

# --------------------------------------------------------------------
# Trunk and shift clock trees
# --------------------------------------------------------------------

set buffer_master   [[ord::get_db] findMaster sg13g2_buf_16]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_16]
set tree_master     $buffer_master
set stage_length [expr {800 * $dbu}]
set distribution_nets {}

proc tree_buffer {name x y input} {
  global block tree_master distribution_nets
  set buffer [odb::dbInst_create $block $tree_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  set output_pin [$buffer findITerm X]
  if {$output_pin eq "NULL"} {
    set output_pin [$buffer findITerm Y]
  }
  $output_pin connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  lappend distribution_nets $output
  return $output
}

proc path_length {points} {
  set total 0
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

proc point_along {points distance} {
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $index + 2 >= [llength $points]} {
      set fraction [expr {$length > 0 ? min(1.0, double($distance) / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Buffers spread evenly along a path, the last at its end
proc buffered_path {prefix points stages input} {
  set total [path_length $points]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [point_along $points [expr {$total * $stage / double($stages)}]] x y
    set net [tree_buffer "${prefix}_$stage" $x $y $net]
  }
  return $net
}

proc stages_for {points} {
  return [expr {max(1, int(ceil([path_length $points] / double($::stage_length))))}]
}

# A channel's tree runs from its centre node to two half nodes and on to
# a node for each column, on the channel's centre line. Every tap hangs
# on the node of the column nearest to it, so all taps of a tree sit at
# the same depth, and the wires of each level are of equal length.
proc column_of {x} {
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $::column_x $column]) < abs($x - [lindex $::column_x $best])} {
      set best $column
    }
  }
  return $best
}

proc channel_tree {prefix centre channel taps {centre_taps {}}} {
  global channel_y column_x half_x centre_x half_stages
  set y [dict get $channel_y $channel]
  foreach half {0 1} {
    set columns [dict create]
    foreach tap $taps {
      lassign $tap iterm x
      if {[lsearch -exact $centre_taps [[$iterm getInst] getName]] >= 0} {
        $iterm disconnect
        $iterm connect $centre
        continue
      }
      set column [column_of $x]
      if {$column / 2 == $half} {
        dict lappend columns $column $iterm
      }
    }
    if {[dict size $columns] == 0} {
      continue
    }
    set half_net [buffered_path "${prefix}_half$half" [list $centre_x $y [lindex $half_x $half] $y] \
      $half_stages $centre]
    dict for {column iterms} $columns {
      set column_net [tree_buffer "${prefix}_column$column" [lindex $column_x $column] $y $half_net]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $column_net
      }
    }
  }
}

# Taps of a tree by channel, from the height of their cell
proc channel_taps {iterms} {
  set taps [dict create]
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend taps [expr {$y > $::seam_y ? "north" : "south"}] [list $iterm $x $y]
  }
  return $taps
}

set half_stages [stages_for [list $centre_x 0 [lindex $half_x 0] 0]]

# clk_core trunk. The pin stands on the east edge between rows B and C.
# Its input buffer drives the row multiplexers and their copies, so the
# east port registers see the clock early, and two paths up and down the
# east strip and along the channels to their centre nodes, with equal
# numbers of buffers.
set core_port [$block findBTerm clk_core]
set core_net  [$core_port getNet]
set port_box  [$core_port getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set taps {}
set rows {}
foreach iterm [$core_net getITerms] {
  if {[string match g_row* [[$iterm getInst] getName]]} {
    lappend rows $iterm
  } else {
    lappend taps $iterm
  }
}
set east_net [tree_buffer clktrunk_east $port_x $port_y $core_net]
foreach iterm $rows {
  $iterm disconnect
  $iterm connect $east_net
}
set channel_paths [dict create]
dict for {channel y} $channel_y {
  dict set channel_paths $channel [list $port_x $port_y $east_x $port_y $east_x $y $centre_x $y]
}
set trunk_stages [tcl::mathfunc::max {*}[lmap {channel points} $channel_paths {stages_for $points}]]

# The trunk to the channels is built of inverters, whose stage is about
# 0.07 ns faster than a buffer's at slow, in an even number to the centre
# nodes and to the column nodes.
if {$trunk_stages % 2 == 0} {
  incr trunk_stages
}
if {$half_stages % 2 == 0} {
  incr half_stages
}
# The larger root of the core common and of the BIST sub-tree serves a
# tree about 0.25 ns deeper than a slice's, so it takes the centre node,
# two inverters ahead of the column nodes.
set tree_master $inverter_master
set trunk_net [tree_buffer clktrunk_in $port_x $port_y $core_net]
set centre_taps {u_core_common_root.u_clock_mux.u_cell u_mbist_root.u_clock_mux.u_cell}
dict for {channel channel_taps} [channel_taps $taps] {
  set centre [buffered_path "clktrunk_$channel" [dict get $channel_paths $channel] $trunk_stages $trunk_net]
  channel_tree "clktrunk_$channel" $centre $channel $channel_taps $centre_taps
}
set tree_master $buffer_master
report_line "clk_core trunk: [llength $taps] sub-tree multiplexers, [llength $rows] row multiplexers on their own pin buffer, [expr {2 + $trunk_stages + $half_stages}] inverters from the pin to each multiplexer"

# Shift clock trees. Each group's driver stands beside the divider in the
# south strip, and its tree climbs the spine to the centre node of each
# channel that holds its sub-trees, with equal numbers of buffers. Loads
# in the south strip stay on the driver.
foreach driver [get_cells {u_test_clocks.g_shift*.u_driver.g_cell.u_cell}] {
  regexp {g_shift\[([0-3])\]} [get_full_name $driver] -> group
  set inst [sta::sta_to_db_inst $driver]
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set net [$output getNet]
  set box [$inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set taps {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match *u_clock_mux* [[$iterm getInst] getName]]} {
      set load_box [[$iterm getInst] getBBox]
      if {[$load_box yMax] > $d_bottom} {
        lappend taps $iterm
      }
    }
  }
  set group_taps [channel_taps $taps]
  set paths [dict create]
  dict for {channel channel_taps} $group_taps {
    set y [dict get $channel_y $channel]
    dict set paths $channel [list $driver_x $driver_y $spine_x $driver_y $spine_x $y]
  }
  set stages [tcl::mathfunc::max {*}[lmap {channel points} $paths {stages_for $points}]]
  dict for {channel channel_taps} $group_taps {
    set centre [buffered_path "clkshift${group}_$channel" [dict get $paths $channel] $stages $net]
    channel_tree "clkshift${group}_$channel" $centre $channel $channel_taps
  }
  report_line "shift clock tree of group $group: [llength $taps] multiplexers in [dict size $group_taps] channels, $stages buffers to each centre node"
}

# --------------------------------------------------------------------
# Far loads of the sub-trees
# --------------------------------------------------------------------

# The tree builder centres a tree on the box of its loads, so one far
# load took the root of chip 1's link tree 1,100 um from its multiplexer
# on trial C31: a lockup latch beside the next sub-tree of its chain.
# Loads over 700 um from their multiplexer wait on a net of their own, one
# for each cluster within 100 um, while the trees are built, and take a
# buffered branch from the buffer behind the multiplexer afterwards.
set far_radius  [expr {700 * $dbu}]
set far_cluster [expr {100 * $dbu}]
set far_branches {}
set far_loads 0
foreach mux [get_cells *.u_clock_mux.u_cell*] {
  set inst [sta::sta_to_db_inst $mux]
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] mux_x mux_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $mux_x) + abs($y - $mux_y) > $far_radius} {
      lappend far [list $x $y $iterm]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  foreach cluster [load_clusters $far $far_cluster 8] {
    set x [expr {[tcl::mathop::+ 0 {*}[lmap point $cluster {lindex $point 0}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap point $cluster {lindex $point 1}]] / [llength $cluster]}]
    set waiting [odb::dbNet_create $block "clkfar_[llength $far_branches]_loads"]
    $waiting setSigType CLOCK
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $waiting
      incr far_loads
    }
    lappend far_branches [list $inst $x $y $waiting]
  }
}
report_line "far loads of the sub-trees: $far_loads, in [llength $far_branches] clusters"

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold
# eight sinks at most. The tree builder builds the sub-trees below the
# multiplexers and clock gates and the trees of the other clock inputs,
# and leaves the trunk and shift trees above as they are. Levels are not
# balanced below the clock gates, which added three levels to the row
# trees. The tree builder finds no physical cell for its dummy loads on
# this kit (CTS-0118), so they are left out.
set tree_roots {clk_link clk_reg clk_test}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *u_clock_mux.u_cell* [$inst getName]]} {
    lappend tree_roots [[[$inst findITerm X] getNet] getName]
  } elseif {[string match sg13g2_*lgcp* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
report_line "tree builder roots: [llength $tree_roots]"
clock_tree_synthesis \
  -clk_nets [join $tree_roots " "] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -distance_between_buffers 500 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -repair_clock_nets

foreach mux $clock_muxes {
  [sta::sta_to_db_inst $mux] setPlacementStatus PLACED
}

# --------------------------------------------------------------------
# Shift clock drivers
# --------------------------------------------------------------------

# The divider outputs that feed the shift clock drivers also feed the
# divider's own logic, and repair leaves them alone as clock nets. Their
# other loads move to a buffer of their own beside the divider.
set data_master [[ord::get_db] findMaster sg13g2_buf_4]
set divider_buffers 0
set divider_nets [dict create]
foreach driver [get_cells {u_test_clocks.g_shift*.u_driver.g_cell.u_cell}] {
  set net [[[sta::sta_to_db_inst $driver] findITerm A] getNet]
  dict set divider_nets [$net getName] $net
}
dict for {net_name net} $divider_nets {
  set others {}
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } elseif {![string match "u_test_clocks.g_shift*.u_driver.g_cell.u_*" [[$iterm getInst] getName]]} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0 || $source eq ""} {
    continue
  }
  set name "divider_data_$divider_buffers"
  set buffer [odb::dbInst_create $block $data_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [$source getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  incr divider_buffers
}
report_line "divider outputs given a data buffer: $divider_buffers"

# A shift clock driver drives the long wire to its group's sub-trees,
# which the tree builder leaves unbuffered where it does not take the
# multiplexer inputs as sinks, so each driver and branch is made the
# largest cell of its function.
set upsized 0
foreach inst [$block getInsts] {
  if {![string match "u_test_clocks.g_shift*.u_driver.g_cell.u_*" [$inst getName]]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[regsub {_[0-9]+$} $master_name _16 large_name] && $large_name ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $large_name]
    incr upsized
  }
}
report_line "shift clock drivers and branches upsized: $upsized"

# --------------------------------------------------------------------
# Buffers at the multiplexers and the clock ports
# --------------------------------------------------------------------

# A multiplexer drove its root net with the moved SRAM and gate pins,
# up to 0.17 pF, in 0.89 ns at slow. A large buffer now stands beside
# each multiplexer and each clock input other than clk_core, whose pin
# drives the trunk, and takes over its loads, and the pins below are
# moved up to that buffer's net at most.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
proc insert_root_buffer {net name x y} {
  global block root_master
  set buffer [odb::dbInst_create $block $root_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

set root_buffers 0
foreach mux $clock_muxes {
  set inst [sta::sta_to_db_inst $mux]
  lassign [$inst getLocation] x y
  insert_root_buffer [[$inst findITerm X] getNet] "clkroot_$root_buffers" $x $y
  incr root_buffers
}
foreach port {clk_link clk_reg clk_test} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  insert_root_buffer [$bterm getNet] "clkroot_$root_buffers" [$box xMin] [$box yMin]
  incr root_buffers
}
report_line "buffers at the multiplexers and clock inputs: $root_buffers"

# --------------------------------------------------------------------
# Pins moved up the tree
# --------------------------------------------------------------------

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# Moves a clock pin up to LEVELS tree buffers toward its sub-tree's
# root, never past a multiplexer or a port net, and onto the root net
# only with TO_ROOT. Returns the levels moved. A net that then drives
# more than eight loads is split further down.
proc lift_pin {iterm levels {to_root 1}} {
  set moved 0
  while {$moved < $levels} {
    set driver [tree_driver [$iterm getNet]]
    if {$driver eq ""} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getBTerms]] > 0} {
      break
    }
    if {!$to_root && [tree_driver $parent] eq ""} {
      break
    }
    $iterm disconnect
    $iterm connect $parent
    incr moved
  }
  return $moved
}

# Depth of the tree buffers below a net.
proc tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" &&
        [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set depth [expr {max($depth, 1 + [tree_depth [[$inst findITerm X] getNet]])}]
    }
  }
  return $depth
}

# --------------------------------------------------------------------
# Early SRAM clocks
# --------------------------------------------------------------------

# The SRAM inputs need about 1.1 ns of hold at the slow corner. The tree
# builder hangs the SRAM clock pins on a tree of their own beside the
# register tree of their sub-tree, and no delay is added to balance the
# two. Each SRAM clock pin is then moved up that tree toward the root net
# of its sub-tree, so it is clocked ahead of the flip-flops that drive it
# by the depth of the register tree, about 0.7 ns. The BIST write clock
# follows its clock gate, whose clock pin is moved instead.
set moved_pins 0
set moved_levels 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  foreach pin {A_CLK B_CLK B_BIST_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set gate [$other getInst]
      if {[$other isOutputSignal] && [string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
        set iterm [$gate findITerm CLK]
      }
    }
    incr moved_levels [lift_pin $iterm 8 0]
    incr moved_pins
  }
}
report_line "SRAM clock pins moved up the tree: $moved_pins, $moved_levels levels in all"

# --------------------------------------------------------------------
# Early clock gates
# --------------------------------------------------------------------

# The tree builder treats each clock gate as a sink and builds the tree
# below it afresh, so gated registers are clocked later than their
# neighbours by the gate and its own tree, up to 1.1 ns in one sub-tree.
# Each gate's clock pin is moved up by as many levels as its own tree
# has, and one more for the gate, but not onto the multiplexer's net,
# which the moved pins slowed by up to 0.4 ns.
# The stream port gates are left to the east port branch below.
set moved_gates 0
set gate_levels 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  if {[string match *u_port_gate* [$inst getName]]} {
    continue
  }
  incr gate_levels [lift_pin [$inst findITerm CLK] [expr {[tree_depth $output] + 1}] 0]
  incr moved_gates
}
report_line "clock gates moved up the tree: $moved_gates, $gate_levels levels in all"

# --------------------------------------------------------------------
# Far-load branches
# --------------------------------------------------------------------

# Built after the gate lift, so no gate moves up a branch and leaves its
# last buffer without a load.
set branch_index 0
foreach entry $far_branches {
  lassign $entry mux x y waiting
  set root_net ""
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkroot_* [[$iterm getInst] getName]]} {
      set root_net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$root_net eq ""} {
    close $report
    error "no root buffer behind [$mux getName]"
  }
  lassign [$mux getLocation] mux_x mux_y
  set points [list $mux_x $mux_y $x $mux_y $x $y]
  set branch [buffered_path "clkfar_$branch_index" $points [stages_for $points] $root_net]
  foreach iterm [$waiting getITerms] {
    $iterm disconnect
    $iterm connect $branch
  }
  odb::dbNet_destroy $waiting
  incr branch_index
}
report_line "far-load branches from the root buffers: $branch_index"

# --------------------------------------------------------------------
# East port branch
# --------------------------------------------------------------------

# On R4 the east port registers saw 2.10 ns of insertion at slow, under
# the row tree and the port gate's own tree, and 33 stream outputs missed
# their budget by up to 0.16 ns. The port gate copies of each row and the
# port registers outside the gate now hang on buffers of their own, eight
# loads each, behind a copy of the row multiplexer. The copy takes the
# same inputs and select, so the shift clock balance below can bring its
# registers to their group's insertion while the functional clock
# reaches them early.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Register clock pins below a net, through buffers
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set pins [concat $pins [register_pins [[$inst findITerm X] getNet]]]
    } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set port_buffers 0
set port_flattened 0
set port_muxes {}
foreach mux [get_cells {g_row*.u_row_root.u_clock_mux.u_cell}] {
  regexp {^g_row\[([01])\]} [plain_name [get_full_name $mux]] match row
  set row_mux [sta::sta_to_db_inst $mux]
  set port_mux [odb::dbInst_create $block [$row_mux getMaster] "[$row_mux getName]_port"]
  foreach pin {A0 A1 S} {
    [$port_mux findITerm $pin] connect [[$row_mux findITerm $pin] getNet]
  }
  set mux_net [odb::dbNet_create $block "[$row_mux getName]_port_clock"]
  $mux_net setSigType CLOCK
  $port_mux setLocation {*}[$row_mux getLocation]
  $port_mux setPlacementStatus PLACED

  # The copy is a two-times multiplexer, and the branch runs from the
  # row's multiplexer to the east edge. On trial E7 the copy drove 190 fF
  # of it in 0.78 ns at slow, so a root buffer beside it drives the branch.
  set mux_output [odb::dbNet_create $block "[$row_mux getName]_port_mux"]
  $mux_output setSigType CLOCK
  [$port_mux findITerm X] connect $mux_output
  set branch_driver [odb::dbInst_create $block $root_master "clkport_drive_$row"]
  [$branch_driver findITerm A] connect $mux_output
  [$branch_driver findITerm X] connect $mux_net
  $branch_driver setLocation {*}[$row_mux getLocation]
  $branch_driver setPlacementStatus PLACED
  lappend port_muxes [$port_mux getName]
  set sinks [dict create]
  foreach inst [$block getInsts] {
    if {[string match "g_row?${row}?.u_packer.u_port_gate.*" [plain_name [$inst getName]]] &&
        [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      dict set sinks [$inst getName] [$inst findITerm CLK]
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match "axis${row}_*" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set register [port_register $bterm]
    if {$register eq ""} {
      continue
    }
    set clock_pin [$register findITerm CLK]
    # A register behind a port gate stays there, with the tree buffers
    # between them, and the gate copy moves instead.
    if {[string match *u_clock_mux* [clock_source $clock_pin]]} {
      dict set sinks [$register getName] $clock_pin
    }
  }
  set points {}
  dict for {name iterm} $sinks {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set points [lsort -integer -index 1 $points]
  for {set first 0} {$first < [llength $points]} {incr first 8} {
    set group [lrange $points $first [expr {$first + 7}]]
    set name "clkport_${port_buffers}"
    set buffer [odb::dbInst_create $block $root_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $mux_net
    [$buffer findITerm X] connect $output
    incr port_buffers
  }
  report_line "east port branch of row $row: [dict size $sinks] clock pins"

  # A port gate copy clocks eight registers at most, and the tree buffers
  # that the tree builder put below it spread its registers from the
  # ungated ones of the branch, so the registers take the gate's output.
  dict for {name iterm} $sinks {
    set gate [$iterm getInst]
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    foreach pin [register_pins $output] {
      if {[$pin getNet] ne $output} {
        $pin disconnect
        $pin connect $output
        incr port_flattened
      }
    }
  }
}
report_line "east port branch buffers: $port_buffers"
report_line "port gate registers taken off tree buffers: $port_flattened"
foreach name $port_muxes {
  lappend clock_muxes [get_cells [string map {"\\\[" ? "\\\]" ?} $name]]
}

# --------------------------------------------------------------------
# Fanout of the tree nets
# --------------------------------------------------------------------

# The root buffers of the sub-trees drove up to 32 loads, against the
# kit's limit of 8. Each tree net with more loads is split: its loads,
# taken west to east, go to new buffers of eight loads each. The tree's
# own buffers stay on the net where there is room, since each split put
# a level into the path to every register below it, 0.4 ns in two
# splits on trial C32.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $loads] <= 8 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set tree_loads {}
  set other_loads {}
  foreach load $loads {
    set inst [[lindex $load 2] getInst]
    if {[string match clk* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tree_loads $load
    } else {
      lappend other_loads $load
    }
  }
  if {[llength $tree_loads] + ([llength $other_loads] + 7) / 8 <= 8} {
    set loads $other_loads
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name "clksplit_${split_buffers}"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr split_buffers
  }
  incr split_nets
}
report_line "tree nets split for fanout: $split_nets, $split_buffers buffers added"

# Tree buffers left without a load are removed.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
}
report_line "tree buffers without a load removed: $removed"

# --------------------------------------------------------------------
# Tree buffers across the SRAM rows
# --------------------------------------------------------------------

# The tree builder places a buffer between its loads, and where that
# falls on an SRAM row legalization takes it to the channel on the far
# side. Its wire then runs round the SRAM row, up to 2.8 mm on R3, and
# the registers behind it saw clock slews of 0.9 ns at slow. Each tree
# buffer whose loads lie within 200 um of each other is moved beside the
# load nearest their centre, once it stands over 150 um from that centre.
# Loads of a spread net that lie over 300 um from its driver, other than
# tree buffers, take a buffer of their own beside them, shared by loads
# within 100 um, up to eight a buffer.
# The tree builder's long-wire buffers (max_length) follow the same rule,
# since one of them left 448 ps of clock slew at typical at
# u_test_clocks.test_reset_n[0] on R4.
proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  return $points
}

# A buffer beside far loads adds a level and a long wire, so it takes the
# net above the tree buffer whose loads it serves, where that net has room,
# and its loads arrive with their neighbours. On R5's clock stage these
# loads were the latest of their sub-trees, 0.5 ns behind the rest.
proc local_source {driver net} {
  if {![regexp {^(clkbuf_|clksplit_)} [$driver getName]]} {
    return $net
  }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0 || [$parent getITermCount] >= 9} {
    return $net
  }
  return $parent
}

set local_master [[ord::get_db] findMaster sg13g2_buf_8]
set moved_buffers 0
set local_buffers 0
set near_limit  [expr {200 * $dbu}]
set move_limit  [expr {150 * $dbu}]
set far_limit   [expr {300 * $dbu}]
set share_limit [expr {100 * $dbu}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf_|clksplit_|max_length)} $name] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set points [load_points $net]
  if {[llength $points] == 0} {
    continue
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set spread [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  set box [$inst getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$spread <= $near_limit} {
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {abs($driver_x - $mean_x) + abs($driver_y - $mean_y) <= $move_limit} {
      continue
    }
    set nearest ""
    set best 0
    foreach point $points {
      lassign $point x y iterm
      set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$iterm getInst]
        set best $distance
      }
    }
    $inst setLocation {*}[$nearest getLocation]
    incr moved_buffers
    continue
  }
  set locals {}
  foreach point $points {
    lassign $point x y iterm
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit ||
        [regexp {^clk} [[$iterm getInst] getName]]} {
      continue
    }
    set chosen ""
    foreach entry $locals {
      lassign $entry local_x local_y local_net count
      if {$count < 8 && abs($x - $local_x) + abs($y - $local_y) <= $share_limit} {
        set chosen $entry
        break
      }
    }
    if {$chosen eq ""} {
      set local_name "clklocal_$local_buffers"
      set buffer [odb::dbInst_create $block $local_master $local_name]
      set output [odb::dbNet_create $block "${local_name}_net"]
      $output setSigType CLOCK
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [local_source $inst $net]
      [$buffer findITerm X] connect $output
      incr local_buffers
      set chosen [list $x $y $output 0]
      lappend locals $chosen
    }
    set index [lsearch -exact $locals $chosen]
    lassign $chosen local_x local_y local_net count
    $iterm disconnect
    $iterm connect $local_net
    lset locals $index [list $local_x $local_y $local_net [expr {$count + 1}]]
  }
}
report_line "tree buffers moved beside their loads: $moved_buffers"
report_line "buffers beside far loads of spread tree nets: $local_buffers"

# --------------------------------------------------------------------
# Port budgets after the tree
# --------------------------------------------------------------------

# The port delays count from the mean register arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
foreach line [read_constraints] {
  report_line "sdc after the tree: $line"
}
foreach corner {slow fast} {
  set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
}
estimate_parasitics -placement

foreach {corner delay} {slow max fast min slow min} {
  report_line [format "%-34s %10.3f ns" "before repair, worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}

# --------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------

# The latest arrival of CLOCK at PIN, in ns.
proc latest_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# The shift group, 0 to 3, whose clock reaches the shift input of MUX, or
# an empty string.
proc shift_group {mux} {
  set pin [get_pins -of_objects $mux -filter "lib_pin_name == A1"]
  for {set step 0} {$step < 64} {incr step} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^u_test_clocks\.g_shift\[([0-3])\]\.} [get_full_name $cell] -> group]} {
      return $group
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

# Delay cells and their delay at slow
set delay_cells {
  0.60 sg13g2_dlygate4sd3_1
  0.32 sg13g2_dlygate4sd2_1
  0.22 sg13g2_dlygate4sd1_1
  0.08 sg13g2_buf_1
}

# --------------------------------------------------------------------
# Leaf balance within each sub-tree
# --------------------------------------------------------------------

# On R12 the loads of the far-load branches reached their flip-flops 0.2
# to 0.4 ns ahead of the rest of their sub-tree, and the registers behind
# clock gates up to 0.5 ns behind it, since a gate and its own tree add
# two levels that no lift above the root buffer can take back (row
# packer and tag queue gates, runs/cts.rst section 17). That spread alone
# was over the shift skew target in four sub-trees. Each sub-tree is
# read as the tree of cells below its multiplexer, with the arrival of
# one flip-flop for each leaf net, and a delay cell goes ahead of every
# tree cell whose latest flip-flop lies well before the sub-tree's
# latest, from the top down, so the early branches take their delay
# once, high in the tree. The latest
# flip-flop, and with it the core insertion delay, does not move. A cell
# that has an SRAM clock pin below it is left alone, since those pins are
# clocked early on purpose (section "Early SRAM clocks"), and so is the
# root buffer. The east port copies keep their early functional clock.
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                [string match sg13g2_*lgcp* $master]}]
}

proc cell_clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

# Walks the tree below NET and returns {cells leaves blocked}: the tree
# cells as a list of {inst parent}, each leaf net with one flip-flop clock
# pin as {net_name pin_name driver}, and the cells with an SRAM or other
# clock pin below them.
proc leaf_tree {net parent cells_var leaves_var blocked_var} {
  upvar $cells_var cells $leaves_var leaves $blocked_var blocked
  set flop ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_tree_cell $inst] && $iterm eq [cell_clock_input $inst]} {
      lappend cells [list $inst $parent]
      set output [$inst findITerm [expr {[string match sg13g2_*lgcp* $master] ? "GCLK" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        leaf_tree [$output getNet] $inst cells leaves blocked
      }
    } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
      if {$flop eq ""} {
        set flop "[$inst getName]/CLK"
      }
    } elseif {[string match sg13g2_dl* $master]} {
      # lockup latches move with the flip-flops of their net
    } else {
      dict set blocked $parent 1
    }
  }
  if {$flop ne ""} {
    lappend leaves [list [$net getName] $flop $parent]
  }
}

set leaf_cells 0
set leaf_rounds 4
# Only a branch whose latest flip-flop lies more than 0.25 ns before the
# sub-tree's latest takes a delay, which brings it to 0.10 ns before it,
# so that the branches already within the window keep their clock and the
# functional paths between them their margins.
set leaf_window 0.25
set leaf_aim    0.10
for {set round 0} {$round < $leaf_rounds} {incr round} {
  if {$round > 0} {
    detailed_placement
  }
  estimate_parasitics -placement
  sta::worst_slack -max
  set added 0
  set spreads {}
  foreach mux $clock_muxes {
    set name [get_full_name $mux]
    set group [shift_group $mux]
    if {$group eq "" || [string match *_port $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $mux]
    set cells {}
    set leaves {}
    set blocked [dict create]
    leaf_tree [[$inst findITerm X] getNet] "" cells leaves blocked
    # Latest flip-flop below each cell, and the cells above each cell
    set latest_below [dict create]
    set parent_of [dict create]
    foreach entry $cells {
      lassign $entry cell parent
      dict set parent_of $cell $parent
    }
    set times {}
    foreach leaf $leaves {
      lassign $leaf net_name pin_name driver
      set time [latest_arrival [get_pins $pin_name] clk_shift$group]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      for {set cell $driver} {$cell ne ""} {set cell [dict get $parent_of $cell]} {
        if {![dict exists $latest_below $cell] || $time > [dict get $latest_below $cell]} {
          dict set latest_below $cell $time
        }
      }
    }
    # A cell above a blocked one is blocked too: children come after
    # their parents in the list, so it is read backwards.
    foreach entry [lreverse $cells] {
      lassign $entry cell parent
      if {[dict exists $blocked $cell] && $parent ne ""} {
        dict set blocked $parent 1
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set latest [tcl::mathfunc::max {*}$times]
    lappend spreads [format "%.3f %s" [expr {$latest - [tcl::mathfunc::min {*}$times]}] [plain_name $name]]
    # From the top down: a cell takes a delay only where no cell above it
    # took one in this round, since the times below it are then stale.
    set delayed [dict create]
    foreach entry $cells {
      lassign $entry cell parent
      if {$parent ne "" && ([dict exists $delayed $parent])} {
        dict set delayed $cell 1
        continue
      }
      if {![dict exists $latest_below $cell] || [dict exists $blocked $cell] ||
          [string match clkroot_* [$cell getName]]} {
        continue
      }
      set early [expr {$latest - [dict get $latest_below $cell]}]
      if {$early <= $leaf_window} {
        continue
      }
      set need [expr {$early - $leaf_aim}]
      set master_name ""
      foreach {delay delay_cell} $delay_cells {
        if {$need >= $delay} {
          set master_name $delay_cell
          break
        }
      }
      if {$master_name eq ""} {
        continue
      }
      set input [cell_clock_input $cell]
      set net [$input getNet]
      set new [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clkleaf_$leaf_cells"]
      set output [odb::dbNet_create $block "clkleaf_${leaf_cells}_net"]
      $output setSigType CLOCK
      $input disconnect
      $input connect $output
      [$new findITerm A] connect $net
      [$new findITerm X] connect $output
      $new setLocation {*}[$cell getLocation]
      $new setPlacementStatus PLACED
      dict set delayed $cell 1
      incr leaf_cells
      incr added
    }
  }
  report_line "leaf balance round $round: $added delay cells"
  if {$added == 0} {
    break
  }
}
foreach line [lsort -real -decreasing -index 0 $spreads] {
  report_line "leaf spread at the last reading: $line"
}
report_line "delay cells ahead of early tree cells: $leaf_cells, [expr {$round + 1}] readings"

# --------------------------------------------------------------------
# Shift clock balance
# --------------------------------------------------------------------

# The leaf sub-trees of one shift group differ in depth. Delay cells
# ahead of an early multiplexer's shift input bring the middle of the
# range of arrivals at its scan flip-flops to the latest of the first
# round, in rounds that measure again on the propagated clocks, so the
# group's skew is the widest spread of one sub-tree. The mean, used
# before, left the port branch's early registers 0.64 ns from the latest
# of group 3 on trial C34. The functional clocks do not pass the cells.
set scan_pins [dict create]
set group_of [dict create]
set mux_of [dict create]
foreach mux $clock_muxes {
  set group [shift_group $mux]
  if {$group eq ""} {
    continue
  }
  set pins {}
  foreach pin [get_fanout -from [get_pins -of_objects $mux -filter "lib_pin_name == X"] -endpoints_only -flat] {
    if {[get_property $pin is_register_clock] &&
        [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  # One flip-flop for each leaf net, since those of one net arrive within
  # a few picoseconds and reading all 11,000 took over 20 minutes.
  set leaves [dict create]
  foreach pin $pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $leaves $net]} {
      dict set leaves $net $pin
    }
  }
  if {[llength $pins] > 0} {
    dict set scan_pins [get_full_name $mux] [dict values $leaves]
    dict set group_of [get_full_name $mux] $group
    dict set mux_of [get_full_name $mux] [sta::sta_to_db_inst $mux]
  }
}

set balance_cells 0
set group_edge [dict create]
# Each round reads the cells of the last one where legalization put them,
# since read stacked on their multiplexer they came 0.23 to 0.26 ns early
# on C35 (doc/design_review.rst, row K1).
set balance_rounds 8
for {set round 0} {$round < $balance_rounds} {incr round} {
  if {$round > 0} {
    detailed_placement
  }
  estimate_parasitics -placement
  sta::worst_slack -max
  set middle_of [dict create]
  set target [dict create]
  dict for {name pins} $scan_pins {
    set group [dict get $group_of $name]
    set times {}
    foreach pin $pins {
      set time [latest_arrival $pin clk_shift$group]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    dict set middle_of $name $middle
    if {![dict exists $target $group] || $middle > [dict get $target $group]} {
      dict set target $group $middle
    }
  }
  # Capture paths between groups have a quarter of the shift period, from
  # which any difference between the groups' insertion delays is lost, so
  # every sub-tree is brought to the latest insertion of all four groups.
  # Group g's shift clock rises g quarters of its period after group 0's
  # (constraints/jerboa_fa.func.sdc), and insertion counts from that edge.
  # The target is the latest sub-tree of the first round. Taken again in
  # each round, it rose with every delay cell that overshot, from 4.09 to
  # 4.57 ns on trial C31.
  set insertion_of [dict create]
  dict for {name middle} $middle_of {
    set group [dict get $group_of $name]
    if {![dict exists $group_edge $group]} {
      dict set group_edge $group [expr {$group * [get_property [get_clocks clk_shift$group] period] / 4.0}]
    }
    set insertion [expr {$middle - [dict get $group_edge $group]}]
    dict set insertion_of $name $insertion
    if {$round == 0 && (![info exists insertion_target] || $insertion > $insertion_target)} {
      set insertion_target $insertion
    }
  }
  set added 0
  dict for {name insertion} $insertion_of {
    set remaining [expr {$insertion_target - $insertion}]
    set master_name ""
    foreach {delay cell} $delay_cells {
      if {$remaining >= $delay} {
        set master_name $cell
        break
      }
    }
    if {$master_name eq ""} {
      continue
    }
    set mux [dict get $mux_of $name]
    set input [$mux findITerm A1]
    set net [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clkbalance_$balance_cells"]
    set output [odb::dbNet_create $block "clkbalance_${balance_cells}_net"]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation {*}[$mux getLocation]
    $cell setPlacementStatus PLACED
    incr balance_cells
    incr added
  }
  if {$added == 0} {
    break
  }
}
if {$added > 0} {
  close $report
  error "the shift balance still added delay cells after $balance_rounds rounds"
}
dict for {name insertion} $insertion_of {
  report_line [format "shift sub-tree middle %8.3f ns after its edge, %+.3f ns from the target  %s" \
    $insertion [expr {$insertion - $insertion_target}] [plain_name $name]]
}
dict for {group time} $target {
  report_line [format "shift group %s, latest sub-tree middle %.3f ns, %.3f ns after its edge" $group $time \
    [expr {$time - [dict get $group_edge $group]}]]
}
report_line [format "insertion target of the shift sub-trees: %.3f ns after their edge" $insertion_target]
report_line "sub-trees balanced on their shift clock: [dict size $scan_pins]"
report_line "delay cells ahead of the shift inputs: $balance_cells, [expr {$round + 1}] readings"

# --------------------------------------------------------------------
# Setup and hold repair
# --------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10 -skip_gate_cloning
report_line "buffers of repair chains removed: [remove_buffer_chains]"
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
global_connect

set placement_errors [catch {check_placement -verbose -report_file_name $report_dir/9_cts_check.rpt} result]
report_line "check_placement: [expr {$placement_errors ? $result : "clean"}]"

# --------------------------------------------------------------------
# Result
# --------------------------------------------------------------------

estimate_parasitics -placement

set hold_area 0.0
set hold_count 0
set cell_area 0.0
set tree_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_count
  }
}
report_line [format "%-34s %10d" "clock tree buffers" $tree_count]
report_line [format "%-34s %10d  %.0f um2 (%.2f %% of cell area)" "hold buffers" $hold_count \
  $hold_area [expr {100.0 * $hold_area / $cell_area}]]
report_line [format "%-34s %10.0f um2" "standard cell area" $cell_area]

foreach {corner delay} {slow max fast max slow min fast min} {
  report_line [format "%-34s %10.3f ns" "worst $delay slack, $corner" \
    [sta::worst_slack -$delay -corner $corner]]
}
report_line [format "%-34s %10.3f ns" "setup TNS, slow" [sta::total_negative_slack -max -corner slow]]

# Every register must keep the clock gate or multiplexer that clocked it
# before the tree, copies counted as their original.
set changed_sources 0
dict for {name source} [register_sources $block] {
  set before "none"
  if {[dict exists $sources_before $name]} {
    set before [dict get $sources_before $name]
  }
  if {$before ne $source} {
    if {$changed_sources < 10} {
      report_line "clock source changed: [plain_name $name] from [plain_name $before] to [plain_name $source]"
    }
    incr changed_sources
  }
}
report_line "registers with a changed clock source: $changed_sources"
if {$changed_sources > 0} {
  close $report
  error "$changed_sources registers changed their clock gate or multiplexer"
}

set input_errors [clock_input_errors $block]
foreach line [lrange $input_errors 0 9] {
  report_line $line
}
report_line "multiplexer inputs inverted or copies with another select: [llength $input_errors]"
if {[llength $input_errors] > 0} {
  close $report
  error "[llength $input_errors] multiplexer inputs inverted or copies with another select"
}

write_db $build_dir/9_cts.odb

tee -file $report_dir/9_cts_paths.rpt -quiet \
  {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded}
tee -file $report_dir/9_cts_paths.rpt -append -quiet \
  {report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded}
tee -file $report_dir/9_cts_paths.rpt -append -quiet \
  {report_clock_skew -setup}
tee -file $report_dir/9_cts_paths.rpt -append -quiet \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}

close $report
