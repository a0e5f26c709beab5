# ============================================================================
# floorplan.tcl: die, pad ring, core rows, tracks and macro field
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/views.tcl
read_verilog $build_dir/synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Mapping buffers
# ----------------------------------------------------------------------------

# ABC's buffers go; buffers that the RTL instantiates by name (the divided
# clock's output gate) are kept, since the constraints name their pins.
set named_buffers {}
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[string match "sg13g2_buf_*" [get_property $inst ref_name]] && ![string match "_*" $name]} {
    lappend named_buffers $name
  }
}
if {[llength $named_buffers] > 0} {
  set_dont_touch [get_cells $named_buffers]
}
remove_buffers
if {[llength $named_buffers] > 0} {
  unset_dont_touch [get_cells $named_buffers]
}

# ----------------------------------------------------------------------------
# Pad ring order
# ----------------------------------------------------------------------------

set supply_kinds {VDD VSS IOVDD IOVSS}
foreach kind $supply_kinds {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $supply_pad_master($kind)} {
      lappend names [$inst getName]
    }
  }
  set supply_pool($kind) [lsort -dictionary $names]
}

set placed_pads {}
set supply_pads {}
foreach edge {west north east south} {
  set pad_names($edge) {}
  foreach entry $pad_order($edge) {
    if {[lsearch -exact $supply_kinds $entry] >= 0} {
      if {[llength $supply_pool($entry)] == 0} {
        error "floorplan: no $supply_pad_master($entry) left for the $edge edge"
      }
      # A supply pad named for its edge (u_pad_w_vdd_0) is taken first
      set pick [lsearch -glob $supply_pool($entry) "*_[string index $edge 0]_*"]
      if {$pick < 0} {
        set pick 0
      }
      set name [lindex $supply_pool($entry) $pick]
      set supply_pool($entry) [lreplace $supply_pool($entry) $pick $pick]
      lappend supply_pads $name
    } else {
      set name u_pad_$entry
      if {[$block findInst $name] eq "NULL"} {
        error "floorplan: pad $name of the $edge edge is not in the netlist"
      }
    }
    lappend pad_names($edge) $name
    lappend placed_pads $name
  }
}

foreach inst [$block getInsts] {
  if {[string match "PAD*" [[$inst getMaster] getType]]} {
    if {[lsearch -exact $placed_pads [$inst getName]] < 0} {
      error "floorplan: pad [$inst getName] has no place in the ring order"
    }
  }
}

# A supply pad never abuts another pad. The contacts and TopVia2 cuts along
# the edges of the kit's supply pads break Cnt.b and TV2.b against their
# neighbours, so every pair with a supply pad in it gets an I/O filler
proc edge_gaps {names supplies gap} {
  set gaps {}
  for {set i 0} {$i < [llength $names] - 1} {incr i} {
    set here  [expr {[lsearch -exact $supplies [lindex $names $i]] >= 0}]
    set there [expr {[lsearch -exact $supplies [lindex $names $i+1]] >= 0}]
    lappend gaps [expr {$here || $there ? $gap : 0.0}]
  }
  lappend gaps 0.0
  return $gaps
}

