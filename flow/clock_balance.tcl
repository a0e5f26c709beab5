# ============================================================================
# clock_balance.tcl: moves late and early register groups of clk_core to
# other taps of their own tree on the routed chip (sourced by eco.tcl)
# ============================================================================
#
# The tree builder balances the tree on placement estimates; the routes
# around the macros then make some groups late, and it balances a gated
# tree only among its own sinks. The specification's skew of clk_core is
# taken over every register and SRAM clock pin, and the SRAM pins lead on
# their own branch. This step reads the arrival at every clock pin from the
# extraction, and sets the window from the earliest SRAM pin to that plus
# the skew target less clock_balance_margin. It takes the highest subtrees
# (buffer or clock gate) whose register pins reach outside the window and
# whose spread fits it, and connects each one's input to another net of the
# same tree (ungated, or behind the same clock gate) within
# clock_balance_distance whose arrival brings the subtree inside. No cell is
# added. Nets with more than an eighth of the registers below them (the
# trunk from the pad) and the SRAM branch take no new load.
#
# Uses from eco.tcl: block, dbu, macro_pins, plain_name, sta_pin,
# estimate_cell_nets; from config.tcl the clock_balance_* settings,
# clock_cluster_size and clock_targets.

proc cb_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc cb_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the clk_core tree from its pad, with their domain (the clock gate
# above them, or "" when ungated), the units (buffers, delay cells and
# clock gates) with their input pin and output net, and the register clock
# pins on each net. The SRAM branch's nets are marked.
proc cb_walk {} {
  set root [[[$::block findInst u_pad_clk_core] findITerm p2c] getNet]
  set ::cb_root  $root
  set ::cb_nets  [list $root]
  set ::cb_units {}
  foreach name {cb_domain cb_children cb_sinks cb_unit_in cb_unit_out cb_branch cb_gate} {
    array unset ::$name
  }
  set ::cb_domain([$root getId]) ""
  set ::cb_branch([$root getId]) 0
  for {set index 0} {$index < [llength $::cb_nets]} {incr index} {
    set net [lindex $::cb_nets $index]
    set id  [$net getId]
    set ::cb_children($id) {}
    set ::cb_sinks($id) {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term   [[$iterm getMTerm] getName]
      set branch $::cb_branch($id)
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd* $master]} {
        set next   [[$inst findITerm X] getNet]
        set domain $::cb_domain($id)
        if {[$inst getName] eq "clk_macro_root"} {
          set branch 1
        }
      } elseif {[string match sg13g2_slgcp_* $master] && $term eq "CLK"} {
        set next   [[$inst findITerm GCLK] getNet]
        set domain [plain_name $inst]
        set ::cb_gate($domain) $inst
      } elseif {$term eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        lappend ::cb_sinks($id) $iterm
        continue
      } else {
        continue
      }
      if {$next eq "NULL"} {
        continue
      }
      lappend ::cb_units $inst
      lappend ::cb_children($id) $inst
      set ::cb_unit_in([$inst getId])  $iterm
      set ::cb_unit_out([$inst getId]) $next
      set ::cb_domain([$next getId]) $domain
      set ::cb_branch([$next getId]) $branch
      lappend ::cb_nets $next
    }
  }
  # The delay cells ahead of the branch root belong to the branch, the tap
  # net that feeds them does not
  set net [[[$::block findInst clk_macro_root] findITerm A] getNet]
  while {$net ne "NULL" && [info exists ::cb_branch([$net getId])]} {
    set ::cb_branch([$net getId]) 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_macro_delay* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set up  [$net getFirstOutput]
    if {$up eq "NULL" || ![string match clk_macro_delay* [[$up getInst] getName]]} {
      break
    }
  }
}

# Register clock pins and nets below a net, the net included
proc cb_below {net} {
  set pins {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set id [[lindex $nets $index] getId]
    lappend pins {*}$::cb_sinks($id)
    foreach unit $::cb_children($id) {
      lappend nets $::cb_unit_out([$unit getId])
    }
  }
  return [list $pins $nets]
}

# The tree builder gives the trunk's and some gated trees' nets a
# non-default rule, and estimating such a net stopped OpenROAD
# (computeAverageCutResistance, run r's round 2): they neither lose nor
# gain a load here
proc cb_ruled {net} {
  return [expr {[$net getNonDefaultRule] ne "NULL"}]
}

proc cb_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# Shortest distance in um from a pin to the other pins of a net
proc cb_reach {iterm net} {
  lassign [cb_centre $iterm] x y
  set best 1e12
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    lassign [cb_centre $other] other_x other_y
    set length [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$length < $best} {
      set best $length
    }
  }
  return [expr {$best / double($::dbu)}]
}

