# CLOCK ROOT AND SINKS
# core_clk enters at the middle of the north edge. Its sinks are the five
# partitions' clock pins and the top's own registers and clock gates.
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre_of {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set slices {}
foreach inst [partitions] {
  if {[[$inst getMaster] getName] eq "mre_slice"} {
    lappend slices $inst
  } else {
    set lookup $inst
  }
}
if {[llength $slices] != 4 || ![info exists lookup]} {
  error "H-tree: expected four slices and a lookup partition"
}

set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_sinks $iterm
  }
}

lassign [centre_of [[lindex [$clock_port getBPins] 0] getBBox]] root_x root_y
lassign [centre_of [[$lookup findITerm core_clk] getBBox]] lookup_pin_x lookup_pin_y

# BAND GEOMETRY
# The north band runs from the partitions' halo to the core's top edge.
set core [$block getCoreArea]
set band_top [microns [$core yMax]]
set band_bottom 0.0
foreach inst [partitions] {
  set band_bottom [expr {max($band_bottom, [microns [[$inst getBBox] yMax]])}]
}
set row_height 0.270
set band_rows {}
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMin]] > $band_bottom} {
    lappend band_rows $row
  }
}

# BUFFER PLACEMENT
# Each buffer is fixed on the free site nearest to its target, searched row
# by row outward from the target's row. Tap cells and buffers already
# placed are avoided; the logic under a buffer is legalised away later.
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[microns [$box yMin]] > $band_bottom} {
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc site_is_free {x1 y1 x2 y2} {
  foreach box $::occupied {
    lassign $box a b c d
    if {$x1 < $c && $x2 > $a && $y1 < $d && $y2 > $b} {
      return 0
    }
  }
  return 1
}

proc place_clock_buffer {inst x y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set target_x [expr {round($x * $::dbu) - $width / 2}]
  set target_y [expr {round($y * $::dbu)}]
  set rows [lsort -command [list apply {{y a b} {
    expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}
  }} $target_y] $::band_rows]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set rise [expr {abs([$box yMin] - $target_y)}]
    if {$best ne "" && $rise >= [lindex $best 0]} {
      break
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + max(0, ($target_x - [$box xMin]) / $site) * $site}]
    for {set k 0} {$k < 400} {incr k} {
      set found ""
      foreach sign {1 -1} {
        set left [expr {$first + $sign * $k * $site}]
        if {$left >= [$box xMin] && $left + $width <= [$box xMax] &&
            [site_is_free $left [$box yMin] [expr {$left + $width}] [$box yMax]]} {
          set found $left
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {abs($found - $target_x) + $rise}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $found [$box yMin] [$row getOrient] [expr {[$box yMin] + [$master getHeight]}]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "H-tree: no free site for [$inst getName] near $x $y"
  }
  lassign $best cost left bottom orient top
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::occupied [list $left $bottom [expr {$left + $width}] $top]
}

proc move_clock_buffer {inst x y} {
  set box [$inst getBBox]
  set ::occupied [lsearch -all -inline -not -exact $::occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  place_clock_buffer $inst $x $y
}

proc clock_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  place_clock_buffer $inst $x $y
  return $inst
}

proc make_clock_net {name driver loads} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    if {[$load getNet] ne "NULL"} {
      $load disconnect
    }
    $load connect $net
  }
  return $net
}

# STRUCTURE
# Three stages from the port: a driver for each branch beside the pin, a
# split buffer and the taps. The slice branches split at the middle of
# each slice pair, 167 um from the root, and feed two taps 36 um either
# side. The lookup and top branches run out to their split buffer and back
# to a tap near the root; how far out is set below so that their taps
# arrive with the slices'. The drivers and taps are LVT, which keeps the
# path short. The split buffers start as RVT, so that the trim on the
# routed taps can make a branch faster as well as slower.
set driver_cell BUFx16f_ASAP7_75t_L
set split_cell BUFx16f_ASAP7_75t_R
set tap_y [expr {$band_bottom + 2 * $row_height}]
set root_row_y [expr {$band_top - 2 * $row_height}]

# A tap is sized to its load: a partition's clock pin, or the first cell
# of the top's tree.
proc tap_cell {load} {
  foreach {limit cell} {8 BUFx6f 24 BUFx12f 60 BUFx16f 1e9 BUFx24} {
    if {$load <= $limit} {
      return ${cell}_ASAP7_75t_L
    }
  }
}

proc pin_capacitance {iterm} {
  set master [[$iterm getInst] getMaster]
  set port [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0]
  return [get_property $port capacitance]
}

set pair_x {}
foreach pair {{0 1} {2 3}} {
  set xs {}
  foreach index $pair {
    lappend xs [lindex [centre_of [[[lindex $slices $index] findITerm core_clk] getBBox]] 0]
  }
  lappend pair_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
}

