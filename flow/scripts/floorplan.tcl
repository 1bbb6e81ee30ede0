source [file join [file dirname [info script]] load.tcl]

read_physical_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MEASURED AREA
# A flop is counted at the size of its scan twin, since every DFFHQN is
# swapped to SDFH before placement and that adds about a quarter to each.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $name -> vt]} {
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Every partition has the same height, so the width follows from the area.
# The die width is kept on a 0.432 um grid, a whole number of sites and M5 tracks.
set utilization $::env(UTILIZATION)
set die_height $::env(PARTITION_HEIGHT)
set row_height 0.270
set margin 1.080
set rows [expr {int(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max($core_area / $core_height, $::env(MIN_CORE_WIDTH))}]
set die_width [format %.3f [expr {ceil(($core_width + 2 * $margin) / 0.432) * 0.432}]]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin $core_right $core_top" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $build_dir/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "utilization %.2f" $utilization]
puts $outline [format "core_um %.3f x %.3f" [expr {$core_right - $margin}] $core_height]
puts $outline [format "die_um %.3f x %.3f" $die_width $die_height]
close $outline
puts "Outline: die $die_width x $die_height um for [format %.0f $cell_area] um2 cells and [format %.0f $macro_area] um2 macros"

# MACROS AND PINS
source [file join [file dirname [info script]] ${design}_macros.tcl]
check_macros

# ROWS AND TAPS
cut_rows -endcap_master TAPCELL_ASAP7_75t_$primary_tag -halo_width_x 1.0 -halo_width_y 1.08
if {[info exists rowless_regions]} {
  foreach region $rowless_regions {
    lassign [lmap coordinate $region {expr {round($coordinate * $dbu)}}] left bottom right top
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        odb::dbRow_destroy $row
      }
    }
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_tag -endcap_master TAPCELL_ASAP7_75t_$primary_tag

save_stage 2_floorplan
