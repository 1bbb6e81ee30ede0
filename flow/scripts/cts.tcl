source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
load_stage 4_place
set_routing_layers -signal M2-M5 -clock M4-M5

# The platform's clock wire is far more resistive than the M5 that the tree is routed on.
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin, so the port
# registers see a known drive and load whatever sits outside.
buffer_ports -inputs -outputs

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. They come off the clock here and are hung on
# the register tree once it is built.
set srams [srams]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# MACRO CROSSINGS
# The SRAMs block M2 to M4, so no horizontal track crosses them, and the
# global router does not find the long way round a net whose pins lie on
# both sides. Before the tree is built, the gated clocks are still typed as
# signals, so clock nets are told by their pins.
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} {
      return 1
    }
  }
  return 0
}

# {net {far load pins} x y}: each net of the given kind whose driver lies
# beside an SRAM and whose loads lie on its other side, with a point beyond
# the SRAM's far end from which both sides route as L shapes.
proc macro_crossings {clocks} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set found {}
  foreach sram [srams] {
    set box [$sram getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] + 3000 < [$core yMax]} {
      set detour_y [expr {([$box yMax] + 1500) / 1000.0}]
    } else {
      set detour_y [expr {([$box yMin] - 1500) / 1000.0}]
    }
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ni {SIGNAL CLOCK} || $driver eq "NULL" || [clock_net $net] != $clocks} {
        continue
      }
      lassign [$driver getAvgXY] found_xy driver_x driver_y
      if {$driver_y < [$box yMin] || $driver_y > [$box yMax]} {
        continue
      }
      set far {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found_xy x y
        if {[$iterm isInputSignal] && $y >= [$box yMin] && $y <= [$box yMax] &&
            (($driver_x < $middle && $x > [$box xMax]) || ($driver_x > $middle && $x < [$box xMin]))} {
          lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      if {[llength $far] > 0} {
        lappend found [list $net $far [expr {$middle / 1000.0}] $detour_y]
      }
    }
  }
  return $found
}

# Each data net across an SRAM gets a buffer beyond the SRAM's far end,
# which drives the loads on the other side.
if {$::env(MACRO_DETOURS)} {
  set crossings [macro_crossings 0]
  foreach crossing $crossings {
    lassign $crossing net far x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $far -location [list $x $y] \
      -buffer_name detour -net_name detour_net
  }
  estimate_parasitics -placement
  puts "Detour: [llength $crossings] data nets buffered round the SRAMs"
}

# CLOCK TREE
# Obstruction-aware clustering and no dummy loads: in the lookup a leaf
# buffer sat west of a bank, clustered with a dummy load there, and drove
# key registers east of it round the bank's end, at 62 ps of clock slew at
# TT (run 2026-12-22-lookup-7).
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -obstruction_aware -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set registers [port_registers]
lassign [mean_latency $registers] natural_slow natural_fast
puts [format "Clock: port registers %d, natural latency SS %.1f ps, FF %.1f ps" [llength $registers] $natural_slow $natural_fast]

# CLOCK CROSSINGS
# The tree builder puts a buffer at the middle of its sinks, which may lie
# over an SRAM or beside it with sinks on both sides. Such a buffer moves
# beyond the SRAM's far end, from where it reaches both sides; the leaf
# balance below then evens out the longer wires.
if {$::env(MACRO_DETOURS)} {
  detailed_placement
  foreach crossing [macro_crossings 1] {
    lassign $crossing net far x y
    set driver [[$net getFirstOutput] getInst]
    $driver setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Detour: [llength $crossings] clock buffers moved beyond the SRAMs"
}

# LEAF BALANCE
# The tree builder balances the gated branches against the free registers
# coarsely, and leaves whole leaf nets up to 50 ps early. A buffer goes in
# front of every leaf net whose registers are early on the mean that the
# builder left, in a few rounds, because an early register costs hold
# buffers on every scan and data path that it launches.
proc register_leaves {} {
  set leaves {}
  foreach inst [all_registers -clock core_clk -cells] {
    if {![string match SDFH* [get_property $inst ref_name]]} {
      continue
    }
    set pin [clock_pin $inst]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] [lindex [nominal_arrivals $pin] 0]]
  }
  return $leaves
}

set leaves [register_leaves]
set overall [mean [lmap sink [concat {*}[dict values $leaves]] {lindex $sink 1}]]
for {set round 0} {$round < 4} {incr round} {
  set early 0
  dict for {net sinks} $leaves {
    if {[mean [lmap sink $sinks {lindex $sink 1}]] < $overall - $::env(LEAF_TOLERANCE)} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set location [lmap coordinate [[sta::sta_to_db_inst $driver] getLocation] {expr {$coordinate / 1000.0}}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap sink $sinks {get_pins [lindex $sink 0]}] \
        -location $location -buffer_name leaf_delay -net_name leaf_delay_net
      incr early
    }
  }
  estimate_parasitics -placement
  puts [format "Clock: leaf round %d, %d leaf nets delayed towards %.1f ps" $round $early $overall]
  if {$early == 0} {
    break
  }
  set leaves [register_leaves]
}

