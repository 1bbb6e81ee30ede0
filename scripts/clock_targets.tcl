source [file join [file dirname [info script]] flat_load.tcl]

if {!$::env(CLOCK_TREE)} {
  stop "the levels have no clock tree yet, so every arrival would be ideal"
}

set tap_limit 20.0          ;# nominal
set port_limit 100.0        ;# derated
set port_budget 45.0        ;# nominal
set insertion_limit 595.0   ;# derated
set insertion_budget 565.0  ;# nominal

proc level_of {name} {
  dict for {instance master} $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# {early late} rising arrival at a pin, or a stop if the clock does not reach it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc lsum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

proc spread {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lassign [arrival $pin] first last
    lappend early $first
    lappend late $last
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# TAPS
# The H-tree's taps are its htree_tap_* buffers. A partition's tap is read at
# the cells that its clock port feeds inside the partition, the top's at the
# first cells of the top's own tree. Without the H-tree in the netlist, the
# partitions' clock ports stand in as taps and the top has none.
set taps [dict create]
dict for {instance master} $partitions {
  set pins [get_pins -quiet -of_objects [get_nets $instance/core_clk] -filter "direction == input"]
  if {[llength $pins] == 0} {
    stop "the clock port of $instance feeds no cell"
  }
  dict set taps $instance $pins
}
set top_tap [get_cells -quiet htree_tap_top]
if {[llength $top_tap] == 1} {
  set net [get_nets -of_objects [get_pins htree_tap_top/Y]]
  dict set taps top [get_pins -of_objects $net -filter "direction == input"]
} else {
  puts "note: no htree_tap_top in the top netlist, so the top logic has no tap"
}

# PORT REGISTERS
# The registers at both ends of every path through a partition's data pins.
# Clock gates beside the pins are left out, since they are no registers.
set port_pins {}
dict for {instance master} $partitions {
  foreach pin [get_pins $instance/*] {
    if {![regexp {^(core_clk|fab_clk|scan_en|scan_in.*|scan_out.*)$} [get_property $pin lib_pin_name]]} {
      lappend port_pins $pin
    }
  }
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  if {![string match ICG* [get_property $cell ref_name]]} {
    dict set registers [get_full_name $cell] 1
  }
}
set port_clock_pins {}
foreach path [find_timing_paths -through $port_pins -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 16 -unique_paths_to_endpoint] {
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] == 1 && [dict exists $registers [get_full_name $cell]]} {
      dict set port_clock_pins [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
    }
  }
}
if {[dict size $port_clock_pins] == 0} {
  stop "no register lies on a path through a partition pin"
}

# SINKS
set sinks [all_registers -clock_pins]

# MEASURE
# Derated arrivals come first, with the SDC's 5% early and late. The derates
# are then set to 1 and the same arrivals read again as nominal figures.
proc measure {} {
  set figures {}
  set tap_times {}
  dict for {name pins} $::taps {
    lassign [spread $pins] early late
    dict set tap_times $name [list $early $late]
  }
  dict set figures taps $tap_times
  dict set figures ports [spread [dict values $::port_clock_pins]]
  set levels {}
  dict for {name pin} $::port_clock_pins {
    dict lappend levels [level_of $name] [expr {[lsum [arrival $pin]] / 2}]
  }
  dict set figures levels $levels
  set worst {}
  set worst_time -1e30
  foreach pin $::sinks {
    set late [lindex [arrival $pin] 1]
    if {$late > $worst_time} {
      set worst_time $late
      set worst [get_full_name $pin]
    }
  }
  dict set figures insertion [list $worst_time $worst]
  return $figures
}
set derated [measure]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [measure]

# REPORT
puts "\ncore_clk taps at $corner (ps)"
puts [format "%-10s %9s %9s %9s" tap nominal early late]
dict for {name times} [dict get $derated taps] {
  puts [format "%-10s %9.1f %9.1f %9.1f" $name [lindex [dict get $nominal taps $name] 1] {*}$times]
}
set tap_nominal [lmap {name times} [dict get $nominal taps] {lindex $times 1}]
set tap_skew [expr {[tcl::mathfunc::max {*}$tap_nominal] - [tcl::mathfunc::min {*}$tap_nominal]}]
set tap_late [lmap {name times} [dict get $derated taps] {lindex $times 1}]
set tap_early [lmap {name times} [dict get $derated taps] {lindex $times 0}]
set tap_derated [expr {[tcl::mathfunc::max {*}$tap_late] - [tcl::mathfunc::min {*}$tap_early]}]

puts "\nport registers by level at $corner, nominal arrival (ps)"
puts [format "%-10s %9s %9s %9s %9s" level registers earliest mean latest]
dict for {name arrivals} [dict get $nominal levels] {
  puts [format "%-10s %9d %9.1f %9.1f %9.1f" $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [expr {[lsum $arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

lassign [dict get $nominal ports] first last
set port_nominal [expr {$last - $first}]
lassign [dict get $derated ports] first last
set port_derated [expr {$last - $first}]
lassign [dict get $nominal insertion] insertion_nominal
lassign [dict get $derated insertion] insertion_derated insertion_pin

puts ""
puts [format "%-36s %9s %9s %9s" figure nominal derated limit]
puts [format "%-36s %9.1f %9.1f %9s" "tap skew" $tap_skew $tap_derated "20 nom"]
puts [format "%-36s %9.1f %9.1f %9s" "port-register skew ([dict size $port_clock_pins] registers)" \
  $port_nominal $port_derated "100 der"]
puts [format "%-36s %9.1f %9.1f %9s" "insertion delay ([llength $sinks] clock pins)" \
  $insertion_nominal $insertion_derated "595 der"]
puts "latest clock pin: $insertion_pin ([level_of $insertion_pin])"

# The limits hold at SS. At FF the figures are printed beside them.
if {$corner ne "SS"} {
  puts "clock_targets: $corner printed, judged at SS only"
  exit 0
}
if {$tap_skew > $tap_limit} {
  miss [format "tap skew %.1f ps nominal, over %.0f" $tap_skew $tap_limit]
}
if {$port_derated > $port_limit} {
  miss [format "port-register skew %.1f ps derated, over %.0f" $port_derated $port_limit]
}
if {$port_nominal > $port_budget} {
  puts [format "note: port-register skew %.1f ps nominal is over its %.0f ps budget" $port_nominal $port_budget]
}
if {$insertion_derated > $insertion_limit} {
  miss [format "insertion delay %.1f ps derated at %s, over %.0f" $insertion_derated $insertion_pin $insertion_limit]
}
if {$insertion_nominal > $insertion_budget} {
  puts [format "note: insertion delay %.1f ps nominal is over its %.0f ps budget" $insertion_nominal $insertion_budget]
}

if {[llength $misses] > 0} {
  puts "clock_targets: $corner FAILED with [llength $misses] misses"
  exit 1
}
puts "clock_targets: $corner passed"
