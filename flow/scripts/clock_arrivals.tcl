# Clock arrivals are read in a session with both corners loaded. The latest
# arrival is the slow corner's late one and the earliest the fast corner's
# early one. Every cell and net on the tree carries the same 5% derate, so
# dividing by 1.05 and 0.95 gives the nominal arrival at each corner.
proc nominal_arrivals {pin} {
  set slow [expr {[get_property $pin arrival_max_rise] / 1.05}]
  set fast [expr {[get_property $pin arrival_min_rise] / 0.95}]
  return [list $slow $fast]
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin] > 0} {
      return $pin
    }
  }
  error "[get_full_name $inst] has no clock pin"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Every partition port is registered next to its pin, so the registers at
# the ends of the port paths are the port registers. The scan ports are left
# out, since their paths start and end at the chains' ends.
proc port_registers {} {
  set inputs [get_ports -quiet * -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(core_clk|scan_en|scan_in.*)$}]
  set outputs [get_ports -quiet * -filter "direction == output"]
  set outputs [lsearch -all -inline -not -regexp [lmap port $outputs {get_full_name $port}] {^scan_out.*$}]
  set registers {}
  foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [get_ports $outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  }
  set flops [lsearch -all -inline -not -glob [lmap name [lsort -unique $registers] {
    expr {[string match ICG* [get_property [get_cells $name] ref_name]] ? "" : $name}
  }] ""]
  return [get_cells $flops]
}

# {slow fast}: mean nominal latency of the given registers at each corner
proc mean_latency {registers} {
  set slow {}
  set fast {}
  foreach inst $registers {
    lassign [nominal_arrivals [clock_pin $inst]] s f
    lappend slow $s
    lappend fast $f
  }
  return [list [mean $slow] [mean $fast]]
}

proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The registers that drive an SRAM's address, data and control pins
proc sram_drivers {sram} {
  set inputs [get_pins -quiet [$sram getName]/* -filter "direction == input"]
  set inputs [lsearch -all -inline -not -glob [lmap pin $inputs {get_full_name $pin}] */clk]
  set registers {}
  foreach path [find_timing_paths -to [get_pins $inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    lappend registers [get_full_name [get_cells -of_objects $start]]
  }
  return [get_cells [lsort -unique $registers]]
}

# {slow fast}: how far the SRAM's clock leads the earliest of its drivers
proc sram_advance {sram} {
  set slow {}
  set fast {}
  foreach inst [sram_drivers $sram] {
    lassign [nominal_arrivals [clock_pin $inst]] s f
    lappend slow $s
    lappend fast $f
  }
  lassign [nominal_arrivals [get_pins [$sram getName]/clk]] sram_slow sram_fast
  return [list [expr {[tcl::mathfunc::min {*}$slow] - $sram_slow}] [expr {[tcl::mathfunc::min {*}$fast] - $sram_fast}]]
}