# CLOCK NETS ACROSS A BANK
# A leaf whose driver stands beside a bank and whose registers lie on the
# bank's far side is routed round the bank's end. In the slice, a BUFx12
# west of bank g_bitmap[0] drove walk registers in the channel east of it,
# and the far registers' clock slew came to 60.3 ps at TT against 60 in
# sign-off (run 2026-12-22-slice-8); the placement estimate does not see
# the detour. Such drivers take the strongest clock buffer. Even so, a
# BUFx16f leaf west of a bank left its far registers at 74.4 ps (run
# 2026-12-23-candidate-2), so the far registers also get a leaf buffer of
# their own on their side, which the leaf drives round the bank's end.
if {$::env(CROSSING_DRIVERS)} {
  set upsized 0
  foreach crossing [macro_crossings 1] {
    set driver [[[lindex $crossing 0] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^BUFx(4|8|12)_ASAP7_75t_} $master]} {
      replace_cell [$driver getName] BUFx16f_ASAP7_75t_L
      incr upsized
    }
  }
  detailed_placement
  estimate_parasitics -placement
  # A leaf can cross more than one bank, so its far registers are gathered
  # first and get one buffer.
  set far_sinks [dict create]
  foreach crossing [macro_crossings 1] {
    foreach pin [lindex $crossing 1] {
      dict set far_sinks [[lindex $crossing 0] getName] [get_full_name $pin] 1
    }
  }
  set far_leaves 0
  dict for {net sinks} $far_sinks {
    set far_pins [get_pins [dict keys $sinks]]
    set far_x 0.0
    set far_y 0.0
    foreach pin $far_pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      set far_x [expr {$far_x + $pin_x / 1000.0 / [llength $far_pins]}]
      set far_y [expr {$far_y + $pin_y / 1000.0 / [llength $far_pins]}]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far_pins -location [list $far_x $far_y] \
      -buffer_name clock_far_leaf -net_name clock_far_net
    incr far_leaves
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Clock: $upsized leaf drivers across a bank upsized to BUFx16f, $far_leaves far leaves added"
}

