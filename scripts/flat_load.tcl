set corner $::env(CORNER)
set mode $::env(MODE)
set max_unannotated $::env(MAX_UNANNOTATED)
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}
proc stop {text} {
  puts "MISS: $text"
  puts "[file rootname [file tail [info script]]]: cannot run"
  exit 1
}

# INPUTS
# Each level's folder holds layout/final.v and parasitics/CORNER.spef.
set levels [dict create mre_top $::env(TOP_DIR) mre_slice $::env(SLICE_DIR) mre_lookup $::env(LOOKUP_DIR)]
dict for {level dir} $levels {
  foreach file [list $dir/layout/final.v $dir/parasitics/$corner.spef] {
    if {![file readable $file]} {
      stop "$level has no $file"
    }
  }
}
set sdc constraints/mre_top.$mode.sdc

# LIBRARIES AND NETLISTS
foreach lib $::env(LIBS) {
  read_liberty $lib
}
dict for {level dir} $levels {
  read_verilog $dir/layout/final.v
}
if {[catch {link_design -no_black_boxes mre_top} message]} {
  stop "link_design: $message"
}

# PARTITIONS
# Every instance of a partition must link to its netlist, never to a
# Liberty view or a black box.
set partitions [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {mre_slice mre_lookup}} {
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is not linked to the $master netlist"
    }
    dict set partitions [get_full_name $cell] $master
  }
}
set partition_count [dict size $partitions]
if {$partition_count != 5} {
  stop "found $partition_count partition instances, expected 5 (four mre_slice, one mre_lookup)"
}

# PORT NETS
# A port whose net has a second driver is a short in the written netlist.
proc count_drivers {label net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 1} {
    miss "$label has [llength $drivers] drivers: [lmap pin $drivers {get_full_name $pin}]"
  }
}
foreach port [all_outputs] {
  count_drivers "port [get_full_name $port]" [get_nets [get_full_name $port]]
}
dict for {instance master} $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "output"} {
      count_drivers "port [get_full_name $pin]" [get_nets [get_full_name $pin]]
    }
  }
}
if {[llength $misses] > 0} {
  stop "the netlists short [llength $misses] ports"
}

# PARASITICS
# A flat top's SPEF has a bar for its divider, so the slashes in its names
# stay part of the names, as in the netlist's escaped names.
read_spef [dict get $levels mre_top]/parasitics/$corner.spef
dict for {instance master} $partitions {
  read_spef -path $instance [dict get $levels $master]/parasitics/$corner.spef
}
# A driver without loads (an unused input, a tie cell left on no net) needs
# no parasitics, so only drivers with loads are counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  stop "report_parasitic_annotation gave no count:\n$annotation"
}
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "full" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {[llength [get_pins -quiet $name]] > 0} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
      set net [get_nets -quiet $name]
    } else {
      stop "report_parasitic_annotation names $name, which is no pin or port"
    }
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] > 0} {
      lappend [expr {$section eq "full" ? "unannotated" : "partial"}] $name
    }
  }
}
set count [expr {[llength $unannotated] + [llength $partial]}]
puts "parasitics: [llength $unannotated] drivers with loads unannotated, [llength $partial] partially (at most $max_unannotated together)"
if {$count > $max_unannotated} {
  stop "$count drivers lack parasitics, more than $max_unannotated: [lrange [concat $unannotated $partial] 0 19]"
}

# CONSTRAINTS
# Clocks propagate only where every level has its tree.
if {$::env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}
if {$::env(CLOCK_TREE)} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# A bad-input case may change the design's timing after its constraints.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
puts "loaded: $corner $mode, clocks [expr {$::env(CLOCK_TREE) ? "propagated" : "ideal (no clock tree yet)"}]"

# CLOCK ARRIVALS
# Every register and macro clock pin must have a clock arrival in the mode
# and corner loaded, or none of its paths is timed. The pins without one are
# returned, with their count.
proc unclocked_clock_pins {} {
  set pins {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    incr count
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      lappend pins [get_full_name $pin]
    }
  }
  return [list $count $pins]
}
