# --------------------------------------------------------------------
# common.tcl
# Kit views, corners and unit labels for every stage
# --------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name     RM_IHPSG13_2P_512x32_c2_bm_bist
set build_dir     build/flow
if {[info exists ::env(FLOW_BUILD_DIR)]} {
  set build_dir   $::env(FLOW_BUILD_DIR)
}
set report_dir    $build_dir/reports

file mkdir $report_dir

# --------------------------------------------------------------------
# Stage report
# --------------------------------------------------------------------

proc open_report {stage} {
  set ::report [open $::report_dir/$stage.rpt w]
}

proc report_line {text} {
  puts $text
  puts $::report $text
}

# --------------------------------------------------------------------
# Timing corners
# --------------------------------------------------------------------

# Capacitance scale of each corner against the nominal extraction
set rc_corner_scale {slow 1.12 fast 0.88}

proc read_corners {} {
  define_corners slow fast
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $::sram_dir/lib/${::sram_name}_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $::sram_dir/lib/${::sram_name}_fast_1p32V_m55C.lib
}

# Reads an extraction at each corner with the sign-off's capacitance
# scale, written into a copy's C_UNIT, since read_spef takes no scale.
proc read_corner_spef {path} {
  foreach {corner scale} $::rc_corner_scale {
    set scaled [file rootname $path]_$corner.spef
    set in  [open $path]
    set out [open $scaled w]
    set found 0
    while {!$found && [gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} {
      error "no C_UNIT line in $path"
    }
    read_spef -corner $corner $scaled
  }
}

# --------------------------------------------------------------------
# Functional constraints
# --------------------------------------------------------------------

# The flow leaves scan mode and scan enable free, so that repair sees the
# functional and the shift paths together. The sign-off modes hold them
# by case analysis, and so do the CI checks. The SDC's warnings are
# returned.
proc read_constraints {{free 1} {cut_scan 1}} {
  set sdc_file constraints/jerboa_fa.func.sdc
  if {[info exists ::env(FLOW_SDC)]} {
    set sdc_file $::env(FLOW_SDC)
  }
  tee -variable sdc_output [list read_sdc $sdc_file]
  if {$free} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    unset_case_analysis [get_pins -quiet {u_test_clocks.*scan_enable*/Q}]

    # The BIST select is held at 0 too, and repair leaves a constant net
    # alone, so its broadcast to the sixteen collars would keep its slew.
    unset_case_analysis [get_pins -quiet {u_mbist.bist_select*/Q}]
    unset_case_analysis [get_pins -quiet {g_chip[*].u_fifo_reader.sram_bist_select*/Q}]

    # With scan mode free, each sub-tree carries its functional clock and
    # its group's shift clock. The two never run together.
    set_clock_groups -logically_exclusive \
      -group [get_clocks {clk_core clk_link clk_reg}] \
      -group [get_clocks {clk_test clk_shift*}]

    # Scan data moves only while scan_en is 1, under the shift clocks. The
    # functional modes hold every scan enable at 0 by case analysis, so
    # setup to the scan data pins is cut from the functional clocks here
    # too. Hold is kept, because the kit's scan flip-flops check it with
    # no scan enable condition. The cut names every scan flip-flop, and
    # the SDC's mean clock arrival reads path tags that print it, so a
    # session that reads the SDC again leaves the cut out until its last
    # reading.
    set scan_data [get_pins -quiet */SCD]
    if {$cut_scan && [llength $scan_data] > 0} {
      set_false_path -setup -from [get_clocks {clk_core clk_link clk_reg}] -to $scan_data
    }
  }
  # The kit's layer RC puts Metal5 at half the capacitance that the
  # extraction finds on this design's long wires, so the flow's own fit
  # replaces its signal layers. The sign-off times the slow corner with
  # 1.12 times the extracted capacitance and the fast one with 0.88, and
  # so do the estimates here.
  source $::platform_dir/setRC.tcl
  source flow/layer_rc.tcl
  foreach {corner scale} $::rc_corner_scale {
    foreach {layer resistance capacitance} $layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock  -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  }

  # The kit's fanout limit of 8, which the Liberty files give as their
  # default and repair does not read from them.
  set_max_fanout 8 [current_design]
  set warnings {}
  foreach line [split $sdc_output "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
      lappend warnings $line
    }
  }
  return $warnings
}

# --------------------------------------------------------------------
# Scan twins
# --------------------------------------------------------------------

# The test clock logic (divider, scan-mode synchronizer, scan-enable and
# reset stages) runs outside the chains, so its flip-flops stay plain.
set plain_flop_pattern  {^u_test_clocks\.}

proc scan_twin {master_name} {
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} $master_name match base]} {
    return sg13g2_s$base
  }
  return ""
}

# --------------------------------------------------------------------
# Floorplan units
# --------------------------------------------------------------------

