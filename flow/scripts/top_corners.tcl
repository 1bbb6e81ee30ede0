# Setup is timed at SS and hold at SS and FF in one session. The loader
# names only the SS views, so each view it reads is also read at FF. The
# SRAMs have a typical view only, which serves both corners.
define_corners SS FF
rename read_liberty read_liberty_at_corner
proc read_liberty {file} {
  read_liberty_at_corner -corner SS $file
  read_liberty_at_corner -corner FF [regsub {_SS([_.])} $file {_FF\1}]
}
source [file join [file dirname [info script]] top_load.tcl]
rename read_liberty {}
rename read_liberty_at_corner read_liberty

# CLOCK ARRIVALS
# Early and late arrivals carry the SDC's 5% derate either way, so the
# nominal arrival is their mean.
proc rising_arrivals {pin corner} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^} [$path tag] -> path_corner] && $path_corner eq $corner} {
        dict set found $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    error "no core_clk arrival at $pin at $corner"
  }
  return [list [expr {([dict get $found min] + [dict get $found max]) / 2}] [dict get $found min] [dict get $found max]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc partitions {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# A tap is the pin that the H-tree's last buffer feeds: a partition's clock
# pin, or the first cell of the top's own tree.
proc tap_pins {} {
  set pins {}
  foreach inst [partitions] {
    dict set pins [$inst getName] [iterm_name [$inst findITerm core_clk]]
  }
  set top_net [$::block findNet clk_tap_top]
  if {$top_net eq "NULL"} {
    error "the H-tree has no net clk_tap_top"
  }
  foreach iterm [$top_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pins top [iterm_name $iterm]
      break
    }
  }
  return $pins
}

proc tap_arrivals {corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name pin} [tap_pins] {
    dict set arrivals $name [rising_arrivals $pin $corner]
  }
  return $arrivals
}

