# ============================================================================
# eco.tcl: timing repair on the routed chip
# ============================================================================

source flow/config.tcl
set build_dir  $::env(BUILD_DIR)
set_thread_count $backend_thread_count

# The ECO runs in rounds, each on the extraction of the route before it:
# round 1 on the detailed route (route.odb), round 2 on round 1's own route.
# Nets that a round changes are estimated from Steiner trees, and around
# the gate map the ECO's routes of those nets came out up to five times
# longer (net19207 of run p: 99 fF before the ECO, 512 fF after it), so
# round 2 repairs what round 1's estimates missed.
set eco_round $::env(ECO_ROUND)
set eco_in    $::env(ECO_IN)
set eco_out   $::env(ECO_OUT)
if {$eco_round ni {1 2}} {
  error "eco: ECO_ROUND must be 1 or 2, not $eco_round"
}
puts "eco: round $eco_round on $eco_in.odb, writing ${eco_out}_main.odb"

# Both corners are repaired together. With both loaded, the divided result
# clock takes the slow latency at the fast corner too, and hold repair
# stopped on a miss of -2.44 ns that sign-off, one corner at a time, does
# not see, so hold into the result clocks is left out. A session of the
# fast corner alone for those endpoints repaired none of its 7 (-0.19 ns)
# on run k, and its incremental global route left guides that the router
# could not follow (140,000 markers after three passes); one over every
# endpoint broke setup at the slow corner by 2.1 ns on run e.
read_db $build_dir/$eco_in.odb
source flow/views.tcl
set sdc_file $::env(SDC_FILE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_wire_parasitics
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells sg13g2_dlygate4sd*]]
set_dont_use [get_lib_cells {sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The extraction, each corner with its own capacitance scale, gives the
# starting figures
foreach corner $corners {
  read_spef -corner $corner $build_dir/${eco_in}_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

# Each cell's place and master, and each signal net's pins with their
# cells' places and masters, before the repair. A net whose pins or cells
# change afterwards loses its wires; a cell whose place and master stay is
# locked while the new and resized cells are legalized.
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [cell_state $inst]]
  }
  return [lsort $pins]
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    set net_before([$net getName]) [net_state $net]
  }
}

# ----------------------------------------------------------------------------
# Estimates for changed nets
# ----------------------------------------------------------------------------

# A net that a repair changes loses its extracted parasitics and counts as
# a bare pin load until it is estimated again: on run k the ECO's hold
# buffers drove up to 487 fF that no repair saw, and the SRAM branch's
# delay cells gave 0.9 ns more delay than the ECO had counted. After each
# step every changed net is estimated from its Steiner tree, with the wire
# capacitance scaled per corner as the extraction is. Other nets keep the
# extraction. With placement or global routes as the resizer's own source,
# the resizer estimated every net it visited afresh, and the ECO missed 153
# slew violations on detoured nets that the extraction showed.
foreach corner $corners {
  set scale [dict get $wire_cap_scale $corner]
  set_wire_rc -corner $corner -signal -resistance [lindex $signal_wire_rc 0] \
    -capacitance [expr {[lindex $signal_wire_rc 1] * $scale}]
  set_wire_rc -corner $corner -clock -resistance [lindex $clock_tree_wire_rc 0] \
    -capacitance [expr {[lindex $clock_tree_wire_rc 1] * $scale}]
}

proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {![signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![info exists ::net_before($name)] || $::net_before($name) ne [net_state $net]} {
      lappend changed $net
    }
  }
  return $changed
}

proc sta_net {net} {
  return [get_nets [string map {[ \\[ ] \\]} [plain_name $net]]]
}

# repair_timing puts a hold buffer at the driver, where it drove the whole
# routed wire: on run k, hold buffers drove up to 536 fF with 4 ns of slew
# after the route, and setup missed by 2.7 ns through them. Each one moves
# among the pins that it delays, and the driver keeps the wire that the
# extraction showed it could drive.
proc place_hold_buffers {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {[info exists ::before([$inst getName])] || ![string match hold* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x [expr {round($pin_x / [llength $loads])}]
      incr y [expr {round($pin_y / [llength $loads])}]
    }
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) > 20 * $::dbu} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "eco: $moved hold buffers moved among their loads"
}

