# ============================================================================
# pdn.tcl: core ring, stripes, macro straps and pad connections
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build_dir/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

# pdngen joins the ring to the pads of the west and east rows only. The
# north and south rows are joined further down, with VSS as the inner ring.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -starts_with GROUND -connect_to_pads -connect_to_pad_layers TopMetal2

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
# Metal5 straps run along row centres, clear of the rails, because a strap
# over a rail blocks that rail's via stack to TopMetal1.
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_width -pitch $m5_pitch \
  -offset [expr {($row_height - $m5_width) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {$tm1_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -offset [expr {$tm2_pitch / 4}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro straps
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4 and the kit grid never
# reaches them, so each macro gets Metal5 straps across its pins.
define_pdn_grid -name macro_grid -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Ring to the north and south pads
# ----------------------------------------------------------------------------

# Every pad carries the supply rails across its inner end on TopMetal1, VSS
# innermost. From the ring, VDD goes up on TopMetal2 over the VSS rail and
# drops onto its own rail, and VSS goes up on TopMetal1 under the outer VDD
# ring straight into its rail.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set tech    [ord::get_db_tech]
set tm1     [$tech findLayer TopMetal1]
set tm2     [$tech findLayer TopMetal2]
set via     [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]
set via_edge  [expr {round(0.95 * $dbu)}]

# A grid array's outer cuts sit 0.5 um inside its metal, so a new cut centre
# at 0.5 - 0.45 + 1.06 + 0.45 = 1.56 um outside that metal keeps the spacing
set via_clearance [expr {round(1.6 * $dbu)}]

proc rail_span {master pin_name} {
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $::tm1 && [$box getDX] == [$master getWidth]} {
        return [list [$box yMin] [$box yMax]]
      }
    }
  }
  error "pdn: [$master getName] has no $pin_name rail on TopMetal1"
}

# A pad whose own TopMetal2 covers its vdd rail (sg13g2_IOPadVdd) already
# joins the two with TopVia2 cuts. New cuts there would overlap the pad's
# (TV2.a, TV2.b), so the strap joins that pad by its TopMetal2 alone.
proc rail_has_tm2 {master pin_name lo hi} {
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $::tm2 && [$box yMin] < $hi && [$box yMax] > $lo} {
        return 1
      }
    }
  }
  return 0
}

