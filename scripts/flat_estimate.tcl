set odb $::env(ODB)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/layout $out_dir/parasitics

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# PORT NAMES
# Port buffering can leave an inner net with a port's name that is not the
# port's net. write_verilog then joins the two, a short with two drivers, so
# the inner net is renamed in this session before the netlist is written.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename ${name}_inner
    puts "flat_estimate: renamed the inner net $name, which is not the port's net"
  }
}

# NETLIST
# Cells without signal pins (taps, fill, decap) have no timing view.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/layout/final.v

# PARASITICS
# Placement estimates hold for every corner, because ASAP7 has one set of
# wire figures. The same file is written under each corner's name.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/parasitics/estimate.spef

# A flat top keeps its module paths in its names, so a slash there is part of
# a name and the file's divider becomes a bar, as in the sign-off extraction.
if {![catch {exec grep -m1 -E {^\*I [^ :]*[^\\ ]/} $out_dir/parasitics/estimate.spef}]} {
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $out_dir/parasitics/estimate.spef
}
foreach corner {SS FF} {
  file copy -force $out_dir/parasitics/estimate.spef $out_dir/parasitics/$corner.spef
}
puts "flat_estimate: [$block getName] from $odb"
