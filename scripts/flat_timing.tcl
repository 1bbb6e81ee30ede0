source [file join [file dirname [info script]] flat_load.tcl]

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc level_of {pin} {
  set name [get_full_name $pin]
  dict for {instance master} $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# WHOLE DESIGN
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
if {$worst_setup >= 1e29 && $worst_hold >= 1e29} {
  stop "no path is constrained in $mode"
}
puts [format "%-28s %10s %10s" "$corner $mode" "setup ps" "hold ps"]
puts [format "%-28s %10s %10s" "all paths" [ps $worst_setup] [ps $worst_hold]]
puts [format "%-28s %10s %10s" "total negative slack" [ps [sta::total_negative_slack_cmd max]] \
  [ps [sta::total_negative_slack_cmd min]]]
foreach {side delay slack} [list setup max $worst_setup hold min $worst_hold] {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set text "[level_of $start] [get_full_name $start] -> [level_of $end] [get_full_name $end]"
  if {$slack < 0} {
    miss "worst $side slack [ps $slack] ps over all paths, $text"
  }
  lappend overall "worst $side: $text"
}

# INTER-LEVEL GROUPS
# A group holds the paths that enter or leave one partition instance through
# its data pins. The clock pins carry no data path.
set worst_path {}
dict for {instance master} $partitions {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] eq $direction && [get_property $pin lib_pin_name] ni {core_clk fab_clk}} {
        lappend pins $pin
      }
    }
    set group [expr {$direction eq "input" ? "into $instance" : "out of $instance"}]
    set figures {}
    foreach {side delay} {setup max hold min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        lappend figures "no path"
        continue
      }
      set slack [get_property $path slack]
      lappend figures [format %.1f $slack]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      dict set worst_path "$group $side" "[level_of $start] [get_full_name $start] -> [level_of $end] [get_full_name $end]"
      if {$slack < 0} {
        miss "$group: $side slack [format %.1f $slack] ps, [get_full_name $start] -> [get_full_name $end]"
      }
    }
    puts [format "%-28s %10s %10s" $group {*}$figures]
  }
}
puts ""
puts [join $overall "\n"]
dict for {key text} $worst_path {
  puts "worst $key: $text"
}

# PATH REPORTS
# The worst paths of each kind go to a report beside the log: between the
# top and the partitions both ways, between partitions, and within the top.
# The report takes no part in the verdict, which is copied to its end. A
# bad-input case writes its report apart from the design's.
if {[info exists ::env(FLAT_REPORT_DIR)] && $::env(FLAT_REPORT_DIR) ne ""} {
  set report_dir $::env(FLAT_REPORT_DIR)
} elseif {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  set report_dir build/checks/bad/[file rootname [file tail $::env(CASE)]]
} else {
  set report_dir build/checks/flat
}
file mkdir $report_dir
set report_file $report_dir/$corner.$mode.paths.rpt
set report [open $report_file w]
puts $report "flat timing paths at $corner in $mode mode, [expr {$::env(CLOCK_TREE) ? "clocks propagated" : "ideal clocks"}]"
dict for {level dir} $levels {
  puts $report "$level: $dir/layout/final.v, $dir/parasitics/$corner.spef"
}

set partition_inputs {}
set partition_outputs {}
dict for {instance master} $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin lib_pin_name] in {core_clk fab_clk}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } else {
      lappend partition_outputs $pin
    }
  }
}
set top_registers {}
set partition_registers {}
foreach cell [all_registers -cells] {
  if {[level_of $cell] eq "top"} {
    lappend top_registers $cell
  } else {
    lappend partition_registers $cell
  }
}
lassign [unclocked_clock_pins] clock_pin_count unclocked
set text "register and macro clock pins without a clock arrival: [llength $unclocked] of $clock_pin_count"
puts $report $text
puts $text
if {[llength $unclocked] > 0} {
  miss "[llength $unclocked] of $clock_pin_count register and macro clock pins have no clock arrival in $mode at $corner, so their paths are not timed; the first: [lrange $unclocked 0 4]"
}

set path_count 10
set kinds [list \
  "top to partition" [list -from [concat [all_inputs] $top_registers] -through $partition_inputs] \
  "partition to top" [list -through $partition_outputs -to [concat [all_outputs] $top_registers]] \
  "partition to partition" [list -through $partition_outputs -to $partition_registers] \
  "within the top" [list -from [concat [all_inputs] $top_registers] -to [concat [all_outputs] $top_registers]]]
foreach {kind selection} $kinds {
  foreach side {setup hold} delay {max min} {
    set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    set paths [lrange $paths 0 [expr {$path_count - 1}]]
    puts $report "\n[string toupper $kind], $side: [llength $paths] worst paths, one an endpoint"
    if {[llength $paths] == 0} {
      puts $report "no path"
      continue
    }
    puts $report [format "%10s  %s" "slack ps" "startpoint -> endpoint"]
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      puts $report [format "%10.1f  %s %s -> %s %s" [get_property $path slack] \
        [level_of $start] [get_full_name $start] [level_of $end] [get_full_name $end]]
    }
    # The timer's reports bypass with_output_to_variable, so the string
    # redirection takes the worst path's report.
    sta::redirect_string_begin
    report_checks {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {input_pin hierarchical_pins} -digits 1
    puts $report "\nworst $kind $side path:\n[sta::redirect_string_end]"
  }
}

if {[llength $misses] > 0} {
  set verdict "flat_timing: $corner $mode FAILED with [llength $misses] misses"
} else {
  set verdict "flat_timing: $corner $mode passed"
}
puts $report ""
foreach text $misses {
  puts $report "MISS: $text"
}
puts $report $verdict
close $report

if {[llength $misses] > 0} {
  puts "flat_timing: $corner $mode FAILED with [llength $misses] misses"
  exit 1
}
puts "flat_timing: $corner $mode passed"
