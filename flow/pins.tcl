# --------------------------------------------------------------------
# pins.tcl
# Signal pins by edge, beside the units they serve
# --------------------------------------------------------------------

source flow/common.tcl
open_report 4_pins

read_db $build_dir/3_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# --------------------------------------------------------------------
# Channel and band heights from the placed SRAMs
# --------------------------------------------------------------------

set row_bottom [dict create]
set row_top    [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  regexp {^g_chip\[([0-9]+)\]\.} [plain_name [$inst getName]] match chip
  dict set sram_insts $chip $inst
  set row [lindex {A B C D} [expr {2 * ($chip >= 8) + $chip % 2}]]
  dict set row_bottom $row [expr {[[$inst getBBox] yMin] / double($dbu)}]
  dict set row_top    $row [expr {[[$inst getBBox] yMax] / double($dbu)}]
}

set north_channel [list [dict get $row_top B] [dict get $row_bottom A]]
set band          [list [dict get $row_top C] [dict get $row_bottom B]]
set south_channel [list [dict get $row_top D] [dict get $row_bottom C]]
set die_right     [expr {[$die xMax] / double($dbu)}]

report_line [format "north channel  %8.2f to %8.2f um" {*}$north_channel]
report_line [format "band           %8.2f to %8.2f um" {*}$band]
report_line [format "south channel  %8.2f to %8.2f um" {*}$south_channel]

# --------------------------------------------------------------------
# Ports by interface
# --------------------------------------------------------------------

set lane_ports [dict create]
set edge_ports [dict create west {} east_north {} east_south {} east_band {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^link_data\[([0-9]+)\]$} $name match bit]} {
    dict lappend lane_ports [expr {$bit / 16}] $name
  } elseif {[regexp {^link_(valid|pause)\[([0-9]+)\]$} $name match kind lane]} {
    dict lappend lane_ports $lane $name
  } elseif {$name in {clk_link rst_link_n}} {
    dict lappend edge_ports west $name
  } elseif {[string match axis0_* $name]} {
    dict lappend edge_ports east_north $name
  } elseif {[string match axis1_* $name]} {
    dict lappend edge_ports east_south $name
  } elseif {$name in {clk_core rst_core_n}} {
    dict lappend edge_ports east_band $name
  } elseif {[regexp {^(reg_|scan_|clk_test$|clk_reg$|rst_reg_n$)} $name]} {
    dict lappend edge_ports south $name
  } else {
    error "port $name has no edge"
  }
}

# --------------------------------------------------------------------
# West edge: links
# --------------------------------------------------------------------

# Each channel's west edge is cut into eight slots, the lanes of its
# upper SRAM row (even chips) above those of its lower row.
proc lane_slot {lane channel} {
  set low  [lindex $channel 0]
  set high [lindex $channel 1]
  set slot [expr {($lane % 8) % 2 ? ($lane % 8) / 2 : 4 + ($lane % 8) / 2}]
  set pitch [expr {($high - $low) / 8.0}]
  return [format "%.2f-%.2f" [expr {$low + $slot * $pitch + 2}] [expr {$low + ($slot + 1) * $pitch - 2}]]
}

foreach lane [lsort -integer [dict keys $lane_ports]] {
  set channel [expr {$lane < 8 ? $north_channel : $south_channel}]
  set range [lane_slot $lane $channel]
  set_io_pin_constraint -pin_names [dict get $lane_ports $lane] -region left:$range
  report_line [format "lane %-2d  west  %s um  %d pins" $lane $range [llength [dict get $lane_ports $lane]]]
}

set_io_pin_constraint -pin_names [dict get $edge_ports west] -region left:[format "%.2f-%.2f" {*}$band]

# --------------------------------------------------------------------
# East edge: streams and the core clock
# --------------------------------------------------------------------

set_io_pin_constraint -pin_names [dict get $edge_ports east_north] -region right:[format "%.2f-%.2f" {*}$north_channel]
set_io_pin_constraint -pin_names [dict get $edge_ports east_south] -region right:[format "%.2f-%.2f" {*}$south_channel]
set_io_pin_constraint -pin_names [dict get $edge_ports east_band]  -region right:[format "%.2f-%.2f" {*}$band]

# --------------------------------------------------------------------
# South edge: register port and test
# --------------------------------------------------------------------

# The south ports sit below the last SRAM column, beside the register
# block and test clocks.
set south_left [expr {[[[dict get $sram_insts 15] getBBox] xMin] / double($dbu)}]
set_io_pin_constraint -pin_names [dict get $edge_ports south] \
  -region bottom:[format "%.2f-%.2f" $south_left [expr {$die_right - 20}]]

foreach edge {west east_north east_band east_south south} {
  report_line [format "%-11s %4d pins" $edge [llength [dict get $edge_ports $edge]]]
}

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance 20 -min_distance 2

write_db $build_dir/4_pins.odb
close $report
