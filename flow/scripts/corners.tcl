# SLOW AND FAST CORNERS
# load.tcl reads one corner's Liberty. From here on every stage repairs and
# reports at both, so each file it reads is loaded for the slow corner and,
# with the FF release in place of SS, for the fast one. The SRAMs have one
# view only, which serves both corners under the SDC's 10% derate.
define_corners slow fast
rename read_liberty read_liberty_one
proc read_liberty {path} {
  read_liberty_one -corner slow $path
  read_liberty_one -corner fast [string map {_SS_ _FF_} $path]
}
source [file join [file dirname [info script]] load.tcl]
rename read_liberty {}
rename read_liberty_one read_liberty
