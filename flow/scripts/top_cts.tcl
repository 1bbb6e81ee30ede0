source [file join [file dirname [info script]] top_corners.tcl]
load_stage 4_place

# Clock wires are estimated on M6, where the route stage puts the H-tree.
set_routing_layers -signal M2-M7 -clock M6-M7
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6

# H-TREE
source [file join [file dirname [info script]] top_htree.tcl]
estimate_parasitics -placement
tune_branch lookup
# The partitions' taps are then balanced among themselves by the threshold
# voltage of the H-tree's buffers (balance_taps, in top_corners.tcl).
balance_taps {estimate_parasitics -placement}

# TOP TREE
# The top's tap feeds two roots: one for the registers and one for the
# clock gates. A gate and the tree behind it take about 180 ps, so the
# gates get a shallow tree of their own and are clocked well ahead of the
# registers. The gates are LVT, which shortens that stage by a fifth.
set tap_net [$block findNet clk_tap_top]
lassign [centre_of [[$block findInst htree_tap_top] getBBox]] tap_x tap_y
#
# The registers stand in two bands, north and south of the partitions, and
# get a root each. From one root the tree put its second level in the
# south band and drove the north band's leaves from there across the
# partitions: those leaves came up to 100 ps after the south band's, and
# the top's registers spread from 248 to 353 ps after the tap (run
# 2026-12-23-top-22).
set core_box [$block getCoreArea]
set middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set gate_clocks {}
set north_clocks {}
set south_clocks {}
set gated_nets {}
foreach iterm [$tap_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    replace_cell [$inst getName] [regsub {_[RL]$} [[$inst getMaster] getName] _L]
    lappend gate_clocks $iterm
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[lindex [$inst getLocation] 1] > $middle} {
    lappend north_clocks $iterm
  } else {
    lappend south_clocks $iterm
  }
}
set register_root [clock_buffer top_clock_registers BUFx16f_ASAP7_75t_L [expr {$tap_x - 2.0}] $tap_y]
set south_root [clock_buffer top_clock_south BUFx16f_ASAP7_75t_L [expr {$tap_x - 2.0}] $tap_y]
set gate_root [clock_buffer top_clock_gates BUFx16f_ASAP7_75t_L [expr {$tap_x - 2.0}] $tap_y]
make_clock_net clk_top_registers $register_root $north_clocks
make_clock_net clk_top_south $south_root $south_clocks
make_clock_net clk_top_gates $gate_root $gate_clocks
foreach root [list $register_root $south_root $gate_root] {
  [$root findITerm A] connect $tap_net
}
set tree_nets [concat clk_top_registers clk_top_south clk_top_gates $gated_nets fab_clk]
puts "Top tree: [llength $gate_clocks] clock gates, [llength $north_clocks] registers north and\
  [llength $south_clocks] south on the tap"

# The tree's buffers are RVT. The top's tree spans the strip and has more
# wire than a partition's, which keeps its FF latency high against SS; RVT
# buffers slow down more at SS than LVT ones and bring the two corners'
# ratio closer to the partitions' (0.59 against 0.61, runs record). The
# gated branches go to LVT below, where they set the latest registers.
# Clustered by the buffer's load alone, the north band's leaves took 31 to
# 42 registers over up to 93 um, and the clock pins at their ends slewed up
# to 68.7 ps at TT against 60 ps (run 2026-12-23-top-24, sign-off), so a
# leaf takes at most 20 registers within 40 um.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list "BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R" -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 -apply_ndr none
join_fences
legalise_in_fences

# FAR SINKS
# Sink clustering left three registers 93 to 123 um from their leaf buffer
# (run 2026-12-23-top-22, tree stage): u_copy_buffer2/copy_error sat on the
# reset pipeline's leaf and its clock pin slewed 87 ps at TT against 60.
# A register farther than 45 um from its leaf buffer moves to the nearest
# leaf of the same tree, ahead of the latency padding that evens them out.
# At 60 um a station register 58 um from its leaf slewed 63.0 ps at TT (run
# 2026-12-23-candidate-1, sign-off).
set far_sink_limit 45.0
proc leaf_nets {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $tree [list $net {*}[centre_of [[$iterm getInst] getBBox]]]
      }
    }
  }
  return $leaves
}

