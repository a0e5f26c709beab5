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
# New global routes, kept off the gate map
# ----------------------------------------------------------------------------

# The ECO rounds' incremental global routes sent some channel nets over the
# gate map SRAM, with Metal4 jogs between Metal5 tracks above it, where the
# SRAM blocks Metal4. On run closure_rel13 the final ECO round's route ended
# with 92 shorts there, all on nets that ECO round 1 had given a long-net
# buffer, and their routes went along the SRAM's north edge because the
# channel below its east end was full. Those nets get new global routes with
# no capacity over the SRAM on Metal2 to Metal5, so they pass round its ends
# and along the free strip north of it. Blocking that strip as well left
# them no legal route, and the global router overflowed over the SRAM again
# (47 shorts in the first trial of this stage).
set_routing_layers -signal $route_layers -clock $clock_route_layers

set map_macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    set map_macro $inst
  }
}
if {$map_macro eq ""} {
  error "eco markers: no gate map SRAM in $marker_in.odb"
}
set macro_box [$map_macro getBBox]
set keep_off  [list [expr {[$macro_box xMin] / double($dbu)}] [expr {[$macro_box yMin] / double($dbu)}] \
                    [expr {[$macro_box xMax] / double($dbu)}] [expr {[$macro_box yMax] / double($dbu)}]]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_region_adjustment $keep_off -layer $layer -adjustment 1.0
}
puts "eco markers: no global routing capacity in ($keep_off) um on Metal2 to Metal5"

global_route -start_incremental -allow_congestion
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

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
