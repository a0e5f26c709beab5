# ============================================================================
# handoff_lef.tcl: abstract LEF of the final chip
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set_thread_count $thread_count

read_db $build_dir/final.odb

# The flow keeps the signal ports on the top signal layer. The die's own
# pins are the pad pins on TopMetal2, where the package connects, so the
# abstract takes them there. The database is not written.
source flow/port_layer.tcl
move_signal_ports TopMetal2

file mkdir $views_dir
write_abstract_lef $views_dir/$design_name.lef
