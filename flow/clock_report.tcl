# ============================================================================
# clock_report.tcl: clock skew and insertion delay of one corner
# ============================================================================

source flow/config.tcl
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set stage     $::env(STAGE)
set mode      $::env(MODE)
set_thread_count $backend_thread_count

# One corner a session, so that no generated clock mixes two corners
define_corners $corner
foreach lib $report_corner_lib($corner) {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set sdc_file constraints/$mode.sdc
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
# Clock network pins
# ----------------------------------------------------------------------------

# Every pin of the clock network, from each clock input pad's core-side
# output through buffers, delay cells, clock gates, the bypass mux and the
# divider to the clock pins and the res_clk pad's core-side input. The
# divider's flop output is walked to its output gate alone, since it also
# feeds the flop's own data and the scan chain.
set network [dict create]
proc network_pin {iterm kind} {
  set pin [sta_pin $iterm]
  dict set ::network [get_full_name $pin] [list $kind $pin]
}

set divider_gate [find_inst u_core/u_clk_div2/u_gate]
set divider_net  [[$divider_gate findITerm A] getNet]
network_pin [$divider_net getFirstOutput] "divider"
network_pin [$divider_gate findITerm A] "divider"
set walk_nets [list [[$divider_gate findITerm X] getNet]]
network_pin [$divider_gate findITerm X] "divider"
foreach path {u_pad_clk_core u_pad_sns_clk u_pad_apb_pclk} {
  set output [[find_inst $path] findITerm p2c]
  network_pin $output "pad core side"
  lappend walk_nets [$output getNet]
}
set diodes 0
for {set index 0} {$index < [llength $walk_nets]} {incr index} {
  set net [lindex $walk_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set term   [[$iterm getMTerm] getName]
    set next   ""
    if {$master eq "sg13g2_antennanp"} {
      incr diodes
      continue
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd* $master]} {
      set kind "buffer"
      set next X
    } elseif {[string match sg13g2_slgcp_* $master] && $term eq "CLK"} {
      set kind "clock gate"
      set next GCLK
    } elseif {[string match sg13g2_mux2_* $master] && $term in {A0 A1}} {
      set kind "mux"
      set next X
    } elseif {$term in {CLK GATE_N}} {
      set kind "register"
    } elseif {$term in {A_CLK B_CLK}} {
      set kind "SRAM"
    } elseif {[string match u_pad_* [$inst getName]] && $term eq "c2p"} {
      set kind "pad core side"
    } else {
      set kind "other"
    }
    network_pin $iterm $kind
    if {$next ne ""} {
      set output [$inst findITerm $next]
      if {![dict exists $network [get_full_name [sta_pin $output]]]} {
        network_pin $output $kind
        lappend walk_nets [$output getNet]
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

set report [open $build_dir/clock_${mode}_$corner.rpt w]
puts $report "Mode $mode, corner $corner, database $stage.odb, parasitics $parasitics, clocks propagated"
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

# Slew at every pin of the clock network against the SDC's clock-path
# limit. The res_clk pad's outside pin drives the board load and keeps the
# output pads' exception, so it is shown and not judged.
set handle [open constraints/common.sdc]
set common_text [read $handle]
close $handle
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) } $common_text -> clock_path_limit]} {
  error "clock report: no set_max_transition -clock_path in constraints/common.sdc"
}
set kind_count [dict create]
set kind_worst [dict create]
set path_over {}
dict for {name entry} $network {
  lassign $entry kind pin
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock report: no slew at clock network pin $name"
  }
  dict incr kind_count $kind
  if {![dict exists $kind_worst $kind] || $slew > [lindex [dict get $kind_worst $kind] 0]} {
    dict set kind_worst $kind [list $slew $name]
  }
  if {$slew > $clock_path_limit} {
    lappend path_over [list $name $slew]
  }
}
puts $report ""
puts $report [format "Clock network pins against the clock-path slew limit of %.3f ns (%d antenna diodes not counted)" \
  $clock_path_limit $diodes]
puts $report [format "%-15s %6s %9s  %s" Kind Pins "Slew ns" "Worst pin"]
foreach kind [lsort [dict keys $kind_count]] {
  lassign [dict get $kind_worst $kind] slew name
  puts $report [format "%-15s %6d %9.3f  %s" $kind [dict get $kind_count $kind] $slew $name]
}
puts $report [format "%-15s %6s %9.3f  %s (board load, excepted)" "pad outside" 1 \
  [get_property [get_pins u_pad_res_clk/pad] slew_max] u_pad_res_clk/pad]
foreach entry [lrange [lsort -real -decreasing -index 1 $path_over] 0 19] {
  puts $report [format "  over: %s %.3f ns" {*}$entry]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Insertion and skew are judged at the slow corner and the clock pin slew
# at the typical one, as the specification states them
set misses {}
if {[llength $path_over]} {
  lappend misses [format "%d clock network pins over the clock-path limit of %.3f ns, worst %.3f ns at %s" \
    [llength $path_over] $clock_path_limit {*}[lreverse [lindex [lsort -real -decreasing -index 1 $path_over] 0]]]
}
if {$mode eq "func" && $corner eq "slow"} {
  set bank_values  [dict get $arrivals [list clk_core "bank registers"]]
  set macro_values [dict get $arrivals [list clk_core "SRAM clock pins"]]
  set lead [expr {[tcl::mathop::+ {*}$bank_values] / double([llength $bank_values])
    - [tcl::mathop::+ {*}$macro_values] / double([llength $macro_values])}]
  puts $report [format "SRAM clock lead %.3f ns (bank registers' mean less the SRAM clock pins'), target %.3f +- %.3f ns" \
    $lead $macro_clock_lead $macro_lead_tolerance]
  if {abs($lead - $macro_clock_lead) > $macro_lead_tolerance} {
    lappend misses [format "SRAM clock lead %.3f ns outside %.3f +- %.3f ns" $lead $macro_clock_lead $macro_lead_tolerance]
  }
}
if {$mode eq "func" && $corner eq "slow"} {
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
if {$mode eq "func" && $corner eq "typ" && $worst_slew > $clock_slew_limit} {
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

puts "clock report: $mode at $corner written"
if {[llength $misses]} {
  error "clock report: [llength $misses] targets missed in $mode at $corner: [join $misses {; }]"
}
