# ============================================================================
# handoff_spef.tcl: extracted parasitics of the final chip per corner
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set_thread_count $thread_count

read_db $build_dir/final.odb
extract_parasitics -ext_model_file $rcx_rules -corner_cnt 1

# The kit's extraction rules hold a single RC model, so every timing corner
# gets the same parasitics under its own name
file mkdir $views_dir
write_spef $views_dir/${design_name}.spef

# Capacitance per corner scaled as the routed timing takes it
set handle [open $views_dir/${design_name}.spef]
set text [read $handle]
close $handle
file delete $views_dir/${design_name}.spef
foreach {corner scale} $wire_cap_scale {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "views: no unscaled C_UNIT line in the extracted SPEF"
  }
  set handle [open $views_dir/${design_name}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