# HEAVY LEAVES
# A BUFx12 leaf with 22 registers up to 21.8 um away left their clock pins
# at 61.2 ps of slew at TT against 60 in sign-off (run
# 2026-12-23-candidate-1, slice), while leaves of up to about 450 register
# micrometres passed. Leaves whose registers times their farthest distance
# from the driver pass LEAF_LOAD_LIMIT take the strongest clock buffer.
if {$::env(LEAF_LOAD_LIMIT) > 0} {
    set upsized 0
  foreach leaf_net [$block getNets] {
    if {[$leaf_net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf_driver ""
    set leaf_registers {}
    foreach leaf_iterm [$leaf_net getITerms] {
      if {[$leaf_iterm isOutputSignal]} {
        set leaf_driver [$leaf_iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$leaf_iterm getInst] getMaster] getName]]} {
        lappend leaf_registers [$leaf_iterm getInst]
      }
    }
    if {$leaf_driver eq "" || ![regexp {^BUFx(4|8|12)_ASAP7_75t_} [[$leaf_driver getMaster] getName]]} {
      continue
    }
    lassign [$leaf_driver getLocation] driver_x driver_y
    set farthest 0.0
    foreach leaf_register $leaf_registers {
      lassign [$leaf_register getLocation] register_x register_y
      set farthest [expr {max($farthest, (abs($register_x - $driver_x) + abs($register_y - $driver_y)) / double([$block getDbUnitsPerMicron]))}]
    }
    if {[llength $leaf_registers] * $farthest > $::env(LEAF_LOAD_LIMIT)} {
      replace_cell [$leaf_driver getName] BUFx16f_ASAP7_75t_L
      incr upsized
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Clock: $upsized heavy leaf drivers upsized to BUFx16f"
}

# SRAM CLOCKS
# The taps are the tree's nets above the clock gates.
set tree_nets {}
set pending {}
foreach iterm [[$block findNet core_clk] getITerms] {
  lappend pending [[[$iterm getInst] findITerm Y] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  lindex [nominal_arrivals [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] 0
}

# Each SRAM gets its own buffer beside its clock pin, fed from the tree net
# whose arrival puts the SRAM the wanted advance ahead of the earliest
# register that drives it. The advance is wanted at FF, the binding corner,
# where it comes out at about half the SS figure. The tap is chosen at SS
# and corrected by the advance that results, and the best tap tried is kept.
# A tap beside the SRAM's far side would have to cross it, so none is taken.
set advance $::env(SRAM_ADVANCE)
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set pin_left [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
  set buffer_x [expr {$pin_left ? [$box xMin] - 2000 : [$box xMax] + 1000}]
  set sram_net [odb::dbNet_create $block "[$sram getName]_clk"]
  $clock_pin connect $sram_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "[$sram getName]_clock_buffer"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $sram_net
  [$buffer findITerm A] connect [$block findNet core_clk]
  estimate_parasitics -placement

  set drivers [sram_drivers $sram]
  set earliest [tcl::mathfunc::min {*}[lmap inst $drivers {lindex [nominal_arrivals [clock_pin $inst]] 0}]]
  set wanted [expr {$earliest - 2 * $advance}]
  set tried {}
  set best ""
  for {set round 0} {$round < 6} {incr round} {
    set closest ""
    foreach net $tree_nets {
      lassign [[$net getFirstOutput] getAvgXY] found_xy tap_x tap_y
      set beyond [expr {$tap_y > [$box yMin] && $tap_y < [$box yMax] && ($pin_left ? $tap_x > [$box xMax] : $tap_x < [$box xMin])}]
      set error [expr {abs([driver_arrival $net] - $wanted)}]
      if {!$beyond && [lsearch -exact $tried $net] < 0 && ($closest eq "" || $error < $closest)} {
        set closest $error
        set tap_net $net
      }
    }
    lappend tried $tap_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    lassign [sram_advance $sram] slow fast
    set fits [expr {$fast >= $advance}]
    if {$best eq "" || ($fits && (![lindex $best 0] || $fast < [lindex $best 1])) || (!$fits && ![lindex $best 0] && $fast > [lindex $best 1])} {
      set best [list $fits $fast $tap_net]
    }
    if {$fits && $fast < $advance + 10} {
      break
    }
    set wanted [expr {$wanted + 2 * ($fast - $advance - 5)}]
  }
  set tap_net [lindex $best 2]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
  estimate_parasitics -placement
  lassign [sram_advance $sram] slow fast
  puts [format "Clock: %s taps %s, advance SS %.1f ps, FF %.1f ps" [$sram getName] [$tap_net getName] $slow $fast]
}

# ROOT DELAY
# Every level reaches the same latency at its port registers. Delay buffers
# go between the clock pin and the tree's root, one at a time, until the
# next one would overshoot the target by more than it undershoots now.
detailed_placement
estimate_parasitics -placement
lassign [mean_latency $registers] latency
set target $::env(PORT_LATENCY)
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
set pin_y [expr {[$pin_box yMin] / 1000.0 - 3.0}]
set step 20.0
set stages {}
while {$target - $latency > $step / 2 && [llength $stages] < 40} {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net core_clk -location [list $pin_x $pin_y] \
    -buffer_name clock_delay -net_name clock_delay_net]
  lappend stages [sta::sta_to_db_inst $buffer]
  estimate_parasitics -placement
  set previous $latency
  lassign [mean_latency $registers] latency
  set step [expr {$latency - $previous}]
}

# The stage next to the clock pin is sized for the closest fit. The fit is
# made again after repair and legalisation, which move the latency a little.
proc fit_root_stage {stage registers target} {
  set best_master [[$stage getMaster] getName]
  lassign [mean_latency $registers] latency
  set best_error [expr {abs($latency - $target)}]
  foreach master {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
    replace_cell [get_cells [$stage getName]] $master
    estimate_parasitics -placement
    lassign [mean_latency $registers] trial
    if {abs($trial - $target) < $best_error} {
      set best_master $master
      set best_error [expr {abs($trial - $target)}]
    }
  }
  replace_cell [get_cells [$stage getName]] $best_master
  estimate_parasitics -placement
}

if {[llength $stages] > 0} {
  fit_root_stage [lindex $stages end] $registers $target
}
lassign [mean_latency $registers] latency_slow latency_fast
puts [format "Clock: %d delay stages at the root, port registers SS %.1f ps (target %s), FF %.1f ps" \
  [llength $stages] $latency_slow $target $latency_fast]

detailed_placement
estimate_parasitics -placement
report_stage 5_cts_tree

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again now that
# it is built, and scan_en is freed again as at load.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold HB1xp67_ASAP7_75t_*
detailed_placement
mirror_cells
if {[llength $stages] > 0} {
  fit_root_stage [lindex $stages end] $registers $target
  detailed_placement
}
check_placement -verbose
global_connect
check_supplies

save_stage 5_cts
estimate_parasitics -placement
report_stage 5_cts