set moved_sinks 0
set lone_sinks {}
set lone_count 0
set leaves [leaf_nets]
dict for {tree nets} $leaves {
  foreach leaf $nets {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_register $inst]} {
        continue
      }
      lassign [centre_of [$inst getBBox]] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $far_sink_limit} {
        continue
      }
      set best [list $distance $net]
      foreach other $nets {
        lassign $other other_net other_x other_y
        set trial [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$trial < [lindex $best 0]} {
          set best [list $trial $other_net]
        }
      }
      if {[lindex $best 0] <= $far_sink_limit} {
        $iterm disconnect
        $iterm connect [lindex $best 1]
        incr moved_sinks
        puts [format "Far sinks: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] $distance \
          [[lindex $best 1] getName] [lindex $best 0]]
      } else {
        lappend lone_sinks [list $iterm $net $x $y]
      }
    }
  }
}
puts "Far sinks: $moved_sinks registers moved to a nearer leaf"

# A register with no leaf of its tree within reach, such as a station's
# job_valid flop beside the end slice's pin, 91 um from the nearest leaf
# (81.3 ps of clock-pin slew at TT, run 2026-12-23-top-26, sign-off), gets a
# leaf buffer of its own beside it, a copy of its leaf's buffer driven from
# that leaf's input, so that it keeps about its leaf's latency.
foreach sink $lone_sinks {
  lassign $sink iterm net x y
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set leaf [$other getInst]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clk_lone_[incr lone_count]]
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set region [[$iterm getInst] getRegion]
  if {$region ne "NULL"} {
    $region addInst $buffer
  }
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  make_clock_net clknet_leaf_lone_${lone_count}_[regsub {^clknet_leaf_\d+_} [$net getName] ""] $buffer [list $iterm]
  puts [format "Far sinks: %s on a leaf of its own at (%.1f, %.1f)" [[$iterm getInst] getName] $x $y]
}
if {[llength $lone_sinks] > 0} {
  legalise_in_fences
}
estimate_parasitics -placement

# LATENCY PADDING
# Every leaf net of core_clk is brought up to the latency that every level
# builds to at its port registers, counted from its tap at SS. Each round
# puts a small buffer ahead of each leaf buffer whose registers are more
# than half a buffer early, so the padding drives one input and adds a
# steady 24 ps or so at SS. Where a clock gate drives registers as well as its
# own tree, the buffer goes ahead of those registers alone.
set latency_target $::env(PORT_LATENCY)
set pad_cell BUFx2_ASAP7_75t_$primary_tag
set pad_step 24.0
set leaf_pad_cell BUFx4f_ASAP7_75t_$primary_tag

proc leaf_latencies {} {
  set tap [lindex [dict get [tap_arrivals SS] top] 0]
  set leaves {}
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {[catch {rising_arrivals [iterm_name $clock] SS} arrival]} {
      continue
    }
    dict lappend leaves [[$clock getNet] getName] [expr {[lindex $arrival 0] - $tap}]
  }
  return $leaves
}

