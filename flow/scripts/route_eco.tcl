source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1

# ROUTING ECO
# The nets that the detailed router left in violation lose their wires and
# are routed again, the rest of the routing staying as it is.
load_stage 6_route_drc
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.0
set_wire_rc -clock -layer M5

set report [open $build_dir/6_route.drc.rpt]
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  lappend names [string map {\\ {}} $name]
}
close $report

global_route -start_incremental
set rerouted 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "ECO: $rerouted nets routed again"

detailed_route -output_drc $build_dir/6_route_eco.drc.rpt -droute_end_iter 64 -verbose 1
set markers [exec sh -c "grep -c '^violation type' $build_dir/6_route_eco.drc.rpt || true"]
if {$markers > 0} {
  error "the routing ECO left $markers violations, see $build_dir/6_route_eco.drc.rpt"
}
save_stage 6_route
