# ============================================================================
# eco_markers.tcl: reroute the nets left in router markers
# ============================================================================

source flow/config.tcl
set build_dir  $::env(BUILD_DIR)
set marker_in  $::env(MARKER_IN)
set marker_out $::env(MARKER_OUT)
set_thread_count $backend_thread_count

read_db $build_dir/$marker_in.odb
source flow/views.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Nets in the markers of the last ECO route
# ----------------------------------------------------------------------------

set marker_report $build_dir/${marker_in}_drc.rpt
if {![file exists $marker_report]} {
  error "eco markers: no marker report $marker_report"
}
set handle [open $marker_report]
set report [read $handle]
close $handle

set marker_count [regexp -all -line {^\s*violation type:} $report]
set nets [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco markers: net $name of the marker report is not in $marker_in.odb"
  }
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set nets $name $net
  }
}
puts "eco markers: $marker_count markers on [dict size $nets] signal and clock nets in $marker_in"

if {[dict size $nets] == 0} {
  file copy -force $marker_report $build_dir/${marker_out}_drc.rpt
  write_db      $build_dir/$marker_out.odb
  write_def     $build_dir/$marker_out.def
  write_verilog $build_dir/$marker_out.v
  exit
}

# ----------------------------------------------------------------------------
# New global routes
# ----------------------------------------------------------------------------

# The ECO rounds' incremental global routes sent some channel nets over the
# gate map SRAM, with Metal4 jogs between Metal5 tracks above it, where the
# SRAM blocks Metal4. On run closure_rel13 the final ECO round's route ended
# with 92 shorts there, all on nets that ECO round 1 had given a long-net
# buffer. The incremental global route overflows rather than go round the
# SRAM, and a region adjustment does not reach it (two trials with the SRAM,
# and then the SRAM and the strip north of it, at no capacity gave the same
# 47 shorts). These nets are therefore routed again on a full global route
# with the global route stage's settings, which takes the other nets' wires
# as they are and routes only the nets without wires. The detailed router
# can still move a neighbour's wires to clear a marker (61 nets changed on
# closure_rel13, clock nets among them, which the clock report reads).
set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations $route_congestion_passes -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Detailed route of those nets
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/${marker_out}_drc.rpt \
  -droute_end_iter $eco_route_passes \
  -verbose 1

set left 0
if {[file exists $build_dir/${marker_out}_drc.rpt]} {
  set handle [open $build_dir/${marker_out}_drc.rpt]
  set left [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antenna_count [check_antennas]
puts "eco markers: [dict size $nets] nets routed again, $left DRC markers, $antenna_count antenna violations"

write_db      $build_dir/$marker_out.odb
write_def     $build_dir/$marker_out.def
write_verilog $build_dir/$marker_out.v
