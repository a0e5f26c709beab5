# ============================================================================
# clock_report.tcl: clock skew and insertion delay of one corner
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set stage     $::env(STAGE)
set_thread_count $backend_thread_count

# One corner a session, so that no generated clock mixes two corners
define_corners $corner
foreach lib $report_corner_lib($corner) {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set sdc_file $::env(SDC_FILE)
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Routed databases are extracted, placed ones estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  source flow/parasitics.tcl
  set unannotated [read_routed_parasitics $build_dir $stage $corner]
  if {$unannotated > 0} {
    error "clock report: $unannotated drivers without parasitics"
  }
  set parasitics "extracted, from ${stage}_$corner.spef"
} else {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  set_wire_rc -clock  -resistance [lindex $clock_tree_wire_rc 0]  -capacitance [lindex $clock_tree_wire_rc 1]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc sta_pin {iterm} {
  set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

# Walk each tree through buffers, the SRAM branch's delay cells and clock
# gates down to register and SRAM clock pins. The divider's flop is a
# clk_core sink, and clk_res starts behind its bypass mux.
set roots {
  clk_core u_pad_clk_core                    p2c
  clk_sns  u_pad_sns_clk                     p2c
  clk_apb  u_pad_apb_pclk                    p2c
  clk_res  u_core/u_clk_div2/u_bypass/u_cell X
}

proc find_inst {path} {
  set inst [$::block findInst [string map {/ \\/} $path]]
  if {$inst eq "NULL"} {
    error "clock report: no instance $path"
  }
  return $inst
}

set sink_clock [dict create]
set gate_of    [dict create]
foreach {clock path term} $roots {
  set nets [list [[[find_inst $path] findITerm $term] getNet]]
  set gates([lindex $nets 0]) ""
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term   [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd* $master]} {
        set next [[$inst findITerm X] getNet]
        set gates($next) $gates($net)
        lappend nets $next
      } elseif {[string match sg13g2_slgcp_* $master] && $term eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
        set gates($next) [plain_name $inst]
        lappend nets $next
      } elseif {$term in {CLK A_CLK B_CLK}} {
        dict set sink_clock $iterm $clock
        dict set gate_of $iterm $gates($net)
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Registers on port paths are those that the data ports reach in one step
# through their pads. Clocks, resets, test straps and the BIST start are
# left out, since no budget applies to them.
set data_inputs  [get_ports {sns_valid sns_data[*] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set data_outputs [get_ports {res_valid res_sof res_data[*] apb_prdata[*] apb_pready apb_pslverr irq mbist_done mbist_fail}]
set port_registers [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to $data_outputs -startpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

proc group_of {iterm} {
  set inst [plain_name [$iterm getInst]]
  set gate [dict get $::gate_of $iterm]
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    return "SRAM clock pins"
  }
  if {[dict exists $::port_registers $inst]} {
    return "port registers"
  }
  if {[string match {u_core/*_bank\[*\].u_hist_bank/*} $gate]} {
    return "bank registers"
  }
  if {[string match {u_core/u_correlator/gen_group\[*\].*} $gate]} {
    return "lane registers"
  }
  return "other registers"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set arrivals [dict create]
set slews    [dict create]
set worst_slew 0.0
set worst_slew_pin ""
dict for {iterm clock} $sink_clock {
  set pin [sta_pin $iterm]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  foreach key [list [list $clock all] [list $clock [group_of $iterm]]] {
    dict lappend arrivals $key $arrival
    dict lappend slews $key $slew
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}

set report [open $build_dir/clock_$corner.rpt w]
puts $report "Corner $corner, database $stage.odb, parasitics $parasitics, clocks propagated"
puts $report "Insertion is the rising arrival at the clock pin from the clock port, skew its spread and slew the worst."
puts $report ""
puts $report [format "%-9s %-18s %6s %9s %9s %9s %9s %9s" \
  Clock Group Pins "Min ns" "Mean ns" "Max ns" "Skew ns" "Slew ns"]
foreach clock {clk_core clk_res clk_sns clk_apb} {
  foreach group {all "SRAM clock pins" "bank registers" "lane registers" "port registers" "other registers"} {
    set key [list $clock $group]
    if {![dict exists $arrivals $key]} {
      continue
    }
    set values [dict get $arrivals $key]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts $report [format "%-9s %-18s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" \
      $clock $group [llength $values] $low $mean $high [expr {$high - $low}] \
      [tcl::mathfunc::max {*}[dict get $slews $key]]]
    if {$group eq "all"} {
      set figure($clock,insertion) $high
      set figure($clock,skew) [expr {$high - $low}]
    }
  }
}
puts $report ""
puts $report [format "Worst clock pin slew %.3f ns at %s" $worst_slew $worst_slew_pin]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Insertion and skew are judged at the slow corner and the clock pin slew
# at the typical one, as the specification states them
set misses {}
if {$corner eq "slow"} {
  foreach {clock insertion skew} $clock_targets {
    if {![info exists figure($clock,insertion)]} {
      lappend misses "$clock has no clock pins"
      continue
    }
    foreach {kind limit} [list insertion $insertion skew $skew] {
      if {$figure($clock,$kind) > $limit} {
        lappend misses [format "%s %s %.3f ns over %.3f ns" $clock $kind $figure($clock,$kind) $limit]
      }
    }
  }
}
if {$corner eq "typ" && $worst_slew > $clock_slew_limit} {
  lappend misses [format "clock pin slew %.3f ns over %.3f ns at %s" $worst_slew $clock_slew_limit $worst_slew_pin]
}
puts $report ""
if {[llength $misses]} {
  foreach miss $misses {
    puts $report "MISS  $miss"
  }
} else {
  puts $report "Every clock target of this corner met"
}
close $report

puts "clock report: $corner written"
if {[llength $misses]} {
  error "clock report: [llength $misses] targets missed at $corner: [join $misses {; }]"
}
