# ============================================================================
# ir_eco.tcl: wider top-metal grid on the routed database
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/$::env(IR_IN).odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set via   [$tech findVia TopVia2EWNS]

# ----------------------------------------------------------------------------
# Rules and geometry
# ----------------------------------------------------------------------------

# TM1.b, and TM2.bR for metal over 5 um wide beside a run of 50 um
set spacing($tm1) [expr {round(1.64 * $dbu)}]
set spacing($tm2) [expr {round(5.0 * $dbu)}]

# TopVia2 on the grid's own pitch, 0.5 um inside both metals, and clear of
# the arrays already there by the margin that pdn.tcl keeps
set via_pitch     [expr {round(1.96 * $dbu)}]
set via_edge      [expr {round(0.95 * $dbu)}]
set via_clearance [expr {round(1.6 * $dbu)}]

set grid_width($tm1) [expr {round($tm1_width * $dbu)}]
set grid_width($tm2) [expr {round($tm2_width * $dbu)}]
set new_width($tm1)  [expr {round($tm1_eco_width * $dbu)}]
set new_width($tm2)  [expr {round($tm2_eco_width * $dbu)}]

# Shapes are binned by 100 um so that each test looks at its neighbours only
set bin_size [expr {100 * $dbu}]

proc bin_add {table box} {
  upvar #0 $table bins
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $::bin_size}]} {$i <= $x2 / $::bin_size} {incr i} {
    for {set j [expr {$y1 / $::bin_size}]} {$j <= $y2 / $::bin_size} {incr j} {
      lappend bins($i,$j) $box
    }
  }
}

proc bin_near {table x1 y1 x2 y2} {
  upvar #0 $table bins
  set found {}
  for {set i [expr {$x1 / $::bin_size}]} {$i <= $x2 / $::bin_size} {incr i} {
    for {set j [expr {$y1 / $::bin_size}]} {$j <= $y2 / $::bin_size} {incr j} {
      if {[info exists bins($i,$j)]} {
        foreach box $bins($i,$j) {
          lassign $box bx1 by1 bx2 by2
          if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
            lappend found $box
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Existing shapes
# ----------------------------------------------------------------------------

# Per net and top layer: the grid stripes, the ring and every other wire.
# A via counts on a layer by its outline.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set nets($net_name) $net
  set ring($net_name,$tm1) {}
  set ring($net_name,$tm2) {}
  set stripes($net_name,$tm1) {}
  set stripes($net_name,$tm2) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        set tech_via  [$box getTechVia]
        set via_def   [expr {$block_via ne "NULL" ? $block_via : $tech_via}]
        foreach layer [list $tm1 $tm2] {
          if {[$via_def getBottomLayer] eq $layer || [$via_def getTopLayer] eq $layer} {
            bin_add metal_${net_name}_[$layer getName] $rect
          }
        }
        if {[$via_def getBottomLayer] eq $tm1 && [$via_def getTopLayer] eq $tm2} {
          bin_add cuts $rect
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer ne $tm1 && $layer ne $tm2} {
        continue
      }
      bin_add metal_${net_name}_[$layer getName] $rect
      lappend wires($net_name,$layer) $rect
      if {[$box getWireShapeType] eq "RING"} {
        lappend ring($net_name,$layer) $rect
        continue
      }
      set across [expr {$layer eq $tm1 ? [$box getDX] : [$box getDY]}]
      set along  [expr {$layer eq $tm1 ? [$box getDY] : [$box getDX]}]
      if {[$box getWireShapeType] eq "STRIPE" && $across == $grid_width($layer) && $along > [$core dx] / 2} {
        lappend stripes($net_name,$layer) $rect
      }
    }
  }
  if {[llength $ring($net_name,$tm1)] != 2 || [llength $stripes($net_name,$tm1)] == 0 || [llength $stripes($net_name,$tm2)] == 0} {
    error "ir_eco: $net_name has [llength $ring($net_name,$tm1)] TopMetal1 ring sides,\
      [llength $stripes($net_name,$tm1)] TopMetal1 and [llength $stripes($net_name,$tm2)] TopMetal2 stripes"
  }
}

# Nothing new goes over a pad
foreach inst [$block getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach layer [list $tm1 $tm2] {
      bin_add pads_[$layer getName] $rect
    }
  }
}

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

# Spans of a new shape along its length that keep the layer's spacing from
# the other net and stay off the pads. A shape of its own net that it
# neither overlaps nor touches counts too, since the gap would be a notch:
# on run p the copies and links came 0.6 and 1.9 um from VDD and VSS pad
# straps at the east ring (TM2.b).
proc free_spans {layer own other x1 y1 x2 y2} {
  set space $::spacing($layer)
  set upright [expr {$layer eq $::tm1}]
  set lo [expr {$upright ? $y1 : $x1}]
  set hi [expr {$upright ? $y2 : $x2}]
  set near_x1 [expr {$x1 - $space}]
  set near_y1 [expr {$y1 - $space}]
  set near_x2 [expr {$x2 + $space}]
  set near_y2 [expr {$y2 + $space}]
  set boxes [bin_near metal_${other}_[$layer getName] $near_x1 $near_y1 $near_x2 $near_y2]
  lappend boxes {*}[bin_near pads_[$layer getName] $near_x1 $near_y1 $near_x2 $near_y2]
  foreach box [bin_near metal_${own}_[$layer getName] $near_x1 $near_y1 $near_x2 $near_y2] {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 > $x2 || $bx2 < $x1 || $by1 > $y2 || $by2 < $y1} {
      lappend boxes $box
    }
  }
  set blocked {}
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$upright} {
      lappend blocked [list [expr {$by1 - $space}] [expr {$by2 + $space}]]
    } else {
      lappend blocked [list [expr {$bx1 - $space}] [expr {$bx2 + $space}]]
    }
  }
  set spans {}
  set start $lo
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $hi)}]]
    }
    set start [expr {max($start, $to)}]
    if {$start >= $hi} {
      break
    }
  }
  if {$start < $hi} {
    lappend spans [list $start $hi]
  }
  return $spans
}

