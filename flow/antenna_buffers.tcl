# ============================================================================
# antenna_buffers.tcl: buffers in front of pins over the antenna ratio
# ============================================================================

# Gate pins that an antenna round leaves over the ratio get a buffer in
# front of them, whose larger input gate takes the net's wire instead: on run
# closure_w the diodes that the rounds placed beside such a pin were joined
# to it through Metal3 (the router's jog off the Metal2 track), where they
# do not count for the Metal2 ratio, and the same two nets stayed over it
# through every round (run eco_w2). The pins come from check_antennas' report.
proc antenna_pins {path} {
  file delete $path
  set count [check_antennas -report_file $path]
  if {$count == 0} {
    return {}
  }
  if {![file exists $path]} {
    error "antenna: $count antenna nets and no report $path"
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  set pin ""
  foreach line $lines {
    if {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match {*(VIOLATED)*} $line]} {
      if {$pin eq ""} {
        error "antenna: report $path has a violation outside a pin: $line"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "antenna: $count antenna nets, but no violated pin read from $path"
  }
  return $pins
}

proc antenna_sta_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

# Buffers named PREFIX_N in front of the pins of REPORT, legalized alone,
# and the nets that they split routed again; returns the number of buffers
proc insert_antenna_buffers {report prefix drc_report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set pins  [antenna_pins $report]
  if {[llength $pins] == 0} {
    return 0
  }
  remove_fillers
  global_route -start_incremental -allow_congestion
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set touched {}
  set count 0
  foreach pin $pins {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term]} {
      error "antenna: pin $pin not understood"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term] eq "NULL"} {
      error "antenna: pin $pin not found"
    }
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {[[$inst getMaster] getType] ne "CORE" || [$net getSigType] ne "SIGNAL"} {
      puts "antenna: pin $pin left alone ([[$inst getMaster] getType] cell, [$net getSigType] net)"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name ${prefix}_$count
    insert_buffer -buffer_cell $::antenna_buffer \
      -net [get_nets [antenna_sta_name [$net getName]]] \
      -load_pins [get_pins "[antenna_sta_name [$inst getName]]/$term"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    lappend touched $net [$iterm getNet]
    puts "antenna: buffer in front of $pin"
    incr count
  }

  # Only the new buffers move while they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $::eco_route_passes \
    -verbose 1
  return $count
}
