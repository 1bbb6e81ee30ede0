source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
set ::clock_tree_built 1
load_stage 6_route
set_propagated_clock [all_clocks]

# FILL
set fillers {}
foreach vt $::env(VT_LIST) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
    DECAPx4_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx10_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog -remove_cells [lsort -unique [lmap master [get_lib_cells {*FILLER* *DECAP* TAPCELL*}] {get_name $master}]] \
  $build_dir/6_final.v

# EXTRACTED TIMING
# ASAP7 has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage 6_final

# ROUTING FIGURES
set markers [regexp -all {violation type} [exec cat $build_dir/6_route.drc.rpt]]
set report [open $build_dir/6_final.rpt a]
puts $report "detailed route: $markers violations left in 6_route.drc.rpt"
close $report
