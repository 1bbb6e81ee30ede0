read_db $::env(ODB)
set block [ord::get_db_block]

# Cells without signal pins (taps, fill, decap) have no timing view, so
# they stay in the GDS and DEF alone.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
puts "handoff_netlist: [$block getName] from $::env(ODB), [llength [lsort -unique $physical]] physical masters left out"
