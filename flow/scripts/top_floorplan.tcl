source [file join [file dirname [info script]] top_load.tcl]

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
check_top_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# PARTITIONS
# West to east: the first two slices, the lookup, the last two slices.
set slices [insts_of_master mre_slice]
set lookup [insts_of_master mre_lookup]
if {[llength $slices] != 4 || [llength $lookup] != 1} {
  error "expected four mre_slice and one mre_lookup, found [llength $slices] and [llength $lookup]"
}
set partitions [concat [lrange $slices 0 1] $lookup [lrange $slices 2 3]]

# TOP LOGIC BY PLACE
# Each copy buffer goes under the slice with the same number. The side
# stations go above their pair of slices, and the hub, the centre station,
# the reset synchronisers and the glue above the lookup. The reset pipeline
# goes under the lookup, midway between the four copy valids that its port
# gate drives and the partitions' reset pins.
set placements [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_copy_buffer(\d)/} $name -> index]} {
    set place copy$index
  } elseif {[string match u_station_west/* $name]} {
    set place west
  } elseif {[string match u_station_east/* $name]} {
    set place east
  } elseif {[string match u_reset_pipeline/* $name]} {
    set place reset
  } else {
    set place centre
  }
  dict lappend placements $place $inst
}

# MEASURED AREA
# A flop is counted at the size of its scan twin, as in the partitions.
set area [dict create]
set flops 0
dict for {place insts} $placements {
  set sum 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
      incr flops
    }
    set sum [expr {$sum + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set area $place $sum
}

# STRIP
# Partition origins stay on the 0.048 um M5 grid, so their pins land on the
# top's tracks. The channels are 84 tracks wide (4.032 um), and the core
# width is rounded up to 0.432 um, a whole number of sites and tracks.
set row_height 0.270
set margin_x 1.296
set margin_y 1.080
set channel 4.032
set halo_y 1.080
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set core_width [expr {([llength $partitions] - 1) * $channel}]
foreach inst $partitions {
  set core_width [expr {$core_width + [microns [[$inst getMaster] getWidth]]}]
}
set partition_row_width $core_width
set core_width [expr {ceil($core_width / 0.432 - 1e-9) * 0.432}]
set row_offset [expr {round(($core_width - $partition_row_width) / 2 / 0.048) * 0.048}]
set die_width [expr {$core_width + 2 * $margin_x}]

# BANDS
# A band holds its logic at 60% of its rows, after the halo that keeps it
# clear of the partitions. Each copy buffer has the column under its slice,
# the channels staying empty down to the core edge. Under the slices the
# south band keeps the 48 rows and halo, 14.04 um, of run 2026-12-22-top-12,
# whose copy buffers routed without overflow at about 55%. Held to 40 rows,
# 11.88 um, they stood at 65% and global routing overflowed on 14,521 to
# 17,516 edges, their nets spilling onto M6 over the partitions (runs
# 2026-12-22-top-16 and -17). Under the lookup the band holds only the
# reset pipeline, so the lookup stands lower than the slices, with the band
# under it, halo included, held to the specification's 12 um for a plain
# top channel (see PARTITION ROW).
# The north band is at least 20 rows, which holds one pair of M6 supply
# straps and the pins' escapes.
set band_utilization 0.60
set plain_channel_max 12.0
set slice_width [microns [[[lindex $slices 0] getMaster] getWidth]]
set column_width $slice_width
set copy_area 0.0
foreach index {0 1 2 3} {
  set copy_area [expr {max($copy_area, [dict get $area copy$index])}]
}
set south_rows 48
set south_height [expr {$south_rows * $row_height + $halo_y}]
set copy_utilization [expr {$copy_area / ($column_width * $south_rows * $row_height)}]

set lookup_width [microns [[[lindex $lookup 0] getMaster] getWidth]]
set pair_width [expr {2 * $slice_width + $channel}]
set north_rows [expr {int(ceil(max([dict get $area centre] / $lookup_width,
  [dict get $area west] / $pair_width, [dict get $area east] / $pair_width) / $band_utilization / $row_height))}]
set north_rows [expr {max($north_rows, 20)}]
set north_height [expr {$north_rows * $row_height + $halo_y}]

# Rows start at the core's south edge; the partition row starts on a row
# boundary that is also on the 0.048 um grid.
set core_bottom $margin_y
set partition_y [expr {$core_bottom + $south_height}]
while {abs(round($partition_y / 0.048) * 0.048 - $partition_y) > 1e-6} {
  set partition_y [expr {$partition_y - $row_height}]
}
set south_height [expr {$partition_y - $core_bottom}]
# The lookup's row is the highest on the row and 0.048 um grids that leaves
# at most the plain-channel maximum below it.
set lookup_y [expr {$core_bottom + floor($plain_channel_max / $row_height + 1e-9) * $row_height}]
while {abs(round($lookup_y / 0.048) * 0.048 - $lookup_y) > 1e-6} {
  set lookup_y [expr {$lookup_y - $row_height}]
}
set core_top_min [expr {$partition_y + $partition_height + $north_height}]
set core_rows [expr {int(ceil(($core_top_min - $core_bottom) / $row_height - 1e-9))}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set north_height [expr {$core_top - $partition_y - $partition_height}]
set die_height [format %.3f [expr {$core_top + $margin_y}]]
set die_width [format %.3f $die_width]
set core_left $margin_x
set core_right [expr {$die_width - $margin_x}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_left $core_bottom $core_right $core_top" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# PARTITION ROW
# The core is a whole number of sites and M5 tracks, and the spare width is
# shared between both ends so that the lookup stays at mid-strip.
set x [expr {$core_left + $row_offset}]
set partition_boxes {}
foreach inst $partitions {
  set y [expr {[[$inst getMaster] getName] eq "mre_lookup" ? $lookup_y : $partition_y}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation R0 -exact
  set width [microns [[$inst getMaster] getWidth]]
  lappend partition_boxes [list [$inst getName] $x [expr {$x + $width}] $y]
  set x [expr {$x + $width + $channel}]
}
check_macros

# Top logic stays out of the partitions, their halos and the channels
# between them.
set partition_top [expr {$partition_y + $partition_height}]
foreach box $partition_boxes {
  lassign $box name left right y
  set left [expr {$box eq [lindex $partition_boxes 0] ? $core_left : $left - $channel}]
  set right [expr {$box eq [lindex $partition_boxes end] ? $core_right : $right + $channel}]
  create_blockage -region [list $left [expr {$y - $halo_y}] $right [expr {max($y + $partition_height, $partition_top) + $halo_y}]]
}

set outline [open $build_dir/outline.txt w]
dict for {place sum} $area {
  puts $outline [format "cell_area_um2 %s %.1f" $place $sum]
}
puts $outline [format "flops %d" $flops]
puts $outline [format "band_utilization %.2f" $band_utilization]
puts $outline [format "south_band_um %.3f" $south_height]
puts $outline [format "copy_utilization %.2f" $copy_utilization]
puts $outline [format "south_band_under_lookup_um %.3f" [expr {$lookup_y - $core_bottom}]]
puts $outline [format "north_band_um %.3f" $north_height]
puts $outline [format "core_um %.3f x %.3f" $core_width [expr {$core_top - $core_bottom}]]
puts $outline [format "die_um %.3f x %.3f" $die_width $die_height]
puts $outline [format "aspect %.2f" [expr {$die_width / $die_height}]]
close $outline
puts "Outline: die $die_width x $die_height um, south band [format %.2f $south_height] um, north band [format %.2f $north_height] um"

# REGIONS
# Fences keep each group of top logic in its place, and the placement stage
# holds every cell to its fence. A fence's edges are moved inward onto the
# site and row grid, so that a cell moved to an edge stands on a site.
proc fence {name insts x1 y1 x2 y2} {
  set x1 [expr {$::core_left + ceil(($x1 - $::core_left) / 0.054 - 1e-6) * 0.054}]
  set x2 [expr {$::core_left + floor(($x2 - $::core_left) / 0.054 + 1e-6) * 0.054}]
  set y1 [expr {$::core_bottom + ceil(($y1 - $::core_bottom) / $::row_height - 1e-6) * $::row_height}]
  set y2 [expr {$::core_bottom + floor(($y2 - $::core_bottom) / $::row_height + 1e-6) * $::row_height}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
  foreach inst $insts {
    $region addInst $inst
  }
}

set north_bottom [expr {$partition_top + $halo_y}]
set centre_x [expr {$die_width / 2}]
set south_top [expr {$partition_y - $halo_y}]
foreach box $partition_boxes {
  lassign $box name left right
  if {$box eq [lindex $partition_boxes 0]} {
    set left $core_left
  }
  if {$box eq [lindex $partition_boxes end]} {
    set right $core_right
  }
  dict set column $name [list $left $right]
}
foreach index {0 1 2 3} {
  lassign [dict get $column u_slice$index] left right
  fence copy$index [dict get $placements copy$index] $left $core_bottom $right $south_top
}
set lookup_left [lindex [dict get $column [[lindex $lookup 0] getName]] 0]
set lookup_right [lindex [dict get $column [[lindex $lookup 0] getName]] 1]
fence west [dict get $placements west] $core_left $north_bottom [lindex [dict get $column u_slice1] 1] $core_top
fence centre [dict get $placements centre] $lookup_left $north_bottom $lookup_right $core_top

# The south band under the lookup holds the reset pipeline at mid-strip,
# and its fence spans the lookup's column, so that the repeaters of the long
# nets from the reset pipeline and between the copy buffers stay in place.
fence reset [dict get $placements reset] $lookup_left $core_bottom $lookup_right [expr {$lookup_y - $halo_y}]
fence east [dict get $placements east] [lindex [dict get $column u_slice2] 0] $north_bottom $core_right $core_top

# CLOCK ENTRY
# The H-tree's root buffer and the partitions' tap buffers go above the
# partitions' clock pins, so those spots in the north band are kept free of
# logic. The blockages are soft, because they hold tap cells, and the
# placement stage moves logic off them.
set clock_keepout 2.16
foreach inst $partitions {
  set pin [[$inst findITerm core_clk] getBBox]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  create_blockage -soft -region [list [expr {$x - $clock_keepout}] $north_bottom [expr {$x + $clock_keepout}] $core_top]
}

# PINS
# Descriptors, scan and the core reset enter west of the clock, AHB, the
# fabric clock and its reset east of it. core_clk sits at mid-edge, the root
# of the later H-tree, over the lookup's own clock pin.
set west_pins {}
set east_pins {}
set copy_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^copy(\d)_} $name -> index]} {
    dict lappend copy_pins $index $name
  } elseif {[regexp {^(desc_|scan_|core_rst_n$)} $name]} {
    lappend west_pins $name
  } elseif {[regexp {^(ahb_|fab_clk$|fab_rst_n$)} $name]} {
    lappend east_pins $name
  } elseif {$name ne "core_clk"} {
    error "no edge for top port $name"
  }
}
place_pin -pin_name core_clk -layer M5 \
  -location "[format %.3f [expr {0.012 + round(($centre_x - 0.012) / 0.048) * 0.048}]] $die_height" \
  -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
set pin_pitch 0.384
set west_span [expr {[llength $west_pins] * $pin_pitch}]
set east_span [expr {[llength $east_pins] * $pin_pitch}]
spread_pins [lsort -dictionary $west_pins] north [list [list [expr {$centre_x - 1.0 - $west_span}] [expr {$centre_x - 1.0}]]]
spread_pins [lsort -dictionary $east_pins] north [list [list [expr {$centre_x + 1.0}] [expr {$centre_x + 1.0 + $east_span}]]]

# Each copy bus leaves south under its slice, in the slice's own pin order.
foreach index {0 1 2 3} {
  set slice [$block findInst u_slice$index]
  set left [microns [[$slice getBBox] xMin]]
  set right [microns [[$slice getBBox] xMax]]
  spread_pins [lsort -dictionary [dict get $copy_pins $index]] south [list [list [expr {$left + 1.0}] [expr {$right - 1.0}]]]
}

# ROWS AND TAPS
# No row is left beside the partitions, and the rows of both bands are cut
# under every channel, so that the channels stay empty from edge to edge and
# no two fences touch.
cut_rows -endcap_master TAPCELL_ASAP7_75t_$primary_tag -halo_width_x 1.0 -halo_width_y $halo_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] > $south_top + 1e-6 && [microns [$box yMin]] < $north_bottom - 1e-6} {
    odb::dbRow_destroy $row
  }
}

proc cut_row_gap {row left right} {
  set box [$row getBBox]
  if {[$box xMax] <= $left || [$box xMin] >= $right} {
    return
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces {}
  if {[$box xMin] < $left} {
    lappend pieces [list [$box xMin] [expr {($left - [$box xMin]) / $site_width}]]
  }
  if {[$box xMax] > $right} {
    set start [expr {[$box xMin] + int(ceil(($right - [$box xMin]) / double($site_width))) * $site_width}]
    lappend pieces [list $start [expr {([$box xMax] - $start) / $site_width}]]
  }
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece x sites
    if {$sites > 0} {
      odb::dbRow_create $::block ${name}_$x $site $x $y $orient HORIZONTAL $sites $site_width
    }
  }
}

foreach current [lrange $partition_boxes 0 end-1] next [lrange $partition_boxes 1 end] {
  set left [expr {round([lindex $current 2] * $dbu)}]
  set right [expr {round([lindex $next 1] * $dbu)}]
  foreach row [$block getRows] {
    cut_row_gap $row $left $right
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_tag -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x 1.0 -halo_width_y $halo_y

save_stage 2_floorplan