# Register and SRAM clock pins of clk_core: range, and counts outside a window
proc cb_report {label low high} {
  set values {}
  foreach net $::cb_nets {
    foreach iterm $::cb_sinks([$net getId]) {
      lappend values [cb_arrival $iterm]
    }
  }
  foreach iterm $::macro_pins {
    lappend values [cb_arrival $iterm]
  }
  set values [lsort -real $values]
  set below 0
  set above 0
  foreach value $values {
    incr below [expr {$value < $low - 1e-6}]
    incr above [expr {$value > $high + 1e-6}]
  }
  puts [format "clock balance: %s, %d clock pins from %.3f to %.3f ns (skew %.3f), window %.3f to %.3f ns, %d below and %d above" \
    $label [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] $low $high $below $above]
}

# A subtree behind a clock gate that finds no tap in its own gated tree
# gets a copy of its clock gate beside it, with the same enable and test
# enable, clocked from an ungated net nearby (sign-off's logic check takes
# cloned clock gates, and proves clock gates as enables). On run q's route
# the gate allocator's 174 registers sat 1 mm west of the peak picker's
# clock gate and came up to 1 ns after the picker's registers.
proc cb_clone_gate {unit domain wanted shift first last taken trunk added_name} {
  upvar 1 $added_name added
  # Found by the walk: odb escapes the brackets of a name as well as its
  # slashes (u_core/fine_bank[7]... is not found by its plain name)
  if {![info exists ::cb_gate($domain)]} {
    error "clock balance: no clock gate $domain"
  }
  set gate $::cb_gate($domain)
  set input  $::cb_unit_in([$unit getId])
  if {[cb_ruled [$input getNet]] || [cb_loads [$input getNet]] <= 1} {
    return 0
  }
  # The gate's own delay, from its clock pin to its output
  set gate_delay [expr {[cb_arrival [$gate findITerm GCLK]] - [cb_arrival [$gate findITerm CLK]]}]
  set best ""
  set best_error [expr {abs($shift)}]
  foreach net $::cb_nets {
    set net_id [$net getId]
    if {$::cb_domain($net_id) ne "" || $::cb_branch($net_id) || [dict exists $taken $net_id]
        || [dict exists $trunk $net_id] || [cb_ruled $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set extra [expr {[dict exists $added $net_id] ? [dict get $added $net_id] : 0}]
    if {[cb_loads $net] + $extra >= $::clock_cluster_size} {
      continue
    }
    set reach [cb_reach $input $net]
    if {$reach > $::clock_balance_distance} {
      continue
    }
    set start [cb_arrival $driver]
    if {![string is double -strict $start] || abs($start) > 1e3} {
      continue
    }
    set guess [expr {$start + $::clock_balance_wire_delay * $reach + $gate_delay}]
    if {abs($guess - $wanted) < $best_error} {
      set best $net
      set best_error [expr {abs($guess - $wanted)}]
    }
  }
  if {$best eq "" || abs($shift) - $best_error < $::clock_balance_gain} {
    puts [format "clock balance: %s (%.3f to %.3f ns) behind %s finds no tap, cloned gate included" \
      [plain_name $unit] $first $last $domain]
    return 0
  }
  set name "[$gate getName]_clone_r${::eco_round}_[incr ::cb_clones]"
  set clone [odb::dbInst_create $::block [$gate getMaster] $name]
  foreach term {GATE SCE} {
    [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  [$clone findITerm CLK] connect $best
  set gated [odb::dbNet_create $::block "${name}_gclk"]
  $gated setSigType CLOCK
  [$clone findITerm GCLK] connect $gated
  set old [$input getNet]
  $input disconnect
  $input connect $gated
  lassign [cb_centre $input] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  dict incr added [$best getId]
  puts [format "clock balance: %s (%.3f to %.3f ns) behind %s moved to clone %s on %s, %.0f um away, wanted %+.3f ns" \
    [plain_name $unit] $first $last $domain $name [plain_name $best] [cb_reach [$clone findITerm CLK] $best] $shift]
  foreach net [list $old $best $gated [[$gate findITerm GATE] getNet] [[$gate findITerm SCE] getNet]] {
    est::estimate_parasitic_net [sta_net $net]
  }
  return 1
}
# The highest units below a net whose register pins reach outside the
# window and whose spread fits it
proc cb_eligible_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach unit $::cb_children([$net getId]) {
      set id [$unit getId]
      if {$::cb_branch([$::cb_unit_out($id) getId]) || $::range($id) eq {}} {
        continue
      }
      lassign $::range($id) first last
      if {$last <= $::high && $first >= $::low} {
        continue
      }
      if {$last - $first <= $::room} {
        lappend found $unit
      } else {
        lappend queue $::cb_unit_out($id)
      }
    }
  }
  return $found
}
set cb_clones 0

set cb_skew [lindex $clock_targets [expr {[lsearch -exact $clock_targets clk_core] + 2}]]
set cb_moves 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  cb_walk
  set low  [tcl::mathfunc::min {*}[lmap iterm $macro_pins {cb_arrival $iterm}]]
  set high [expr {$low + $cb_skew - $clock_balance_margin}]
  cb_report "round $round" $low $high
  set room [expr {$high - $low - $clock_balance_margin}]

  # Arrival range and nets below each unit; the trunk's nets
  array unset range
  array unset inside
  set register_count 0
  foreach net $cb_nets {
    incr register_count [llength $cb_sinks([$net getId])]
  }
  set trunk [dict create]
  foreach unit $cb_units {
    set id [$unit getId]
    lassign [cb_below $cb_unit_out($id)] pins nets
    set inside($id) [dict create]
    foreach below $nets {
      dict set inside($id) [$below getId] 1
    }
    if {[llength $pins] > $register_count / 8} {
      dict set trunk [[$cb_unit_in($id) getNet] getId] 1
      dict set trunk [$cb_unit_out($id) getId] 1
    }
    set values [lsort -real [lmap iterm $pins {cb_arrival $iterm}]]
    set range($id) [expr {[llength $values] ? [list [lindex $values 0] [lindex $values end]] : {}}]
  }

  # The highest units outside the window whose spread fits it; the SRAM
  # branch stays as the lead step left it
  set picked [cb_eligible_below $cb_root]

  # A picked subtree is no tap for another one, since both move
  set taken [dict create]
  foreach unit $picked {
    dict for {net_id flag} $inside([$unit getId]) {
      dict set taken $net_id 1
    }
  }
  set added [dict create]
  set moved 0
  # A unit that finds no tap hands its turn to the highest units below it
  set work $picked
  while {[llength $work]} {
    set unit [lindex $work 0]
    set work [lrange $work 1 end]
    set id    [$unit getId]
    set input $cb_unit_in($id)
    lassign $range($id) first last
    set now [cb_arrival $input]
    if {$last > $high} {
      set shift [expr {$high - $clock_balance_margin / 2.0 - $last}]
    } else {
      set shift [expr {$low + $clock_balance_margin / 2.0 - $first}]
    }
    set wanted [expr {$now + $shift}]
    set domain $cb_domain([[$input getNet] getId])
    set best ""
    set best_error [expr {abs($shift)}]
    foreach net $cb_nets {
      set net_id [$net getId]
      if {$cb_domain($net_id) ne $domain || $cb_branch($net_id) || [dict exists $taken $net_id]
          || [dict exists $trunk $net_id] || $net eq [$input getNet] || [cb_ruled $net]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set extra [expr {[dict exists $added $net_id] ? [dict get $added $net_id] : 0}]
      if {[cb_loads $net] + $extra >= $clock_cluster_size} {
        continue
      }
      set reach [cb_reach $input $net]
      if {$reach > $clock_balance_distance} {
        continue
      }
      set start [cb_arrival $driver]
      if {![string is double -strict $start] || abs($start) > 1e3} {
        continue
      }
      set guess [expr {$start + $clock_balance_wire_delay * $reach}]
      if {abs($guess - $wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($guess - $wanted)}]
      }
    }
    set old [$input getNet]
    if {$best eq "" || abs($shift) - $best_error < $clock_balance_gain || [cb_loads $old] <= 1
        || [cb_ruled $old]} {
      if {$domain ne "" && [cb_clone_gate $unit $domain $wanted $shift $first $last $taken $trunk added]} {
        incr moved
      } else {
        lappend work {*}[cb_eligible_below $cb_unit_out($id)]
      }
      continue
    }
    $input disconnect
    $input connect $best
    dict incr added [$best getId]
    puts [format "clock balance: %s (%d pins, %.3f to %.3f ns) from %s to %s, %.0f um away, wanted %+.3f ns" \
      [plain_name $unit] [llength [lindex [cb_below $cb_unit_out($id)] 0]] $first $last \
      [plain_name $old] [plain_name $best] [cb_reach $input $best] $shift]
    est::estimate_parasitic_net [sta_net $old]
    est::estimate_parasitic_net [sta_net $best]
    incr moved
  }
  incr cb_moves $moved
  if {$moved == 0} {
    break
  }
}
cb_walk
cb_report "after $cb_moves moves" $low $high
