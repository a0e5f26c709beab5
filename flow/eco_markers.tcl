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

# ----------------------------------------------------------------------------
# Nets near the slew limit
# ----------------------------------------------------------------------------

# No ECO round splits a net that a long-net buffer already drives, and on
# run closure_rel13 sign-off read 1.03 ns at the far loads of one (buf_8,
# six loads over 1,925 um of wire, against the 1.0 ns limit). With that net
# split, the next sign-off read 1.147 ns on net20308 (buf_2, 1,572 um),
# whose wires the router of this stage had moved while it cleared the
# markers. Every signal net that a standard cell drives, with no pad on it,
# whose extraction reads over long_net_slew therefore gets a long-net buffer
# halfway to its far loads, which take their signal from it.
set long_net_slew 0.9

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc sta_pin {iterm} {
  set inst [string map {[ \\[ ] \\]} [plain_name [$iterm getInst]]]
  return [get_pins "$inst/[[$iterm getMTerm] getName]"]
}

set sdc_file $::env(SDC_FILE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# The extraction comes from a session of its own (flow/extract.tcl), because
# extract_parasitics rewrites the wires it reads: in this session the router
# then stopped on non-orthogonal wires (DRT-1010) of unrelated nets.
foreach corner $corners {
  read_spef -corner $corner $build_dir/${marker_in}_$corner.spef
}

set_max_transition $long_net_slew [current_design]
with_output_to_variable text {
  report_check_types -max_slew -violators
}
set slow_nets [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew] || $slew <= $long_net_slew} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
    continue
  }
  set pads [lmap iterm [$net getITerms] {expr {[string match u_pad_* [[$iterm getInst] getName]] ? 1 : [continue]}}]
  if {[llength $pads] == 0} {
    dict set slow_nets [$net getName] $net
  }
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] 1
}
if {[dict size $slow_nets] > 0} {
  remove_fillers
}
set split 0
dict for {name net} $slow_nets {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $iterm $x $y $distance]
    set reach [expr {max($reach, $distance)}]
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load iterm x y distance
    if {$distance >= $reach / 2.0} {
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $long_net_buffer -net [get_nets [string map {[ \\[ ] \\]} [plain_name $net]]] \
    -load_pins [lmap iterm $far {sta_pin $iterm}] -location [list $x $y] \
    -buffer_name marker_split_buffer_ -net_name marker_split_net_
  set new_net [[lindex $far 0] getNet]
  dict set nets $name $net
  dict set nets [$new_net getName] $new_net
  puts [format "eco markers: %s, %d of %d loads moved to a second %s at (%.1f, %.1f) um" \
    $name [llength $far] [llength $loads] $long_net_buffer $x $y]
  incr split
}
puts "eco markers: $split nets over $long_net_slew ns split"

# Only the new buffers move while they are legalized
if {$split > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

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

proc marker_count {} {
  set path $::build_dir/${::marker_out}_drc.rpt
  set count 0
  if {[file exists $path]} {
    set handle [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  return $count
}
set antenna_count [check_antennas]
puts "eco markers: [dict size $nets] nets routed again, [marker_count] DRC markers, $antenna_count antenna violations"

# The long nets that this stage splits and routes again can break the
# antenna rule, and on run closure_r15 sign-off failed on one of them
# (marker_split_net_28077, ratio 236.29 on Metal4), which no later stage
# repairs. Violated pins get the ECO rounds' antenna buffers.
if {$antenna_count > 0} {
  source flow/antenna_buffers.tcl
  set buffers [insert_antenna_buffers $build_dir/${marker_out}_antenna.rpt antenna_buf_$marker_out \
    $build_dir/${marker_out}_drc.rpt]
  set antenna_count [check_antennas]
  puts "eco markers: $buffers antenna buffers, [marker_count] DRC markers, $antenna_count antenna violations"
}

write_db      $build_dir/$marker_out.odb
write_def     $build_dir/$marker_out.def
write_verilog $build_dir/$marker_out.v
