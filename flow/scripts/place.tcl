source [file join [file dirname [info script]] load.tcl]
load_stage 3_pdn
set_routing_layers -signal M2-M5 -clock M2-M5
set db [ord::get_db]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt. Both have only QN,
# so the data path keeps its polarity. The reset synchronisers use DFFASRHQN,
# which has no scan twin, and stay off the chains.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH"

# TIE CELLS
# Synthesis leaves one tie cell per constant, with a fanout of dozens.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_$primary_tag/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$primary_tag/H

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
detailed_placement
mirror_cells
check_placement -verbose
check_macros
check_constraints
global_connect
check_supplies

save_stage 4_place
source [file join [file dirname [info script]] report_timing.tcl]
