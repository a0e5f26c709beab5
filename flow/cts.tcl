# ============================================================================
# cts.tcl: clock trees, early SRAM clock and timing repair
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $backend_thread_count

read_db $build_dir/stitch.odb
source flow/views.tcl
set sdc_file $::env(SDC_FILE)
source flow/read_constraints.tcl
set_wire_parasitics
set_wire_rc -clock -resistance [lindex $clock_tree_wire_rc 0] -capacitance [lindex $clock_tree_wire_rc 1]
set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late  [expr {1.0 + $timing_derate}]

# Delay cells stay free here, for hold repair
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells sg13g2_dlygate4sd*]]
set_dont_use [get_lib_cells {sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc sta_pin {iterm} {
  set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Nets of a clock tree below a net, through buffers only
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Register clock pins at the ends of those nets
proc register_pins {net} {
  set pins {}
  foreach tree_net [buffer_tree $net] {
    foreach iterm [$tree_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] eq $::scan_flop_cell} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the tree builder's view, since it would balance
# them with the registers. They get their own branch once the tree stands.
set clock_root [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach term {A_CLK B_CLK} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL" && [$iterm getNet] eq $clock_root} {
      $iterm disconnect
      lappend macro_pins $iterm
    }
  }
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off clk_core"

# ----------------------------------------------------------------------------
# Feed places at the clock pads
# ----------------------------------------------------------------------------

# A feed buffer sits inside the core edge next to its pad, clear of any
# macro there. The clk_core and apb_pclk pads lie above the gate map SRAM,
# which reaches the core's north edge, and on run clock_trunk_a the routes
# from those pads went round its west end (about 1,500 um for 0.17 and
# 0.23 pF), so that the pads' own outputs read 0.61 and 0.78 ns of slew at
# the slow corner. Placed past the macro's nearer end, the feed is reached
# along the core edge.
proc feed_place {pad_output} {
  set core  [$::block getCoreArea]
  set inset [expr {10 * $::dbu}]
  lassign [pin_centre $pad_output] x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $inset && $x < [$box xMax] + $inset && $y > [$box yMin] - $inset && $y < [$box yMax] + $inset} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $inset}]
      } else {
        set x [expr {[$box xMax] + $inset}]
      }
    }
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

if {$clock_trunk} {
  source flow/clock_trunk.tcl
} else {
  clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -balance_levels \
    -dont_use_dummy_load
}

# The builder leaves some sinks on long branch wires, with clock pin slews
# of up to 0.5 ns at the typical corner
repair_clock_nets -max_wire_length $clock_wire_limit

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Feed buffer at the clk_core pad
# ----------------------------------------------------------------------------

# The pad's input cell is a weak driver for the two loads that the trees
# leave on its net: on run closure_w the register tree's first wire buffer
# sat 600 um from the pad and the SRAM branch root 1,340 um, and the root's
# input slew came to 1.03 ns at the slow corner against 1.0 ns. A buffer of
# the root's size beside the pad takes both loads. It delays the register
# trees and the SRAM branch alike, so the branch's lead stays as it was.
set pad_output [[$block findInst u_pad_clk_core] findITerm p2c]
lassign [feed_place $pad_output] feed_x feed_y
insert_buffer -buffer_cell $clock_feed_buffer \
  -net [get_nets [plain_name $clock_root]] \
  -location [list $feed_x $feed_y] \
  -buffer_name clk_core_feed -net_name clk_core_feed_net
