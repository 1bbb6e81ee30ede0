set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2}]

# HASH BANKS
# One row on the south edge, ways 0 to 7 from west to east. Each pair faces
# its pins into a shared 8 um channel (FN then N), and the pairs stand back
# to back with any spare width shared out between them.
set hash_banks [insts_of_master fakeram_256x64]
set bank_width [expr {[[[lindex $hash_banks 0] getMaster] getWidth] / double($dbu)}]
set channel 8.0
set pair_width [expr {2 * $bank_width + $channel}]
set gap [expr {($core_right - $core_left - 4 * $pair_width) / 3}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$core_left + $pair * ($pair_width + $gap)}]
  place_macro -macro_name [[lindex $hash_banks [expr {2 * $pair}]] getName] \
    -location "$x $core_bottom" -orientation MY
  place_macro -macro_name [[lindex $hash_banks [expr {2 * $pair + 1}]] getName] \
    -location "[expr {$x + $bank_width + $channel}] $core_bottom" -orientation R0
}

# BACK GAPS
# Logic between two banks that stand back to back reaches neither bank's
# pins without crossing a bank, where M2 to M4 are blocked. The placer put
# read-back gates of way 4 there, and global routing overflowed across
# bank 4, so the gaps keep no rows.
set bank_top [expr {$core_bottom + [[[lindex $hash_banks 0] getMaster] getHeight] / double($dbu)}]
set rowless_regions {}
for {set pair 0} {$pair < 3} {incr pair} {
  set gap_left [expr {$core_left + $pair * ($pair_width + $gap) + $pair_width}]
  lappend rowless_regions [list $gap_left $core_bottom [expr {$gap_left + $gap}] $bank_top]
}

# PINS
# Every pin is on the north edge, towards the ingress pipeline and the top's
# stations, with the clock at mid-edge.
set north_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ne "core_clk"} {
    lappend north_pins [$bterm getName]
  }
}
set north_pins [lsort -dictionary $north_pins]
set half [expr {[llength $north_pins] / 2}]
place_pin -pin_name core_clk -layer M5 -location "[format %.3f [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]] [expr {[[$block getDieArea] yMax] / double($dbu)}]" \
  -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
spread_pins [lrange $north_pins 0 [expr {$half - 1}]] north [list [list [expr {$core_left + 1.0}] [expr {$centre - 0.5}]]]
spread_pins [lrange $north_pins $half end] north [list [list [expr {$centre + 0.5}] [expr {$core_right - 1.0}]]]