set branches {west east lookup top}
set drivers {}
foreach branch $branches {
  set driver [clock_buffer htree_${branch}_driver $driver_cell $root_x $root_row_y]
  [$driver findITerm A] connect $clock_net
  dict set drivers $branch $driver
}

# Slice pairs split over the channel between the two slices. No row
# crosses a channel, so each split buffer stands on the side nearer the
# root, which keeps the two halves mirror images.
foreach branch {west east} pair {{0 1} {2 3}} x [lrange $pair_x 0 1] {
  set inward [expr {$x < $root_x ? 3.0 : -3.0}]
  set split [clock_buffer htree_${branch}_split $split_cell [expr {$x + $inward}] [expr {($band_bottom + $band_top) / 2}]]
  make_clock_net clk_htree_$branch [dict get $drivers $branch] [list [$split findITerm A]]
  set tap_inputs {}
  foreach index $pair {
    set slice [lindex $slices $index]
    set pin [$slice findITerm core_clk]
    set tap [clock_buffer htree_tap_[$slice getName] [tap_cell [pin_capacitance $pin]] [lindex [centre_of [$pin getBBox]] 0] $tap_y]
    make_clock_net clk_tap_[$slice getName] $tap [list $pin]
    lappend tap_inputs [$tap findITerm A]
  }
  make_clock_net clk_htree_${branch}_split $split $tap_inputs
}

# Lookup and top branches. Their split buffers go east and west of the
# root by the padding length, which is tuned once the loads are known.
set padding [dict create lookup 100.0 top 100.0]
set side [dict create lookup 1 top -1]
foreach branch {lookup top} {
  set x [expr {$root_x + [dict get $side $branch] * [dict get $padding $branch]}]
  set split [clock_buffer htree_${branch}_split $split_cell $x [expr {($band_bottom + $band_top) / 2}]]
  make_clock_net clk_htree_$branch [dict get $drivers $branch] [list [$split findITerm A]]
  if {$branch eq "lookup"} {
    set pin [$lookup findITerm core_clk]
    set tap [clock_buffer htree_tap_[$lookup getName] [tap_cell [pin_capacitance $pin]] $lookup_pin_x $tap_y]
    make_clock_net clk_tap_[$lookup getName] $tap [list $pin]
  } else {
    set tap [clock_buffer htree_tap_top [tap_cell 1e9] [expr {$root_x - 3.0}] $tap_y]
    make_clock_net clk_tap_top $tap $top_sinks
  }
  make_clock_net clk_htree_${branch}_split $split [list [$tap findITerm A]]
  dict set splits $branch $split
}
puts "H-tree: [llength $top_sinks] top sinks moved to clk_tap_top"

proc slice_mean {arrivals} {
  set sum 0.0
  foreach slice $::slices {
    set sum [expr {$sum + [lindex [dict get $arrivals [$slice getName]] 0]}]
  }
  return [expr {$sum / [llength $::slices]}]
}

# PADDING
# A branch's tap is compared with the slices' mean at SS, and its split
# buffer is moved by the secant method until they agree within 1 ps.
# A branch may instead be tuned on an error of its own, given as a
# command that returns it in ps.
proc tune_branch {branch {error_command ""}} {
  set tap_name [expr {$branch eq "lookup" ? [$::lookup getName] : "top"}]
  set split [dict get $::splits $branch]
  set history {}
  for {set round 0} {$round < 12} {incr round} {
    set x [dict get $::padding $branch]
    move_clock_buffer $split [expr {$::root_x + [dict get $::side $branch] * $x}] [expr {($::band_bottom + $::band_top) / 2}]
    estimate_parasitics -placement
    if {$error_command eq ""} {
      set arrivals [tap_arrivals SS]
      set error [expr {[lindex [dict get $arrivals $tap_name] 0] - [slice_mean $arrivals]}]
      puts [format "H-tree: %s padding %.1f um, tap %+.1f ps from the slices" $branch $x $error]
    } else {
      set error [{*}$error_command]
      puts [format "H-tree: %s padding %.1f um, %+.1f ps from its target" $branch $x $error]
    }
    if {abs($error) < 1.0} {
      return
    }
    lappend history [list $x $error]
    if {[llength $history] == 1} {
      set next [expr {$x - $error * 2.0}]
    } else {
      lassign [lindex $history end-1] xa ea
      if {$x == $xa} {
        puts "H-tree: $branch padding is at its bound"
        return
      }
      set slope [expr {($error - $ea) / ($x - $xa)}]
      set next [expr {abs($slope) < 1e-3 ? $x - $error * 2.0 : $x - $error / $slope}]
    }
    dict set ::padding $branch [expr {min(max($next, 5.0), 220.0)}]
  }
  puts "H-tree: $branch padding stopped after 12 rounds"
}
