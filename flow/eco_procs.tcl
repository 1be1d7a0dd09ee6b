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
proc route_changes {cells touched label} {
  set block [ord::get_db_block]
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
