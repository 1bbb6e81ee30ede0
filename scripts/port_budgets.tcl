source [file join [file dirname [info script]] flat_load.tcl]

# PORT GROUPS
# The groups of each partition's own constraints, by interface and
# direction, as patterns of the ports' names without their bit index.
# Every data port must fall in exactly one group.
set groups {
  mre_slice {
    reset {input {core_reset}}
    jobs {input {job_*}}
    credits {output {job_credit drain_done}}
    read_back {output {tbl_rsp_*}}
    copy_bus {output {copy_*}}
    copy_ready {input {copy_ready}}
    scan_enable {input {scan_en}}
    scan_in {input {scan_in}}
    scan_out {output {scan_out}}
  }
  mre_lookup {
    reset {input {core_reset}}
    descriptors {input {desc_*}}
    descriptor_ready {output {desc_ready}}
    jobs {output {job_*}}
    credits {input {job_credit drain_done}}
    table_requests {input {tbl_req_*}}
    table_responses {output {tbl_rsp_*}}
    scan_enable {input {scan_en}}
    scan_in {input {scan_in}}
    scan_out {output {scan_out}}
  }
}

proc group_of {master port direction} {
  set base [regsub {\[\d+\]$} $port {}]
  set found {}
  dict for {group entry} [dict get $::groups $master] {
    lassign $entry group_direction patterns
    if {$group_direction ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend found $group
        break
      }
    }
  }
  return $found
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    dict set registers [get_full_name $cell] 1
  }
}

