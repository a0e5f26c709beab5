# ============================================================================
# clock_trunk.tcl: buffered clk_core trunk from the pad, taps per region,
# the tree builder below the taps (sourced by cts.tcl)
# ============================================================================
#
# The trunk runs from the clk_core pad to the centre of the column gap
# between the two macro columns, from there along the gap to each channel
# between the macro rows, and along each channel west and east to taps in
# the west strip, over each macro column's middle, in the gap and in the
# east region. Every tap sits the same number of buffers from the pad, with
# a buffer at least every clock_buffer_distance. Each register clock pin
# and each clock gate on clk_core goes to its nearest tap; gates and
# registers get taps of their own, since a gate's registers come a gate
# and a tree later than the registers beside it. The builder then builds a
# tree below each tap net and behind each gate, and the register taps are
# brought level with the latest tap by delay cells at their inputs.
#
# Inputs from cts.tcl: block, dbu, clock_root (the pad's net, SRAM clock
# pins already taken off) and the procedures plain_name, sta_pin, arrival,
# mean, pin_centre and distance.

set trunk_master [[ord::get_db] findMaster $clock_root_buffer]

proc find_plain {name} {
  foreach inst [$::block getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "cts: no instance $name"
}

proc trunk_buffer {name input_net place} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $output setSigType CLOCK
  $buffer setLocation [expr {round([lindex $place 0] * $::dbu)}] [expr {round([lindex $place 1] * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc midpoint {from to} {
  return [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
}

proc manhattan_um {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Sinks on clk_core: register clock pins, clock gates and the result
# clock's bypass mux
set trunk_sinks {}
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend trunk_sinks $iterm
  }
}
set pad_place [lmap value [pin_centre [lindex [lmap iterm [$clock_root getITerms] \
  {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]] {expr {$value / double($dbu)}}]
# The pad sits in the ring: paths start inside the core edge above it
set core_box [$block getCoreArea]
set pad_place [list [lindex $pad_place 0] [expr {min([lindex $pad_place 1], [$core_box yMax] / double($dbu) - 10.0)}]]

# Trunk: a spine down the column gap with a buffer in each channel that it
# crosses, from the gate map's channel next to the pad down to the coarse
# banks' channel (the gap itself has no rows), a rib buffer halfway to each
# tap along the channel, and the register taps at the rib ends. The pad's
# feed buffer comes later (cts.tcl) and drives the first spine buffer.
foreach sink $trunk_sinks {
  $sink disconnect
}
set taps {}
proc spine_channel {index input_net} {
  set channel_y [lindex $::trunk_channel_y $index]
  set point [list $::trunk_spine_x $channel_y]
  set spine_net [trunk_buffer clk_trunk_c${index} $input_net $point]
  foreach rib_x $::trunk_rib_x {
    set tap_place [list $rib_x $channel_y]
    set rib_net [trunk_buffer clk_trunk_c${index}_x[expr {round($rib_x)}]_mid $spine_net [midpoint $point $tap_place]]
    lappend ::taps [list reg $tap_place $rib_net "clk_trunk_c${index}_x[expr {round($rib_x)}]_reg"]
    # Gates come a gate and a tree later than registers, so gate taps
    # within a buffer's reach of the spine hang on it directly where the
    # spine buffer has a load to spare (the fanout limit); the one at the
    # spine itself goes on its rib buffer
    set reach [expr {abs($rib_x - $::trunk_spine_x)}]
    if {$reach > 0 && $reach <= $::clock_buffer_distance && [dict get $::spine_spare $index] > 0} {
      lappend ::taps [list gate $tap_place $spine_net "clk_trunk_c${index}_x[expr {round($rib_x)}]_gate"]
      dict incr ::spine_spare $index -1
    } else {
      lappend ::taps [list gate $tap_place $rib_net "clk_trunk_c${index}_x[expr {round($rib_x)}]_gate"]
    }
  }
  return $spine_net
}

# The spine enters at the channel nearest the pad's row of buffers and runs
# from there up and down; each spine buffer drives the next one, its five
# rib buffers and as many gate taps as the fanout limit leaves
set entry [lsearch -exact $trunk_channel_y $trunk_entry_y]
set spine_spare [dict create]
for {set index 0} {$index < [llength $trunk_channel_y]} {incr index} {
  set next [expr {($index > $entry ? 1 : 0) + ($index < $entry ? 1 : 0) + ($index == $entry ? 2 : 0)}]
  if {$index == 0 || $index == [llength $trunk_channel_y] - 1} {
    set next [expr {$index == $entry ? 1 : 0}]
  }
  set sram [expr {$index == $trunk_sram_channel ? 1 : 0}]
  dict set spine_spare $index [expr {$clock_cluster_size - [llength $trunk_rib_x] - $next - $sram}]
}
set entry_net [spine_channel $entry $clock_root]
set net $entry_net
for {set index [expr {$entry + 1}]} {$index < [llength $trunk_channel_y]} {incr index} {
  set net [spine_channel $index $net]
}
set net $entry_net
for {set index [expr {$entry - 1}]} {$index >= 0} {incr index -1} {
  set net [spine_channel $index $net]
}

# SRAM tap: one buffer after the spine buffer of its channel, ahead of the
# register taps and their delay cells, so that the SRAM branch built below
# it in cts.tcl can be set earlier or later than the bank registers by its
# own delay cells. Its net stays without loads until then.
set sram_spine [$block findInst clk_trunk_c${trunk_sram_channel}]
set sram_tap_place [list $trunk_spine_x [lindex $trunk_channel_y $trunk_sram_channel]]
set sram_tap_net [trunk_buffer clk_trunk_sram [[$sram_spine findITerm X] getNet] $sram_tap_place]

# Sinks to their nearest tap of their kind
set tap_loads [dict create]
foreach sink $trunk_sinks {
  set master [[$sink getInst] getMaster]
  set master_name [$master getName]
  set kind [expr {$master_name eq $clock_gate_cell || [string match sg13g2_mux* $master_name] ? "gate" : "reg"}]
  set place [lmap value [pin_centre $sink] {expr {$value / double($dbu)}}]
  set best -1
  set best_distance 1e12
  for {set t 0} {$t < [llength $taps]} {incr t} {
    if {[lindex $taps $t 0] ne $kind} {
      continue
    }
    set d [manhattan_um $place [lindex $taps $t 1]]
    if {$d < $best_distance} {
      set best $t
      set best_distance $d
    }
  }
  dict lappend tap_loads $best $sink
}

set trunk_tap_nets {}
dict for {t loads} $tap_loads {
  lassign [lindex $taps $t] kind place rib_net name
  # The tap sits at its loads' centre, on the rib
  set centre_place [list [mean [lmap iterm $loads {expr {[lindex [pin_centre $iterm] 0] / double($::dbu)}}]] \
                         [mean [lmap iterm $loads {expr {[lindex [pin_centre $iterm] 1] / double($::dbu)}}]]]
  # Taps over the macro columns stay on their channel; those in the strips
  # go to their loads' centre
  if {[lindex $place 0] > $::trunk_column_x_min && [lindex $place 0] < $::trunk_column_x_max} {
    set centre_place [list [lindex $centre_place 0] [lindex $place 1]]
  }
  set tap_net [trunk_buffer $name $rib_net $centre_place]
  foreach iterm $loads {
    $iterm connect $tap_net
  }
  lappend trunk_tap_nets $tap_net
  puts [format "cts: trunk tap %s at %.0f %.0f um for %d loads, rib point %.0f %.0f um" $name {*}$centre_place [llength $loads] {*}$place]
}
# Rib buffers without a tap go
set removed 0
foreach inst [$block getInsts] {
  if {[string match clk_trunk_*_mid [$inst getName]]} {
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
puts "cts: trunk of [llength $trunk_tap_nets] taps for [llength $trunk_sinks] sinks, $removed unloaded rib buffers removed"

# Every other clock net that needs a tree: behind each clock gate, the
# result clock's mux and the sensor and APB clock pads
set builder_nets [lmap net $trunk_tap_nets {$net getName}]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $clock_gate_cell} {
    lappend builder_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend builder_nets [[[[find_plain u_core/u_clk_div2/u_bypass/u_cell] findITerm X] getNet] getName]
foreach pad {u_pad_sns_clk u_pad_apb_pclk} {
  lappend builder_nets [[[[$block findInst $pad] findITerm p2c] getNet] getName]
}
puts "cts: tree builder on [llength $builder_nets] clock nets"

clock_tree_synthesis \
  -clk_nets [join $builder_nets " "] \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -balance_levels \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Gates that the builder moved
# ----------------------------------------------------------------------------

# The tree builder moves each clock gate towards its registers after the
# gates have their taps: on run closure_r16 it took the peak picker's gate
# 1,063 um, from the gate map's channel into the channel below the top
# macro row, and the gate's feed from its tap in the west strip ran round
# that row (0.808 ns of slew on the route, the picker's registers 0.4 ns
# after any other register of clk_core). Each such gate goes to the gate
# tap nearest where the builder left it, and buffers left without loads
# are taken out.
proc gate_tap_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clk_trunk_c[0-9]+_x[0-9]+_gate$} [$inst getName]]} {
      return [$inst getName]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# A gate tap's input: its spine buffer's net, or its rib buffer's, unless
# that rib buffer went for want of a tap
proc gate_tap_input {name rib_net} {
  regexp {^clk_trunk_c([0-9]+)_x([0-9]+)_gate$} $name -> index x
  set spine_net [[[$::block findInst clk_trunk_c$index] findITerm X] getNet]
  if {$rib_net eq $spine_net} {
    return $spine_net
  }
  set rib [$::block findInst clk_trunk_c${index}_x${x}_mid]
  if {$rib eq "NULL"} {
    return ""
  }
  return [[$rib findITerm X] getNet]
}

proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set macro_boxes [lmap macro [$block getInsts] {expr {
  [[$macro getMaster] getType] eq "BLOCK" ? [$macro getBBox] : [continue]}}]
set retapped 0
set lifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set old_tap [gate_tap_of $clock_pin]
  if {$old_tap eq ""} {
    continue
  }

  # A gate left over a macro goes out to the macro's edge on the side of
  # its loads, where legalization would take the nearer edge: on run
  # closure_r16 fine_bank[2]'s gate went to the channel above its macro,
  # away from its registers, and its leaves read up to 0.525 ns of slew
  lassign [$inst getLocation] gate_x gate_y
  foreach box $macro_boxes {
    if {$gate_x < [$box xMin] || $gate_x > [$box xMax] || $gate_y < [$box yMin] || $gate_y > [$box yMax]} {
      continue
    }
    set loads_y [mean [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {expr {
      [$iterm isInputSignal] ? [lindex [pin_centre $iterm] 1] : [continue]}}]]
    if {$loads_y > ([$box yMin] + [$box yMax]) / 2.0} {
      set gate_y [$box yMax]
    } else {
      set gate_y [expr {[$box yMin] - [[$inst getMaster] getHeight]}]
    }
    $inst setLocation $gate_x $gate_y
    incr lifted
    break
  }

  set place [lmap value [pin_centre $clock_pin] {expr {$value / double($dbu)}}]
  set best -1
  set best_distance 1e12
  for {set t 0} {$t < [llength $taps]} {incr t} {
    lassign [lindex $taps $t] kind tap_place rib_net name
    if {$kind ne "gate" || [gate_tap_input $name $rib_net] eq ""} {
      continue
    }
    set d [manhattan_um $place $tap_place]
    if {$d < $best_distance} {
      set best $t
      set best_distance $d
    }
  }
  lassign [lindex $taps $best] kind tap_place rib_net name
  set rib_net [gate_tap_input $name $rib_net]
  if {$name eq $old_tap} {
    continue
  }
  set tap_inst [$block findInst $name]
  if {$tap_inst eq "NULL"} {
    if {[lindex $tap_place 0] <= $trunk_column_x_min || [lindex $tap_place 0] >= $trunk_column_x_max} {
      set tap_place $place
    }
    set tap_net [trunk_buffer $name $rib_net $tap_place]
  } else {
    set tap_net [[$tap_inst findITerm X] getNet]
  }
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $tap_net
  drop_unloaded $old_net
  puts [format "cts: clock gate %s moved by the builder to %.0f %.0f um, from tap %s to %s" \
    [plain_name $inst] {*}$place $old_tap $name]
  incr retapped
}
puts "cts: $lifted clock gates moved off a macro, $retapped given the tap nearest where the builder left them"

# ----------------------------------------------------------------------------
# Tap balance (called by cts.tcl once the allocator's path stands)
# ----------------------------------------------------------------------------

# Register clock pins behind a net, through buffers, delay cells and gates
proc trunk_registers {net} {
  set pins {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::clock_gate_cell} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$master eq $::scan_flop_cell && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc trunk_mean {pins} {
  set values {}
  foreach iterm $pins {
    set value [get_property [sta_pin $iterm] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e3} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return 0.0
  }
  return [mean $values]
}

proc trunk_estimate {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
      est::estimate_parasitic_net [get_nets [string map {[ \\[ ] \\]} [plain_name $net]]]
    }
  }
}

# Each tap whose registers come earlier on average than the latest tap's
# gets delay cells at its input, one at a time, each the one of
# trunk_delay_cells that leaves its mean nearest the target
proc balance_trunk_taps {} {
  estimate_parasitics -placement
  set taps {}
  foreach inst [$::block getInsts] {
    if {[regexp {^clk_trunk_c[0-9]+_x[0-9]+_(gate|reg)$} [$inst getName]]} {
      set pins [trunk_registers [[$inst findITerm X] getNet]]
      if {[llength $pins] > 0} {
        # A sample keeps each step short
        set step [expr {max(1, [llength $pins] / 40)}]
        set sample {}
        for {set i 0} {$i < [llength $pins]} {incr i $step} {
          lappend sample [lindex $pins $i]
        }
        lappend taps [list $inst $sample [llength $pins]]
      }
    }
  }
  set means [lmap tap $taps {trunk_mean [lindex $tap 1]}]
  set target [tcl::mathfunc::max {*}$means]
  puts [format "cts: trunk taps from %.3f to %.3f ns, target %.3f ns" [tcl::mathfunc::min {*}$means] $target $target]
  set inserted 0
  foreach tap $taps tap_mean $means {
    lassign $tap inst sample count
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    set start $tap_mean
    for {set step 0} {$step < $::trunk_delay_limit} {incr step} {
      set current [trunk_mean $sample]
      if {$target - $current < $::trunk_balance_tolerance} {
        break
      }
      insert_buffer -buffer_cell [lindex $::trunk_delay_cells 0] \
        -net [get_nets [string map {[ \\[ ] \\]} [plain_name [$input getNet]]]] \
        -load_pins [sta_pin $input] -location $location \
        -buffer_name [$inst getName]_delay_$step -net_name [$inst getName]_delay_net_$step
      [$input getNet] setSigType CLOCK
      set delay_inst [[[$input getNet] getFirstOutput] getInst]
      trunk_estimate $delay_inst
      set best_cell ""
      set best_error 1e9
      foreach cell $::trunk_delay_cells {
        replace_cell [get_cells [string map {[ \\[ ] \\]} [plain_name $delay_inst]]] $cell
        trunk_estimate $delay_inst
        set error [expr {abs($target - [trunk_mean $sample])}]
        if {$error < $best_error} {
          set best_cell $cell
          set best_error $error
        }
      }
      replace_cell [get_cells [string map {[ \\[ ] \\]} [plain_name $delay_inst]]] $best_cell
      trunk_estimate $delay_inst
      incr inserted
    }
    puts [format "cts: trunk tap %s, %d registers: %.3f ns, now %.3f ns" [$inst getName] $count $start [trunk_mean $sample]]
  }
  puts "cts: $inserted delay cells put ahead of trunk taps"
}
