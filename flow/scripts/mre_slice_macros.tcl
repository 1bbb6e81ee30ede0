set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# BITMAP BANKS
# Both banks stand as a facing pair in the north-east corner, under the job
# pins, with their pins in an 8 um channel between them.
set bitmap_banks [insts_of_master fakeram7_256x34]
set bank_width [expr {[[[lindex $bitmap_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $bitmap_banks 0] getMaster] getHeight] / double($dbu)}]
# place_macro puts a macro's edge on the 0.048 um M4 grid, so the top row is
# found by rounding down, which keeps the banks inside the core.
# The pair stands 16 rows below the north edge, so that the job nets reach
# the pair's channel over the banks' north ends and not only round the south.
set bank_bottom [expr {floor(($core_top - 16 * 0.270 - $bank_height) / 0.048) * 0.048}]
set east_left [expr {$core_right - $bank_width}]
set pair_left [expr {$east_left - 8.0 - $bank_width}]
place_macro -macro_name [[lindex $bitmap_banks 1] getName] \
  -location "$east_left $bank_bottom" -orientation R0
place_macro -macro_name [[lindex $bitmap_banks 0] getName] \
  -location "$pair_left $bank_bottom" -orientation MY

# REWRITE BANK
# At the west edge of the south half, pins facing east, so that the south
# half stays open from edge to edge for the copy logic and its pins. A bank
# in the middle would cut every horizontal track on M2 to M4 there.
set rewrite_bank [insts_of_master fakeram7_256x32]
set rewrite_width [expr {[[$rewrite_bank getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$rewrite_bank getName] -location "$core_left $core_bottom" -orientation MY

# PINS
# The copy bus leaves south towards the traffic manager and everything else
# enters north, with the clock in the middle of the job pins.
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match copy_* $name]} {
    lappend south_pins $name
  } elseif {$name ne "core_clk"} {
    lappend north_pins $name
  }
}
set north_pins [lsort -dictionary $north_pins]
set half [expr {[llength $north_pins] / 2}]
set north_left [expr {$core_left + 1.0}]
set north_right [expr {$pair_left - 2.0}]
set centre [expr {($north_left + $north_right) / 2}]
place_pin -pin_name core_clk -layer M5 -location "[format %.3f [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]] [expr {[[$block getDieArea] yMax] / double($dbu)}]" \
  -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
spread_pins [lrange $north_pins 0 [expr {$half - 1}]] north [list [list $north_left [expr {$centre - 0.5}]]]
spread_pins [lrange $north_pins $half end] north [list [list [expr {$centre + 0.5}] $north_right]]
spread_pins [lsort -dictionary $south_pins] south [list \
  [list [expr {$core_left + $rewrite_width + 1.0}] $core_right]]
