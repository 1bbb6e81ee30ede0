source flow/scripts/load.tcl
read_db $build_dir/2_floorplan.odb
set banks [insts_of_master fakeram7_256x34]
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation {*}[[lindex $banks 0] getLocation]
[lindex $banks 1] setPlacementStatus FIRM
check_macros
