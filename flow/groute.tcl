# ============================================================================
# groute.tcl: global routing, antenna diodes and fill
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $backend_thread_count

read_db $build_dir/cts.odb
source flow/views.tcl
set sdc_file $::env(SDC_FILE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_wire_parasitics
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late  [expr {1.0 + $timing_derate}]
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells sg13g2_dlygate4sd*]]
set_dont_use [get_lib_cells {sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc sta_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# Macro crossings
# ----------------------------------------------------------------------------

# The macros block every vertical layer. A net whose pins lie above and
# below a macro, all within its width, can only be routed around the macro,
# and the global router searches too close to the pins to find that way.
# The pins beyond the macro move behind a buffer in the nearest vertical
# passage, so that each half has the passage inside its box.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Passage beside a macro: the middle of a gap to the next macro, or just
# outside the macro where nothing is close
proc passage {box side} {
  lassign $box x_low y_low x_high y_high
  set limit [expr {$::gap_width_limit * $::dbu}]
  set best $limit
  foreach other $::macro_boxes {
    lassign $other other_x_low other_y_low other_x_high other_y_high
    if {$other_y_high <= $y_low || $other_y_low >= $y_high} {
      continue
    }
    set gap [expr {$side eq "left" ? $x_low - $other_x_high : $other_x_low - $x_high}]
    if {$gap > 0 && $gap < $best} {
      set best $gap
    }
  }
  set offset [expr {$best < $limit ? $best / 2 : $::detour_offset * $::dbu}]
  return [expr {$side eq "left" ? $x_low - $offset : $x_high + $offset}]
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

set tolerance [expr {$dbu}]
set detours 0
foreach net [$block getNets] {
  # Clock nets keep the tree as built: a detour buffer on one is a tree
  # level that the builder never balanced (the first routed chip had them
  # between the clock pad and the tree root, and inside the gated trees)
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  set driver [$net getFirstOutput]
  if {[llength $iterms] < 2 || $driver eq "NULL"} {
    continue
  }
  set places [lmap iterm $iterms {pin_place $iterm}]
  set xs [lmap place $places {lindex $place 0}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  foreach box $macro_boxes {
    lassign $box macro_x_low macro_y_low macro_x_high macro_y_high
    if {$x_low < $macro_x_low || $x_high > $macro_x_high} {
      continue
    }
    set below {}
    set above {}
    foreach iterm $iterms place $places {
      set y [lindex $place 1]
      if {$y < $macro_y_low + $tolerance} {
        lappend below $iterm
      } elseif {$y > $macro_y_high - $tolerance} {
        lappend above $iterm
      }
    }
    if {[llength $below] == 0 || [llength $above] == 0} {
      continue
    }
    set far [expr {$driver in $below ? $above : $below}]
    set middle [expr {($x_low + $x_high) / 2}]
    set left  [passage $box left]
    set right [passage $box right]
    set x [expr {abs($middle - $left) <= abs($right - $middle) ? $left : $right}]
    set y [expr {($macro_y_low + $macro_y_high) / 2}]
    set pins [lmap iterm $far {get_pins [sta_name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]}]
    insert_buffer -buffer_cell $detour_buffer \
      -net [get_nets [sta_name [plain_name $net]]] \
      -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name detour_$detours \
      -net_name detour_net_$detours
    incr detours
    break
  }
}
puts "groute: $detours nets buffered around a macro"

# The detour buffers lengthen the nets that they split, so the electrical
# repair runs again. It frees the test pins as placement does.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Routing blockages over the macros
# ----------------------------------------------------------------------------

# The SRAMs leave Metal4 open in columns between their obstructions, but
# their supply pins close those columns at the pin edge, so no wire can
# cross a macro there. The routers counted the columns as capacity: on
# run k, 162 of the 184 markers left after detailed routing lay inside
# macro outlines, most of them Metal4 shorts against the SRAMs' own
# supply pins. Metal2 stops short of the pin edge, where the pins are
# reached from outside.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set pin_y_low  [$box yMax]
  set pin_y_high [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y_low  [expr {min($pin_y_low, [$pin_box yMin])}]
    set pin_y_high [expr {max($pin_y_high, [$pin_box yMax])}]
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set clearance [expr {round($pin_edge_clearance * $dbu)}]
  foreach layer_name $macro_blocked_layers {
    set y_low  [$box yMin]
    set y_high [$box yMax]
    if {$layer_name eq "Metal2"} {
      if {$pin_y_high < $middle} {
        set y_low [expr {$pin_y_high + $clearance}]
      } else {
        set y_high [expr {$pin_y_low - $clearance}]
      }
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [$box xMin] $y_low [$box xMax] $y_high
  }
}
puts "groute: [llength [$block getObstructions]] obstructions"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_layers -clock $clock_route_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FastRoute honours the blockages over the macros. CUGR did not: its
# guides on run n put 40 Metal4 boxes inside macros next to their pin
# edges, where the detailed router left 209 of its 219 markers, and 158
# gcells overflowed. On run n's placement FastRoute ends with no overflow
# and no Metal4 guide inside a macro in 2.5 minutes. On the floorplan of
# run g it had not cleared the macro edges in 100 passes.
global_route -congestion_iterations $route_congestion_passes -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------

# Routes around the macros are longer than the placement estimates, on
# data and clock nets alike, so setup is repaired on the routed lengths.
# The repair reroutes the nets it changes, and the nets of cells that
# legalization moves are rerouted after it.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Slew and capacitance are repaired on the routed lengths too: the first
# routed chip kept 524 slew and 31 capacitance misses on nets that the
# routes around the macros had lengthened after the repair at placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental -allow_congestion
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The diodes are routed incrementally by FastRoute, which sees the overflow
# left at the macro edges and would stop on it (GRT-0232) unless allowed
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin \
  -allow_congestion
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/groute.odb
