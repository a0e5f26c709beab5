# ============================================================================
# eco_route.tcl: detailed route of the nets that the ECO changed
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $backend_thread_count
set eco_out $::env(ECO_OUT)

# Nets that kept their wires stay as they are; the others have their
# global routes from the ECO session as guides
read_db $build_dir/${eco_out}_main.odb
source flow/views.tcl

set_routing_layers -signal $route_layers -clock $clock_route_layers

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route \
  -output_drc $build_dir/${eco_out}_drc.rpt \
  -droute_end_iter $eco_route_passes \
  -verbose 1

proc drc_count {} {
  global build_dir eco_out
  set count 0
  if {[file exists $build_dir/${eco_out}_drc.rpt]} {
    set handle [open $build_dir/${eco_out}_drc.rpt]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  return $count
}

set antenna_count [check_antennas]
puts "eco: [drc_count] DRC markers, $antenna_count antenna violations"

# Diodes on the nets that the final routes left over the ratio, in the
# room that the fill gives up, then the changed nets routed again
for {set round 0} {$round < $eco_antenna_rounds && $antenna_count > 0} {incr round} {
  remove_fillers
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $build_dir/${eco_out}_drc.rpt \
    -droute_end_iter $eco_route_passes \
    -verbose 1
  set antenna_count [check_antennas]
  puts "eco: antenna round $round, [drc_count] DRC markers, $antenna_count antenna violations"
}

# ----------------------------------------------------------------------------
# Antenna buffers
# ----------------------------------------------------------------------------

source flow/antenna_buffers.tcl
set antenna_buffer_count 0
if {$antenna_count > 0} {
  set antenna_buffer_count [insert_antenna_buffers $build_dir/${eco_out}_antenna.rpt antenna_buf_$eco_out \
    $build_dir/${eco_out}_drc.rpt]
  set antenna_count [check_antennas]
  puts "eco: $antenna_buffer_count antenna buffers, [drc_count] DRC markers, $antenna_count antenna violations"
}

# Signal ports on the top signal layer, as the floorplan stage now places
# them; a database from before that change gets them moved here
source flow/port_layer.tcl
puts "eco: [move_signal_ports [lindex $signal_layers end]] signal ports moved to [lindex $signal_layers end]"

write_db      $build_dir/$eco_out.odb
write_def     $build_dir/$eco_out.def
write_verilog $build_dir/$eco_out.v
