# ============================================================================
# parasitics.tcl: extracted parasitics of a routed stage into the timer
# ============================================================================

# extract_parasitics alone leaves the timer without wire parasitics, so the
# routed reports read the per-corner SPEF of the extraction stage. Ports,
# pad pins and unloaded SRAM outputs have no wires, and every other driver
# without parasitics is counted and returned.
proc read_routed_parasitics {build_dir stage corners} {
  foreach corner $corners {
    set spef $build_dir/${stage}_$corner.spef
    if {![file exists $spef]} {
      error "parasitics: $spef missing"
    }
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }

  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set lines [split [utl::teeStringEnd] "\n"]
  set header [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
  if {$header < 0} {
    error "parasitics: annotation report not understood"
  }
  set missing {}
  foreach line [lrange $lines [expr {$header + 1}] end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      break
    }
    if {[llength [get_ports -quiet $name]] > 0} {
      continue
    }
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [$pin net]
    if {[[$inst getMaster] isPad] || $net eq "NULL" || [llength [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction == input"]] == 0} {
      continue
    }
    lappend missing $name
  }
  if {[llength $missing] > 0} {
    puts "parasitics: [llength $missing] drivers without parasitics, for example [lrange $missing 0 4]"
  }
  return [llength $missing]
}