# Instance name prefixes of each floorplan unit. A chip slice is labelled
# with its chip index. The link and core common logic sits in the east
# strip, which reaches both channels without crossing the SRAM field.
set unit_patterns {
  {^g_chip\[([0-9]+)\]\.}                                            slice
  {^g_row\[[0-9]+\]\.}                                               east
  {^u_(core_common_root|core_control|core_shadow|aligner|status)\.}   east
  {^u_(mbist_root|mbist)\.}                                           east
  {^u_(link_common_root|link_control|link_shadow|stop_sync)\.}        east
  {^u_(reg_root|reg_control|regs|test_clocks)\.}                      south
}

# Database names keep the netlist's escapes (g_chip\[3\].u_lane).
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc name_label {name} {
  set name [plain_name $name]
  foreach {pattern unit} $::unit_patterns {
    if {[regexp $pattern $name match chip]} {
      if {$unit eq "slice"} {
        return $chip
      }
      return $unit
    }
  }
  return ""
}

# Synthesis keeps names on registers and instantiated cells only. An
# unnamed gate takes a unit only when it has labelled neighbours on both
# its input and its output nets, over nets of small fanout, and all of
# them have that unit. This spreads until no label changes. A gate
# between two units stays free, since a wrong label pulls it into a far
# region.
proc label_units {block} {
  set labels [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set label [name_label [$inst getName]]
    if {$label ne ""} {
      dict set labels [$inst getName] $label
    } elseif {![$inst isBlock]} {
      lappend open $inst
    }
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    set found {}
    set still_open {}
    foreach inst $open {
      set sides [dict create input {} output {}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 24} {
          continue
        }
        set side [expr {[$iterm isOutputSignal] ? "output" : "input"}]
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {[dict exists $labels $other_name]} {
            dict lappend sides $side [dict get $labels $other_name]
          }
        }
      }
      set units [lsort -unique [concat [dict get $sides input] [dict get $sides output]]]
      if {[llength $units] == 1 && [llength [dict get $sides input]] > 0 &&
          [llength [dict get $sides output]] > 0} {
        lappend found [$inst getName] [lindex $units 0]
      } else {
        lappend still_open $inst
      }
    }
    foreach {name label} $found {
      dict set labels $name $label
    }
    set open $still_open
    if {[llength $found] == 0} {
      break
    }
  }
  return $labels
}

# --------------------------------------------------------------------
# Antenna reading
# --------------------------------------------------------------------

# check_antennas judges each layer by the diffusion that joins the gate
# at or below it, as the strict reading of the kit's deck does, but it
# leaves out the Metal1 inside the cells, which added up to 4 to the ratio
# on R8. The antenna rounds work to a limit of 170, 15% under the kit's
# 200.
set antenna_limit 170

# check_antennas counts no metal inside a macro, although an SRAM address
# pin carries 14.6 um2 of its own over a gate of 0.2 um2. For the check
# and the repair the SRAMs take a run-time copy of their LEF, in which
# each input's gate area is cut by its own metal over the limit. The
# wires outside then reach the limit where the whole net does. The limit
# is the cumulative metal ratio of a gate that no diffusion joins at or
# below the layer. The copy is deleted once read, because KLayout reads
# every LEF beside the DEF when it streams the GDS.
set kit_antenna_limits [dict create]

proc use_strict_antennas {limit} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    if {![dict exists $::kit_antenna_limits [$layer getName]]} {
      dict set ::kit_antenna_limits [$layer getName] [$rule getCAR]
    }
    $rule setCAR $limit
  }

  set copy $::build_dir/${::sram_name}_antenna.lef
  set in   [open $::sram_dir/lef/$::sram_name.lef]
  set out  [open $copy w]
  set own_metal 0.0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*PIN\s} $line]} {
      set own_metal 0.0
    } elseif {[regexp {ANTENNAPARTIALMETALAREA\s+(\S+)} $line match area]} {
      set own_metal [expr {$own_metal + $area}]
    } elseif {[regexp {^(\s*ANTENNAGATEAREA\s+)(\S+)(.*)$} $line match head area tail]} {
      set cut [expr {max($area - $own_metal / $limit, $area / 20.0)}]
      set line [format "%s%.5f%s" $head $cut $tail]
    }
    puts $out $line
  }
  close $in
  close $out
  read_lef -library $copy
  file delete $copy
  swap_sram_views ${::sram_name}_antenna
}

# Returns the SRAMs to the kit's LEF and the layers to the kit's limit.
# The copy's library is removed, so the database never holds it.
proc use_kit_antennas {} {
  swap_sram_views $::sram_name
  odb::dbLib_destroy [[ord::get_db] findLib ${::sram_name}_antenna]
  dict for {name limit} $::kit_antenna_limits {
    [[[ord::get_db_tech] findLayer $name] getDefaultAntennaRule] setCAR $limit
  }
}

