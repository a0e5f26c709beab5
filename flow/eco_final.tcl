# ============================================================================
# eco_final.tcl: last timing and electrical repair on the routed chip
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $backend_thread_count

# The two rounds of eco.tcl change enough nets that their estimates miss
# what the route then makes of them: on run closure_x, round 2 ended with
# hold met at its 0.08 ns margin and setup at +0.17 ns on estimates, and
# sign-off read -0.018 ns of hold at the fast corner, -0.004 ns of setup
# and 12 slew pins over 1.0 ns behind two of round 2's sg13g2_buf_1 wire
# repeaters. This round starts from the extraction of round 2's route,
# where every net is routed, and changes only the few nets that still miss.
# It moves no clock buffer, so the clock trees keep their routes.
set eco_in  $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
puts "eco final: on $eco_in.odb, writing ${eco_out}_main.odb"

read_db $build_dir/$eco_in.odb
source flow/views.tcl
set sdc_file $::env(SDC_FILE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_wire_parasitics
set_propagated_clock [all_clocks]

set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells sg13g2_dlygate4sd*]]
set_dont_use [get_lib_cells {sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1}]
set_dont_use [get_lib_cells $final_eco_dont_use]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach corner $corners {
  read_spef -corner $corner $build_dir/${eco_in}_$corner.spef
}

# Nets that this round changes are estimated from their Steiner trees, each
# corner's wire capacitance scaled as the extraction is
foreach corner $corners {
  set scale [dict get $wire_cap_scale $corner]
  set_wire_rc -corner $corner -signal -resistance [lindex $signal_wire_rc 0] \
    -capacitance [expr {[lindex $signal_wire_rc 1] * $scale}]
  set_wire_rc -corner $corner -clock -resistance [lindex $clock_tree_wire_rc 0] \
    -capacitance [expr {[lindex $clock_tree_wire_rc 1] * $scale}]
}

# Hold into the result clocks is left out, as in eco.tcl: with both corners
# loaded the divided result clock takes the slow latency at the fast corner
set_false_path -hold -to [get_clocks {clk_res clk_res_fwd}]
# The APB inputs are held against the shift mode's input delay of 0, as in
# eco.tcl, so that one repair serves both modes
set_input_delay -clock clk_apb -min 0.0 \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]

puts "eco final: on the extraction of $eco_in"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -group_path_count 5 -digits 4
report_checks -path_delay max -corner slow -group_path_count 3 -digits 4
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc sta_net {net} {
  return [get_nets [string map {[ \\[ ] \\]} [plain_name $net]]]
}

proc sta_pin {iterm} {
  set inst [string map {[ \\[ ] \\]} [plain_name [$iterm getInst]]]
  return [get_pins "$inst/[[$iterm getMTerm] getName]"]
}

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

# A changed net loses its extracted parasitics and is estimated again
proc estimate_changed_nets {} {
  set count 0
  foreach net [changed_nets] {
    if {[llength [$net getITerms]] > 1} {
      est::estimate_parasitic_net [sta_net $net]
      incr count
    }
  }
  puts "eco final: $count changed nets estimated"
}

proc new_hold_buffers {} {
  return [lmap inst [$::block getInsts] {expr {
    ![info exists ::before([$inst getName])] && [string match hold* [$inst getName]] ? $inst : [continue]}}]
}

