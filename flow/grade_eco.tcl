# Timing ECO trial of the 1 GHz core grade

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(GRADE_SETUP_MARGIN)
set report $::env(REPORTS_DIR)/6_0_grade_eco.txt
set report_file [open $report w]
set eco_name "Grade ECO"
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

# Report the setup figures at the slow corner and the threshold mix
proc setup_report {label} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set worst [expr {[llength $ends] ? [format "%.1f" [get_property [lindex $ends 0] slack]] : "none"}]
  note [format "%s, slow: worst setup slack %.1f ps, %d endpoints below 0 (worst %s ps, total %.1f ps)" \
    $label [worst_slack -max] [llength $ends] $worst $total]
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] \
      || [string match DECAP* $name]} {
      continue
    }
    incr logic
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  note [format "%s: %d logic cells, %d SLVT (%.2f%%)" $label $logic $slvt [expr {100.0 * $slvt / $logic}]]
}

# Record each cell's master, and lock the cells whose master stayed
proc masters {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc locations {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

proc moved_cells {places} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}

proc lock_unchanged {cells} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Time the release's layout at the grade's period
time_layout
setup_report release
endpoint_hold_report release
remove_fillers

# Size up and swap threshold on the failing paths
# The moves are limited to larger sizes and threshold swaps, which keep every
# cell where it stands but for legalization of the larger ones.
set cells [masters]
set places [locations]
global_route -start_incremental
repair_timing -setup -sequence size,vt_swap -skip_size_down -setup_margin $setup_margin -skip_buffer_removal
lock_unchanged $cells
route_changes $cells {} setup
note [format "setup, %d cells moved by legalization" [moved_cells $places]]
time_layout
setup_report sized
endpoint_hold_report sized

# Repair hold at the fast corner on the sized layout
repair_hold_round hold grade_hold
time_layout
setup_report final
endpoint_hold_report final

# Write the trial's layout and its parasitics for the timing report
file mkdir $::env(RESULTS_DIR)/parasitics
foreach corner {SS FF} {
  file copy -force $spef $::env(RESULTS_DIR)/parasitics/$corner.spef
}
write_def $::env(RESULTS_DIR)/6_grade.def
close $report_file
