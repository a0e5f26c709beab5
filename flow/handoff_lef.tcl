# ============================================================================
# handoff_lef.tcl: abstract LEF of the final chip
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set_thread_count $thread_count

read_db $build_dir/final.odb

file mkdir $views_dir
write_abstract_lef $views_dir/$design_name.lef