# Each new hold buffer moves among the pins that it delays, so that the
# driver keeps the routed wire that the extraction showed it could drive
# (see eco.tcl)
proc place_hold_buffers {} {
  set moved 0
  foreach inst [new_hold_buffers] {
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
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
  puts "eco final: $moved hold buffers moved among their loads"
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# The repairs treat the design as unrouted, as in eco.tcl, since the
# resizer's routed estimates come from global routes that the detailed
# route's database does not carry for every pin (GRT-0703)
set_routing_layers -signal $route_layers -clock $clock_route_layers
remove_fillers
global_route -start_incremental -allow_congestion
rename design_is_routed routed_design_check
proc design_is_routed {args} {
  return 0
}

# Clock nets: repair_design leaves them alone. A clock buffer whose routed
# net reads a load slew over final_eco_clock_slew at any corner gets a
# second buffer beside it, on the same input net, and the loads over the
# figure move to that buffer's new net; the second buffer is the next
# larger cell of clock_buffers. The near loads keep their driver, so they
# come no earlier than the lighter net makes them: a larger driver for all
# loads (run closure_ae) brought the SRAM branch's nearest SRAM from 2.025
# to 1.820 ns and clk_core's skew over its target, and a second buffer of
# the same sg13g2_buf_8 (run closure_ae2) left the gate map SRAM's leaf at
# 1.072 ns on its route. Where every load is over the figure, a repeater
# takes them halfway along: a larger driver is never used.
proc repair_clock_slews {} {
  set split 0
  set left  0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set index  [lsearch -exact $::clock_buffers $master]
    if {$index < 0} {
      continue
    }
    set loads {}
    set over  {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew > $::final_eco_clock_slew} {
        lappend over [list $iterm $slew]
      }
    }
    if {[llength $over] == 0} {
      continue
    }
    set names [lmap load $over {format "%s %.3f" [get_full_name [sta_pin [lindex $load 0]]] [lindex $load 1]}]
    if {[llength $over] < [llength $loads]} {
      set count    [incr ::clock_far_count]
      set cell     [lindex $::clock_buffers [expr {min($index + 1, [llength $::clock_buffers] - 1)}]]
      # Where the driver's input net is already at the fanout limit, the
      # second buffer takes its input from the driver's own net instead, a
      # stage later: on run closure_rel12 the gate map channel's spine net
      # read 0.88 ns at its two eastern rib buffers, and its input net, the
      # spine net of the channel below, drove eight loads
      set input_net [[$inst findITerm A] getNet]
      set input_loads [llength [lmap iterm [$input_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      set place "beside"
      if {$input_loads >= $::clock_cluster_size} {
        set input_net $net
        set place "behind"
      }
      set clone    [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] clk_far_$count]
      set far_net  [odb::dbNet_create $::block clk_far_${count}_net]
      $far_net setSigType CLOCK
      [$clone findITerm A] connect $input_net
      [$clone findITerm X] connect $far_net
      foreach load $over {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $far_net
      }
      $clone setLocation {*}[$inst getLocation]
      $clone setPlacementStatus PLACED
      puts "eco final: clock net [plain_name $net]: [llength $over] of [llength $loads] loads over the slew figure moved to clk_far_$count ($cell, $place $master): $names"
      incr split
    } else {
      # Every load is over the figure, so the wire itself is too long: a
      # repeater of the driver's own cell halfway to the loads' centre takes
      # them. On run closure_r16 the peak picker's clock gate, which the tree
      # builder had moved 1,063 um from where the trunk gave it its tap, read
      # 0.808 ns at its one load behind a route round the top macro row.
      set count    [incr ::clock_mid_count]
      lassign [$driver getAvgXY] found driver_x driver_y
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set mid_x    [expr {round(($driver_x + $sum_x / [llength $loads]) / 2.0)}]
      set mid_y    [expr {round(($driver_y + $sum_y / [llength $loads]) / 2.0)}]
      set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster $master] clk_mid_$count]
      set mid_net  [odb::dbNet_create $::block clk_mid_${count}_net]
      $mid_net setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $mid_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $mid_net
      }
      $repeater setLocation $mid_x $mid_y
      $repeater setPlacementStatus PLACED
      puts [format "eco final: clock net %s: every load over the slew figure, repeater clk_mid_%d (%s) at (%.1f, %.1f) um: %s" \
        [plain_name $net] $count $master [expr {$mid_x / double($::dbu)}] [expr {$mid_y / double($::dbu)}] $names]
      incr left
    }
  }
  puts "eco final: $split clock nets split, $left repeated with every load over the slew figure"
}
set clock_far_count 0
set clock_mid_count 0
repair_clock_slews
# The estimator is set up by the resizer's first command, so the first
# slew repair runs before any changed net is estimated
repair_design -slew_margin $eco_slew_margin
estimate_changed_nets

# Hold buffers on paths short of the setup margin: rounds 1 and 2 put
# them in on estimates, and on the extraction some have hold slack to
# spare. The step runs on the extraction, before the repairs, and again
# after them on what they changed (on run closure_ae, where it ran only
# after them, the repairs' estimates read every such path met and it found
# none). Each such buffer, worst setup first, steps down
# final_eco_hold_ladder while its hold slack (all corners, every path
# through it) stays at hold_margin, and stops at the first cell that meets
# the setup margin. A buffer that no step can keep at hold_margin is left.
proc recover_hold_buffers {} {
  set candidates {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact [lrange $::final_eco_hold_ladder 0 end-1] $master] < 0} {
      continue
    }
    # The trunk's delay cells level the clock taps and are no hold buffers
    set output_net [[$inst findITerm X] getNet]
    if {$output_net eq "NULL" || [$output_net getSigType] eq "CLOCK"} {
      continue
    }
    set output [get_pins [string map {[ \\[ ] \\]} [plain_name $inst]]/X]
    set setup [get_property $output slack_max]
    if {$setup < $::final_eco_setup_margin} {
      lappend candidates [list [plain_name $inst] $setup]
    }
  }
  set stepped 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set name   [lindex $candidate 0]
    set cell   [get_cells [string map {[ \\[ ] \\]} $name]]
    set output [get_pins [string map {[ \\[ ] \\]} $name]/X]
    set master [get_name [get_property $cell liberty_cell]]
    set setup  [get_property $output slack_max]
    if {$setup >= $::final_eco_setup_margin} {
      continue
    }
    set hold   [get_property $output slack_min]
    set best   ""
    foreach step [lrange $::final_eco_hold_ladder [expr {[lsearch -exact $::final_eco_hold_ladder $master] + 1}] end] {
      replace_cell $cell $step
      if {[get_property $output slack_min] < $::hold_margin} {
        break
      }
      set best $step
      if {[get_property $output slack_max] >= $::final_eco_setup_margin} {
        break
      }
    }
    if {$best eq ""} {
      replace_cell $cell $master
      puts [format "eco final: hold buffer %s (%s) left: setup %.3f, hold %.3f ns" $name $master $setup $hold]
      continue
    }
    replace_cell $cell $best
    puts [format "eco final: hold buffer %s %s -> %s, setup %.3f -> %.3f, hold %.3f -> %.3f ns" \
      $name $master $best $setup [get_property $output slack_max] $hold [get_property $output slack_min]]
    incr stepped
  }
  puts "eco final: [llength $candidates] hold buffers short of the setup margin, $stepped stepped down"
}
recover_hold_buffers
estimate_changed_nets

