# Slew at SS on the set pins of the core_rst_n synchronisers in the routed top, from sign-off's netlist and parasitics.
# Usage, from the project's root after sign-off of the top:
#   TOP_DIR=build/signoff/mre_top LIBS="..." sta -exit scripts/reset_pin_slew.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach file [list $::env(TOP_DIR)/layout/final.v $::env(TOP_DIR)/parasitics/SS.spef] {
  if {![file readable $file]} {
    puts "reset_pin_slew: cannot run, no $file"
    exit 1
  }
}
read_verilog $::env(TOP_DIR)/layout/final.v
link_design mre_top
read_spef $::env(TOP_DIR)/parasitics/SS.spef
read_sdc constraints/mre_top.func.sdc

set count 0
foreach pin [get_pins -hierarchical */SETN] {
  set name [get_full_name $pin]
  if {![regexp {^u_core_reset(_fab)?_sync/} $name]} {
    continue
  }
  puts [format "%-45s fall %6.1f ps  rise %6.1f ps" $name [get_property $pin slew_max_fall] [get_property $pin slew_max_rise]]
  incr count
}
if {$count != 4} {
  puts "reset_pin_slew: cannot run, found $count set pins of the core_rst_n synchronisers, not 4"
  exit 1
}