proc write_skew_report {file title} {
  set arrivals [tap_arrivals SS]
  set nominal [lmap {name value} $arrivals {lindex $value 0}]
  set early [lmap {name value} $arrivals {lindex $value 1}]
  set late [lmap {name value} $arrivals {lindex $value 2}]
  set skew [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]
  set derated [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  set report [open $file w]
  puts $report "H-tree tap arrivals of core_clk at SS, $title"
  puts $report ""
  puts $report [format "%-9s %-40s %8s %8s %8s" tap pin nominal early late]
  dict for {name pin} [tap_pins] {
    lassign [dict get $arrivals $name] mid first last
    puts $report [format "%-9s %-40s %8.1f %8.1f %8.1f" $name $pin $mid $first $last]
  }
  puts $report ""
  puts $report [format "tap skew nominal %.1f ps (limit 20, design 10)" $skew]
  puts $report [format "tap skew derated %.1f ps (latest late against earliest early)" $derated]
  puts $report [format "root to tap nominal, latest %.1f ps (budget 210)" [tcl::mathfunc::max {*}$nominal]]
  close $report
  puts [format "H-tree: tap skew %.1f ps nominal, %.1f ps derated" $skew $derated]
  return [list $skew $derated]
}

# PORT REGISTERS
# The top's registers that face a partition pin, found through buffers and
# gates on either side: the stations, the copy buffers' inputs and the
# hub's core side.
proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set found {}
  foreach partition [partitions] {
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set frontier [list [list $net [$iterm isOutputSignal]]]
      for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach item $frontier {
          lassign $item net downstream
          foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock] || [$other isOutputSignal] == $downstream} {
              continue
            }
            if {[is_register $inst]} {
              dict set found [$inst getName] 1
              continue
            }
            foreach pin [$inst getITerms] {
              if {[$pin isOutputSignal] == $downstream && [$pin getNet] ne "NULL" &&
                  [[$pin getNet] getSigType] eq "SIGNAL"} {
                lappend next [list [$pin getNet] $downstream]
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Latency of the top's core registers from the top tap, nominal.
proc register_latencies {registers {corner SS}} {
  sta::worst_slack_cmd max
  set tap [lindex [dict get [tap_arrivals $corner] top] 0]
  set latencies {}
  foreach name $registers {
    set inst [$::block findInst $name]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    if {[catch {rising_arrivals [iterm_name $clock] $corner} arrival]} {
      continue
    }
    lappend latencies [expr {[lindex $arrival 0] - $tap}]
  }
  return $latencies
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# STAGE REPORT
# Hold buffers are the cells that repair_timing -hold names hold<N>, in the
# top's modules too (the count once took the top's own alone); their
# area is compared with the top's own cell area and with that of all
# levels, partitions counted by their views' cell area.
proc cell_areas {} {
  set dbu [$::block getDbUnitsPerMicron]
  set top 0.0
  set hold 0.0
  set holds 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set top [expr {$top + $area}]
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr holds
    }
  }
  return [list $top $hold $holds]
}

proc report_stage {stage} {
  set report [open $::build_dir/$stage.rpt w]
  puts $report "$stage"
  puts $report ""
  puts $report [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $report [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner {*}$values]
    puts [format "Timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $corner {*}$values]
  }
  lassign [cell_areas] top hold holds
  puts $report ""
  puts $report [format "top cell area %.1f um2, hold buffers %d cells, %.1f um2 (%.2f%% of the top's cells)" \
    $top $holds $hold [expr {100.0 * $hold / $top}]]
  puts [format "Hold buffers %s: %d cells, %.1f um2, %.2f%% of the top's cell area" $stage $holds $hold [expr {100.0 * $hold / $top}]]
  if {[$::block findNet clk_tap_top] ne "NULL"} {
    lassign [write_skew_report $::build_dir/$stage.htree_skew.rpt $stage] skew derated
    puts $report [format "tap skew %.1f ps nominal, %.1f ps derated" $skew $derated]
    set registers [port_registers]
    foreach corner {SS FF} {
      lassign [summary [register_latencies $registers $corner]] count mean low high
      puts $report [format "top port registers at %s: %d, latency from the top tap %.1f ps mean, %.1f to %.1f" \
        $corner $count $mean $low $high]
      puts [format "Latency %s %s: %d top port registers at %.1f ps mean from the tap (%.1f to %.1f)" \
        $stage $corner $count $mean $low $high]
    }
    set taps {}
    foreach corner {SS FF} {
      lappend taps $corner {*}[lmap {name value} [tap_arrivals $corner] {format "%s %.1f" $name [lindex $value 0]}]
    }
    puts $report "tap arrivals: $taps"
  }
  close $report
  report_checks -path_delay max -corner SS -group_path_count 5 -sort_by_slack -digits 1 -fields {slew cap} > $::build_dir/$stage.setup.rpt
  report_checks -path_delay min -corner FF -group_path_count 5 -sort_by_slack -digits 1 > $::build_dir/$stage.hold_ff.rpt
  report_checks -path_delay min -corner SS -group_path_count 5 -sort_by_slack -digits 1 > $::build_dir/$stage.hold_ss.rpt
}

# H-tree wires by layer, from the global or the detailed route.
proc report_htree_wires {stage source} {
  set nets [list core_clk]
  foreach net [$::block getNets] {
    if {[regexp {^clk_(htree|tap)_} [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  report_wire_length -net $nets -$source -verbose -file $::build_dir/$stage.htree_wires.rpt
}

# TAP BALANCE
# The taps are trimmed on the routed parasitics by the threshold voltage of
# the H-tree's buffers: every flavour has the same footprint and pins, so
# a swap needs no new placement or routing. Each buffer in turn takes the
# flavour that gives the least nominal tap skew at SS, for a few rounds.
# The swaps are returned as commands. The partitions' taps are balanced
# among themselves, and the top's branch is left where the tree stage put
# it (see the top's branch in top_cts.tcl): the slices' clock pins stand
# west of their middles, all slices unrotated, so the west pair's branch is
# 27 um longer than the east pair's, and the west taps came 14 ps after the
# east ones at the tree stage of run 2026-12-22-top-15.
proc tap_skew {{skip {}}} {
  set nominal {}
  dict for {name value} [tap_arrivals SS] {
    if {$name ni $skip} {
      lappend nominal [lindex $value 0]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]
}

# At the tree stage the wires are estimated, and a swapped cell's nets lose
# their estimate until it is made again, so that stage passes the command
# that makes it as refresh; read parasitics stay on their nets.
proc balance_taps {{refresh ""}} {
  set tags [lmap vt $::env(VT_LIST) {string map {VT ""} $vt}]
  set buffers {}
  foreach inst [$::block getInsts] {
    if {[string match htree_* [$inst getName]] && ![regexp {^htree_(top_|tap_top$)} [$inst getName]]} {
      lappend buffers [$inst getName]
    }
  }
  set swaps {}
  set skew [tap_skew top]
  for {set round 0} {$round < 3} {incr round} {
    set start $skew
    foreach buffer [lsort $buffers] {
      set current [[[$::block findInst $buffer] getMaster] getName]
      set base [regsub {_[A-Z]+$} $current ""]
      set best [list $skew $current]
      foreach tag $tags {
        set cell ${base}_$tag
        if {$cell eq $current} {
          continue
        }
        replace_cell $buffer $cell
        {*}$refresh
        set trial [tap_skew top]
        if {$trial < [lindex $best 0] - 0.2} {
          set best [list $trial $cell]
        }
        replace_cell $buffer $current
        {*}$refresh
      }
      if {[lindex $best 1] ne $current} {
        replace_cell $buffer [lindex $best 1]
        {*}$refresh
        dict set swaps $buffer [lindex $best 1]
        set skew [lindex $best 0]
      }
    }
    if {$start - $skew < 0.2} {
      break
    }
  }
  puts [format "Tap trim: %d buffers swapped, partitions' tap skew %.1f ps nominal" [dict size $swaps] $skew]
  set commands {}
  dict for {buffer cell} $swaps {
    lappend commands [list replace_cell $buffer $cell]
  }
  return $commands
}

# HOLD REPAIR
# The top's tree is mostly wire, and ASAP7 has one set of RC rules, so at
# FF the top's registers are clocked some 80 ps after the partitions' port
# registers, against 17 ps at SS. Repair with buffers alone ran out at 5,022
# hold buffers with -77 ps left at FF (run 2026-12-22-top-4), so the delay
# cells HB1xp67 to HB4xp67, which the platform's list of cells not to use
# bars, are allowed for hold repair alone. Repair keeps 10 ps of setup
# slack on the paths it delays: with none, an HB4xp67 of 129.5 ps went on
# the path from copy0_ready to a write pointer and left -16.5 ps at SS
# (run 2026-12-22-top-6).
#
# repair_hold in load.tcl serves the top and the partitions alike. It takes
# one delay cell for all its buffers, and left to choose among the four it
# takes the one with the most delay for its area, HB4xp67 (34 ps at FF),
# however little a path needs. The top's deficits run from a few to tens of
# picoseconds, so it repairs in a ladder of passes, each with one cell and
# to a margin under the hold margin: HB4xp67 to 25 ps under it, HB3xp67
# (26 ps) to 11 ps under and HB1xp67 (12 ps) to the margin. At the tree
# stage of this pass's first top run the four cells together put hold
# buffers on 11.85% of the top's cell area, HB4xp67 to 10 ps under and
# HB1xp67 to the margin 10.37%, and the ladder 9.33%, with hold at FF
# +11.4, +11.3 and +9.8 ps (the last two in scratch folders from the same
# placement, run 2026-12-22-top-16). HB1xp67 alone ran out of buffers with
# -83.9 ps left at FF.
proc repair_hold_ladder {} {
  set margin $::env(HOLD_MARGIN)
  foreach {cells under} {HB4xp67_ASAP7_75t_* 25 HB3xp67_ASAP7_75t_* 11 HB1xp67_ASAP7_75t_* 0} {
    set ::env(HOLD_MARGIN) [expr {$margin - $under}]
    repair_hold $cells
  }
  set ::env(HOLD_MARGIN) $margin
}

# TOP PORT WINDOW
# Sign-off holds the registers at the top's ports within 42 ps of their
# mean clock arrival, at each corner. The top's tree from its one tap spread
# them over 78 ps at SS: the copy buffers' control registers on three
# leaves near the tap came 42.7 ps before sign-off's mean of 474.2 ps, and
# the west station's job_valid[0] 40 ps after it at TT and FF (run
# 2026-12-22-top-18). The registers found here number 707 against
# sign-off's 705, and their mean lies 4.7 ps before sign-off's at SS and
# at FF, so the window here is 34 ps: 42 less that difference and a
# margin. The registers of a leaf that lie early get a pad buffer of their
# own after the leaf buffer, as the tree stage pads its leaves; a smaller
# leaf buffer made them earlier still, since its lighter input speeds the
# net ahead of it (2.6 ps earlier from BUFx16f to BUFx12f). A late leaf
# goes to the faster flavour. A round stays only if it shrinks the sum of
# how far the window is passed, each side at each corner, and no changed
# leaf's clock slew passes 65 ps at SS (about 50 ps at TT, against
# sign-off's 60 ps) or what it was. A round judged by the worst side alone
# was undone when the pads brought the SS early side into the window,
# because the FF late side, which no pad moves, stayed at +39.8 ps, and
# sign-off found 11 registers early at SS (run 2026-12-23-release-1). On the
# run-18 database this took the window from -37.9/+44.2 ps to -32.8/+31.8
# ps in three rounds. The tree stage trims on estimated wires, so that the
# pads are placed and routed with the rest, and the ECO stage trims what
# the routed wires leave.
set port_window 34.0
set port_window_slew 65.0
set window_pad_cell BUFx2_ASAP7_75t_$primary_tag
set window_leaf_pad_cell BUFx4f_ASAP7_75t_$primary_tag
set window_refresh {}

# The registers at the top's ports, scan ports included, clocked by
# core_clk: the paths from every input but the clocks end at them, and the
# paths to every output start at them.
proc window_registers {} {
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|fab_clk)$}]
  set cells [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]
  foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  set pins {}
  foreach cell $cells {
    if {[catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL" || ![is_register $inst]} {
      continue
    }
    set pin [get_full_name $cell]/CLK
    if {![catch {rising_arrivals $pin SS}]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  return $pins
}

proc port_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin $pins {
    if {![catch {rising_arrivals $pin $corner} arrival]} {
      dict set arrivals $pin [lindex $arrival 0]
    }
  }
  return $arrivals
}

proc leaf_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  return NULL
}

proc leaf_slew {driver} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins [$driver getName]/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Distance of each window register from its corner's mean, in ps: positive
# is late. Returns {worst_early worst_late} over SS and FF, the registers
# outside the window by leaf driver and side, and how far the window is
# passed, summed over both sides at both corners.
proc window_state {pins} {
  set outside [dict create]
  set worst_early 0.0
  set worst_late 0.0
  set excess 0.0
  foreach corner {SS FF} {
    set arrivals [port_arrivals $pins $corner]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict for {pin arrival} $arrivals {
      set offset [expr {$arrival - $mean}]
      set worst_early [expr {min($worst_early, $offset)}]
      set worst_late [expr {max($worst_late, $offset)}]
      if {abs($offset) > $::port_window} {
        set driver [leaf_driver $pin]
        if {$driver ne "NULL"} {
          if {$offset < 0} {
            dict set outside [$driver getName] early [lsort -unique [concat \
              [expr {[dict exists $outside [$driver getName] early] ? [dict get $outside [$driver getName] early] : {}}] [list $pin]]]
          } else {
            dict set outside [$driver getName] late 1
          }
        }
      }
    }
    set early [expr {[tcl::mathfunc::min {*}$values] - $mean}]
    set late [expr {[tcl::mathfunc::max {*}$values] - $mean}]
    set excess [expr {$excess + max(0.0, -$early - $::port_window) + max(0.0, $late - $::port_window)}]
    puts [format "ECO: %s %d window registers at %.1f ps mean (%+.1f to %+.1f)" $corner [llength $values] $mean \
      $early $late]
  }
  return [list $worst_early $worst_late $outside $excess]
}

# A late leaf's branch goes to the faster flavour. The registers of an early leaf
# that lie outside the window get a buffer of their own after the leaf
# buffer, as the tree stage pads its leaves: a smaller leaf buffer made them
# earlier still, since its lighter input speeds the net ahead of it (run
# 2026-12-22-top-18, 2.6 ps earlier from BUFx16f to BUFx12f).
# A pad is taken out by moving its loads back onto the leaf net.
proc remove_pad {pad leaf_output} {
  set leaf [$leaf_output getNet]
  set net [[$pad findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $leaf
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# The buffers from the top's tap down to a leaf, the leaf buffer first.
# A late leaf's whole branch goes to the faster flavour: the branch of the
# north band's registers carries five BUFx2 pads that the tree stage put
# in on estimated wires, and once routed those registers came up to 50 ps
# late at SS and on time at FF (run 2026-12-23-top-24), so a faster leaf
# buffer alone moved them by a few ps.
proc leaf_branch {driver} {
  set branch {}
  set inst $driver
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[string match htree_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend branch $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    set upstream ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
      }
    }
    if {$upstream eq ""} {
      break
    }
    set inst $upstream
  }
  return $branch
}

proc trim_port_window {} {
  set pins [window_registers]
  set tags [lmap vt $::env(VT_LIST) {string map {VT ""} $vt}]
  for {set round 1} {$round <= 3} {incr round} {
    lassign [window_state $pins] early late outside excess
    puts [format "ECO: port window round %d, %+.1f ps early and %+.1f ps late at worst, %d leaves outside" \
      $round $early $late [dict size $outside]]
    if {[dict size $outside] == 0} {
      return
    }
    set undo {}
    set slews {}
    set before_slew {}
    dict for {name sides} $outside {
      set driver [$::block findInst $name]
      set current [[$driver getMaster] getName]
      if {![regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} $current -> size vt]} {
        continue
      }
      if {[dict exists $sides early]} {
        set loads [dict get $sides early]
        set box [$driver getBBox]
        set dbu [$::block getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set cell [expr {[llength $loads] > 4 ? $::window_leaf_pad_cell : $::window_pad_cell}]
        set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
          -buffer_name clock_window]
        lappend undo [list remove_pad [sta::sta_to_db_inst $pad] [$driver findITerm Y]]
        lappend slews [sta::sta_to_db_inst $pad]
        lappend before_slew $::port_window_slew
        puts "ECO: leaf $name: [llength $loads] early port registers padded by $cell"
      } else {
        set fast [lindex $tags end]
        set swapped 0
        foreach buffer [leaf_branch $driver] {
          set master [[$buffer getMaster] getName]
          if {![regexp {^(BUFx\w+?)_ASAP7_75t_(\w+)$} $master -> size vt] || $vt eq $fast} {
            continue
          }
          if {$buffer eq $driver} {
            lappend before_slew [expr {max($::port_window_slew, [leaf_slew $driver])}]
            lappend slews $driver
          }
          replace_cell [$buffer getName] ${size}_ASAP7_75t_$fast
          lappend undo [list replace_cell [$buffer getName] $master]
          incr swapped
        }
        if {$swapped > 0} {
          puts "ECO: leaf $name and its branch, $swapped buffers to the faster flavour"
        }
      }
    }
    {*}$::window_refresh
    lassign [window_state $pins] trial_early trial_late trial_outside trial_excess
    set trial_slew 0.0
    set slew_over 0
    foreach driver $slews bound $before_slew {
      set slew [leaf_slew $driver]
      set trial_slew [expr {max($trial_slew, $slew)}]
      if {$slew > $bound} {
        puts [format "ECO: clock slew %.1f ps after %s, over %.1f ps" $slew [$driver getName] $bound]
        set slew_over 1
      }
    }
    if {[llength $undo] == 0 || $trial_excess >= $excess - 0.1 || $slew_over} {
      puts [format "ECO: port window round %d undone: %+.1f/%+.1f ps, clock slew up to %.1f ps" \
        $round $trial_early $trial_late $trial_slew]
      foreach command [lreverse $undo] {
        {*}$command
      }
      {*}$::window_refresh
      return
    }
  }
}


# PORT CONSTRAINTS
# at_mean_arrival picks its reference register when the SDC is read, so a
# routed stage loads without it and reads it once the parasitics are in.
# Read at load, with no wires, it took u_copy_buffer2/head_data[106], which
# arrived at 510.1 ps at SS once the wires were read, 15.5 ps before the
# register nearest the mean that sign-off takes. The last stages then timed
# copy3_ready to the third copy buffer's head clock gate at +7.3 ps, and
# sign-off at -8.3 ps (run 2026-12-23-release-1).
proc load_routed_stage {stage} {
  set ::clock_tree_built 0
  load_stage $stage
}

proc read_port_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  if {[llength [get_ports -quiet scan_en]] > 0} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
}


# FLAT PORT REFERENCE
# The top's SDC times the core ports against the top register nearest the
# mean clock arrival of the top's own registers, which is what the top's
# sign-off sees. The flat check reads the same SDC over the whole strip,
# where the mean runs over every register and macro clock pin of the top
# and the partitions. The partitions' registers are clocked before the
# top's, so the flat reference comes earlier: on the route stage of a build
# of dceeda2 the flat check took a register of u_slice0 whose early
# arrival at FF was 21.1 ps before the top's reference, and the path from
# copy1_ready to u_copy_buffer1/read_pointer[0] held by +5.9 ps in the
# top's session and missed by 15.0 ps flat (run 2026-12-23-flatref-1; the
# routed top of run 2026-12-23-candidate-3 held it by +3.1 ps in its own
# sign-off and missed by 2.4 ps in the flat check).
#
# So the ECO reads the whole strip in a flat session of each corner, as the
# flat check does, from the tap-trimmed route-stage netlist and wires of the
# top and the partitions' netlists and wires (flow/scripts/flat_reference.tcl),
# and takes how far the flat reference's early arrival lies before that of
# the top register nearest the top's own mean. The sessions that repair hold
# then move the min delay of every core input by that much, at whichever of
# SS and FF it is larger, so that hold is repaired against both references.
# The SDC gives every core input a min delay of 0, and this stops if the
# timer shows another.
proc flat_reference_shift {report} {
  set dir $::build_dir/flat_reference
  file delete -force $dir
  foreach level {mre_top mre_slice mre_lookup} {
    file mkdir $dir/$level/layout $dir/$level/parasitics
  }
  write_verilog -remove_cells [physical_masters] $dir/mre_top/layout/final.v
  foreach corner {SS FF} {
    file link -symbolic $dir/mre_top/parasitics/$corner.spef [file normalize $::build_dir/6_route.spef]
  }
  foreach level {mre_slice mre_lookup} {
    set views [file normalize [file dirname $::build_dir]/abstracts/$level]
    file link -symbolic $dir/$level/layout/final.v $views/$level.flat.v
    foreach corner {SS FF} {
      file link -symbolic $dir/$level/parasitics/$corner.spef $views/$level.flat.spef
    }
  }
  set command {}
  foreach corner {SS FF} {
    lappend command "CORNER=$corner MODE=func CLOCK_TREE=1 MAX_UNANNOTATED=$::env(MAX_UNANNOTATED)\
      TOP_DIR=$dir/mre_top SLICE_DIR=$dir/mre_slice LOOKUP_DIR=$dir/mre_lookup LIBS='$::env(FLAT_LIBS_$corner)'\
      FLAT_REFERENCE=$dir/$corner.txt sta -no_init -no_splash -threads 4 -exit\
      [file join $::script_dir flat_reference.tcl] > $dir/$corner.log 2>&1 & pid_$corner=\$!"
  }
  lappend command {wait $pid_SS && wait $pid_FF}
  if {[catch {exec bash -c [join $command "\n"]} message]} {
    error "flat port reference: the flat sessions failed ($message), see $dir/SS.log and $dir/FF.log"
  }
  set shift 0.0
  set out [open $report w]
  foreach corner {SS FF} {
    set channel [open $dir/$corner.txt]
    set line [string trim [read $channel]]
    close $channel
    if {![regexp {^flat reference (\S+) early ([-0-9.]+) ps, top reference (\S+) early ([-0-9.]+) ps$} $line \
          -> flat_pin flat_early top_pin top_early]} {
      error "flat port reference: cannot read $dir/$corner.txt: $line"
    }
    set corner_shift [expr {$flat_early - $top_early}]
    set text [format "flat port reference at %s: %s early at %.1f ps, top reference %s early at %.1f ps, shift %+.1f ps" \
      $corner $flat_pin $flat_early $top_pin $top_early $corner_shift]
    puts $text
    puts $out $text
    set shift [expr {min($shift, $corner_shift)}]
  }
  puts $out [format "shift %.2f" $shift]
  close $out
  return $shift
}

proc read_flat_reference_shift {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^shift ([-0-9.]+)$} $text -> shift]} {
    error "flat port reference: $report gives no shift"
  }
  return $shift
}

proc early_rise_arrival {name corner} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ core_clk \^} [$path tag] -> path_corner] && $path_corner eq $corner} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {[llength $found] == 0} {
    error "no early core_clk arrival at $name at $corner"
  }
  return [tcl::mathfunc::min {*}$found]
}

