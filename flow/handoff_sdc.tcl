# ============================================================================
# handoff_sdc.tcl: constraints of one mode as the tools read them
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set mode      $::env(MODE)
set_thread_count $thread_count

define_corners slow
foreach lib $corner_lib(slow) {
  read_liberty $lib
}
read_db $build_dir/final.odb

set sdc_file constraints/$mode.sdc
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

file mkdir $views_dir
write_sdc -no_timestamp -digits 4 $views_dir/${design_name}_$mode.sdc
