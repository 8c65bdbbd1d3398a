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
      return [regsub {(_copy[0-9]+|_port)$} [$driver getName] ""]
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
# Sub-tree multiplexers
# --------------------------------------------------------------------

# The placer leaves some sub-tree multiplexers up to 800 um from the
# registers that they clock, between those and the clock ports. Each is
# moved beside the register nearest to the centre of its loads. The
# centre itself often falls on the SRAM, from where legalization took a
# multiplexer 450 um away.
set clock_muxes [get_cells *.u_clock_mux.u_cell]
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
detailed_placement
report_line "sub-tree multiplexers moved to their loads: [llength $clock_muxes]"

# The tree builder moves a multiplexer toward the trunk, up to 450 um,
# unless it is held.
foreach mux $clock_muxes {
  [sta::sta_to_db_inst $mux] setPlacementStatus FIRM
}

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold
# eight sinks at most. Every sub-tree starts at its clock multiplexer and
# is built with the same buffers and cluster rules. Levels are not
# balanced below the clock gates, which added three levels to the row
# trees, and buffers stand 500 um apart on the trunks. The tree builder
# finds no physical cell for its dummy loads on this kit (CTS-0118), so
# they are left out.
clock_tree_synthesis \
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

# The tree builder clones a shift clock driver that has many loads, and
# the clone's output carries no generated clock, so the sub-trees behind
# it would lose their shift clock. Each clone is turned into a larger
# buffer behind its driver and named as a part of it.
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set merged_clones 0
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(u_test_clocks\.g_shift.*)\.u_cell$} [$inst getName] -> driver_name]} {
    continue
  }
  set original [$block findInst "${driver_name}.u_cell"]
  set input [$inst findITerm A]
  $input disconnect
  $input connect [[$original findITerm X] getNet]
  $inst swapMaster $branch_master
  $inst rename "${driver_name}.u_branch_$merged_clones"
  [[$inst findITerm X] getNet] setSigType CLOCK
  incr merged_clones
}
report_line "shift clock driver clones made branch buffers: $merged_clones"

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
# up to 0.17 pF, in 0.89 ns at slow, and the clk_core input pin drove
# the wire to the trunk's first buffer in 0.40 ns. A large buffer now
# stands beside each multiplexer and each clock input and takes over
# its loads, and the pins below are moved up to that buffer's net at
# most.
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
foreach port {clk_core clk_link clk_reg clk_test} {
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
# East port registers on the first branch
# --------------------------------------------------------------------

# The stream ports are timed against the clk_core pin, which leaves about
# 2.8 ns for insertion, clock-to-output and wire. The two row sub-trees,
# which hold the east port registers, take clk_core from the net after
# the trunk's first buffer, ahead of the balanced trunk to the slices.
set moved_rows 0
foreach root [get_cells {g_row*.u_row_root.u_clock_mux.u_cell}] {
  incr moved_rows [lift_pin [[sta::sta_to_db_inst $root] findITerm A0] 20]
}
report_line "row multiplexer inputs moved up the trunk: $moved_rows levels in all"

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
# taken west to east, go to new buffers of eight loads each.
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
# Shift clock balance
# --------------------------------------------------------------------

# The sub-trees of one shift group took its shift clock up to 0.9 ns
# apart, from their sizes and their distance to the driver. Delay cells
# ahead of an early multiplexer's shift input bring the mean arrival at
# its scan flip-flops, sampled at about 24, to the latest of its group,
# in rounds that measure again on the propagated clocks. The functional clocks do not pass
# them.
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
  if {[llength $pins] > 0} {
    set step [expr {max(1, [llength $pins] / 24)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend sample [lindex $pins $index]
    }
    dict set scan_pins [get_full_name $mux] $sample
    dict set group_of [get_full_name $mux] $group
    dict set mux_of [get_full_name $mux] [sta::sta_to_db_inst $mux]
  }
}

set delay_cells {
  0.60 sg13g2_dlygate4sd3_1
  0.32 sg13g2_dlygate4sd2_1
  0.22 sg13g2_dlygate4sd1_1
  0.08 sg13g2_buf_1
}
set balance_cells 0
set group_edge [dict create]
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set mean_of [dict create]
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
    set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
    dict set mean_of $name $mean
    if {![dict exists $target $group] || $mean > [dict get $target $group]} {
      dict set target $group $mean
    }
  }
  # Capture paths between groups have a quarter of the shift period, from
  # which any difference between the groups' insertion delays is lost, so
  # every sub-tree is brought to the latest insertion of all four groups.
  # Group g's shift clock rises g quarters of its period after group 0's
  # (constraints/jerboa_fa.func.sdc), and insertion counts from that edge.
  set insertion_target ""
  set insertion_of [dict create]
  dict for {name mean} $mean_of {
    set group [dict get $group_of $name]
    if {![dict exists $group_edge $group]} {
      dict set group_edge $group [expr {$group * [get_property [get_clocks clk_shift$group] period] / 4.0}]
    }
    set insertion [expr {$mean - [dict get $group_edge $group]}]
    dict set insertion_of $name $insertion
    if {$insertion_target eq "" || $insertion > $insertion_target} {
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
dict for {group time} $target {
  report_line [format "shift group %s, latest sub-tree mean %.3f ns, %.3f ns after its edge" $group $time \
    [expr {$time - [dict get $group_edge $group]}]]
}
report_line [format "insertion target of the shift sub-trees: %.3f ns after their edge" $insertion_target]
report_line "sub-trees balanced on their shift clock: [dict size $scan_pins]"
report_line "delay cells ahead of the shift inputs: $balance_cells in [expr {$round + 1}] rounds"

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