proc hold_to_flat_reference {shift} {
  set chosen [array names ::clock_arrival::chosen core_clk,*]
  if {[llength $chosen] != 1} {
    error "flat port reference: the SDC chose [llength $chosen] core_clk reference pins, expected one"
  }
  set reference [string range [lindex $chosen 0] [string length core_clk,] end]
  set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
  sta::worst_slack_cmd max
  set clock [sta::find_clock core_clk]
  set ports {}
  dict for {pin edges} $::clock_arrival::referenced {
    if {[dict exists $edges $clock,rise] && [$pin is_top_level_port]} {
      lappend ports $pin
    }
  }
  foreach pin $ports {
    set port [get_full_name $pin]
    foreach corner {SS FF} {
      set early [early_rise_arrival $port $corner]
      set reference_early [early_rise_arrival $reference $corner]
      if {abs($early - $reference_early) > 0.05} {
        error "flat port reference: $port arrives at [format %.2f $early] ps early at $corner, not with its reference at [format %.2f $reference_early] ps"
      }
    }
  }
  if {$shift < 0.0} {
    set_input_delay -clock core_clk -reference_pin $reference_pin -min [format %.2f $shift] $ports
  }
  puts [format "flat port reference: min delay of %d core inputs set to %.1f ps for hold repair" [llength $ports] [expr {min($shift, 0.0)}]]
}
