source [file join [file dirname [info script]] top_corners.tcl]
load_routed_stage 6_eco
source $build_dir/6_eco.vt_close.tcl
set_propagated_clock [all_clocks]

# FILL
# Fillers only: a decap placed after routing can sit too close to a wire.
set fillers {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_supplies

save_stage 6_final
write_verilog $build_dir/6_final.v

# PARASITICS
# The database and DEF are written first, because extraction drops the
# router's patches. One extraction serves both corners, and it is read
# for each of them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_port_constraints
report_parasitic_annotation

report_stage 6_final
report_htree_wires 6_final detailed_route
file copy -force $build_dir/6_final.htree_skew.rpt $build_dir/htree_skew.rpt