proc pad_leaf {net} {
  foreach iterm [[$::block findNet $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [centre_of [$driver getBBox]] x y
  if {[string match BUF* [[$driver getMaster] getName]]} {
    insert_buffer -buffer_cell $::pad_cell -load_pins [get_pins [$driver getName]/A] -location [list $x $y] \
      -buffer_name clock_pad
  } else {
    set clocks {}
    foreach iterm [[$::block findNet $net] getITerms] {
      if {[is_register [$iterm getInst]]} {
        lappend clocks [iterm_name $iterm]
      }
    }
    # A pad that drives clock pins itself is sized to them, or a clock gate's
    # registers behind a BUFx2 break the clock-pin slew limit.
    set cell [expr {[llength $clocks] > 4 ? $::leaf_pad_cell : $::pad_cell}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $clocks] -location [list $x $y] -buffer_name clock_pad
  }
}

set all_latencies {}
dict for {net latencies} [leaf_latencies] {
  lappend all_latencies {*}$latencies
}
lassign [summary $all_latencies] count mean low high
puts [format "Latency padding: %d top registers at %.1f ps mean from the tap (%.1f to %.1f) after the tree" \
  $count $mean $low $high]
# The delay that every leaf under a root still needs is first put ahead
# of that root, which saves most of the per-leaf buffers.
proc root_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net in {clk_top_registers clk_top_south clk_top_gates}} {
      return $net
    }
    set driver ""
    foreach iterm [[$::block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[[$driver findITerm $input] getNet] getName]
  }
  return ""
}

# GATED BRANCHES
# A register behind a clock gate is reached through the gates' branch, the
# gate and the tree behind it, eight stages against the five or six of the
# registers' own roots, and the gated registers came last, up to 321 ps
# after the tap against 273 ps for the rest. Their buffers take the faster
# flavour. At the tree stage this brought the top's port registers from
# 258 to 322 ps after the tap down to 258 to 306 ps, and the hold cells from
# 10.20 to 8.94% of the top's cell area (scratch runs from the placement
# of run 2026-12-23-top-23).
set gated_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![string match *_R $master]} {
    continue
  }
  if {[root_of [[[$inst findITerm Y] getNet] getName]] eq "clk_top_gates"} {
    replace_cell [$inst getName] [regsub {_R$} $master _L]
    incr gated_buffers
  }
}
puts "Gated branches: $gated_buffers clock buffers to the faster flavour"
estimate_parasitics -placement

set pads 0
proc latest_leaves {} {
  set latest [dict create clk_top_registers -Inf clk_top_south -Inf clk_top_gates -Inf]
  dict for {net latencies} [leaf_latencies] {
    set root [root_of $net]
    if {$root ne ""} {
      lassign [summary $latencies] count mean
      dict set latest $root [expr {max([dict get $latest $root], $mean)}]
    }
  }
  return $latest
}
foreach root {clk_top_registers clk_top_south clk_top_gates} {
  set driver [$block findInst [string map {clk_top top_clock} $root]]
  lassign [centre_of [$driver getBBox]] x y
  for {set k 0} {$k < 12} {incr k} {
    set latest [dict get [latest_leaves] $root]
    if {$latency_target - $latest < $pad_step} {
      break
    }
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$driver getName]/A] -location [list $x $y] \
      -buffer_name clock_pad
    incr pads
    estimate_parasitics -placement
  }
  puts [format "Latency padding: %d buffers ahead of %s, latest leaf at %.1f ps" $k $root $latest]
}

