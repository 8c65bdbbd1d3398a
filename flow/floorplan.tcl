# --------------------------------------------------------------------
# floorplan.tcl
# Core outline, rows and routing tracks
# --------------------------------------------------------------------

source flow/common.tcl
open_report 2_floorplan

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_name.lef
read_corners
read_verilog $build_dir/1_synth.v
link_design jerboa_fa

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Netlist clean-up
# --------------------------------------------------------------------

# Remove only the buffers that synthesis inserted (unnamed instances).
# The clock buffers instantiated in the RTL keep their names and stay.
set synthesis_buffers {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
  if {[regexp {^_[0-9]+_$} [get_full_name $inst]]} {
    lappend synthesis_buffers $inst
  }
}
report_line "synthesis buffers removed: [llength $synthesis_buffers]"
if {[llength $synthesis_buffers] > 0} {
  remove_buffers {*}$synthesis_buffers
}

repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# --------------------------------------------------------------------
# Core size
# --------------------------------------------------------------------

# Flip-flops are counted at their scan twins' area, because scan
# replacement follows before placement.
set cell_area    0.0
set scan_area    0.0
set macro_area   0.0
set macro_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![regexp $plain_flop_pattern [plain_name [$inst getName]]]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
  }
  set scan_area [expr {$scan_area + $area}]
}

foreach library [[ord::get_db] getLibs] {
  if {[$library findSite CoreSite] ne "NULL"} {
    set site [$library findSite CoreSite]
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# The outline was fixed at RTL freeze from 52% of the scan netlist at
# 1.5 : 1. The utilization below is that of the current netlist.
set core_width  3096.00
set core_height 2063.88

report_line [format "%-34s %12.0f um2" "standard cells, as synthesized" $cell_area]
report_line [format "%-34s %12.0f um2" "standard cells, with scan twins" $scan_area]
report_line [format "%-34s %12.0f um2  (%d macros)" "macros" $macro_area $macro_count]
report_line [format "%-34s %12.2f x %.2f um" "core" $core_width $core_height]
report_line [format "%-34s %12.2f %%" "utilization, as synthesized" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
report_line [format "%-34s %12.2f %%" "utilization, with scan twins" \
  [expr {100.0 * ($scan_area + $macro_area) / ($core_width * $core_height)}]]

# --------------------------------------------------------------------
# Outline and rows
# --------------------------------------------------------------------

# The margin is a whole number of Metal2 and Metal3 pitches, so the
# routing tracks from the die origin also fit the cells' pin grid.
set margin_x  [expr {21 * 0.48}]
set margin_y  [expr {3 * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

report_line [format "%-34s %12.2f x %.2f um" "die" $die_width $die_height]
report_line [format "%-34s %12d" "rows" [llength [$block getRows]]]

# --------------------------------------------------------------------
# Routing tracks
# --------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

write_db $build_dir/2_floorplan.odb
close $report