# repair_timing -hold gives one buffer to every load that it delays, and on
# run p one of them (hold27637) delayed a gate map register's load into the
# event router by 1.8 ns, the worst setup path at -0.90 ns, along with the
# load that needed it. A load that misses setup behind a hold buffer, and
# keeps the hold margin without the buffer's fast-corner delay, goes back
# to the buffer's input (-0.90 to -0.48 ns on that path).
proc split_hold_loads {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set input  [$inst findITerm A]
    set output [$inst findITerm X]
    set in_net  [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} {
      continue
    }
    set delay 0.0
    foreach edge {rise fall} {
      set d [expr {[get_property [sta_pin $output] arrival_min_$edge] - [get_property [sta_pin $input] arrival_min_$edge]}]
      set delay [expr {max($delay, $d)}]
    }
    foreach load $loads {
      set pin [sta_pin $load]
      set setup [get_property $pin slack_max]
      set hold  [get_property $pin slack_min]
      if {$setup < 0 && $hold - $delay > $::hold_margin} {
        $load disconnect
        $load connect $in_net
        incr moved
      }
    }
  }
  puts "eco: $moved setup-critical loads taken off hold buffers"
  return $moved
}

# repair_design could not buffer some nets that the ECO's route had taken
# far around (RSZ-0075 on gate map registers, 572 fF on a 330 um net in
# round 2 on run p), and a net that it touches counts its Steiner length
# from then on (map_word[46] kept 548 fF on run q). So each net over its
# slew or capacitance limit on the extraction gets a strong buffer at its
# driver first, which then drives the routed length, and the nets that
# repair_design leaves over get one after it. Setup repair removes no
# buffer, since it would see these at their Steiner length too. On run p's
# round-2 database, 124 slew and 28 capacitance misses fell to 58 and 25
# with the buffers after repair_design alone.
# Cell and net take different prefixes, since insert_buffer numbers both
# from one counter and run q's cells took other nets' names.
# SRAM signal pins within macro_pin_margin of the SRAM Liberty's slow
# slew limit (inputs) or capacitance limit (outputs), whose nets are not
# already driven by the long-net buffer
proc sram_pins_near_limit {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq $::long_net_buffer} {
          continue
        }
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew > (1.0 - $::macro_pin_margin) * $::macro_pin_slew_limit} {
          lappend found $iterm
        }
      } elseif {[$iterm isOutputSignal]} {
        set ::sram_report_net [string map {[ \\[ ] \\]} [plain_name $net]]
        with_output_to_variable text {
          report_net -digits 5 $::sram_report_net
        }
        set number {[0-9.]+(?:[eE][+-]?[0-9]+)?}
        if {![regexp "Total capacitance:\\s+($number)(?:-($number))?" $text -> low high]} {
          error "eco: no total capacitance in the report of net [$net getName]: [string range $text 0 300]"
        }
        set load [expr {$high eq "" ? $low : max($low, $high)}]
        if {$load > (1.0 - $::macro_pin_margin) * $::macro_pin_cap_limit} {
          lappend found $iterm
        }
      }
    }
  }
  puts "eco: [llength $found] SRAM pins within [expr {round(100 * $::macro_pin_margin)}]% of their slew or capacitance limit"
  return $found
}

# A net to one SRAM pin gets its buffer in front of the pin, a row past the
# pin keep-out. At the driver it could not mend a net routed round the
# macro (run s: fine_bank[2]'s B_DIN[8], 1.70 ns behind a buf_16 at the
# driver north of the macro, with the pin on its south edge).
proc sram_pin_front {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set clear [expr {round(($::pin_keepout + $::row_height) * $::dbu)}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $clear}]
  } else {
    set y [expr {[$box yMax] + $clear}]
  }
  return [list $x $y]
}