for {set round 1} {$round <= 12} {incr round} {
  set added 0
  dict for {net latencies} [leaf_latencies] {
    lassign [summary $latencies] count mean
    if {$latency_target - $mean > $pad_step / 2} {
      pad_leaf $net
      incr added
    }
  }
  puts "Latency padding: round $round added $added buffers"
  incr pads $added
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
set all_latencies {}
dict for {net latencies} [leaf_latencies] {
  lappend all_latencies {*}$latencies
}
lassign [summary $all_latencies] count mean low high
puts [format "Latency padding: %d buffers, %d top registers at %.1f ps mean from the tap (%.1f to %.1f)" \
  $pads $count $mean $low $high]

# The top's tap now feeds the two roots of its tree, so its branch is
# tuned again. One tree cannot put the top's port registers on the
# partitions' at both corners: the top's tree spans the strip, so its FF
# latency is about 0.61 of its SS latency, against 0.53 in the partitions.
# With the taps matched at SS, the top's registers came about 25 ps late at
# SS and 40 ps late at FF (run 2026-12-22-top-14, tree stage). The branch is
# therefore tuned so that the mean of the top's port registers misses the
# partitions' by the same amount at the two corners, early at SS and
# late at FF, as far as the tap-skew limit lets the tap come early. The
# partitions' port-register latency from their clock pin
# at each corner comes from their final stage reports.
proc partition_port_latency {} {
  set latency {}
  foreach inst [partitions] {
    set file build/[[$inst getMaster] getName]/6_final.rpt
    if {![file exists $file] || ![regexp {port registers\s+\d+\s+SS mean\s+(\S+).*?FF mean\s+(\S+)} \
        [read [set channel [open $file]]] -> slow fast]} {
      error "no port-register latency in $file"
    }
    close $channel
    dict set latency [$inst getName] [list $slow $fast]
  }
  return $latency
}
set partition_latency [partition_port_latency]
set top_port_registers [port_registers]

proc top_balance_error {} {
  set errors {}
  foreach corner {SS FF} index {0 1} {
    set taps [tap_arrivals $corner]
    set partition {}
    dict for {name latency} $::partition_latency {
      lappend partition [expr {[lindex [dict get $taps $name] 0] + [lindex $latency $index]}]
    }
    set top [lmap latency [register_latencies $::top_port_registers $corner] {
      expr {$latency + [lindex [dict get $taps top] 0]}
    }]
    lappend errors [expr {[lindex [summary $top] 1] - [lindex [summary $partition] 1]}]
  }
  set balance [expr {([lindex $errors 0] + [lindex $errors 1]) / 2}]
  # The specification holds the H-tree's taps within 20 ps of each other at
  # SS, the top's among them, and designs for 10. The top's tap may come
  # early by the design figure and a margin, 15 ps before the latest of the
  # partitions' taps, and no earlier: balanced without that bound, it
  # came 27 ps early and the tap skew was 39 ps (run 2026-12-22-top-15).
  set taps [tap_arrivals SS]
  set latest -1e30
  dict for {name arrival} $taps {
    if {$name ne "top"} {
      set latest [expr {max($latest, [lindex $arrival 0])}]
    }
  }
  set room [expr {[lindex [dict get $taps top] 0] - ($latest - $::top_tap_lead)}]
  puts [format "H-tree: top port registers %+.1f ps from the partitions' at SS, %+.1f ps at FF, tap %.1f ps from its bound" \
    {*}$errors $room]
  return [expr {min($balance, $room)}]
}
set top_tap_lead 15.0
tune_branch top top_balance_error
join_fences
legalise_in_fences
estimate_parasitics -placement
write_skew_report $build_dir/5_cts.htree_skew.rpt "after the top tree, placement parasitics"

# REPAIR
# Port budgets follow the tree, so the SDC is read again now that the
# tree is built. Hold is repaired at SS and FF together; the hold buffers
# go beside the registers that they protect and join those registers'
# fence. The inter-level paths need two or three buffers a bit, about
# 4,000 cells, so the repair may add up to 30% of the top's instance
# count; their area is reported against the limit.
set ::clock_tree_built 1
read_constraints
if {[llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
estimate_parasitics -placement
set window_refresh {estimate_parasitics -placement}
trim_port_window
report_stage 5_cts.before_repair

# Every output port gets a buffer of its own. The margins are wide because
# the extracted wires of the crowded bands carry far more coupling than
# the placement estimate.
buffer_ports -outputs

# An output's buffer is placed beside the driver, and a scan output's driver
# is the last flop of its chain, up to 250 um from the port: scan_out[20]'s
# buffer stood in the first copy buffer and drove 48.8 fF up to the north
# edge (run 2026-12-23-top-21). Each buffer goes to its port, within the
# core, and joins the fence it then stands in.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![regexp {^output\d+$} [$inst getName]]} {
    continue
  }
  set bterm [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
  if {$bterm eq ""} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}
join_fences
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 100
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold_ladder
join_fences
legalise_in_fences
mirror_cells
check_placement -verbose
check_macros
check_top_constraints

save_stage 5_cts
estimate_parasitics -placement
report_stage 5_cts