proc edge_length {names supplies} {
  set length [expr {[llength $names] * $::pad_width}]
  foreach gap [edge_gaps $names $supplies $::supply_pad_gap] {
    set length [expr {$length + $gap}]
  }
  return $length
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set ring_offset [expr {$seal_offset + $pad_depth}]
set row_x [expr {max([edge_length $pad_names(north) $supply_pads], [edge_length $pad_names(south) $supply_pads])}]
set row_y [expr {max([edge_length $pad_names(west) $supply_pads], [edge_length $pad_names(east) $supply_pads])}]
set die_width  [expr {ceil((2 * $ring_offset + $row_x) / $die_grid) * $die_grid}]
set die_height [expr {ceil((2 * $ring_offset + $row_y) / $die_grid) * $die_grid}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core keeps its frozen size, centred in the ring
set inner_width  [expr {$die_width - 2 * $ring_offset}]
set inner_height [expr {$die_height - 2 * $ring_offset}]
if {$core_width > $inner_width || $core_height > $inner_height} {
  error "floorplan: the core does not fit inside the pad ring"
}
set core_lx      [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_ly      [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set core_ux      [expr {$core_lx + $core_width}]
set core_uy      [expr {$core_ly + $core_height}]

puts [format "floorplan: die %.1f x %.1f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_lx $core_ly]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite \
  -offset $seal_offset

# Pads spread evenly along each row, on the 1 um I/O site
foreach {edge row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set names $pad_names($edge)
  set count [llength $names]
  set length [expr {$edge eq "west" || $edge eq "east" ? $die_height : $die_width}]
  set row_length [expr {$length - 2 * $ring_offset}]
  set gaps [edge_gaps $names $supply_pads $supply_pad_gap]
  set slack [expr {$row_length - [edge_length $names $supply_pads]}]
  set spread [expr {floor($slack / ($count + 1))}]
  set position [expr {$ring_offset + floor(($slack - $spread * ($count - 1)) / 2)}]
  for {set i 0} {$i < $count} {incr i} {
    place_pad -row $row -location $position [lindex $names $i]
    set position [expr {$position + $pad_width + $spread + [lindex $gaps $i]}]
  }
}

# Pad supply pins join the chip nets before abutment, or the ring rails
# become nets of their own
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners $pad_corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_filler_cells
}
global_connect
connect_by_abutment
place_io_terminals u_pad_*/pad
source flow/port_layer.tcl
puts "floorplan: [move_signal_ports [lindex $signal_layers end]] signal ports moved to [lindex $signal_layers end]"
remove_io_rows

# ----------------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------------

# Bank macros are found by master and named by the bank that holds them:
# fine or coarse with its index, or else a single bank number 0..11 in
# macro order (coarse 0..3, fine 0..7).
proc bank_of {name} {
  if {[regexp {(coarse|fine)[^0-9]*([0-9]+)} $name -> kind index]} {
    return [list $kind $index]
  }
  if {[regexp {bank[^0-9]*([0-9]+)} $name -> number]} {
    return [expr {$number < 4 ? [list coarse $number] : [list fine [expr {$number - 4}]]}]
  }
  error "floorplan: cannot tell which bank macro $name belongs to"
}

set bank_master  [lindex $macro_masters 0]
set map_master   [lindex $macro_masters 1]
set bank_macros  {}
set map_macros   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    set bank([bank_of [$inst getName]]) $inst
    lappend bank_macros $inst
  } elseif {$master eq $map_master} {
    lappend map_macros $inst
  }
}
if {[llength $bank_macros] != 12 || [array size bank] != 12 || [llength $map_macros] != 1} {
  error "floorplan: expected 12 distinct banks and one gate map, found [array size bank] and [llength $map_macros]"
}

set map_macro   [lindex $map_macros 0]
set bank_width  [expr {[[[lindex $bank_macros 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $bank_macros 0] getMaster] getHeight] / double($dbu)}]
set map_height  [expr {[[$map_macro getMaster] getHeight] / double($dbu)}]

# Gate map on the north core edge above the west column, pins facing down
set west_x   [snap [expr {$core_lx + $west_strip}] $site_width]
set east_x   [snap [expr {$west_x + $bank_width + $column_gap}] $site_width]
set map_y    [expr {$core_ly + [snap [expr {$core_height - $map_height}] $row_height]}]
place_macro -macro_name [$map_macro getName] -location [list $west_x $map_y] -orientation R0 -exact

# Each row of the field is one facing pair per column: the upper bank R0 with
# its pins on its lower edge, the lower bank MX with its pins on its upper
# edge, both facing the bank channel. Backs of neighbouring pairs are
# back_gap apart for the macro grid.
set pair_top [expr {$map_y - $map_channel}]
set pair_tops    {}
set pair_bottoms {}
foreach row_banks $bank_rows {
  set kind [lindex $row_banks 0]
  set upper_y [expr {$core_ly + [snap [expr {$pair_top - $bank_height - $core_ly}] $row_height]}]
  set lower_y [expr {$core_ly + [snap [expr {$upper_y - $bank_channel - $bank_height - $core_ly}] $row_height]}]
  foreach {index x y orientation} [list \
      [lindex $row_banks 1] $west_x $upper_y R0 \
      [lindex $row_banks 2] $west_x $lower_y MX \
      [lindex $row_banks 3] $east_x $upper_y R0 \
      [lindex $row_banks 4] $east_x $lower_y MX] {
    place_macro -macro_name [$bank([list $kind $index]) getName] -location [list $x $y] -orientation $orientation -exact
  }
  lappend pair_tops [expr {$upper_y + $bank_height}]
  set pair_top [expr {$lower_y - $back_gap}]
  lappend pair_bottoms $lower_y
}
if {$lower_y < $core_ly + $row_height} {
  error "floorplan: macro field does not fit the core height"
}
if {$east_x + $bank_width > $core_ux} {
  error "floorplan: macro field does not fit the core width"
}

# ----------------------------------------------------------------------------
# Keep-outs around the macros
# ----------------------------------------------------------------------------

proc keep_out {x1 y1 x2 y2} {
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbBlockage_create $::block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  }
}

proc bounds {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
               [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

# Pin edges keep a few rows clear for pin access, and the back gaps are
# closed, since cells there could only be reached around the macros.
foreach inst [concat $bank_macros $map_macros] {
  lassign [bounds $inst] lx ly ux uy
  if {[$inst getOrient] eq "MX"} {
    keep_out $lx $uy $ux [expr {$uy + $pin_keepout}]
  } else {
    keep_out $lx [expr {$ly - $pin_keepout}] $ux $ly
  }
}
foreach bottom [lrange $pair_bottoms 0 end-1] top [lrange $pair_tops 1 end] {
  keep_out $west_x $top [expr {$east_x + $bank_width}] $bottom
}

# Rows end one column gap short of each macro side. That empties the gap
# between the columns and keeps the field ends beside the macros free for
# the wires that turn into the channel mouths. The same strips are blocked,
# since global placement does not see cut rows and would leave cells there
# that legalization cannot move out.
foreach inst [concat $bank_macros $map_macros] {
  lassign [bounds $inst] lx ly ux uy
  keep_out [expr {$lx - $column_gap}] $ly $lx $uy
  keep_out $ux $ly [expr {$ux + $column_gap}] $uy
}
cut_rows -halo_width_x $column_gap -halo_width_y $row_halo

write_db $build_dir/floorplan.odb
