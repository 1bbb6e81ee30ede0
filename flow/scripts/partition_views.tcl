source [file join [file dirname [info script]] load.tcl]

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set view_dir $::env(VIEW_DIR)

# LAYOUT VIEW
# Every layer the partition routes on is blocked whole, so the top reaches
# it only through its pins and crosses it on M6 and above.
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# FLAT NETLIST AND PARASITICS
# The top's hold repair times its core inputs against the flat check's
# reference register (see hold_to_flat_reference in top_corners.tcl), for
# which it reads the whole strip: each partition's netlist without its
# physical cells, and the partition's extracted parasitics.
if {$::env(VIEW) eq "flat"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$design.flat.spef
  write_verilog -remove_cells [physical_masters] $view_dir/$design.flat.v
  exit
}

# TIMING VIEW
# One corner is loaded per session, so each view gets its own corner's
# clock-to-output. The clock is propagated through the routed tree and the
# extracted parasitics are read back, so every arc carries the real
# insertion delay. extract_parasitics alone leaves the timer without them:
# written so, the slice's view had 9,067 unannotated drivers, its registers
# sat 114.5 ps after its clock port at FF against 146.2 ps with the
# parasitics read, and its clock-to-output arcs were 36 to 90 ps short
# (run 2026-12-23-views-1). scan_en is freed so that the view also carries
# the scan arcs of shift mode.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
# A driver without loads, such as a tie cell on an unread pin, needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count:\n$annotation"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated] > 0} {
  error "the timing view's session lacks parasitics on [llength $unannotated] drivers with loads: [lrange $unannotated 0 9]"
}
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
