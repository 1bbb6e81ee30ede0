# TIMING AT SS
# The SDC carries the 5% derate and the clock uncertainty. Clocks are ideal
# until the tree is built.
estimate_parasitics -placement
set report $build_dir/4_place.timing.rpt
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set summary [open $report w]
puts $summary [format "worst setup slack %.1f ps" [sta::time_sta_ui $worst]]
puts $summary [format "total negative slack %.1f ps" [sta::time_sta_ui $total]]
puts $summary ""
puts $summary "slack_ps  levels  start -> end"

# Logic levels count the cell outputs after the launching register or port.
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set outputs 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr outputs
    }
  }
  set start [get_property $path startpoint]
  set levels [expr {[llength [get_cells -quiet -of_objects $start]] > 0 ? $outputs - 1 : $outputs}]
  puts $summary [format "%8.1f  %6d  %s -> %s" [get_property $path slack] $levels \
    [get_full_name $start] [get_full_name [get_property $path endpoint]]]
}
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "Timing: worst setup slack [format %.1f [sta::time_sta_ui $worst]] ps, TNS [format %.1f [sta::time_sta_ui $total]] ps"

set hold [sta::worst_slack_cmd min]
set summary [open $report a]
puts $summary [format "\nworst hold slack %.1f ps (before hold repair)" [sta::time_sta_ui $hold]]
close $summary