proc drive_long_nets {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match u_pad_* [[$iterm getInst] getName]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  # SRAM pins go in with a margin on their limits, since the nets that
  # the ECO reroutes are estimated here and extracted only after it: on
  # run p's round-2 test sign-off read 0.705 ns on a write data pin that a
  # buf_2 drove over 728 um of wire, and 68.3 fF on a read data pin
  foreach iterm [sram_pins_near_limit] {
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set count 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    # Antenna diodes from the detailed route do not count as loads here:
    # on run t a diode beside fine_bank[2]'s B_DIN[5] kept that net's
    # buffer at the driver, north of the macro (0.78 ns at the pin)
    set pins [lmap iterm $loads {expr {[string match *antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
    set load [lindex $pins 0]
    if {[llength $pins] == 1 && [[[$load getInst] getMaster] getName] in $::macro_masters} {
      lassign [sram_pin_front $load] x y
    }
    insert_buffer -buffer_cell $::long_net_buffer -net [sta_net $net] \
      -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name long_net_buffer_r${::eco_round}_ -net_name long_net_r${::eco_round}_
    incr count
  }
  puts "eco: $count nets over their slew or capacitance limit driven by $::long_net_buffer"
  return $count
}

proc estimate_changed_nets {} {
  set count 0
  foreach net [changed_nets] {
    if {[llength [$net getITerms]] > 1} {
      est::estimate_parasitic_net [sta_net $net]
      incr count
    }
  }
  puts "eco: $count changed nets estimated"
}

# The incremental global route follows every change from here on, so that
# each new or changed net gets a guide for the ECO's route. Started after
# the repairs instead, it left 392 new nets without guides, and so without
# wires, on run n.
set_routing_layers -signal $route_layers -clock $clock_route_layers
remove_fillers
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# SRAM clock lead on the routed trees
# ----------------------------------------------------------------------------

# The clock tree stage sets the SRAM branch's lead on placement estimates,
# and the routed leads of this design have come out anywhere from 0.45 ns
# (run clock_trunk_a) to 0.88 ns (run closure_w) against 0.6 ns. So the
# first round reads the lead on its extraction and moves the branch root's
# input to the trunk net whose arrival brings the lead nearest its target,
# earlier or later: the SRAM tap, its delay cells, the spine, ribs and
# register taps with their delay cells, within macro_tap_distance of the
# root and with a load to spare. The SRAM tap's delay cells that the move
# leaves without loads are taken out. Round 2 only reports the lead.
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Brackets are escaped in the instance's name only: an SRAM's bus pin
# (A_DIN[16]) is not found with its index escaped
proc sta_pin {iterm} {
  set inst [string map {[ \\[ ] \\]} [plain_name [$iterm getInst]]]
  return [get_pins "$inst/[[$iterm getMTerm] getName]"]
}

proc estimate_cell_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
      est::estimate_parasitic_net [sta_net $net]
    }
  }
}

proc mean_arrival {iterms} {
  set values [lmap iterm $iterms {get_property [sta_pin $iterm] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc signal_loads {net} {
  return [lmap iterm [$net getITerms] {expr {
    [$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
}

set macro_pins {}
set bank_pins  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macro_masters} {
    foreach term {A_CLK B_CLK} {
      set iterm [$inst findITerm $term]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend macro_pins $iterm
      }
    }
  } elseif {$master eq $scan_flop_cell && [string match {u_core/*_bank\[*\].u_hist_bank/*} [plain_name $inst]]} {
    lappend bank_pins [$inst findITerm CLK]
  }
}
set branch_root [$block findInst clk_macro_root]
if {[llength $macro_pins] == 0 || [llength $bank_pins] == 0 || $branch_root eq "NULL"} {
  error "eco: SRAM clock pins, bank registers or the SRAM branch root not found"
}
set root_input [$branch_root findITerm A]

proc branch_lead {} {
  return [expr {[mean_arrival $::bank_pins] - [mean_arrival $::macro_pins]}]
}

proc trunk_candidates {} {
  lassign [$::branch_root getLocation] root_x root_y
  set candidates {}
  foreach inst [$::block getInsts] {
    if {![string match clk_trunk_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [signal_loads $net]]
    if {$loads >= $::clock_cluster_size && $net ne [$::root_input getNet]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) > $::macro_tap_distance * $::dbu} {
      continue
    }
    set value [get_property [sta_pin $output] arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e3} {
      lappend candidates [list $net $value]
    }
  }
  return $candidates
}

set lead_before [branch_lead]
set root_net_before [plain_name [$root_input getNet]]
puts [format "eco: SRAM clock lead %.3f ns against %.3f ns, branch root on %s" $lead_before $macro_clock_lead $root_net_before]

# The move runs once the resizer has set up its estimator (the result
# outputs' delay cells below); estimating a net before that crashed the
# session
proc move_branch_root {} {
  global block root_input bank_pins macro_pins macro_clock_lead lead_before root_net_before
  # Each pass estimates the move from the current wire, so the root ends
  # on whichever net read the lead nearest its target
  set kept_net   [$root_input getNet]
  set kept_error [expr {abs($lead_before - $macro_clock_lead)}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set input_arrival [get_property [sta_pin $root_input] arrival_max_rise]
    set branch_delay  [expr {[mean_arrival $macro_pins] - $input_arrival}]
    set wanted [expr {[mean_arrival $bank_pins] - $macro_clock_lead - $branch_delay}]
    set current [$root_input getNet]
    set current_arrival [get_property [sta_pin [$current getFirstOutput]] arrival_max_rise]
    # The current net's wire delay to the root stays with the root
    set wire_delay [expr {$input_arrival - $current_arrival}]
    set best $current
    set best_error [expr {abs($input_arrival - $wanted)}]
    foreach candidate [trunk_candidates] {
      lassign $candidate net net_arrival
      set error [expr {abs($net_arrival + $wire_delay - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best eq $current} {
      break
    }
    $root_input disconnect
    $root_input connect $best
    est::estimate_parasitic_net [sta_net $best]
    if {[llength [$current getITerms]] > 1} {
      est::estimate_parasitic_net [sta_net $current]
    }
    set lead [branch_lead]
    puts [format "eco:   pass %d: root moved from %s to %s, lead %.3f ns" \
      $pass [plain_name $current] [plain_name $best] $lead]
    if {abs($lead - $macro_clock_lead) < $kept_error} {
      set kept_net   $best
      set kept_error [expr {abs($lead - $macro_clock_lead)}]
    }
  }
  if {[$root_input getNet] ne $kept_net} {
    set current [$root_input getNet]
    $root_input disconnect
    $root_input connect $kept_net
    est::estimate_parasitic_net [sta_net $kept_net]
    if {[llength [$current getITerms]] > 1} {
      est::estimate_parasitic_net [sta_net $current]
    }
    puts [format "eco:   root back on %s, lead %.3f ns" [plain_name $kept_net] [branch_lead]]
  }

  # Delay cells of the SRAM tap left without loads
  set removed 1
  set removed_count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clk_trunk_sram_delay* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [signal_loads $output]] == 0} {
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        if {$input_net ne "NULL" && [llength [$input_net getITerms]] > 1} {
          est::estimate_parasitic_net [sta_net $input_net]
        }
        incr removed
        incr removed_count
      }
    }
  }
  puts [format "eco: SRAM clock lead %.3f ns before, %.3f ns after; branch root on %s before, %s after; %d SRAM tap delay cells removed" \
    $lead_before [branch_lead] $root_net_before [plain_name [$root_input getNet]] $removed_count]
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Some leaf nets were routed far around the macros (one of 411 um across
# took 2,180 um of wire on run k) and reached their clock pins with 0.51 ns
# of slew at the typical corner. Such a leaf gets a buffer among its pins.
set slow_leaves [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
      continue
    }
    if {[get_property [sta_pin $iterm] slew_max] > $clock_leaf_slew_slow} {
      dict set slow_leaves [$net getName] $net
    }
  }
}
set leaf_count 0
dict for {name net} $slow_leaves {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $loads]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $loads]}]
  }
  insert_buffer -buffer_cell $clock_leaf_buffer \
    -net [get_nets [string map {[ \\[ ] \\]} [plain_name $net]]] \
    -load_pins [lmap iterm $loads {sta_pin $iterm}] -location [list $x $y] \
    -buffer_name clk_leaf_r${eco_round}_$leaf_count -net_name clk_leaf_net_r${eco_round}_$leaf_count
  set buffer [[[lindex $loads 0] getNet] getFirstOutput]
  [[lindex $loads 0] getNet] setSigType CLOCK
  estimate_cell_nets [$buffer getInst]
  incr leaf_count
}
puts "eco: $leaf_count clock leaves buffered"

# ----------------------------------------------------------------------------
# Result outputs
# ----------------------------------------------------------------------------

# At the board load an output pad falls about 0.5 ns sooner than it rises,
# so falling result data beat the forwarded clock's rising edge and missed
# hold at the fast corner by up to 0.18 ns on run k. Hold into the result
# clocks is left out of this session's repair (see above), and the delay
# cells go in by count: two cost about 1.3 ns of the 6.2 ns or more of
# setup slack that these outputs keep at the slow corner.
# Round 1 inserts them; round 2 finds them in place and adds none.
set core  [$block getCoreArea]
set inset [expr {10 * $dbu}]
set result_pads 0
foreach inst [expr {$eco_round == 1 ? [$block getInsts] : {}}] {
  set name [plain_name $inst]
  if {![string match u_pad_res_* $name] || $name eq "u_pad_res_clk"} {
    continue
  }
  set input [$inst findITerm c2p]
  lassign [$input getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu)}]
  for {set step 0} {$step < $result_delay_count} {incr step} {
    insert_buffer -buffer_cell $macro_delay_cell \
      -net [get_nets [string map {[ \\[ ] \\]} [plain_name [$input getNet]]]] \
      -load_pins [sta_pin $input] -location [list $x $y] \
      -buffer_name ${name}_delay_$step -net_name ${name}_delay_net_$step
    estimate_cell_nets [[[$input getNet] getFirstOutput] getInst]
  }
  incr result_pads
}
if {$eco_round == 1 && $result_pads != 10} {
  error "eco: expected 10 result output pads, found $result_pads"
}

if {$eco_round == 1} {
  move_branch_root
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# repair_timing takes a routed design to estimates from detailed routes,
# which this OpenROAD builds from global routes, and its first buffering
# move then stopped on a pin that the global routes of the routed database
# miss (GRT-0703). So the design counts as unrouted while the repairs run.
rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}

# Slew, capacitance and fanout on the routed lengths, then setup. The
# test pins stay held: every mode holds scan_en and test_mode constant, so
# no timing check sees a slew on their trees.
drive_long_nets
estimate_changed_nets
repair_design -slew_margin $eco_slew_margin
estimate_changed_nets

puts [format "eco: SRAM clock lead %.3f ns after the repair of slews" \
  [expr {[mean_arrival $bank_pins] - [mean_arrival $macro_pins]}]]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
estimate_changed_nets
set_false_path -hold -to [get_clocks {clk_res clk_res_fwd}]

# In shift mode the tester may change the APB inputs at the clock edge
# (a minimum input delay of 0, against 2 ns in function), and the APB
# clock reaches its registers about 3.5 ns after its pin. Hold is repaired
# here against the smaller figure, so that one repair serves both modes;
# the setup budget of these inputs (18 ns of 40) leaves room for it.
set_input_delay -clock clk_apb -min 0.0 \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
repair_timing -hold -hold_margin $hold_margin
split_hold_loads
place_hold_buffers
estimate_changed_nets

# Electrical misses that remain, setup again, then what hold that costs
repair_design -slew_margin $eco_slew_margin
estimate_changed_nets
drive_long_nets
estimate_changed_nets
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal
estimate_changed_nets
repair_timing -hold -hold_margin $hold_margin
split_hold_loads
place_hold_buffers
estimate_changed_nets
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
rename design_is_routed {}
rename routed_design_check design_is_routed

# ----------------------------------------------------------------------------
# Legalization and routes of the changed nets
# ----------------------------------------------------------------------------

# Only new and resized cells move: the others are locked while they are
# legalized (unlocked, legalization shifted about 36,000 cells by 0.6 um on
# average, and 13,659 nets lost their wires). A cell whose nets changed
# alone stays locked too: keyed on its nets as well, about 4,400 cells moved
# and 9,469 nets lost their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach net [$block getNets] {
  if {![signal_net $net]} {
    continue
  }
  set name [$net getName]
  if {![info exists net_before($name)] || $net_before($name) ne [net_state $net]} {
    dict set touched $name $net
  }
}
# Nets that the route before left in a router marker are routed again on
# their old guides: three signal wires of run p's route crossed the Metal3
# pads of the grid's via stacks and stayed shorted to VDD or VSS through
# every later pass.
set marker_report $build_dir/${eco_in}_drc.rpt
if {![file exists $marker_report]} {
  error "eco: no marker report $marker_report"
}
set handle [open $marker_report]
set marker_nets 0
foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [signal_net $net] && ![dict exists $touched $name]} {
    dict set touched $name $net
    incr marker_nets
  }
}
close $handle
puts "eco: $marker_nets nets of router markers to route again"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build_dir/${eco_out}_main.odb
