source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1

# TIMING ECO
# The global-route stage repairs nothing (see the route script), so the
# misses that the tree stage's repair left on the routed top are repaired
# here, on the routed database with its extracted parasitics. The tap trim
# chosen in the route stage is applied first; it swaps flavours of one
# footprint, so the route stage's extraction still holds.
load_stage 6_route
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_propagated_clock [all_clocks]
source $build_dir/6_route.tap_trim.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_stage 6_eco.before

# Cells already placed stay where they are; only the cells that repair adds
# or resizes are legalised, and only the nets whose pins they touch lose
# their wires and are routed again.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# HOLD CELLS ON SETUP PATHS
# The tree stage's hold repair can leave a delay cell on a path whose
# setup slack shrinks once routed: an HB4xp67 of 152.9 ps on the path from
# copy2_ready to a copy error flag left -34.7 ps at SS (run
# 2026-12-22-top-10), and timing repair could not rebuffer round it. Such
# a cell steps down to the next smaller delay cell while that helps setup.
# The cell sits before a fork, and hold on the other branch then needs
# delay of its own: hold repair, which keeps 10 ps of setup slack on the
# paths it delays, puts that after the fork.
proc step_down_hold_cells {} {
  set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set stepped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0 -sort_by_slack] {
    set endpoint [get_property [lindex [get_property $path points] end] pin]
    foreach point [get_property $path points] {
      set inst [$::block findInst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]]
      if {$inst eq "NULL" || ![regexp {(^|/)hold\d+$} [$inst getName]]} {
        continue
      }
      while {[regexp {^(HB[2-4]xp67)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> cell vt]} {
        set current [[$inst getMaster] getName]
        set smaller [lindex $ladder [expr {[lsearch $ladder $cell] + 1}]]_ASAP7_75t_$vt
        set setup_before [get_property $endpoint slack_max]
        replace_cell [$inst getName] $smaller
        if {[get_property $endpoint slack_max] <= $setup_before} {
          replace_cell [$inst getName] $current
          break
        }
        incr stepped
      }
    }
  }
  puts "ECO: $stepped delay cell steps down on setup paths"
}

global_route -start_incremental
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
step_down_hold_cells
set_dont_use $delay_cells
repair_design -slew_margin 10 -cap_margin 10
# Setup is repaired to 5 ps, since the nets that the ECO routes again are
# estimated here: repaired to 0 ps, copy2_ready to a copy error flag came
# out at -0.6 ps after the final extraction (run 2026-12-22-top-11).
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold_ladder
join_fences
foreach inst $locked {
  if {[dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
legalise_in_fences
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO: [llength $changed] cells added or resized, [dict size $touched] nets routed again"

detailed_route -output_drc $build_dir/6_eco.drc.rpt -droute_end_iter 64 -verbose 1
set markers [exec sh -c "grep -c '^violation type' $build_dir/6_eco.drc.rpt || true"]
puts "ECO detailed route: $markers violations"
if {$markers > 0} {
  save_stage 6_eco_drc
  error "the timing ECO left $markers routing violations, see $build_dir/6_eco.drc.rpt"
}
check_placement -verbose
save_stage 6_eco