proc timed {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# The mean of the early and late rising clock arrival at a register, or
# nothing where the clock does not reach it
proc clock_mean {cell} {
  set pin [get_pins $cell/CLK]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![timed $early] || ![timed $late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# BOUNDARY TIMES
# A partition pin is timed on its partition's side, so the top's whole wire
# counts as outside. An input's arrival is read at the first cells inside.
# An output's required time is read at its driver inside, as the driver's
# arrival plus the slack of a path through the pin. Pin slacks are not used
# for this, because OpenSTA's slack at a pin came out up to 60 ps above the
# slack of the worst path through it (u_slice0/copy_ready and job_credit,
# run 2026-12-22-top-12).
proc leaf_pins {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] || [$other is_top_level_port]} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

proc keep {key time port} {
  dict lappend ::boundary $key [list $time $port]
}

set boundary {}
set group_pins {}
set group_ports {}
set port_cells {}
dict for {instance master} $partitions {
  set inner_loads {}
  set inner_drivers {}
  set output_pins {}
  set driver_ports {}
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {core_clk fab_clk}} {
      continue
    }
    set direction [get_property $pin direction]
    set group [group_of $master $port $direction]
    if {[llength $group] != 1} {
      stop "$master $direction $port is in [llength $group] port groups"
    }
    dict lappend group_pins [list $instance $group] $pin
    set name [regsub {\[\d+\]$} $port {[*]}]
    set listed [expr {[dict exists $group_ports $master $group] ? [dict get $group_ports $master $group] : {}}]
    if {$name ni $listed} {
      dict set group_ports $master $group [concat $listed [list $name]]
    }
    set inside [lmap leaf [leaf_pins $pin] {
      expr {[string match $instance/* [get_full_name $leaf]] ? $leaf : [continue]}
    }]

    if {$direction eq "output"} {
      lappend output_pins $pin
      foreach leaf $inside {
        if {[$leaf is_driver]} {
          lappend inner_drivers $leaf
          dict set driver_ports [get_full_name $leaf] [list $group $port]
        }
      }
      continue
    }

    set loads [lmap leaf $inside {expr {[$leaf is_load] ? $leaf : [continue]}}]
    lappend inner_loads {*}$loads
    foreach side {setup hold} delay {max min} worst {max min} {
      set times {}
      foreach load $loads {
        foreach edge {rise fall} {
          set arrival [get_property $load arrival_${delay}_$edge]
          if {[timed $arrival]} {
            lappend times $arrival
          }
        }
      }
      if {[llength $times] > 0} {
        keep [list $instance $group $side] [tcl::mathfunc::$worst {*}$times] $port
      }
    }
  }

  # One search a side finds the paths out through all output pins. Each top
  # endpoint keeps its 32 worst paths, so that every pin and edge that
  # reaches it is seen.
  foreach side {setup hold} delay {max min} {
    if {[llength $output_pins] == 0} {
      break
    }
    foreach path [find_timing_paths -through $output_pins -path_delay $delay \
        -group_path_count 10000000 -endpoint_path_count 32] {
      set slack [get_property $path slack]
      set crossing ""
      foreach point [get_property $path points] {
        if {[dict exists $driver_ports [get_full_name [get_property $point pin]]]} {
          set crossing $point
        }
      }
      if {$crossing eq ""} {
        stop "a $side path out of $instance meets none of its port drivers"
      }
      set arrival [get_property $crossing arrival]
      lassign [dict get $driver_ports [get_full_name [get_property $crossing pin]]] group port
      keep [list $instance $group $side] [expr {$side eq "setup" ? $arrival + $slack : $arrival - $slack}] $port
    }
  }

  # The port registers sit behind the inputs' first cells and ahead of the
  # outputs' drivers, clock gates aside.
  set cells [concat [sta::find_fanout_insts $inner_loads 1 1 0 0 0 0] [sta::find_fanin_insts $inner_drivers 1 1 0 0 0 0]]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[string match $instance/* $name] && [dict exists $registers $name]} {
      dict set port_cells $instance $name 1
    }
  }
}

# REFERENCE
# Port budgets count from the mean clock arrival at the partition's port
# registers, as the partitions' own constraints do at their own registers.
# A register or macro without a clock arrival would leave its paths out of
# the budgets, so the session stops on the first such pin.
lassign [unclocked_clock_pins] clock_pin_count unclocked_pins
puts "register and macro clock pins without a clock arrival: [llength $unclocked_pins] of $clock_pin_count"
if {[llength $unclocked_pins] > 0} {
  stop "[llength $unclocked_pins] of $clock_pin_count register and macro clock pins have no clock arrival in $mode at $corner; the first: [lrange $unclocked_pins 0 4]"
}
set reference {}
set unclocked {}
set clocked {}
dict for {instance master} $partitions {
  if {![dict exists $port_cells $instance]} {
    stop "no register of $instance lies behind its pins"
  }
  set means {}
  dict set unclocked $instance 0
  foreach cell [dict keys [dict get $port_cells $instance]] {
    set mean [clock_mean $cell]
    if {$mean eq ""} {
      dict incr unclocked $instance
    } else {
      lappend means $mean
    }
  }
  if {[llength $means] == 0} {
    stop "no port register of $instance has a clock arrival"
  }
  dict set reference $instance [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  dict set clocked $instance [llength $means]
  puts [format "reference %-10s %8.1f ps over %d port registers, %d without a clock arrival" $instance \
    [dict get $reference $instance] [llength $means] [dict get $unclocked $instance]]
}

# WORST PER INSTANCE AND GROUP
# Inputs give the latest arrival for setup and the earliest for hold,
# outputs the earliest required time for setup and the latest for hold,
# each after the reference, beside the worst slack through the group.
# Groups without a timed path are written as none.
set stream [open $::env(BUDGET_FILE) w]
puts $stream [join {master instance group direction ports side time_ps slack_ps port reference_ps registers unclocked} "\t"]
dict for {instance master} $partitions {
  dict for {group entry} [dict get $groups $master] {
    set direction [lindex $entry 0]
    set ports [expr {[dict exists $group_ports $master $group] ? [join [dict get $group_ports $master $group]] : "none"}]
    foreach side {setup hold} delay {max min} {
      set key [list $instance $group $side]
      set path ""
      if {[dict exists $group_pins [list $instance $group]]} {
        set path [lindex [find_timing_paths -through [dict get $group_pins [list $instance $group]] \
          -path_delay $delay -group_path_count 1] 0]
      }
      if {![dict exists $boundary $key] || $path eq ""} {
        puts $stream [join [list $master $instance $group $direction $ports $side none none none none \
          [dict get $clocked $instance] [dict get $unclocked $instance]] "\t"]
        continue
      }
      set later [expr {($direction eq "input") == ($side eq "setup")}]
      set order [expr {$later ? "-decreasing" : "-increasing"}]
      lassign [lindex [lsort -real $order -index 0 [dict get $boundary $key]] 0] time port
      set offset [expr {$time - [dict get $reference $instance]}]
      puts $stream [join [list $master $instance $group $direction $ports $side [format %.2f $offset] \
        [format %.2f [get_property $path slack]] $port [format %.2f [dict get $reference $instance]] \
        [dict get $clocked $instance] [dict get $unclocked $instance]] "\t"]
    }
  }
}
close $stream
puts "port_budgets: $corner $mode written to $::env(BUDGET_FILE)"