# insert_buffer leaves the old net on the loads' side and gives the pad a
# new one, so the feed buffer is found as the pad net's one load
set clock_root [$pad_output getNet]
set pad_loads [lmap iterm [$clock_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set feed_net "NULL"
if {[llength $pad_loads] == 1} {
  set feed [[lindex $pad_loads 0] getInst]
  if {[string match clk_core_feed* [$feed getName]]} {
    set feed_net [[$feed findITerm X] getNet]
  }
}
if {$feed_net eq "NULL"} {
  error "cts: no feed buffer on the clk_core pad's net"
}
$clock_root setSigType CLOCK
$feed_net setSigType CLOCK
puts "cts: feed buffer [plain_name [[$feed_net getFirstOutput] getInst]] at $feed_x $feed_y um drives [expr {[llength [$feed_net getITerms]] - 1}] loads"

# The APB clock pad gets a feed buffer of its own once its tree is built
# (the tree builder skips a net that a buffer already drives, CTS-0105)
set apb_pad_output [[$block findInst u_pad_apb_pclk] findITerm p2c]
insert_buffer -buffer_cell $clock_feed_buffer \
  -net [get_nets [plain_name [$apb_pad_output getNet]]] \
  -location [feed_place $apb_pad_output] \
  -buffer_name clk_apb_feed -net_name clk_apb_feed_net
set apb_feed_net "NULL"
set apb_pad_loads [lmap iterm [[$apb_pad_output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $apb_pad_loads] == 1 && [string match clk_apb_feed* [[[lindex $apb_pad_loads 0] getInst] getName]]} {
  set apb_feed_net [[[[lindex $apb_pad_loads 0] getInst] findITerm X] getNet]
}
if {$apb_feed_net eq "NULL"} {
  error "cts: no feed buffer on the apb_pclk pad's net"
}
[$apb_pad_output getNet] setSigType CLOCK
$apb_feed_net setSigType CLOCK
puts "cts: APB feed buffer at [feed_place $apb_pad_output] um drives [expr {[llength [$apb_feed_net getITerms]] - 1}] loads"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gate allocator's clock path
# ----------------------------------------------------------------------------

# The peak picker's clock gate also clocks the gate allocator: the picker's
# registers in the north-east, the allocator's in the north-west strip,
# 2,200 um apart along the core's north edge. The builder runs that gate's
# tree along their common row, the gate map's channel, where the router took
# two of its nets 1.9 to 2.1 mm round for about 360 um of pins on runs
# closure_w and closure_x, and the allocator's registers came latest on
# clk_core (3.855 ns against the SRAM pins' 1.957 ns on run x: skew 1.898 ns
# against 1.5 ns). The leaf buffers whose registers all belong to the
# allocator are cut from that tree and fed by a path of their own from the
# gate: along the gate's channel, south of the top macro row, to the
# registers' x in the west strip and up to them, with a buffer at least
# every clock_buffer_distance. Buffers left without loads are taken out.
proc path_points {points spacing} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + [distance $from $to]}]
  }
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  set places {}
  for {set step 0} {$step <= $steps} {incr step} {
    set left [expr {$length * $step / $steps}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set leg [distance $from $to]
      if {$left <= $leg || $to eq [lindex $points end]} {
        set share [expr {$leg > 0 ? min(1.0, $left / double($leg)) : 0.0}]
        lappend places [list \
          [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
          [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
        break
      }
      set left [expr {$left - $leg}]
    }
  }
  return $places
}

# Nets are named, not held, since a net is destroyed with its buffer
proc remove_unloaded_buffers {names} {
  set removed 0
  while {[llength $names]} {
    set name  [lindex $names 0]
    set names [lrange $names 1 end]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    # The driver of a net left without loads goes next
    set net [$::block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        lappend names [[[$driver findITerm A] getNet] getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  return $removed
}

set group_count 0
set alloc_gate "NULL"
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq $alloc_clock_gate} {
    set alloc_gate $inst
  }
}
if {$alloc_gate eq "NULL"} {
  error "cts: no clock gate $alloc_clock_gate"
}
set alloc_gclk [[$alloc_gate findITerm GCLK] getNet]
set alloc_tree [buffer_tree $alloc_gclk]
set alloc_leaves {}
set alloc_registers 0
foreach net $alloc_tree {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set registers [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "CLK" &&
    [string match $alloc_register_pattern [plain_name [$iterm getInst]]] ? $iterm : [continue]}}]
  incr alloc_registers [llength $registers]
  set driver [$net getFirstOutput]
  if {[llength $loads] > 0 && [llength $registers] == [llength $loads] && $driver ne "NULL"
      && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend alloc_leaves [[$driver getInst] findITerm A]
  }
}
if {[llength $alloc_leaves] == 0} {
  error "cts: no leaf buffer of $alloc_register_pattern behind $alloc_clock_gate"
}
# Only the leaves west of the gate take the new path: those east of it sit
# beside the picker's registers, whose tree reaches them without crossing
# the channel
set gate_place [pin_centre [$alloc_gate findITerm GCLK]]
set alloc_leaves [lmap input $alloc_leaves {expr {
  [lindex [pin_centre $input] 0] < [lindex $gate_place 0] ? $input : [continue]}}]
if {[llength $alloc_leaves] == 0} {
  error "cts: no leaf buffer of $alloc_register_pattern west of $alloc_clock_gate"
}
set moved_registers 0
foreach input $alloc_leaves {
  incr moved_registers [expr {[llength [[[[$input getInst] findITerm X] getNet] getITerms]] - 1}]
}
# The leaves lie along the channel, so they are grouped by x: at most
# clock_cluster_size to a group, and no wider than alloc_group_span. Each
# group gets a buffer at its centre, and the path ends at their centre.
set sorted [lsort -integer -index 1 [lmap input $alloc_leaves {list $input {*}[pin_centre $input]}]]
set groups {}
set group  {}
foreach entry $sorted {
  if {[llength $group] == $clock_cluster_size
      || ([llength $group] > 0 && [lindex $entry 1] - [lindex $group 0 1] > $alloc_group_span * $dbu)} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
}
lappend groups $group
set group_places [lmap group $groups {list \
  [expr {round([mean [lmap entry $group {lindex $entry 1}]])}] \
  [expr {round([mean [lmap entry $group {lindex $entry 2}]])}]}]
set path_end [list \
  [expr {round([mean [lmap place $group_places {lindex $place 0}]])}] \
  [expr {round([mean [lmap place $group_places {lindex $place 1}]])}]]
set corner_place [list [lindex $path_end 0] [lindex $gate_place 1]]
set places [path_points [list $gate_place $corner_place $path_end] [expr {$clock_buffer_distance * $dbu}]]
set old_nets {}
foreach input $alloc_leaves {
  lappend old_nets [[$input getNet] getName]
  $input disconnect
}
set path_master [[ord::get_db] findMaster $clock_root_buffer]
proc clock_buffer {master name input_net place} {
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $output setSigType CLOCK
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  return $output
}
set input_net $alloc_gclk
set index 0
foreach place $places {
  set input_net [clock_buffer $path_master clk_alloc_path_$index $input_net $place]
  incr index
}
foreach group $groups place $group_places {
  set group_net [clock_buffer $path_master clk_alloc_group_[incr group_count] $input_net $place]
  foreach entry $group {
    [lindex $entry 0] connect $group_net
  }
}
set removed [remove_unloaded_buffers [lsort -unique $old_nets]]
puts "cts: $moved_registers of $alloc_registers registers of $alloc_register_pattern on [llength $alloc_leaves] leaves\
  in [llength $groups] groups fed by $index buffers from [plain_name $alloc_gate] at\
  [lmap value $gate_place {expr {$value / $dbu}}] um through [lmap value $corner_place {expr {$value / $dbu}}] um;\
  $removed buffers without loads removed"

if {$clock_trunk} {
  balance_trunk_taps
}

# ----------------------------------------------------------------------------
# SRAM clock branch
# ----------------------------------------------------------------------------

# Pins of facing SRAMs in one channel share a leaf buffer
set groups {}
foreach iterm $macro_pins {
  set place [pin_centre $iterm]
  set found -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set first [lindex $groups $index 0]
    if {[distance $place [pin_centre $first]] < $macro_group_distance * $dbu} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    lappend groups [list $iterm]
  } else {
    lset groups $found [concat [lindex $groups $found] [list $iterm]]
  }
}

set leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
set root_master [[ord::get_db] findMaster $macro_root_buffer]
set trunk_net   [odb::dbNet_create $block clk_macro_trunk]
set root_buffer [odb::dbInst_create $block $root_master clk_macro_root]
[$root_buffer findITerm X] connect $trunk_net

set leaf_places {}
set index 0
foreach group $groups {
  set place [list \
    [expr {round([mean [lmap iterm $group {lindex [pin_centre $iterm] 0}]])}] \
    [expr {round([mean [lmap iterm $group {lindex [pin_centre $iterm] 1}]])}]]
  set leaf [odb::dbInst_create $block $leaf_master clk_macro_leaf_$index]
  set leaf_net [odb::dbNet_create $block clk_macro_$index]
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $group {
    $iterm connect $leaf_net
  }
  $leaf setLocation {*}$place
  $leaf setPlacementStatus PLACED
  lappend leaf_places $place
  incr index
}
set root_place [list \
  [expr {round([mean [lmap place $leaf_places {lindex $place 0}]])}] \
  [expr {round([mean [lmap place $leaf_places {lindex $place 1}]])}]]

# On the trunk the root sits at the SRAM tap, and the leaves hang on a
# buffer per channel at the column gap and, below it, a buffer per column
# side at its leaves' centre. Every leaf is then four buffers from the
# tap, and no net of the branch leaves its channel but the root's, which
# runs down the gap: on run closure_alloc2 one split net of the builder's
# branch took seven leaves over 1,650 um, with 0.66 pF of routed wire and
# 0.96 to 1.03 ns of slew at its far leaves.
if {$clock_trunk} {
  set root_place [lmap value $sram_tap_place {expr {round($value * $dbu)}}]
  set channel_sides [dict create]
  for {set index 0} {$index < [llength $leaf_places]} {incr index} {
    lassign [lindex $leaf_places $index] leaf_x leaf_y
    set channel 0
    for {set c 1} {$c < [llength $trunk_channel_y]} {incr c} {
      if {abs($leaf_y - [lindex $trunk_channel_y $c] * $dbu) < abs($leaf_y - [lindex $trunk_channel_y $channel] * $dbu)} {
        set channel $c
      }
    }
    set side [expr {$leaf_x < $trunk_spine_x * $dbu ? "west" : "east"}]
    dict lappend channel_sides $channel $side $index
  }
  set level_count 0
  foreach channel [lsort -integer [dict keys $channel_sides]] {
    set channel_y [expr {round([lindex $trunk_channel_y $channel] * $dbu)}]
    set channel_buffer [odb::dbInst_create $block $root_master clk_macro_ch$channel]
    set channel_net [odb::dbNet_create $block clk_macro_ch${channel}_net]
    [$channel_buffer findITerm A] connect $trunk_net
    [$channel_buffer findITerm X] connect $channel_net
    $channel_buffer setLocation [expr {round($trunk_spine_x * $dbu)}] $channel_y
    $channel_buffer setPlacementStatus PLACED
    $channel_net setSigType CLOCK
    incr level_count
    set sides [dict create]
    foreach {side index} [dict get $channel_sides $channel] {
      dict lappend sides $side $index
    }
    dict for {side indices} $sides {
      set side_x [expr {round([mean [lmap index $indices {lindex $leaf_places $index 0}]])}]
      set side_buffer [odb::dbInst_create $block $root_master clk_macro_ch${channel}_$side]
      set side_net [odb::dbNet_create $block clk_macro_ch${channel}_${side}_net]
      [$side_buffer findITerm A] connect $channel_net
      [$side_buffer findITerm X] connect $side_net
      $side_buffer setLocation $side_x $channel_y
      $side_buffer setPlacementStatus PLACED
      $side_net setSigType CLOCK
      incr level_count
      foreach index $indices {
        set input [[$block findInst clk_macro_leaf_$index] findITerm A]
        $input disconnect
        $input connect $side_net
      }
    }
  }
  puts "cts: SRAM branch on the trunk: [dict size $channel_sides] channels, $level_count channel and side buffers"
}
$root_buffer setLocation {*}$root_place
$root_buffer setPlacementStatus PLACED
$trunk_net setSigType CLOCK
for {set index 0} {$index < [llength $groups]} {incr index} {
  [$block findNet clk_macro_$index] setSigType CLOCK
}
puts "cts: SRAM branch of [llength $groups] leaf buffers, root at [lmap value $root_place {expr {$value / $dbu}}] um"

