source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set view_dir $::env(VIEW_DIR)

# LAYOUT VIEW
# Every layer the partition routes on is blocked whole, so the top reaches
# it only through its pins and crosses it on M6 and above.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# TIMING VIEW
# One corner is loaded per session, so each view gets its own corner's
# clock-to-output. The partition has no clock tree yet: its clock-to-output
# and setup arcs assume an ideal clock, and its clock tree path arcs hold
# the delay of the unbuffered clock net, which the top must not propagate.
# scan_en is freed so that the view also carries the scan arcs of shift mode.
read_constraints
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
