# The orientation of every instance after optimize_mirroring on MIRROR_ODB.
read_db $::env(MIRROR_ODB)
optimize_mirroring

set stream [open $::env(MIRROR_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream [list [$inst getName] [$inst getOrient]]
}
close $stream