# ----------------------------------------------------------------------------
# Fanout limit on the trees
# ----------------------------------------------------------------------------

# The tree builder leaves some roots above the fanout limit of 8 (the
# sensor clock root drove 32 loads on the first routed chip), and the SRAM
# branch root drives one leaf per pin group, 13 of them. Each such net gets
# one more level: its loads are cut into columns by x and each column into
# runs of at most 8 by y, and each run gets a buffer at its centre.
proc split_fanout {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_centre $iterm]]
    }
  }
  set count [llength $loads]
  if {$count <= $::clock_cluster_size} {
    return 0
  }
  set runs     [expr {($count + $::clock_cluster_size - 1) / $::clock_cluster_size}]
  set columns  [expr {int(ceil(sqrt($runs)))}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set loads [lsort -integer -index 1 $loads]
  set added 0
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $loads $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $::clock_cluster_size} {
      set run [lrange $column $first [expr {$first + $::clock_cluster_size - 1}]]
      set x [mean [lmap load $run {lindex $load 1}]]
      set y [mean [lmap load $run {lindex $load 2}]]
      set name "clk_split_[incr ::split_count]"
      insert_buffer -buffer_cell $::macro_leaf_buffer \
        -net [get_nets [string map {[ \\[ ] \\]} [plain_name $net]]] \
        -load_pins [lmap load $run {sta_pin [lindex $load 0]}] \
        -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
        -buffer_name $name -net_name ${name}_net
      # insert_buffer appends a number to the names it is given, so the new
      # net is found through a load
      set new_net [[lindex $run 0 0] getNet]
      if {$new_net eq "NULL" || [$new_net getId] == [$net getId]} {
        error "cts: no buffer inserted for a run of [plain_name $net]"
      }
      $new_net setSigType CLOCK
      incr added
    }
  }
  return $added
}

