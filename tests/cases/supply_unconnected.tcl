source flow/scripts/load.tcl
read_db $build_dir/3_pdn.odb
set tap [lindex [insts_of_master TAPCELL_ASAP7_75t_$primary_tag] 0]
[$tap findITerm VDD] disconnect
check_supplies
