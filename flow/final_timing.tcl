# ============================================================================
# final_timing.tcl: routed timing of one mode and corner
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set_thread_count $backend_thread_count

# One corner a session, so that the forwarded result clock keeps the
# latency of the corner that its data runs at
define_corners $corner
foreach lib $report_corner_lib($corner) {
  read_liberty $lib
}
read_db $build_dir/final.odb
set sdc_file $::env(SDC)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
set unannotated [read_routed_parasitics $build_dir final $corner]
if {$unannotated > 0} {
  error "final timing: $unannotated drivers without parasitics"
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

set report $build_dir/final_timing_${mode}_$corner.rpt
set handle [open $report w]
puts $handle "Routed timing, mode $mode, corner $corner, clocks propagated, extracted parasitics from final_$corner.spef"
puts $handle [format "%-12s %10.3f ns" "setup WNS" [expr {min(0.0, $setup_wns)}]]
puts $handle [format "%-12s %10.3f ns" "setup TNS" $setup_tns]
puts $handle [format "%-12s %10.3f ns" "setup worst" $setup_wns]
puts $handle [format "%-12s %10.3f ns" "hold WNS" [expr {min(0.0, $hold_wns)}]]
puts $handle [format "%-12s %10.3f ns" "hold TNS" $hold_tns]
puts $handle [format "%-12s %10.3f ns" "hold worst" $hold_wns]
close $handle

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [format "final timing %s %s: setup WNS %.3f ns, TNS %.3f ns, hold worst %.3f ns, TNS %.3f ns" \
  $mode $corner [expr {min(0.0, $setup_wns)}] $setup_tns $hold_wns $hold_tns]
