set design $::env(DESIGN_NAME)
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# PLAN
# Utilization, halo and channel follow the implementation plan's floorplan.
set plan {
  mre_slice  {utilization 0.54 north_edge {core_clk core_reset scan_* job_* tbl_rsp_* drain_done} south_edge {copy_*}}
  mre_lookup {utilization 0.52 north_edge {*} south_edge {}}
}
set die_height $::env(PARTITION_HEIGHT)
set halo_x 1.0
set halo_y 1.08
set pair_channel 8.0
set utilization_margin 0.08
set scan_chains 4
set top_signal_layer M5

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
if {abs([um [$die dy]] - $die_height) > 0.001} {
  miss "die height [um [$die dy]] um, planned $die_height um"
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set planned [dict get $plan $design utilization]
puts [format "utilization %.3f (planned %.2f)" $utilization $planned]
if {abs($utilization - $planned) > $utilization_margin} {
  miss [format "utilization %.3f is more than %.2f from the planned %.2f" $utilization $utilization_margin $planned]
}

# MACROS
# Pins are on the west edge of an unflipped bank, so N faces its pins west and
# FN east. A pin edge must face the logic, never the core boundary.
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} {
    miss "$name has orientation $orient, planned N or FN"
    continue
  }
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  if {$pin_x == [$core xMin] || $pin_x == [$core xMax]} {
    miss "$name faces its pins to the core edge"
  }
}
if {$design eq "mre_lookup"} {
  foreach macro $macros {
    if {[$macro getOrient] ne "MY"} {
      continue
    }
    set partner_x [expr {[[$macro getBBox] xMax] + round($pair_channel * $dbu)}]
    set partner {}
    foreach other $macros {
      if {[[$other getBBox] xMin] == $partner_x && [$other getOrient] eq "R0"} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      miss "[$macro getName] has no facing bank across an $pair_channel um channel"
    }
  }
  set bottoms [lsort -unique [lmap macro $macros {[$macro getBBox] yMin}]]
  if {[llength $bottoms] != 1} {
    miss "the hash banks are not in one row"
  }
}

# KEEP-OUTS
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    miss "$intruders cells inside the keep-out of [$macro getName]"
  }
}

# PIN SIDES
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    miss "pin $name is not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "west or east")}]
  set wanted ""
  foreach edge {north south} {
    foreach pattern [dict get $plan $design ${edge}_edge] {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$side ne $wanted} {
    miss "pin $name is on the $side edge, planned $wanted"
  }
  if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
    miss "pin $name is on [[$box getTechLayer] getName], above $top_signal_layer"
  }
}

# ROUTING LAYERS
# The supply grid and the flow's signal layers stop at M5.
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        miss "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
set place_script [file join [file dirname [info script]] .. flow scripts place.tcl]
set layer_setting [exec grep -E {^set_routing_layers } $place_script]
if {![regexp {\-signal M2-M5( |$)} $layer_setting]} {
  miss "the flow routes signals on '$layer_setting', planned M2-M5"
}

# SCAN
# Every flop but the reset synchronisers' is a scan flop, and the chains run
# from each scan_in bit through SI and QN to the same scan_out bit.
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
if {$plain > 0} {
  miss "$plain flops were not swapped to scan flops"
}
# Repair may put buffers on a chain, so a link is followed through them.
proc buffered_nets {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained 0
for {set bit 0} {$bit < $scan_chains} {incr bit} {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  while {1} {
    set next ""
    foreach reached [buffered_nets $net] {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || [dict get $scan_flops [$next getName]]} {
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ends {}
  foreach reached [buffered_nets $net] {
    lappend ends {*}[lmap bterm [$reached getBTerms] {$bterm getName}]
  }
  if {$length == 0 || "scan_out\[$bit\]" ni $ends} {
    miss "chain $bit from scan_in\[$bit\] has $length flops and does not reach scan_out\[$bit\]"
  }
  incr chained $length
}
set unchained [llength [lmap {name on} $scan_flops {if {$on} continue; set name}]]
if {$unchained > 0} {
  miss "$unchained scan flops are on no chain"
}
puts "scan: $chained flops on $scan_chains chains"

if {[llength $misses] > 0} {
  puts "check_floorplan: $design FAILED with [llength $misses] misses"
  exit 1
}
puts "check_floorplan: $design passed"
