source [file join [file dirname [info script]] top_corners.tcl]

# TIMING ECO
# The global-route stage repairs nothing (see the route script), so the
# misses that the tree stage's repair left on the routed top are repaired
# here, on the routed database with its extracted parasitics. The tap trim
# chosen in the route stage is applied first; it swaps flavours of one
# footprint, so the route stage's extraction still holds.
load_routed_stage 6_route
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_propagated_clock [all_clocks]
source $build_dir/6_route.tap_trim.tcl
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_route.spef
}
read_port_constraints

# TOP TAP
# The route stage balances the partitions' taps among themselves on the
# extracted wires. The top's tap is then brought back into the window that
# the tree stage aimed at, no later than the latest partition tap and at
# most 15 ps before it, by the threshold voltage of the top branch's
# buffers. Routed, the top's branch came out slower than its estimate: its
# tap stood 12.6 ps after the latest partition tap, and the tap skew was
# 21.6 ps against the limit of 20 (run 2026-12-22-top-18).
proc top_tap_error {} {
  set taps [tap_arrivals SS]
  set latest -1e30
  dict for {name arrival} $taps {
    if {$name ne "top"} {
      set latest [expr {max($latest, [lindex $arrival 0])}]
    }
  }
  set top [lindex [dict get $taps top] 0]
  return [expr {max(0.0, $top - $latest) + max(0.0, $latest - 15.0 - $top)}]
}
set tags [lmap vt $::env(VT_LIST) {string map {VT ""} $vt}]
set error [top_tap_error]
for {set round 0} {$round < 3 && $error > 0.0} {incr round} {
  foreach buffer {htree_top_driver htree_top_split htree_tap_top} {
    set current [[[$block findInst $buffer] getMaster] getName]
    set best [list $error $current]
    foreach tag $tags {
      set cell [regsub {_[A-Z]+$} $current ""]_$tag
      if {$cell ne $current} {
        replace_cell $buffer $cell
        set trial [top_tap_error]
        if {$trial < [lindex $best 0] - 0.2} {
          set best [list $trial $cell]
        }
        replace_cell $buffer $current
      }
    }
    if {[lindex $best 1] ne $current} {
      replace_cell $buffer [lindex $best 1]
      puts "ECO: top tap buffer $buffer to [lindex $best 1]"
      set error [lindex $best 0]
    }
  }
}
puts [format "ECO: top tap %.1f ps outside its window, tap skew %.1f ps nominal" $error [tap_skew]]
set flat_shift [flat_reference_shift $build_dir/6_eco.flat_reference.rpt]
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
# paths it delays, puts that after the fork. An HB1xp67 that still leaves
# the path failing is taken out: one of 32 ps stood between copy3_ready's
# input buffer and the fork to the third copy buffer's head clock gate,
# whose clock comes some 200 ps before the registers', and the path missed
# by 8.3 ps (run 2026-12-23-release-1).
proc step_down_hold_cells {} {
  set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67}
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
      set inst [$::block findInst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]]
      if {$inst ne "NULL" && [regexp {(^|/)hold\d+$} [$inst getName]]} {
        lappend cells [$inst getName]
      }
    }
    lappend candidates [list [get_full_name [get_property $path endpoint]] $cells]
  }
  set stepped 0
  set removed 0
  foreach candidate $candidates {
    lassign $candidate endpoint_name cells
    set endpoint [sta::find_pin $endpoint_name]
    foreach name $cells {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      while {[regexp {^(HB[2-4]xp67)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> cell vt]} {
        set current [[$inst getMaster] getName]
        set smaller [lindex $ladder [expr {[lsearch $ladder $cell] + 1}]]_ASAP7_75t_$vt
        set setup_before [get_property $endpoint slack_max]
        replace_cell $name $smaller
        if {[get_property $endpoint slack_max] <= $setup_before} {
          replace_cell $name $current
          break
        }
        incr stepped
      }
      # remove_buffers takes out every buffer when it is given none.
      if {[string match HB1xp67_* [[$inst getMaster] getName]] && [get_property $endpoint slack_max] < 0.0 &&
          [llength [get_cells -quiet $name]] == 1} {
        remove_buffers $name
        incr removed
      }
    }
  }
  puts "ECO: $stepped delay cell steps down and $removed delay cells removed on setup paths"
}

