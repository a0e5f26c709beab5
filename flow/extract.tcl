# ============================================================================
# extract.tcl: parasitics of a routed database to SPEF
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set stage     $::env(STAGE)
set_thread_count $backend_thread_count

# Extraction drops the router's patch wires, so it runs in a session of its
# own that writes no database
read_db $build_dir/$stage.odb
extract_parasitics -ext_model_file $rcx_rules -corner_cnt 1
write_spef $build_dir/$stage.spef

# One copy per corner, its capacitance unit scaled
set handle [open $build_dir/$stage.spef]
set text [read $handle]
close $handle
foreach {corner scale} $wire_cap_scale {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "extract: no unscaled C_UNIT line in $build_dir/$stage.spef"
  }
  set handle [open $build_dir/${stage}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
