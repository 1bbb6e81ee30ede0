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

proc pins_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[$::block findInst [file dirname $pin]] findITerm [file tail $pin]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]]
}

# GLOBAL PLACEMENT
# The global placer sees no fence (this version's placer miscounts the
# partitions inside every region and diverges), only blockages. The south
# band under the lookup holds just the reset fence, and without a blockage
# there the placer spread copy buffer cells into it; moved back into their
# fences they piled up at the fences' edges, up to a full bin 10 um wide,
# and global routing overflowed there (run 2026-12-22-top-6). So the rest
# of that band is blocked while the placer runs, and freed again for the
# clock and repair buffers of later stages.
proc region_box {name} {
  foreach region [$::block getRegions] {
    if {[$region getName] eq $name} {
      return [lindex [$region getBoundaries] 0]
    }
  }
  error "no fence $name"
}
set reset_box [region_box reset]
set reset_middle [expr {([$reset_box xMin] + [$reset_box xMax]) / 2}]
set reset_half_width [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
set placer_blockages {}
foreach {west east} [list [[region_box copy1] xMax] [expr {$reset_middle - $reset_half_width}] \
    [expr {$reset_middle + $reset_half_width}] [[region_box copy2] xMin]] {
  lappend placer_blockages [odb::dbBlockage_create $block $west [$reset_box yMin] $east [$reset_box yMax]]
}
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1
foreach blockage $placer_blockages {
  odb::dbBlockage_destroy $blockage
}

# FENCES
# The placer's result is legalised into the fences, and scan, repair and
# timing work from the fenced placement.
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

# SCAN ENABLE TREE
# scan_en reaches every top flop and the partitions' pins along the whole
# strip. Each fence gets a leaf buffer for every 32 flops that lie next to
# each other and one buffer that drives its leaves, and the port's buffer
# drives those and the partitions' pins. The trunk is then repeated by
# repair_design like any long net.
set leaf_size 32
set enable_net [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$enable_net findITerm Y] getNet]

# The timing-driven placer has already buffered the net, so every enable
# pin is first taken back to the port's buffer, and the buffers left
# without a load go.
foreach inst [$block getInsts] {
  set pin_name [expr {[[$inst getMaster] isBlock] ? "scan_en" : "SE"}]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![regexp {^(SDFH|mre_)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
set groups [dict create]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getRegion] eq "NULL"} {
    error "[$inst getName] on scan_en is in no fence"
  }
  dict lappend groups [[$inst getRegion] getName] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] "[$inst getName]/[[$iterm getMTerm] getName]"]
}
# The buffers join their fence as they are made. Left to join by their
# nets, each copy buffer's top enable buffer went to the east station, whose
# scan-enable buffers share its input net, and stood in the north band at
# x = 342 to 435 um; the repair then drove the enable 360 um from there to
# the south-west copy buffers, 0.457 ns of slew at SS against 0.32 ns (run
# 2026-12-23-top-24, sign-off).
set leaves 0
dict for {fence loads} $groups {
  set region [$block findRegion $fence]
  set leaf_pins {}
  set loads [lsort -real -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $leaf_size} {
    set pins [lmap load [lrange $loads $first [expr {$first + $leaf_size - 1}]] {lindex $load 1}]
    lassign [pins_centre $pins] x y
    set leaf [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$primary_tag -load_pins [lmap pin $pins {sta::find_pin $pin}] \
      -location [list $x $y] -buffer_name scan_enable_${fence}_leaf]
    $region addInst [sta::sta_to_db_inst $leaf]
    lappend leaf_pins [get_full_name $leaf]/A
    incr leaves
  }
  lassign [pins_centre $leaf_pins] x y
  set root [insert_buffer -buffer_cell BUFx8_ASAP7_75t_$primary_tag -load_pins [lmap pin $leaf_pins {sta::find_pin $pin}] \
    -location [list $x $y] -buffer_name scan_enable_$fence]
  $region addInst [sta::sta_to_db_inst $root]
}
puts "Scan enable: [dict size $groups] fences, $leaves leaf buffers"
join_fences

# LONG WIRES
# No buffer drives more than 100 um of wire: at SS a BUFx4f then gives a
# slew under 240 ps at the far end, even at twice the estimated capacitance
# of a crowded band (specification, Timing budgets).
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100

# The reset pipeline sits at mid-strip, and its outputs cross most of the
# strip to the copy-valid registers at the four copy ports. Setup repair
# rebuffers and sizes those few long paths.
repair_timing -setup -setup_margin 0
join_fences
legalise_in_fences
mirror_cells
check_placement -verbose
check_macros
check_top_constraints

save_stage 4_place
source [file join [file dirname [info script]] report_timing.tcl]