# Logic gates that sizing cannot speed up enough, mostly because the kit
# has no larger cell (sg13g2_nand3_1, sg13g2_nand4_1), each get a buffer
# beside them that drives their whole net. On run closure_r15 the
# register file's read mux kept three such stages at 0.55 to 1.16 ns after
# both passes (0.039 to 0.047 pF of wire to the next cell), and sign-off
# missed setup by 0.126 ns on them. The step runs between the passes, on
# the worst final_eco_weak_paths endpoints short of eco_setup_margin, for
# every stage of their paths over final_eco_weak_delay.
proc buffer_weak_drivers {} {
  set weak [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count $::final_eco_weak_paths -endpoint_path_count 1 \
    -slack_max $::eco_setup_margin -sort_by_slack]
  foreach path_end $ends {
    set input_arrival ""
    foreach point [get_property $path_end points] {
      set pin     [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] ne "output"} {
        set input_arrival $arrival
        continue
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {$input_arrival eq "" || [regexp {^sg13g2_(buf|inv|dlygate|s?df|dl|s?lgcp)} $cell]} {
        continue
      }
      set delay [expr {$arrival - $input_arrival}]
      if {$delay > $::final_eco_weak_delay && ![dict exists $weak [get_full_name $pin]]} {
        dict set weak [get_full_name $pin] [list $pin $cell $delay [get_property $path_end slack]]
      }
    }
  }
  set count 0
  dict for {name entry} $weak {
    lassign $entry pin cell delay slack
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $::final_eco_weak_buffer -net $net \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
      -buffer_name weak_drive_ -net_name weak_drive_net_
    puts [format "eco final: weak driver %s (%s) %.3f ns on a path at %.3f ns buffered" $name $cell $delay $slack]
    incr count
  }
  puts "eco final: [llength $ends] endpoints short of $::eco_setup_margin ns, $count weak drivers buffered"
}

# Pin swaps are left out: a swapped net loses its extraction and is
# estimated from its Steiner tree, and on run closure_alloc2 seven swaps
# took this round's worst setup from -0.134 to +0.054 ns on those
# estimates while the extraction of its route read -0.308 ns on the same
# SRAM write data (fine_bank[7]'s B_DIN); sizing gains what it shows.
#
# Slews, then setup, then hold, twice: the second pass repairs what the
# hold buffers cost in slews and setup and ends on hold, so that no setup
# move is left to undo a hold buffer's margin
for {set pass 1} {$pass <= 2} {incr pass} {
  repair_design -slew_margin $eco_slew_margin
  estimate_changed_nets
  repair_timing -setup -setup_margin $final_eco_setup_margin -repair_tns 100 -skip_buffer_removal \
    -skip_pin_swap
  estimate_changed_nets
  repair_timing -hold -hold_margin $hold_margin
  place_hold_buffers
  estimate_changed_nets
  if {$pass == 1} {
    buffer_weak_drivers
    estimate_changed_nets
  }
  puts "eco final: pass $pass done"
  report_worst_slack -max
  report_worst_slack -min
}

recover_hold_buffers
estimate_changed_nets

rename design_is_routed {}
rename routed_design_check design_is_routed
puts "eco final: after the repairs"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Legalization and routes of the changed nets
# ----------------------------------------------------------------------------

# Only new and resized cells move (see eco.tcl)
set locked {}
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [cell_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moved_cells
  }
}
puts "eco final: $moved_cells new or changed cells to legalize"
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
foreach net [changed_nets] {
  dict set touched [$net getName] $net
}
# Nets in a marker of the route before are routed again (see eco.tcl)
set marker_report $build_dir/${eco_in}_drc.rpt
if {![file exists $marker_report]} {
  error "eco final: no marker report $marker_report"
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
puts "eco final: $marker_nets nets of router markers to route again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco final: [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion
write_db $build_dir/${eco_out}_main.odb
