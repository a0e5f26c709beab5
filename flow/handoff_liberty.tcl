# ============================================================================
# handoff_liberty.tcl: timing model of the final chip, one corner
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set corner    $::env(CORNER)
set_thread_count $thread_count

# One corner a session. With several corners loaded the model of the fast
# corner is written with the delays of the slow one.
define_corners $corner
foreach lib $report_corner_lib($corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The model is of the functional mode
set sdc_file constraints/func.sdc
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# The result outputs are launched by clk_res, which is generated inside the
# chip, so the model has no input pin to relate them to and gives them no
# arcs. Without clk_res_fwd it also relates no arc of res_clk to itself.
delete_generated_clock [get_clocks clk_res_fwd]
read_spef $views_dir/${design_name}_$corner.spef

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $views_dir/${design_name}_$corner.lib
