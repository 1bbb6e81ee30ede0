source [file join [file dirname [info script]] top_corners.tcl]

# VT CLOSING
# The ECO routes every signal net again after its repairs, which it times
# on the route stage's wires, and the new wires can leave a few ps of miss:
# copy3_ready to the third copy buffer's head clock gate came out at -3.0 ps
# at SS (run 2026-12-23-top-22). Those last misses are closed here on the
# extracted ECO database by threshold voltage alone, which keeps every
# footprint and wire. The swaps are written for the final stage, which
# applies them to the ECO database, because extraction drops the router's
# patches from the session's database.
load_routed_stage 6_eco
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_close.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_close.spef
}
read_port_constraints
# The ECO's flat port reference holds here too (see top_corners.tcl).
hold_to_flat_reference [read_flat_reference_shift $build_dir/6_eco.flat_reference.rpt]

set tags [lmap vt $::env(VT_LIST) {string map {VT ""} $vt}]
set setup_margin 3.0
set swaps {}

proc worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# The combinational cells of a path's data part, each once, in the order of
# their names. Sorted as handles, they came in the order of their addresses
# in memory, which changes from run to run: two clean builds of 731b706
# tried the swaps in another order, kept six and five, and wrote different
# databases from the same ECO database (runs 2026-12-23-release-3 and
# 2026-12-23-repeat-3). Sorted by name, two runs of the closing and final
# stages from the repeat's ECO database wrote the same databases (run
# 2026-12-24-repeat-4).
proc data_cells {path} {
  set cells {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
  }
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}

proc flavour {inst tag} {
  set current [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} $current -> stem from] || $from eq $tag} {
    return ""
  }
  if {[llength [get_lib_cells -quiet $stem$tag]] == 0} {
    return ""
  }
  return $stem$tag
}

# A swap stays if it helps its endpoint by 0.2 ps or more and leaves the
# other side no worse than it was or than zero.
proc try_swap {inst cell endpoint side} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set slack_before [get_property $endpoint [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  set other_before [worst $other]
  set current [[$inst getMaster] getName]
  replace_cell [$inst getName] $cell
  set slack [get_property $endpoint [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack < $slack_before + 0.2 || [worst $other] < min(0.0, $other_before)} {
    replace_cell [$inst getName] $current
    return 0
  }
  lappend ::swaps [list [$inst getName] $cell]
  return 1
}

puts [format "Close: setup %.1f ps, hold %.1f ps before" [worst max] [worst min]]
foreach {side tag limit} [list max [lindex $tags end] $setup_margin min [lindex $tags 0] 0.0] {
  for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    # A swap retimes the design and frees the paths found before it, so
    # each path's endpoint and cells are taken out first.
    set candidates {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 20 -slack_max $limit -sort_by_slack] {
      lappend candidates [list [get_full_name [get_property $path endpoint]] [data_cells $path]]
    }
    foreach candidate $candidates {
      lassign $candidate endpoint_name cells
      set endpoint [sta::find_pin $endpoint_name]
      foreach inst $cells {
        set cell [flavour $inst $tag]
        if {$cell ne ""} {
          incr changed [try_swap $inst $cell $endpoint $side]
        }
      }
    }
    puts [format "Close: %s round %d, %d swaps, setup %.1f ps, hold %.1f ps" $side $round $changed [worst max] [worst min]]
    if {$changed == 0} {
      break
    }
  }
}

set channel [open $build_dir/6_eco.vt_close.tcl w]
foreach swap $swaps {
  puts $channel [list replace_cell {*}$swap]
}
close $channel
puts "Close: [llength $swaps] threshold-voltage swaps written"
