source [file join [file dirname [info script]] top_load.tcl]
load_stage 3_pdn
set_routing_layers -signal M2-M7 -clock M2-M7
set db [ord::get_db]

# SCAN FLOPS
# As in the partitions: every DFFHQN becomes the SDFH of the same drive and
# Vt, and the reset synchronisers' DFFASRHQN stay off the chains.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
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
  $region addInst $scan_flop
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH"

# TIE CELLS
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_$primary_tag/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$primary_tag/H
join_fences

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# FENCES
# The global placer sees no fence, so its result is first legalised into
# them, and scan, repair and timing work from the fenced placement.
join_fences
legalise_in_fences

# SCAN CHAINS
# Chains 20 to 23 take the top's core flops and chain 24 its fabric flops.
set ::env(SCAN_DOMAINS) {core_clk {20 21 22 23} fab_clk {24}}
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR AND LEGALISATION
# Several inputs run straight to a partition pin across the strip (scan_in
# of the end slices), so every input gets a buffer at its pin, which repair
# can then rebuffer.
buffer_ports -inputs
join_fences
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# The reset pipeline sits at mid-strip, and its outputs cross most of the
# strip to the copy-valid registers at the four copy ports. Setup repair
# rebuffers and sizes those few long paths.
repair_timing -setup -setup_margin 0
join_fences
legalise_in_fences
optimize_mirroring
check_placement -verbose
check_macros
check_top_constraints

save_stage 4_place
source [file join [file dirname [info script]] report_timing.tcl]