# The branch was built in the database, behind the resizer's back
estimate_parasitics -placement
set split_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      incr added [split_fanout $net]
    }
  }
  if {$added == 0} {
    break
  }
}
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  if {$count > $clock_cluster_size} {
    lappend over [plain_name $net]
  }
}
if {[llength $over]} {
  error "cts: clock nets over the fanout limit after splitting: [lrange $over 0 9]"
}
puts "cts: $split_count buffers added for the fanout limit on clock nets"

# Bank registers set the target
set bank_pins {}
foreach inst [$block getInsts] {
  if {[string match {u_core/*_bank\[*\].u_hist_bank/u_clock_gate/u_cell} [plain_name $inst]]} {
    lappend bank_pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
  }
}
if {[llength $bank_pins] == 0} {
  error "cts: no bank registers found behind the bank clock gates"
}

# Tap nets: clk_core above the gates, near the root, with a free load
proc tap_candidates {} {
  set candidates {}

  # The branch's own nets would close a loop through its root
  set branch {}
  foreach net [buffer_tree [[$::root_buffer findITerm X] getNet]] {
    dict set branch [$net getId] 1
  }
  foreach net [buffer_tree $::clock_root] {
    if {[dict exists $branch [$net getId]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] >= $::clock_cluster_size} {
      continue
    }
    if {[distance [pin_centre $driver] $::root_place] > $::macro_tap_distance * $::dbu} {
      continue
    }
    set net_arrival [arrival $driver]
    if {[string is double -strict $net_arrival] && abs($net_arrival) < 1e3} {
      lappend candidates [list $net $net_arrival]
    }
  }
  return $candidates
}

# On the trunk the branch starts on the SRAM tap, and delay cells between
# the tap and the root bring the lead down to its target, one at a time,
# each the one of trunk_delay_cells that leaves the lead nearest it. The
# routed ECO's first round moves the root's input along the trunk from
# there (eco.tcl).
set root_input [$root_buffer findITerm A]
if {$clock_trunk} {
  $root_input connect $sram_tap_net
  lassign $root_place x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  estimate_parasitics -placement
  for {set step 0} {$step <= $macro_delay_limit} {incr step} {
    set bank_arrival  [mean [lmap iterm $bank_pins {arrival $iterm}]]
    set macro_arrival [mean [lmap iterm $macro_pins {arrival $iterm}]]
    set lead [expr {$bank_arrival - $macro_arrival}]
    puts [format "cts: SRAM tap step %d, SRAM pins %.3f ns, bank registers %.3f ns, lead %.3f ns against %.3f ns" \
      $step $macro_arrival $bank_arrival $lead $macro_clock_lead]
    if {$lead - $macro_clock_lead < $macro_lead_tolerance / 2.0 || $step == $macro_delay_limit} {
      break
    }
    insert_buffer -buffer_cell [lindex $trunk_delay_cells 0] \
      -net [get_nets [string map {[ \\[ ] \\]} [plain_name [$root_input getNet]]]] \
      -load_pins [sta_pin $root_input] -location $location \
      -buffer_name clk_trunk_sram_delay_$step -net_name clk_trunk_sram_delay_net_$step
    [$root_input getNet] setSigType CLOCK
    set delay_inst [[[$root_input getNet] getFirstOutput] getInst]
    trunk_estimate $delay_inst
    set best_cell ""
    set best_error 1e9
    foreach cell $trunk_delay_cells {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [plain_name $delay_inst]]] $cell
      trunk_estimate $delay_inst
      set error [expr {abs($bank_arrival - [mean [lmap iterm $macro_pins {arrival $iterm}]] - $macro_clock_lead)}]
      if {$error < $best_error} {
        set best_cell $cell
        set best_error $error
      }
    }
    replace_cell [get_cells [string map {[ \\[ ] \\]} [plain_name $delay_inst]]] $best_cell
    trunk_estimate $delay_inst
  }
} else {
  # The branch starts on the feed buffer's net, then moves to the tap whose
  # arrival leaves the wanted lead once the branch's own delay is known. A
  # second round corrects for the new input wire.
  $root_input connect $feed_net
}
for {set round 0} {!$clock_trunk && $round < 3} {incr round} {
  estimate_parasitics -placement
  set bank_arrival  [mean [lmap iterm $bank_pins {arrival $iterm}]]
  set macro_arrival [mean [lmap iterm $macro_pins {arrival $iterm}]]
  set tap_arrival   [arrival [[$root_input getNet] getFirstOutput]]
  set branch_delay  [expr {$macro_arrival - $tap_arrival}]
  puts [format "cts: round %d, tap %s at %.3f ns, SRAM pins %.3f ns, bank registers %.3f ns, lead %.3f ns" \
    $round [plain_name [$root_input getNet]] $tap_arrival $macro_arrival $bank_arrival \
    [expr {$bank_arrival - $macro_arrival}]]
  if {$round == 2} {
    break
  }

  set wanted [expr {$bank_arrival - $macro_clock_lead - $branch_delay}]
  set best [$root_input getNet]
  set best_error [expr {abs($tap_arrival - $wanted)}]
  foreach candidate [tap_candidates] {
    lassign $candidate net net_arrival
    if {abs($net_arrival - $wanted) < $best_error} {
      set best $net
      set best_error [expr {abs($net_arrival - $wanted)}]
    }
  }
  if {$best eq [$root_input getNet]} {
    break
  }
  $root_input disconnect
  $root_input connect $best
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# With both corners in one session the forwarded clock at res_clk keeps
# its slow latency against fast data, and the result outputs read about
# 6 ns short of hold. Their hold is left to the routed timing, which reads
# one corner a session, and hold repair skips them.
set_false_path -hold -to [get_ports {res_valid res_sof res_data[*]}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Hold buffers against all standard cells, the SRAMs and pads aside
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {$hold_area / $cell_area}]
puts [format "cts: %d hold buffers, %.0f um2 of %.0f um2 cell area (%.1f%%)" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_share}]]
if {$hold_share > $hold_buffer_limit} {
  error "cts: hold buffers take [format %.1f [expr {100.0 * $hold_share}]]% of the cell area"
}

write_db $build_dir/cts.odb
