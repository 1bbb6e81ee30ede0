source [file join [file dirname [info script]] load.tcl]

# Views for the top come from the placed partition, one corner a session:
# with two corners loaded, the fast view took the slow clock-to-output. The
# SDC has no set_driving_cell, which write_timing_model would count into
# every arc from the clock port.
read_db $build_dir/4_place.odb
set ::env(SDC_FILE) $::env(ABSTRACT_SDC)
read_constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design \
  $build_dir/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
