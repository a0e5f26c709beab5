# ============================================================================
# handoff_netlist.tcl: final netlist with and without supply pins
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set_thread_count $thread_count

read_db $build_dir/final.odb

file mkdir $views_dir
write_verilog $views_dir/$design_name.v
write_verilog -include_pwr_gnd $views_dir/${design_name}_pg.v