proc ring_side {net edge} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::tm2 || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set y [expr {$edge eq "north" ? [$box yMin] : -[$box yMax]}]
      if {$best eq "" || $y > [lindex $best 0]} {
        set best [list $y [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  return [lrange $best 1 end]
}

# pdngen has already joined its TopMetal1 stripes to the ring. A strap cut
# closer than the kit's TopVia2 spacing to one of those arrays merges with
# it (TV2.a, TV2.b), so cuts keep clear of every TopVia2 on the net.
proc grid_cuts {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [$via getBottomLayer] eq $::tm1 && [$via getTopLayer] eq $::tm2} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc via_array {swire x1 y1 x2 y2} {
  set clear $::via_clearance
  set count 0
  for {set x [expr {$x1 + $::via_edge}]} {$x + $::via_edge <= $x2} {incr x $::via_pitch} {
    for {set y [expr {$y1 + $::via_edge}]} {$y + $::via_edge <= $y2} {incr y $::via_pitch} {
      set free 1
      foreach box $::grid_cut_boxes([[$swire getNet] getName]) {
        lassign $box bx1 by1 bx2 by2
        if {$x > $bx1 - $clear && $x < $bx2 + $clear && $y > $by1 - $clear && $y < $by2 + $clear} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $::via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

# A strap that ends up closer to a grid stripe of its own net than the
# layer's spacing (TM1.b, and TM2.bR for wide TopMetal2) is widened to
# meet it: on run k the VSS straps stood 1.48 um beside TopMetal1 stripes
set top_spacing($tm1) [expr {round(1.64 * $dbu)}]
set top_spacing($tm2) [expr {round(5.0 * $dbu)}]
proc close_gaps {net layer x1 x2 y1 y2} {
  set spacing $::top_spacing($layer)
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      set gap_right [expr {[$box xMin] - $x2}]
      set gap_left  [expr {$x1 - [$box xMax]}]
      if {$gap_right > 0 && $gap_right < $spacing} {
        set x2 [$box xMin]
      }
      if {$gap_left > 0 && $gap_left < $spacing} {
        set x1 [$box xMax]
      }
    }
  }
  return [list $x1 $x2]
}

# A strap must also keep the layer's spacing from the other net's stripes:
# on runs k and p the VSS strap of pad apb_paddr_1 (515 to 535 um) lay on
# a VDD TopMetal1 stripe (506.48 to 516.48 um), a VDD to VSS short. A strap
# that would come within the spacing of one is moved along its pad, to the
# free position nearest its own, and the script stops if the pad has none.
proc other_net_boxes {net layer y1 y2} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  return $boxes
}
proc clear_position {other layer x width lo hi y1 y2} {
  set spacing $::top_spacing($layer)
  set boxes [other_net_boxes $other $layer $y1 $y2]
  set step [expr {round(0.5 * $::dbu)}]
  for {set d 0} {$d <= $hi - $lo} {incr d $step} {
    foreach cand [list [expr {$x - $d}] [expr {$x + $d}]] {
      if {$cand < $lo || $cand + $width > $hi} {
        continue
      }
      set free 1
      foreach box $boxes {
        lassign $box bx1 bx2
        if {$cand < $bx2 + $spacing && $cand + $width > $bx1 - $spacing} {
          set free 0
          break
        }
      }
      if {$free} {
        return $cand
      }
    }
  }
  return ""
}

set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set grid_cut_boxes(VDD) [grid_cuts $vdd_net]
set grid_cut_boxes(VSS) [grid_cuts $vss_net]
set vdd_wire [odb::dbSWire_create $vdd_net ROUTED]
set vss_wire [odb::dbSWire_create $vss_net ROUTED]
set strap [expr {round($pad_strap_width * $dbu)}]
set core [$block getCoreArea]
set pad_links 0
set moved_straps 0
set tm2_pads 0

foreach edge {north south} {
  lassign [ring_side $vdd_net $edge] vdd_ring_lo vdd_ring_hi
  lassign [ring_side $vss_net $edge] vss_ring_lo vss_ring_hi ring_x1 ring_x2
  if {($edge eq "north") != ($vdd_ring_lo > $vss_ring_lo)} {
    error "pdn: VDD is not the outer ring on the $edge side"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "PAD*" [$master getType]] || [string match "*SPACER" [$master getType]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box getDY] < [$box getDX]} {
      continue
    }
    if {($edge eq "north" && [$box yMin] < [$core yMax]) || ($edge eq "south" && [$box yMax] > [$core yMin])} {
      continue
    }
    if {[$inst findITerm vdd] eq "NULL" || [[$inst findITerm vdd] getNet] ne $vdd_net} {
      continue
    }
    lassign [rail_span $master vdd] vdd_lo vdd_hi
    lassign [rail_span $master vss] vss_lo vss_hi
    set x_mid [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$edge eq "north"} {
      set vdd_rail [list [expr {[$box yMax] - $vdd_hi}] [expr {[$box yMax] - $vdd_lo}]]
      set vss_rail [list [expr {[$box yMax] - $vss_hi}] [expr {[$box yMax] - $vss_lo}]]
      set vdd_strap [list $vdd_ring_lo [lindex $vdd_rail 1]]
      set vss_strap [list $vss_ring_lo [lindex $vss_rail 1]]
    } else {
      set vdd_rail [list [expr {[$box yMin] + $vdd_lo}] [expr {[$box yMin] + $vdd_hi}]]
      set vss_rail [list [expr {[$box yMin] + $vss_lo}] [expr {[$box yMin] + $vss_hi}]]
      set vdd_strap [list [lindex $vdd_rail 0] $vdd_ring_hi]
      set vss_strap [list [lindex $vss_rail 0] $vss_ring_hi]
    }
    set vdd_x [expr {$x_mid - $strap - $strap / 4}]
    set vss_x [expr {$x_mid + $strap / 4}]
    if {$vdd_x < $ring_x1 || $vss_x + $strap > $ring_x2} {
      continue
    }
    set vdd_free [clear_position $vss_net $tm2 $vdd_x $strap [$box xMin] [$box xMax] {*}$vdd_strap]
    set vss_free [clear_position $vdd_net $tm1 $vss_x $strap [$box xMin] [$box xMax] {*}$vss_strap]
    if {$vdd_free eq "" || $vss_free eq ""} {
      error "pdn: no strap position on pad [$inst getName] clear of the other net's stripes"
    }
    if {$vdd_free != $vdd_x || $vss_free != $vss_x} {
      puts "pdn: straps of pad [$inst getName] moved by [expr {($vdd_free - $vdd_x) / double($dbu)}] (VDD) and [expr {($vss_free - $vss_x) / double($dbu)}] (VSS) um, clear of the other net"
      incr moved_straps
    }
    set vdd_x $vdd_free
    set vss_x $vss_free
    lassign [close_gaps $vdd_net $tm2 $vdd_x [expr {$vdd_x + $strap}] {*}$vdd_strap] vdd_x1 vdd_x2
    odb::dbSBox_create $vdd_wire $tm2 $vdd_x1 [lindex $vdd_strap 0] $vdd_x2 [lindex $vdd_strap 1] STRIPE
    if {[rail_has_tm2 $master vdd $vdd_lo $vdd_hi]} {
      incr tm2_pads
    } else {
      via_array $vdd_wire $vdd_x [lindex $vdd_rail 0] [expr {$vdd_x + $strap}] [lindex $vdd_rail 1]
    }
    lassign [close_gaps $vss_net $tm1 $vss_x [expr {$vss_x + $strap}] {*}$vss_strap] vss_x1 vss_x2
    odb::dbSBox_create $vss_wire $tm1 $vss_x1 [lindex $vss_strap 0] $vss_x2 [lindex $vss_strap 1] STRIPE
    via_array $vss_wire $vss_x $vss_ring_lo [expr {$vss_x + $strap}] $vss_ring_hi
    incr pad_links
  }
}
puts "pdn: $pad_links north and south pads joined to the ring, $moved_straps with straps moved, $tm2_pads on the pad's own TopMetal2"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Pads feed the grid, so the nets have no block terminals
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $build_dir/pdn.odb
