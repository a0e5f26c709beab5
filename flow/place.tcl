# ============================================================================
# place.tcl: global placement, repair and legalization
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build_dir/pdn.odb
source flow/views.tcl
set sdc_file $::env(SDC_FILE)
source flow/read_constraints.tcl
set_wire_parasitics
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late  [expr {1.0 + $timing_derate}]

# The resizer keeps to plain logic and buffers: no pads, latches, other
# flops, tristates, delay cells or physical-only cells.
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells {sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1}]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole chip (macro straps
# and flops without reset). Each load gets its own, so global placement puts
# it beside its pin. The scan output ties stay as they are for stitching.
set_dont_touch [get_cells u_core/u_scan_out_tie_*]
foreach {cell port} [concat $tie_high $tie_low] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}
unset_dont_touch [get_cells u_core/u_scan_out_tie_*]

# ----------------------------------------------------------------------------
# Bank regions
# ----------------------------------------------------------------------------

# Global placement pulled part of each bank's pipeline towards the register
# file and the BIST controller in the south strip, across the lower macro
# of its pair. Every cell that serves one bank alone is held in the channel
# half of its pair: the bank's registers and the logic and ties whose loads
# all belong to that bank.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc seed_key {inst} {
  if {[regexp {^u_core/(coarse|fine)_bank\[([0-9]+)\]\.} [plain $inst] -> kind index]} {
    return [list $kind $index]
  }
  if {[string match "u_core/u_reg_file/*" [plain $inst]]} {
    return reg_file
  }
  return other
}

# A cell with state, a macro or a pad is named after its unit; any other
# cell belongs to the bank that all of its loads belong to
proc cell_key {inst} {
  global cell_key_of
  set id [$inst getId]
  if {[info exists cell_key_of($id)]} {
    return $cell_key_of($id)
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} {
    set cell_key_of($id) [seed_key $inst]
    return $cell_key_of($id)
  }
  set cell_key_of($id) other
  set keys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend keys other
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend keys [cell_key [$load getInst]]
      }
    }
  }
  set keys [lsort -unique $keys]
  if {[llength $keys] == 1} {
    set cell_key_of($id) [lindex $keys 0]
  }
  return $cell_key_of($id)
}

# Region of each facing pair: the width of its macros and the height of its
# channel, less the pin keep-outs
proc macro_of {kind index} {
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getType] eq "BLOCK" &&
        [string match "u_core/${kind}_bank\\\[$index\\\].*" [plain $inst]]} {
      return $inst
    }
  }
  error "place: no macro for $kind bank $index"
}

set keepout [expr {round($pin_keepout * $dbu)}]
set region_count 0
foreach row_banks $bank_rows {
  set kind [lindex $row_banks 0]
  foreach {upper lower} [lrange $row_banks 1 end] {
    set upper_box [[macro_of $kind $upper] getBBox]
    set lower_box [[macro_of $kind $lower] getBBox]
    set name ${kind}_${upper}_${lower}
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$upper_box xMin] [expr {[$lower_box yMax] + $keepout}] \
      [$upper_box xMax] [expr {[$upper_box yMin] - $keepout}]
    set region_of([list $kind $upper]) $region
    set region_of([list $kind $lower]) $region
    set region_area($name) 0
    incr region_count
  }
}

# The register file serves every unit, and global placement drew it into
# the gate map's channel, the most crowded of the chip. It is held in the
# south strip beside the APB slave, below the lowest macro row.
set lowest_macro [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
  }
}
set region [odb::dbRegion_create $block reg_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] \
  [expr {$lowest_macro - round($row_halo * $dbu)}]
set region_of(reg_file) $region
set region_area(reg_file) 0
incr region_count

set held 0
foreach inst [$block getInsts] {
  set key [cell_key $inst]
  if {$key eq "other" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set region $region_of($key)
  $region addInst $inst
  set master [$inst getMaster]
  set region_area([$region getName]) [expr {$region_area([$region getName]) + [$master getWidth] * [$master getHeight]}]
  incr held
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  if {$box ne ""} {
    set area [expr {double([$box getDX]) * [$box getDY]}]
    puts [format "place: region %s holds %.0f um2 of cells, %.0f%% of its area" [$region getName] \
      [expr {$region_area([$region getName]) / double($dbu * $dbu)}] [expr {100.0 * $region_area([$region getName]) / $area}]]
  }
}
puts "place: $held cells held in $region_count regions"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# APB reset synchronizer
# ----------------------------------------------------------------------------

# Global placement leaves the synchronizer near the APB pads' reset input
# on the north edge, away from the APB slave that it resets in the south
# strip. On runs s and t its two registers then hung off clk_apb's tree
# behind a 600 um hop and came 0.55 ns after the slave's registers (skew
# 0.689 ns on run t against 0.6 ns). It is moved to the slave's centre.
set x_sum 0.0
set y_sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_core/u_apb_slave/* [plain $inst]]} {
    lassign [$inst getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
}
if {$count == 0} {
  error "place: no cells of the APB slave"
}
set synchronizer 0
foreach inst [$block getInsts] {
  if {[string match u_core/u_rst_apb/* [plain $inst]]} {
    $inst setLocation [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]
    incr synchronizer
  }
}
if {$synchronizer == 0} {
  error "place: no cells of the APB reset synchronizer"
}
puts "place: $synchronizer cells of the APB reset synchronizer moved to the APB slave"

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# Global placement draws a synchronizer's first stage towards the domain
# that drives it. On run closure_r15 the first stage of the APB slave's
# u_sync_alive sat 850 um north of its second stage, in the macro field,
# and its clk_apb leaf came 0.56 ns after the slave's other registers
# (skew 0.611 ns against 0.600 ns). A first stage more than
# sync_stage_distance from its second stage is moved onto it with its tie
# cells, and legalization sets them side by side.
set sync_stage_distance 30.0
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [plain $inst] $inst
}
set first_stages 0
set moved_stages 0
dict for {name inst} $by_name {
  if {![regexp {^(.*)/stage1((\[[0-9]+\])?_reg)$} $name -> unit bit]} {
    continue
  }
  if {![dict exists $by_name "$unit/stage2$bit"]} {
    error "place: no second stage for $name"
  }
  incr first_stages
  lassign [[dict get $by_name "$unit/stage2$bit"] getLocation] x y
  lassign [$inst getLocation] first_x first_y
  set distance [expr {(abs($x - $first_x) + abs($y - $first_y)) / double($dbu)}]
  if {$distance <= $sync_stage_distance} {
    continue
  }
  foreach cell [dict keys $by_name "[string map {[ \\[ ] \\]} $name]*"] {
    [dict get $by_name $cell] setLocation $x $y
  }
  puts [format "place: %s moved %.0f um onto its second stage" $name $distance]
  incr moved_stages
}
if {$first_stages == 0} {
  error "place: no synchronizer first stages"
}
puts "place: $moved_stages of $first_stages synchronizer first stages moved"

write_db $build_dir/global.odb
