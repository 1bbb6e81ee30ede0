# FLAT PORT REFERENCE
# One corner of the whole strip, loaded as the flat check loads it, for the
# top's hold repair (flat_reference_shift in top_corners.tcl). It writes
# the early arrival of the register that the flat check's SDC takes as its
# core_clk reference, and that of the top register nearest the mean of the
# top's own registers, which is the reference of the top's sign-off.
source [file join [file dirname [info script]] .. .. scripts flat_load.tcl]

lassign [unclocked_clock_pins] count unclocked
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] of $count clock pins have no clock arrival: [lrange $unclocked 0 4]"
}
set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] != 1} {
  stop "the SDC chose [llength $chosen] core_clk reference pins, expected one"
}
set flat_pin $::clock_arrival::chosen([lindex $chosen 0])

# The top's registers are those outside every partition instance.
lassign [::clock_arrival::measure core_clk] name pins means
set top {}
dict for {pin corners} $pins {
  set pin_name [get_full_name $pin]
  set inside 0
  dict for {instance master} $partitions {
    if {[string match $instance/* $pin_name]} {
      set inside 1
    }
  }
  if {!$inside} {
    dict set top $pin [lindex [dict values $corners] 0]
  }
}
if {[dict size $top] == 0} {
  stop "no top register has a core_clk latency"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
set top_pin ""
dict for {pin latency} $top {
  if {$top_pin eq "" || abs($latency - $mean) < $best} {
    set top_pin $pin
    set best [expr {abs($latency - $mean)}]
  }
}

set out [open $::env(FLAT_REFERENCE) w]
puts $out [format "flat reference %s early %.3f ps, top reference %s early %.3f ps" \
  [get_full_name $flat_pin] [get_property $flat_pin arrival_min_rise] \
  [get_full_name $top_pin] [get_property $top_pin arrival_min_rise]]
close $out
puts "flat_reference: $corner written, [dict size $top] top and [expr {[dict size $pins] - [dict size $top]}] partition clock pins"