proc add_shape {net_name layer rect} {
  odb::dbSBox_create $::eco_wire($net_name) $layer {*}$rect STRIPE
  bin_add metal_${net_name}_[$layer getName] $rect
  lappend ::wires($net_name,$layer) $rect
  lappend ::added($net_name,$layer) $rect
}

foreach net_name {VDD VSS} {
  set eco_wire($net_name) [odb::dbSWire_create $nets($net_name) ROUTED]
  set added($net_name,$tm1) {}
  set added($net_name,$tm2) {}
}

# ----------------------------------------------------------------------------
# Wider stripes
# ----------------------------------------------------------------------------

# Each grid stripe gets a wider copy over its own length, centred on it.
# Inside the core nothing but the grid uses the top metals, so a copy cut
# short there means a shape that the script does not expect. A layer whose
# ECO width is not above the grid's keeps its stripes.
foreach {net_name other} {VDD VSS VSS VDD} {
  foreach layer [list $tm1 $tm2] {
    if {$new_width($layer) <= $grid_width($layer)} {
      continue
    }
    set half [expr {$new_width($layer) / 2}]
    set clipped 0
    foreach stripe $stripes($net_name,$layer) {
      lassign $stripe x1 y1 x2 y2
      if {$layer eq $tm1} {
        set centre [expr {($x1 + $x2) / 2}]
        set wide [list [expr {$centre - $half}] $y1 [expr {$centre + $half}] $y2]
        set core_lo [expr {max($y1, [$core yMin])}]
        set core_hi [expr {min($y2, [$core yMax])}]
      } else {
        set centre [expr {($y1 + $y2) / 2}]
        set wide [list $x1 [expr {$centre - $half}] $x2 [expr {$centre + $half}]]
        set core_lo [expr {max($x1, [$core xMin])}]
        set core_hi [expr {min($x2, [$core xMax])}]
      }
      set spans [free_spans $layer $net_name $other {*}$wide]
      set inside 0
      foreach span $spans {
        lassign $span lo hi
        if {$hi - $lo < $new_width($layer)} {
          continue
        }
        if {$layer eq $tm1} {
          add_shape $net_name $layer [list [lindex $wide 0] $lo [lindex $wide 2] $hi]
        } else {
          add_shape $net_name $layer [list $lo [lindex $wide 1] $hi [lindex $wide 3]]
        }
        incr inside [expr {min($hi, $core_hi) - max($lo, $core_lo)}]
      }
      if {$inside < $core_hi - $core_lo} {
        error "ir_eco: the $net_name [$layer getName] stripe at\
          [expr {$centre / double($dbu)}] um cannot be widened across the core"
      }
      if {[llength $spans] > 1 || [lindex $spans 0 0] != [expr {$layer eq $tm1 ? $y1 : $x1}]
          || [lindex $spans end 1] != [expr {$layer eq $tm1 ? $y2 : $x2}]} {
        incr clipped
      }
    }
    puts "ir_eco: $net_name [$layer getName]: [llength $stripes($net_name,$layer)] stripes\
      widened from [expr {$grid_width($layer) / double($dbu)}] to [expr {$new_width($layer) / double($dbu)}] um,\
      $clipped of them cut short outside the core to keep the spacing"
  }
}

# ----------------------------------------------------------------------------
# Links to the ring
# ----------------------------------------------------------------------------

