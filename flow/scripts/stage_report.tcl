source [file join [file dirname [info script]] clock_arrivals.tcl]

proc slack_line {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  return [format "%-6s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
}

# Hold buffers are the resizer's, named hold<N>.
proc hold_buffers {} {
  set count 0
  set area 0.0
  set cell_area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  return [list $count $area $cell_area]
}

proc report_stage {stage} {
  set report [open $::build_dir/$stage.rpt w]
  puts $report "$::design $stage"
  puts $report ""
  puts $report "TIMING"
  foreach corner {slow fast} {
    foreach side {max min} {
      puts $report [slack_line $corner $side]
    }
  }

  puts $report ""
  puts $report "CLOCK (nominal latency from core_clk, ps)"
  set registers [port_registers]
  set all [all_registers -clock core_clk -cells]
  set all [get_cells [lsearch -all -inline -not -glob [lmap inst $all {
    expr {[string match ICG* [get_property $inst ref_name]] || [string match fakeram* [get_property $inst ref_name]] ? "" : [get_full_name $inst]}
  }] ""]]
  foreach {label group} [list "port registers" $registers "all registers" $all] {
    set slow {}
    set fast {}
    foreach inst $group {
      lassign [nominal_arrivals [clock_pin $inst]] s f
      lappend slow $s
      lappend fast $f
    }
    puts $report [format "%-15s %5d  SS mean %6.1f min %6.1f max %6.1f  FF mean %6.1f min %6.1f max %6.1f" $label [llength $group] \
      [mean $slow] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
      [mean $fast] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  }
  foreach sram [srams] {
    if {[[$sram findITerm clk] getNet] eq "NULL"} {
      puts $report "[$sram getName] clock not connected"
      continue
    }
    lassign [sram_advance $sram] slow fast
    puts $report [format "SRAM advance %-40s SS %6.1f  FF %6.1f" [$sram getName] $slow $fast]
  }

  puts $report ""
  lassign [hold_buffers] count area cell_area
  puts $report [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 cell area" $count $area [expr {100.0 * $area / $cell_area}] $cell_area]
  close $report
  report_design_area >> $::build_dir/$stage.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build_dir/$stage.rpt
  puts [exec cat $::build_dir/$stage.rpt]
}
