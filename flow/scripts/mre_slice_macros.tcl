set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2}]

# BITMAP BANKS
# Both banks sit in the north corners under the job pins, pins facing inward.
set bitmap_banks [insts_of_master fakeram7_256x34]
set bank_width [expr {[[[lindex $bitmap_banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $bitmap_banks 0] getMaster] getHeight] / double($dbu)}]
# place_macro puts a macro's edge on the 0.048 um M4 grid, so the top row is
# found by rounding down, which keeps the banks inside the core.
set bank_bottom [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
place_macro -macro_name [[lindex $bitmap_banks 0] getName] \
  -location "$core_left $bank_bottom" -orientation MY
place_macro -macro_name [[lindex $bitmap_banks 1] getName] \
  -location "[expr {$core_right - $bank_width}] $bank_bottom" -orientation R0

# REWRITE BANK
# Centred on the south edge above the copy pins, pins facing west.
set rewrite_bank [insts_of_master fakeram7_256x32]
set rewrite_width [expr {[[$rewrite_bank getMaster] getWidth] / double($dbu)}]
set rewrite_left [expr {$centre - $rewrite_width / 2}]
place_macro -macro_name [$rewrite_bank getName] -location "$rewrite_left $core_bottom" -orientation R0

# PINS
# The copy bus leaves south towards the traffic manager and everything else
# enters north, with the clock at mid-edge. No pin sits over a bank, whose
# M4 obstruction would force its wire along M5 across the whole bank.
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
set north_left [expr {$core_left + $bank_width + 2.0}]
set north_right [expr {$core_right - $bank_width - 2.0}]
place_pin -pin_name core_clk -layer M5 -location "[format %.3f [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]] [expr {[[$block getDieArea] yMax] / double($dbu)}]" \
  -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
spread_pins [lrange $north_pins 0 [expr {$half - 1}]] north [list [list $north_left [expr {$centre - 0.5}]]]
spread_pins [lrange $north_pins $half end] north [list [list [expr {$centre + 0.5}] $north_right]]
spread_pins [lsort -dictionary $south_pins] south [list \
  [list $core_left [expr {$rewrite_left - 1.0}]] \
  [list [expr {$rewrite_left + $rewrite_width + 1.0}] $core_right]]