# pdngen ends most TopMetal2 stripes at the first or last TopMetal1 stripe
# of their net instead of the ring (19 of 20 VDD stripes on the west side
# of run k), so the west pads reach the core through only a few of them.
# Each such stripe is carried on to the ring at its own width where that
# keeps the spacing from the other net's pad straps.
foreach {net_name other} {VDD VSS VSS VDD} {
  set sides [lsort -integer -index 0 $ring($net_name,$tm1)]
  set west_ring [lindex $sides 0]
  set east_ring [lindex $sides 1]
  foreach side {west east} {
    set links($side) 0
    set short($side) 0
  }
  foreach stripe $stripes($net_name,$tm2) {
    lassign $stripe x1 y1 x2 y2
    set candidates {}
    if {$x1 > [lindex $west_ring 2]} {
      lappend candidates west [list [lindex $west_ring 0] $y1 [expr {$x1 + $grid_width($tm1)}] $y2]
    }
    if {$x2 < [lindex $east_ring 0]} {
      lappend candidates east [list [expr {$x2 - $grid_width($tm1)}] $y1 [lindex $east_ring 2] $y2]
    }
    foreach {side link} $candidates {
      lassign $link lx1 ly1 lx2 ly2
      set spans [free_spans $tm2 $net_name $other {*}$link]
      if {[llength $spans] == 1 && [lindex $spans 0] eq [list $lx1 $lx2]} {
        add_shape $net_name $tm2 $link
        incr links($side)
      } else {
        incr short($side)
      }
    }
  }
  foreach side {west east} {
    puts "ir_eco: $net_name TopMetal2: $links($side) stripes carried on to the $side ring,\
      $short($side) left short to keep the spacing"
  }
}

# ----------------------------------------------------------------------------
# TopVia2 arrays
# ----------------------------------------------------------------------------

# An array fills the overlap of a new shape with a same-net shape on the
# other top layer. The largest overlaps go first, and each array keeps the
# clearance from every array placed before it.
proc place_array {net_name x1 y1 x2 y2} {
  set clear $::via_clearance
  set near [bin_near cuts [expr {$x1 - $clear}] [expr {$y1 - $clear}] [expr {$x2 + $clear}] [expr {$y2 + $clear}]]
  set count 0
  set box {}
  for {set x [expr {$x1 + $::via_edge}]} {$x + $::via_edge <= $x2} {incr x $::via_pitch} {
    for {set y [expr {$y1 + $::via_edge}]} {$y + $::via_edge <= $y2} {incr y $::via_pitch} {
      set free 1
      foreach cut $near {
        lassign $cut bx1 by1 bx2 by2
        if {$x > $bx1 - $clear && $x < $bx2 + $clear && $y > $by1 - $clear && $y < $by2 + $clear} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      odb::dbSBox_create $::eco_wire($net_name) $::via $x $y STRIPE
      incr count
      if {$box eq ""} {
        set box [list $x $y $x $y]
      }
      lassign $box ax1 ay1 ax2 ay2
      set box [list [expr {min($ax1, $x)}] [expr {min($ay1, $y)}] [expr {max($ax2, $x)}] [expr {max($ay2, $y)}]]
    }
  }
  if {$count} {
    lassign $box ax1 ay1 ax2 ay2
    set enclosure [expr {$::via_edge}]
    bin_add cuts [list [expr {$ax1 - $enclosure}] [expr {$ay1 - $enclosure}] [expr {$ax2 + $enclosure}] [expr {$ay2 + $enclosure}]]
  }
  return $count
}

foreach net_name {VDD VSS} {
  set overlaps {}
  foreach {layer opposite} [list $tm1 $tm2 $tm2 $tm1] {
    foreach rect $added($net_name,$layer) {
      lassign $rect x1 y1 x2 y2
      foreach other_rect $wires($net_name,$opposite) {
        lassign $other_rect ox1 oy1 ox2 oy2
        set ix1 [expr {max($x1, $ox1)}]
        set iy1 [expr {max($y1, $oy1)}]
        set ix2 [expr {min($x2, $ox2)}]
        set iy2 [expr {min($y2, $oy2)}]
        if {$ix2 - $ix1 >= 2 * $via_edge && $iy2 - $iy1 >= 2 * $via_edge} {
          lappend overlaps [list [expr {double($ix2 - $ix1) * ($iy2 - $iy1)}] $ix1 $iy1 $ix2 $iy2]
        }
      }
    }
  }
  set cut_count 0
  set arrays 0
  foreach overlap [lsort -real -decreasing -index 0 [lsort -unique $overlaps]] {
    set placed [place_array $net_name {*}[lrange $overlap 1 end]]
    incr cut_count $placed
    if {$placed} {
      incr arrays
    }
  }
  puts "ir_eco: $net_name: $cut_count TopVia2 cuts in $arrays arrays"
  if {$cut_count == 0} {
    error "ir_eco: no TopVia2 cut fits on the new $net_name shapes"
  }
}

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  foreach layer [list $tm1 $tm2] {
    set area 0.0
    foreach rect $added($net_name,$layer) {
      lassign $rect x1 y1 x2 y2
      set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
    }
    puts [format "ir_eco: %-4s %-10s %4d shapes, %9.0f um2" $net_name [$layer getName] \
      [llength $added($net_name,$layer)] $area]
  }
}

# Pads feed the grid, so the nets have no block terminals
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -dont_require_terminals
}

write_db      $build_dir/$::env(IR_OUT).odb
write_def     $build_dir/$::env(IR_OUT).def
write_verilog $build_dir/$::env(IR_OUT).v
