source [file join [file dirname [info script]] top_corners.tcl]
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)

# Signals route on M2 to M7. Non-leaf clock nets, the H-tree's among them,
# stay on M6 and M7, which also carry the job broadcast across the
# partitions.
proc routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_wire_rc -clock -layer M6
}

# GLOBAL ROUTE
# The global router stops the stage if any edge still overflows, since
# detailed routing would not converge on it. Timing is then repaired on
# the routed estimate, and cells that repair adds rejoin their fence.
if {$stage eq "6_grt"} {
  load_stage 5_cts
  routing_layers
  set_propagated_clock [all_clocks]
  pin_access
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_grt.congestion.rpt -verbose

  estimate_parasitics -global_routing
  report_stage 6_grt.before_repair
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin 0 -repair_tns 20
  repair_hold
  join_fences
  legalise_in_fences

  # The design is routed again from scratch: the incremental router stops
  # with GRT-0228 (an edge usage of 65534) after a large repair here.
  global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_grt.congestion.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  report_stage 6_grt

  # H-TREE ROUTES
  # The global router does not hold non-leaf clock nets to the clock layer
  # range, and it sends the H-tree's long branches down to M4 and M5 and
  # round the north edge's pins. So the H-tree's nets are routed once more
  # on their own, on M6 and M7 only. Their guides replace the first ones,
  # and every other net keeps its own.
  set htree_nets {}
  foreach net [$block getNets] {
    if {[regexp {^clk_(htree|tap)_} [$net getName]]} {
      lappend htree_nets [$net getName]
    }
  }
  set_routing_layers -signal M6-M7 -clock M6-M7
  set_nets_to_route $htree_nets
  global_route -congestion_iterations 100
  set_routing_layers -signal M2-M7 -clock M6-M7
  estimate_parasitics -global_routing
  write_skew_report $build_dir/6_grt.htree_skew.rpt "6_grt, H-tree on its own routes"
  report_htree_wires 6_grt global_route

  save_stage 6_grt
  exit
}

# ANTENNAS AND DETAILED ROUTE
# The kit's LEF has no antenna rules and no diode cell, so check_antennas
# finds nothing; repair_antennas runs only on a finding.
load_stage 6_grt
routing_layers
set_propagated_clock [all_clocks]
check_antennas -report_file $build_dir/6_route.antenna.rpt
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

detailed_route -output_drc $build_dir/6_route.drc.rpt \
  -droute_end_iter 64 -verbose 1
set markers [exec sh -c "grep -c '^violation type' $build_dir/6_route.drc.rpt || true"]
puts "Detailed route: $markers violations"
if {$markers > 0} {
  save_stage 6_route_drc
  error "detailed route left $markers violations, see $build_dir/6_route.drc.rpt"
}
check_antennas -report_file $build_dir/6_route.antenna.rpt
if {[check_antennas] > 0} {
  error "antenna violations after detailed route, see $build_dir/6_route.antenna.rpt"
}

save_stage 6_route
report_htree_wires 6_route detailed_route

# TAP TRIM
# The taps are trimmed once more on extracted parasitics. Extraction drops
# the router's patches from this session's database, so the trim is
# written out as commands for the final stage, which starts again from
# the routed database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_route.spef
}
write_skew_report $build_dir/6_route.untrimmed.htree_skew.rpt "6_route, extracted, before the trim"
set trim [open $build_dir/6_route.tap_trim.tcl w]
puts $trim [join [balance_taps] "\n"]
close $trim
write_skew_report $build_dir/6_route.htree_skew.rpt "6_route, extracted, after the trim"
