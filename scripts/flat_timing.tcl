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

if {[llength $misses] > 0} {
  puts "flat_timing: $corner $mode FAILED with [llength $misses] misses"
  exit 1
}
puts "flat_timing: $corner $mode passed"
