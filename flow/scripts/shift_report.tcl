source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

# SHIFT MODE
# The shift SDC leaves scan_en free, so the clock reaches every register
# through the clock gates and the chains' hold is timed as in sign-off's
# shift mode, on the extracted final layout, with the ports against their
# shift budgets.
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
read_constraints
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set report [open $build_dir/6_final.shift.rpt w]
puts $report "$design 6_final, shift mode"
foreach corner {slow fast} {
  puts $report [slack_line $corner min]
}
close $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $build_dir/6_final.shift.rpt
puts [exec cat $build_dir/6_final.shift.rpt]
