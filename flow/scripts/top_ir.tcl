source [file join [file dirname [info script]] top_load.tcl]
load_stage $::env(IR_STAGE)

# RESISTANCES
# The kit's sheet and cut resistances, in ohms a square and ohms a cut, as
# the sign-off drop check applies them. The platform's own values leave M8
# and M9 without resistance.
set kit_ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
  V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
set tech [ord::get_db_tech]
foreach {layer ohms} $kit_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
set supply_volts 0.7

# PARTITION POWER
# A hardened partition has no power in its timing view, so each carries the
# power of its own sign-off run, SRAMs at 3 mW each included. The top's own
# cells take their Liberty power at the default activity.
set partition_mw [dict create mre_slice $::env(SLICE_MW) mre_lookup $::env(LOOKUP_MW)]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_mw $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $partition_mw $master] * 1e-3}]
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
}

# The supply enters at the block's pins, the bump pads on the M9 straps.
proc worst_drop {net file} {
  analyze_power_grid -net $net -voltage_file $file {*}[expr {[info exists ::env(IR_EM)] ? [list -enable_em -em_outfile $file.em] : {}}]
  set stream [open $file]
  gets $stream
  set worst ""
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {$net eq "VDD" ? $::supply_volts - [lindex $fields 5] : [lindex $fields 5]}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $stream
  if {$worst eq ""} {
    error "no voltage in $file"
  }
  return [list $worst $where]
}

# DROP BY LAYER
# A layer's share is the drop that goes when that layer alone is made ideal.
# The solver keeps its first network within a session, so each share comes
# from a session of its own, with IDEAL_LAYER set.
# The solver takes a layer's resistance from set_layer_rc where the platform
# gives one, else from the database.
if {[info exists ::env(IDEAL_LAYER)]} {
  set layer $::env(IDEAL_LAYER)
  [$tech findLayer $layer] setResistance 1e-6
  set_layer_rc [expr {[string match V* $layer] ? "-via" : "-layer"}] $layer -resistance 1e-9
}
set report [open $build_dir/$::env(IR_STAGE).ir.rpt w]
foreach net {VDD VSS} {
  lassign [worst_drop $net $build_dir/$::env(IR_STAGE).$net.voltage.csv] total where
  puts $report [format "%s worst drop %.2f mV (%.3f%%) at %s" $net [expr {$total * 1e3}] \
    [expr {100 * $total / $supply_volts}] $where]
}
close $report
puts [exec cat $build_dir/$::env(IR_STAGE).ir.rpt]
