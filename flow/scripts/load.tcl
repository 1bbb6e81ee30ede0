set_thread_count 4

set script_dir [file dirname [info script]]
set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
set block ""
set primary_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
# The releases are the platform's own, named in its config.mk.
foreach vt $::env(VT_LIST) {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

proc read_physical_views {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_LIST) {
    set tag [string map {VT ""} $vt]
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Every object query in the SDC must match. OpenSTA only warns on an empty
# match, so the queries are wrapped while the file is read and the stage stops.
proc read_constraints {} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [sdc_QUERY {*}$args]
      if {[llength $found] == 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $::env(SDC_FILE)
  # A partition's ports are timed against the budgets that the routed top
  # leaves it, as its sign-off times them, in the mode that BUDGET_MODE names.
  if {[info exists ::env(BUDGET_SDC)] && $::env(BUDGET_SDC) ne ""} {
    set ::budget_mode $::env(BUDGET_MODE)
    read_sdc $::env(BUDGET_SDC)
  }
  foreach query $queries {
    rename $query {}
    rename sdc_$query $query
  }
  if {[llength $::unmatched] > 0} {
    foreach miss $::unmatched {
      puts "ERROR: constraint matches nothing: $miss"
    }
    error "[llength $::unmatched] constraint queries in the constraints match nothing"
  }
}

proc check_constraints {} {
  with_output_to_variable findings { check_setup -verbose }
  if {[string trim $findings] ne ""} {
    puts $findings
    error "check_setup found unconstrained or unclocked timing (see above)"
  }
}

proc insts_of_master {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macros must sit inside the core, on the manufacturing grid, unrotated or
# mirrored only (their pins are on M4), fixed, and clear of one another.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach a $macros {
    foreach b $macros {
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[string compare [$a getName] [$b getName]] < 0 &&
          [$box_a xMax] > [$box_b xMin] && [$box_b xMax] > [$box_a xMin] &&
          [$box_a yMax] > [$box_b yMin] && [$box_b yMax] > [$box_a yMin]} {
        lappend faults "[$a getName] overlaps [$b getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "ERROR: illegal macro: $fault"
    }
    error "[llength $faults] macro placement faults"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Pins go on M5 tracks, evenly over the given spans of the north or south
# edge and in the order given, so that buses stay in bit order.
proc spread_pins {names edge spans} {
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set pitch [expr {$total / [llength $names]}]
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [$die yMax] / 1000.0 : [$die yMin] / 1000.0}]
  set index 0
  foreach span $spans {
    lassign $span first last
    set count [expr {int(round(($last - $first) / $pitch))}]
    if {$span eq [lindex $spans end]} {
      set count [expr {[llength $names] - $index}]
    }
    for {set i 0} {$i < $count && $index < [llength $names]} {incr i} {
      set x [expr {$first + ($i + 0.5) * ($last - $first) / $count}]
      set x [format %.3f [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]]
      place_pin -pin_name [lindex $names $index] -layer M5 -location "$x $y" \
        -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
      incr index
    }
  }
  if {$index != [llength $names]} {
    error "spread_pins placed $index of [llength $names] pins"
  }
}

# Every supply pin is on its net, and both nets form one connected grid.
proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] > 0} {
    puts "ERROR: supply pins left unconnected: [lrange $unconnected 0 19]"
    error "[llength $unconnected] unconnected supply pins"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::build_dir/$net.grid.rpt
  }
}

proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  set ::block [ord::get_db_block]
  read_constraints
  # The functional SDC holds scan_en at 0. The flow frees it again so that
  # repair buffers the enable net and sees the scan paths for hold. Its setup
  # is left to the shift mode's 10 ns period, as in sign-off, where the
  # functional mode has no path from scan_en at all.
  if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# PORT NET NAMES
# Buffering at a port can leave the port's name on an inner net, and scan
# stitching leaves the driver of a port's old constant on a net with no load.
# write_verilog would join such a net to the port, so leftover buffer, inverter
# and tie drivers go, and each port's net takes the port's name.
proc tidy_port_nets {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getBTerms]] > 0} continue
      set iterms [$net getITerms]
      if {[llength $iterms] != 1} continue
      set iterm [lindex $iterms 0]
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      set inner "${name}_inner"
      set count 0
      while {[$block findNet $inner] ne "NULL"} {
        set inner "${name}_inner[incr count]"
      }
      $other rename $inner
    }
    $net rename $name
  }
}

# MIRRORING
# optimize_mirroring gave another result from run to run in a session that
# had used four threads: mre_top's placement came out three ways in four
# runs from one database, and mre_slice's differed from the release build's,
# while single-threaded runs agreed. So it runs on the written database in a
# fresh single-threaded session, whose orientations are applied here.
proc mirror_cells {} {
  set odb $::build_dir/mirror.odb
  set orientations $::build_dir/mirror.txt
  write_db $odb
  puts [exec env MIRROR_ODB=$odb MIRROR_OUT=$orientations \
    openroad -exit -no_init -threads 1 $::script_dir/mirror.tcl |& grep DPL-002]
  set stream [open $orientations]
  set flipped 0
  while {[gets $stream line] >= 0} {
    lassign $line name orientation
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "mirroring names $name, which is not in the design"
    }
    if {[$inst getOrient] ne $orientation} {
      $inst setLocationOrient $orientation
      incr flipped
    }
  }
  close $stream
  file delete $odb $orientations
  puts "Mirroring: $flipped cells flipped"
}

proc save_stage {stage} {
  tidy_port_nets
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# HOLD REPAIR
# The delay cells HB1xp67 to HB4xp67, which the platform's list of cells not
# to use bars, are allowed for hold repair alone. The repair takes one cell
# for all its buffers, the one that it rates best, so the caller names
# which. Most of a partition's hold buffers sit on the scan paths, from a
# flop's QN to the next flop's SI, and each needs only a few picoseconds:
# with BUFx2 the slice's 1,795 scan-path buffers brought its hold cells to
# 10.28% of its cell area, against the specification's limit under 10%;
# with all four delay cells free it took HB4xp67 everywhere and 10.07%; with
# HB1xp67 alone, 7.91% after global route (this pass's slice runs, the last
# in a scratch folder from the same placement). The top's deficits are
# larger, and it frees all four. Repair keeps 10 ps of setup slack on the
# paths it delays. Where it stops at its buffer limit (RSZ-0060) the stage
# goes on, and the stage report shows the hold slack that is left.
proc repair_hold {{cells HB*xp67_ASAP7_75t_*}} {
  set delay_cells [get_lib_cells $cells]
  unset_dont_use $delay_cells
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 10 -max_buffer_percent 30} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Hold repair stopped at the buffer limit: $message"
  }
  set_dont_use $delay_cells
}

# The masters in the block that have no signal pin (taps, fill, decap),
# which a netlist for timing leaves out.
proc physical_masters {} {
  set seen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[dict exists $seen $master]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set seen $master $signals
  }
  set masters {}
  dict for {master signals} $seen {
    if {$signals == 0} {
      lappend masters [$master getName]
    }
  }
  return [lsort $masters]
}
