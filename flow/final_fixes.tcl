# ============================================================================
# final_fixes.tcl: grid and name fixes on the routed chip
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set fix_in    $::env(FIX_IN)
set fix_out   $::env(FIX_OUT)
set_thread_count $backend_thread_count

read_db $build_dir/$fix_in.odb
source flow/views.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Via stacks under router shorts
# ----------------------------------------------------------------------------

# Each rail reaches TopMetal1 through a 10 um wide via stack at every stripe
# of its net, and its Metal2 and Metal3 pads lie across the routing tracks.
# On runs p and q the router left three signal wires across such pads,
# shorted to VDD or VSS through every pass and through two ECO routes that
# rerouted the nets. The stack under each short is taken out, and its rail
# keeps the stacks at the net's other stripes, 100 um away on either side.
set marker_report $build_dir/${fix_in}_drc.rpt
if {![file exists $marker_report]} {
  error "final fixes: no marker report $marker_report"
}
set handle [open $marker_report]
set report [read $handle]
close $handle

# A report can name one short twice, so the shapes are gathered first
set supply_shorts 0
set stack_shapes [dict create]
foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
    {violation type: Short\s+srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  set supply ""
  foreach name [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      set supply $net
    }
  }
  if {$supply eq ""} {
    continue
  }
  incr supply_shorts
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set found 0
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] > $x || [$box xMax] < $x || [$box yMin] > $y || [$box yMax] < $y} {
        continue
      }
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        set centre_x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}]
        set centre_y [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
        dict set stack_shapes $box [list [$supply getName] $centre_x $centre_y]
        incr found
      }
    }
  }
  if {$found == 0} {
    error "final fixes: no via stack of [$supply getName] under the short at ($x1, $y1)"
  }
}
set stacks [dict create]
dict for {box place} $stack_shapes {
  dict incr stacks $place
  odb::dbSBox_destroy $box
}
dict for {place count} $stacks {
  lassign $place net x y
  puts "final fixes: $net via stack of $count shapes removed at ($x, $y) um"
}
set removed_stacks [dict size $stacks]
puts "final fixes: $supply_shorts router shorts to a supply, $removed_stacks via stacks removed"

# ----------------------------------------------------------------------------
# Instance names
# ----------------------------------------------------------------------------

# insert_buffer numbers its cell and its net from one counter, so with one
# prefix for both the ECO gave some buffers the name of another buffer's
# net. Sign-off's SPEF then left those nets without parasitics (21 nets of
# run p's round-2 test). Such a cell takes a suffix.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_cell
  if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
    error "final fixes: $new_name is taken"
  }
  $inst rename $new_name
  incr renamed
}
puts "final fixes: $renamed cells renamed apart from nets"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db      $build_dir/$fix_out.odb
write_def     $build_dir/$fix_out.def
write_verilog $build_dir/$fix_out.v
