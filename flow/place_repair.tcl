# ============================================================================
# place_repair.tcl: tie sharing, repair and legalization
# ============================================================================

# A session of its own, because the timer edits of the tie sharing crash
# repair_design in the session of the timing-driven global placement

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build_dir/global.odb
source flow/views.tcl
set sdc_file $::env(SDC_FILE)
source flow/read_constraints.tcl
set_wire_parasitics
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late  [expr {1.0 + $timing_derate}]

set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells {sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# ----------------------------------------------------------------------------
# Tie sharing
# ----------------------------------------------------------------------------

# Global placement has put every tie beside its one pin. Ties of one kind in
# a square of tie_share_span merge into one for up to tie_fanout pins, the
# Liberty fanout limit, instead of one cell for each tied pin.
proc sta_cell {inst} {
  return [get_cells [string map {[ \\[ ] \\]} [plain $inst]]]
}

proc share_ties {cell} {
  set span [expr {round($::tie_share_span * $::dbu)}]
  array set square {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [string match "u_core/u_scan_out_tie_*" [plain $inst]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend square([expr {$x / $span}],[expr {$y / $span}]) [list $x $inst]
  }

  # Loads move through the timer's own edits, which keep its graph whole
  set removed 0
  foreach key [array names square] {
    set keeper_net ""
    set keeper_loads 0
    foreach entry [lsort -integer -index 0 $square($key)] {
      set tie    [sta_cell [lindex $entry 1]]
      set output [get_pins -of_objects $tie -filter "direction == output"]
      set net    [get_nets -of_objects $output]
      set loads  {}
      foreach pin [get_pins -of_objects $net] {
        if {[get_full_name $pin] ne [get_full_name $output]} {
          lappend loads $pin
        }
      }
      if {$keeper_net eq "" || $keeper_loads + [llength $loads] > $::tie_fanout} {
        set keeper_net $net
        set keeper_loads [llength $loads]
        continue
      }
      foreach pin $loads {
        disconnect_pin $net $pin
        connect_pin $keeper_net $pin
      }
      incr keeper_loads [llength $loads]
      delete_instance $tie
      delete_net $net
      incr removed
    }
  }
  return $removed
}

foreach {cell port} [concat $tie_high $tie_low] {
  set before [llength [get_cells -hierarchical -filter "ref_name == $cell"]]
  set removed [share_ties $cell]
  puts "place: $cell from $before cells to [expr {$before - $removed}]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# repair_design passes over nets that case analysis holds constant, which
# would leave the scan enable as one wire to every flop. The test pins
# are freed for the electrical repair and held at 0 again for timing.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# A failed legalization leaves its database behind for a look at the cells
if {[catch {detailed_placement -max_displacement $max_displacement} message]} {
  write_db $build_dir/place_failed.odb
  error $message
}
optimize_mirroring

# Legalization moves some drivers far enough to break the slew limit again,
# and the buffers that fix it cost setup, so both repairs run once more
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement -incremental -max_displacement $max_displacement
check_placement -verbose

# Buffers and ties added here join the supply nets
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build_dir/placed.odb
