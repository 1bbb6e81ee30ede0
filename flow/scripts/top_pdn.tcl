source [file join [file dirname [info script]] top_load.tcl]
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the grid checks.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# BAND STRAPS
# M6 in the top carries only the bands' own small current, one pair of
# straps in the middle of each band. The pitch is the distance between the
# two middles, so no band strap crosses a partition, and M6 stays free for
# the H-tree and the job broadcast elsewhere.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set partition_bottom Inf
set partition_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin] / double($dbu))}]
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set south_middle [expr {($core_bottom + $partition_bottom) / 2}]
set north_middle [expr {($partition_top + $core_top) / 2}]
set band_width 0.288
set band_spacing 0.288
set band_pitch [format %.3f [expr {round(($north_middle - $south_middle) / 0.064) * 0.064}]]
set band_offset [format %.3f [expr {round(($south_middle - $core_bottom - $band_width - $band_spacing / 2) / 0.064) * 0.064}]]

# FEED ROW
# The drop analysis feeds a hardened partition at the middle of each supply
# pin shape, and most shapes are full-height straps, so the median middle is
# the partition's feed row. Each partition's M6 pair is placed with the gap
# between its two straps on that row, so both nets reach it through 0.04 um
# of M5, and the M8 mesh leaves its own gap there too.
proc feed_row {master} {
  set middles {}
  foreach pin_name {VDD VSS} {
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend middles [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
  }
  set middles [lsort -real $middles]
  return [expr {[lindex $middles [expr {[llength $middles] / 2}]] / [$::block getDbUnitsPerMicron]}]
}
set feed_rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set feed_rows [$master getName] [list [feed_row $master] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
  }
}
lassign [dict get $feed_rows mre_slice] slice_row slice_bottom
set mesh_row [expr {$slice_bottom + $slice_row}]

# CORE GRID
# M1 and M2 rails in the bands, M5 straps that lift them, and the M8 and M9
# mesh that spreads the bumps' current along the strip. M8 and M9 carry no
# signal, so their straps take the layers' widest rule (2 um, 1 um apart)
# and cover two thirds of each layer. pdngen centres a grid's first strap,
# VSS, at the offset. M5 straps stop at the partitions, whose own M5
# obstructs them.
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
set mesh_offset [expr {fmod($mesh_row - ($mesh_width + $mesh_spacing) / 2 - $core_bottom + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_offset [format %.3f [expr {round($mesh_offset / 0.004) * 0.004}]]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $band_width -spacing $band_spacing -pitch $band_pitch -offset $band_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 are spaced out for the cut spacing rules of V6 to V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRIDS
# A partition's supply pins are its M5 straps, 0.12 um wide, so each strap
# is fed every 18 um of its height by an M6 pair, one of them on the feed
# row. M7 straps over the partition lift the pairs to the M8 mesh.
set pair_width 0.544
set pair_spacing 0.072
set pair_pitch 18.0
dict for {master_name row} $feed_rows {
  lassign $row feed_row
  set pair_offset [expr {fmod($feed_row - ($pair_width + $pair_spacing) / 2, $pair_pitch)}]
  set pair_offset [format %.3f [expr {round($pair_offset / 0.004) * 0.004}]]
  define_pdn_grid -name $master_name -voltage_domains CORE -macro -cells $master_name -grid_over_boundary
  add_pdn_stripe -grid $master_name -layer M6 -width $pair_width -spacing $pair_spacing -pitch $pair_pitch \
    -offset $pair_offset
  add_pdn_stripe -grid $master_name -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid $master_name -layers {M5 M6}
  add_pdn_connect -grid $master_name -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid $master_name -layers {M7 M8} -cut_pitch {0.08 0.08}
}

# The abstracts leave the partitions' edge margins open on M5, so M5
# obstructions over each partition keep the band straps out while the grid
# is built. They are removed after, because they would hide the pins.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Each partition's feed row must lie in the gap of an M6 pair.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [dict get $feed_rows [[$inst getMaster] getName]] feed_row
  set row [expr {round(([[$inst getBBox] yMin] / double($dbu) + $feed_row) * $dbu)}]
  set sides {}
  foreach net_name {VSS VDD} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m6 && [$sbox xMin] < [[$inst getBBox] xMax] &&
            [$sbox xMax] > [[$inst getBBox] xMin] && abs(([$sbox yMin] + [$sbox yMax]) / 2 - $row) < 0.35 * $dbu} {
          lappend sides $net_name
        }
      }
    }
  }
  if {[lsort -unique $sides] ne {VDD VSS}} {
    error "the M6 pair over [$inst getName] misses its feed row at [expr {$row / double($dbu)}] um"
  }
}

# BUMPS
# Micro-bumps on a 40 um grid, VDD and VSS in a checkerboard, two rows
# across the strip's middle. Each bump is a 16 um pad, and the block's
# supply pins are the parts of its own net's M9 straps under the pad.
set bump_pitch 40.0
set bump_pad 16.0
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {$die_width / 2 - ($bump_columns - 1) * $bump_pitch / 2}]
set first_y [expr {$die_height / 2 - ($bump_rows - 1) * $bump_pitch / 2}]
set m9 [[ord::get_db_tech] findLayer M9]
set bump_file [open $build_dir/bumps.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $m9 && ![$sbox isVia]} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
      if {($row + $column) % 2 != ($net_name eq "VDD" ? 0 : 1)} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      set pad [list [expr {round(($x - $bump_pad / 2) * $dbu)}] [expr {round(($y - $bump_pad / 2) * $dbu)}] \
        [expr {round(($x + $bump_pad / 2) * $dbu)}] [expr {round(($y + $bump_pad / 2) * $dbu)}]]
      set shapes 0
      foreach strap $straps {
        set x1 [expr {max([lindex $strap 0], [lindex $pad 0])}]
        set y1 [expr {max([lindex $strap 1], [lindex $pad 1])}]
        set x2 [expr {min([lindex $strap 2], [lindex $pad 2])}]
        set y2 [expr {min([lindex $strap 3], [lindex $pad 3])}]
        if {$x2 > $x1 && $y2 > $y1} {
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
          $pin setPlacementStatus FIRM
          incr shapes
        }
      }
      if {$shapes == 0} {
        error "bump $net_name at ($x, $y) lands on no $net_name strap"
      }
      puts $bump_file [format "%s %.3f %.3f %d" $net_name $x $y $shapes]
    }
  }
}
close $bump_file

# SUPPLY CHECKS
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  puts "ERROR: supply pins left unconnected by global_connect: [lrange $unconnected 0 19]"
  error "[llength $unconnected] unconnected supply pins"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/3_pdn.$net.rpt
}

save_stage 3_pdn
