# Procedures of the ECO stages on a routed layout

# Print a line of the stage's log and keep it in its report
proc note {text} {
  puts "$::eco_name: $text"
  puts $::report_file $text
  flush $::report_file
}

# Lock the placed cells and record each cell's master
proc lock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $cells
}

# Count the congestion markers of global routing
proc congestion_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# Legalize the new and moved cells, then route every net whose pins changed
# Cells named in movable, such as buffers made larger, are legalized too.
proc route_changes {cells touched label {movable {}}} {
  set block [ord::get_db_block]
  foreach name $movable {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets {}
  foreach name $touched {
    dict set nets $name 1
  }
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[dict exists $cells $name]} {
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note [format "%s, %d cells added, %d resized, %d nets to route again" $label $added $changed [dict size $nets]]
  set before [congestion_markers]
  global_route -end_incremental
  note [format "%s, incremental global route: %d congestion markers before, %d after" \
    $label $before [congestion_markers]]
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
}

# Connect a new cell's pins to nets by pin name
proc place_cell {name master location connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Give a clock buffer another size in place, and return its nets
proc resize_buffer {inst master} {
  set old [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  note [format "%s resized from %s to %s" [$inst getName] $old $master]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Extract the routed wires and read them at both corners
proc time_layout {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
  set_propagated_clock [all_clocks]
}

# Report the endpoints below the hold margin at each corner
proc endpoint_hold_report {label} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_margin \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst [expr {[llength $paths] ? [format "%.1f ps" [get_property [lindex $paths 0] slack]] : "none"}]
    note [format "%s, %s: %d endpoints below %.0f ps of hold slack, worst %s" \
      $label $corner [llength $paths] $::hold_margin $worst]
  }
}

# Give the cells that a repair added names of the stage
proc name_new_cells {cells prefix} {
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      $inst rename ${prefix}_[incr index]
    }
  }
  return $index
}

# Repair hold on the whole layout, route the new buffers and give them names
# of the stage
proc repair_hold_round {label prefix} {
  set cells [lock_cells]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves -skip_pin_swap -skip_gate_cloning
  route_changes $cells {} $label
  note [format "%s, %d hold buffers added" $label [name_new_cells $cells $prefix]]
}
