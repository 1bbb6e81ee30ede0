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

# M6 STRAP OFFSET
# The M6 straps are sparse, so their offset is chosen to put one pair in the
# middle of the north band. The south band is taller than their pitch.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set partition_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set north_middle [expr {($partition_top + [$core yMax] / double($dbu)) / 2}]
set m6_pitch 10.8
set m6_width 0.288
set m6_spacing 0.288
set m6_offset [expr {fmod($north_middle - $core_bottom - $m6_width - $m6_spacing / 2, $m6_pitch)}]
set m6_offset [format %.3f [expr {round($m6_offset / 0.064) * 0.064}]]

# CORE GRID
# M1 and M2 rails in the bands, M5 straps that lift them, M6 and M7 straps
# that also cross the partitions, and the M8 and M9 mesh that carries the
# supply along the strip. M5 straps stop at the partitions, whose own M5
# obstructs them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 are spaced out for the cut spacing rules of V6 to V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# A partition's supply pins are its M5 straps. The top's M6 straps cross
# them and drop a via at every crossing.
set partition_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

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
