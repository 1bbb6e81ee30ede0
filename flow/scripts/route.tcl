source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)

# Partitions keep M6 and above free for the top's H-tree and job broadcast.
# They use under a quarter of their tracks, so the global router gets the
# full capacity; the stock reduction leaves the lookup's channel mouths short.
proc routing_layers {} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.0
  set_wire_rc -clock -layer M5
}

# GLOBAL ROUTE
# The global router stops the stage if any edge still overflows, since
# detailed routing would not converge on it.
if {$stage eq "5_grt"} {
  load_stage 5_cts
  routing_layers

  # SRAM EDGES
  # The detailed router dropped M4 to M5 vias on the SRAMs' edge pins and
  # just outside their edges, and the vias' M4 landing ran into the SRAM's
  # obstruction and supply stripes (three M4 shorts in the lookup). No V4
  # cut is allowed from 60 nm outside each long edge to 500 nm inside it,
  # so the pins are reached on M4 from outside. A strip 100 nm wide outside
  # left one pin with no legal via.
  set v4 [[ord::get_db_tech] findLayer V4]
  foreach sram [srams] {
    set box [$sram getBBox]
    foreach edge [list [$box xMin] [$box xMax]] {
      set inside [expr {$edge == [$box xMin] ? 1 : -1}]
      set near [expr {$edge - $inside * 60}]
      set far [expr {$edge + $inside * 500}]
      odb::dbObstruction_create $block $v4 [expr {min($near, $far)}] [$box yMin] [expr {max($near, $far)}] [$box yMax]
    }
  }
  set_propagated_clock [all_clocks]
  global_route -congestion_report_file $build_dir/5_grt.congestion.rpt

  # The extracted wires in the lookup's pin channels carried far more load
  # than the global route's estimate: routed setup fell from +5.5 to -74.1 ps
  # on scan-flop outputs at 308 ps of slew. Repair therefore leaves wide
  # margins here.
  estimate_parasitics -global_routing
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -setup_margin 20 -repair_tns 100
  repair_hold HB1xp67_ASAP7_75t_*
  # The detailed router's pin access, when loaded here, crashed on the
  # lookup as repair updated the routes (signal 11 in
  # FlexPA::updateDirtyInsts). It is left to the detailed route, and every
  # net is routed again once the repaired cells are legal.
  detailed_placement
  global_route -congestion_report_file $build_dir/5_grt.repaired.rpt
  check_placement -verbose
  global_connect

  save_stage 5_grt
  estimate_parasitics -global_routing
  report_stage 5_grt
  exit
}

# ANTENNAS AND DETAILED ROUTE
# The kit's LEF carries no antenna rules and no diode cell, so
# check_antennas finds nothing and repair_antennas is run only on a finding.
load_stage 5_grt
routing_layers
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "5_grt.odb holds no global routes"
}
check_antennas -report_file $build_dir/6_route.antenna.rpt
if {[check_antennas] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

detailed_route -output_drc $build_dir/6_route.drc.rpt \
  -droute_end_iter 64 -verbose 1
set markers [exec sh -c "grep -c '^violation type' $build_dir/6_route.drc.rpt || true"]
if {$markers > 0} {
  save_stage 6_route_drc
  error "detailed route left $markers violations, see $build_dir/6_route.drc.rpt"
}
check_antennas -report_file $build_dir/6_route.antenna.rpt
if {[check_antennas] > 0} {
  error "antenna violations after detailed route, see $build_dir/6_route.antenna.rpt"
}

save_stage 6_route