global_route -start_incremental
# The tree stage has trimmed the window on estimated wires; this trims what
# the routed wires leave. A pad added here is timed without a wire until the
# final extraction.
trim_port_window
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
step_down_hold_cells
set_dont_use $delay_cells
# This repair drove seven 211 um nets across the centre station from BUFx2
# buffers that it put beside their BUFx6f drivers, with slew up to 0.550
# ns at SS against 0.32 ns (run 2026-12-22-top-18, sign-off); a BUFx12f in
# their place still left 0.436 ns on the extracted wire. The nets were that
# long because their repeaters had been moved out of the centre fence (see
# join_fences). Held to the 100 um wire rule of the placement and tree
# stages, with the clock nets held untouched, this repair added cells in
# the north band, detailed routing then started from 6,835 violations, the
# top's tap came 27.5 ps earlier, the tap skew went from 6.7 to 27.0 ps and
# setup to -110.5 ps at SS (run 2026-12-22-top-19); run -20, the same with
# the clock nets also kept out of the neighbours' nets, started from the
# same 6,835 violations and was stopped. So the repair keeps no wire rule,
# and buffers under BUFx5 are barred from it: what it drives here is a long
# extracted net. The nets that it makes itself are timed on placement
# estimates until the final extraction, and one of them ran 360 um from a
# BUFx5 in the north band over slice 2 to the south-west corner, with a
# slew of 0.446 ns at SS (run 2026-12-23-top-22, sign-off), so its wires
# are held to 250 um, longer than any partition is wide.
set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_*}]
set_dont_use $weak_buffers
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 250
unset_dont_use $weak_buffers
# Setup is repaired to 5 ps, since the nets that the ECO routes again are
# estimated here: repaired to 0 ps, copy2_ready to a copy error flag came
# out at -0.6 ps after the final extraction (run 2026-12-22-top-11).
repair_timing -setup -setup_margin 5 -repair_tns 100
hold_to_flat_reference $flat_shift
repair_hold_ladder
# The hold cells that the ladder adds are weak drivers. In the west station
# an HB1xp67 drove a scan input 20 fF away at 0.466 ns of slew at SS, and
# its neighbours loaded their flops' outputs past 0.32 ns (run
# 2026-12-23-candidate-1, sign-off), so the repair runs again after them.
# This repair reads its nets on placement estimates: on global routes it
# stopped with RSZ-0074 on a net of the hub whose route the session did
# not hold (route to 1 of its 23 pins, run 2026-12-23-candidate-5, with
# the partitions' views carrying their parasitics). Ending and restarting
# the incremental route before it did not help. On placement estimates the
# same build reached sign-off, SIGNOFF PASS at every level (run
# 2026-12-24-views-2). Nothing after this repair reads timing.
estimate_parasitics -placement
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 250

# LONG NETS
# A BUFx5 repeater that the repair left in the west station drove a gate of
# the centre station 190 um away at 0.401 ns of slew at SS, and 0.368 ns
# even at FF (run 2026-12-23-candidate-2, sign-off): the estimate sees less
# of the crowded band's wire than extraction does. A buffer weaker than
# BUFx12f on a net that spans more than 150 um takes BUFx12f.
set long_net_span 150.0
set strengthened 0
foreach long_net [$block getNets] {
  set long_driver [$long_net getFirstOutput]
  if {[$long_net getSigType] ne "SIGNAL" || $long_driver eq "NULL"} {
    continue
  }
  set long_buffer [$long_driver getInst]
  if {![regexp {^BUFx(2|3|4|4f|5|6f)_ASAP7_75t_(\w+)$} [[$long_buffer getMaster] getName] -> drive vt]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$long_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$span > $long_net_span} {
    replace_cell [$long_buffer getName] BUFx12f_ASAP7_75t_$vt
    incr strengthened
  }
}
puts "ECO: $strengthened buffers on nets over $long_net_span um take BUFx12f"
unset_dont_use $weak_buffers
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
# The router stopped on a pin without an access point (DRT-1231), the SE
# pin of a hub flop whose net the ECO had not touched, beside a cell that it
# had added (run 2026-12-22-top-18), and, with the nets of every cell within
# a row and 1 um of a changed cell routed again as well, on the D pin of a
# copy-buffer flop in run 2026-12-23-top-21, whose neighbourhood the ECO had
# not changed at all. A pin whose net loses its wires must find an access
# point between the wires that stay, and a second route in the same session
# did nothing. So every signal net is routed again on the guides of the
# incremental global route, and only the clock nets keep their wires.
set rerouted 0
foreach net [$block getNets] {
  if {([$net getSigType] eq "SIGNAL" || [dict exists $touched [$net getName]]) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
puts "ECO: [llength $changed] cells added or resized, $rerouted nets routed again"

detailed_route -output_drc $build_dir/6_eco.drc.rpt -droute_end_iter 64 -verbose 1
set markers [exec sh -c "grep -c '^violation type' $build_dir/6_eco.drc.rpt || true"]
puts "ECO detailed route: $markers violations"
if {$markers > 0} {
  save_stage 6_eco_drc
  error "the timing ECO left $markers routing violations, see $build_dir/6_eco.drc.rpt"
}
check_placement -verbose
save_stage 6_eco