proc swap_sram_views {library} {
  set master [[[ord::get_db] findLib $library] findMaster $::sram_name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_name} {
      $inst swapMaster $master
    }
  }
}

# --------------------------------------------------------------------
# Clock multiplexer inputs
# --------------------------------------------------------------------

# Every multiplexer must take its functional clock through an even number
# of inverters from its pin, and its shift clock through none below its
# driver, and every copy must share its original's select. Returns one
# line for each that does not.
proc clock_inversions {iterm} {
  set count 0
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return $count
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [string match *u_driver* [$driver getName]]} {
      return $count
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}

proc clock_input_errors {block} {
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
    if {$original eq "NULL" || [[$original findITerm S] getNet] ne [[$inst findITerm S] getNet]} {
      lappend errors "[plain_name [$inst getName]] has another select than its original"
    }
  }
  return $errors
}

# --------------------------------------------------------------------
# Macro and supply checks
# --------------------------------------------------------------------

# Returns the number of SRAMs that are unplaced, off the manufacturing or
# row grid, outside the core or overlapping another.
proc check_macros {block} {
  set dbu        [$block getDbUnitsPerMicron]
  set core       [$block getCoreArea]
  set grid       [[$block getTech] getManufacturingGrid]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set name [plain_name [$inst getName]]
    set box [$inst getBBox]
    set faults {}
    if {![$inst isFixed]} {
      lappend faults "not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "off the manufacturing grid"
    }
    if {([$box yMin] - [$core yMin]) % $row_height} {
      lappend faults "off the row grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "overlaps [plain_name [$other getName]]"
      }
    }
    foreach fault $faults {
      report_line "illegal macro: $name $fault"
    }
    if {[llength $faults] > 0} {
      incr illegal
    }
  }
  return $illegal
}

# Returns the number of SRAM supply pin shapes that are off their net or
# lie under no via of it.
proc check_sram_supply {block} {
  set dbu [$block getDbUnitsPerMicron]
  set via_boxes [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          dict lappend via_boxes [$net getName]:[expr {[$box xMin] / 100000}] $box
        }
      }
    }
  }

  set unreached 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set pin "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        report_line "unconnected: $pin"
        incr unreached
        continue
      }
      foreach shape [$iterm getGeometries] {
        set rect [lindex $shape 1]
        set found 0
        for {set bucket [expr {[$rect xMin] / 100000 - 1}]} {$bucket <= [$rect xMax] / 100000} {incr bucket} {
          if {![dict exists $via_boxes [$net getName]:$bucket]} {
            continue
          }
          foreach box [dict get $via_boxes [$net getName]:$bucket] {
            if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
                [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
              set found 1
            }
          }
        }
        if {!$found} {
          report_line [format "no via: %s at %.2f %.2f" $pin \
            [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}]]
          incr unreached
        }
      }
    }
  }
  return $unreached
}

# --------------------------------------------------------------------
# Unit regions
# --------------------------------------------------------------------

# Moves every member of a unit region that lies outside it back inside,
# folded about the edge that it crossed at half its distance beyond it,
# so that cells pulled in keep their spread and do not pile up on the
# edge. Returns the count and the total distance moved. Regions are a dict
# of unit to {x0 y0 x1 y1 insts}.
proc fold_into {low high position size} {
  if {$position < $low} {
    set position [expr {$low + ($low - $position) / 2}]
  } elseif {$position + $size > $high} {
    set position [expr {$high - $size - ($position + $size - $high) / 2}]
  }
  return [expr {min(max($position, $low), $high - $size)}]
}

proc pull_into_regions {regions} {
  set moved    0
  set distance 0
  dict for {unit region} $regions {
    lassign $region x0 y0 x1 y1 insts
    foreach inst $insts {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        continue
      }
      set new_x [fold_into $x0 $x1 [$box xMin] [expr {[$box xMax] - [$box xMin]}]]
      set new_y [fold_into $y0 $y1 [$box yMin] [expr {[$box yMax] - [$box yMin]}]]
      incr distance [expr {abs($new_x - [$box xMin]) + abs($new_y - [$box yMin])}]
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  return [list $moved $distance]
}

# --------------------------------------------------------------------
# Endpoint slack
# --------------------------------------------------------------------

# Writes the setup slack at slow of every register data pin and output
# port under 2 ns, for comparing one stage's reading with another's.
proc write_endpoint_slack {path} {
  set out [open $path w]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 2.0} {
      puts $out [format "%s\t%.4f" [get_full_name $pin] $slack]
    }
  }
  close $out
}

# --------------------------------------------------------------------
# Buffer chains from timing repair
# --------------------------------------------------------------------

# repair_timing can string dozens of single buffers along one net and
# then fail on that path. Buffers that it inserted and that drive only
# another such buffer are removed, with the first of each chain.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getITermCount] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [string match rebuffer* [$load getName]] &&
          [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend names [$inst getName] [$load getName]
      }
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
