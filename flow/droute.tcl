# ============================================================================
# droute.tcl: detailed routing and the routed views
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $backend_thread_count

# The global routes travel in the database as guides
read_db $build_dir/groute.odb
source flow/views.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_layers -clock $clock_route_layers

detailed_route \
  -output_drc $build_dir/route_drc.rpt \
  -droute_end_iter $route_passes \
  -verbose 1

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc write_views {} {
  global build_dir
  write_db      $build_dir/route.odb
  write_def     $build_dir/route.def
  write_verilog $build_dir/route.v
}

proc report_result {} {
  global build_dir antenna_count
  set drc_count 0
  if {[file exists $build_dir/route_drc.rpt]} {
    set handle [open $build_dir/route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "droute: $drc_count DRC markers, $antenna_count antenna violations"
}

set antenna_count [check_antennas]
write_views
report_result

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Wires that the detailed router lengthened can break the ratio again. Each
# round takes the fill out, places diodes on the routed nets, fills again
# and routes the changed nets anew. Should a round stop, the views on disk
# stay those of the last complete route, and the stop is reported.
for {set round 0} {$round < $antenna_rounds && $antenna_count > 0} {incr round} {
  if {[catch {
    remove_fillers
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin \
      -allow_congestion
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    detailed_route \
      -output_drc $build_dir/route_drc.rpt \
      -droute_end_iter $route_passes \
      -verbose 1
  } message]} {
    puts "droute: antenna round $round stopped, views kept from the route before it: $message"
    break
  }
  set antenna_count [check_antennas]
  write_views
  report_result
}
