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
# parasitics are extracted, so every arc carries the real insertion delay.
# scan_en is freed so that the view also carries the scan arcs of shift mode.
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
