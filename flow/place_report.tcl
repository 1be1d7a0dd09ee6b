# Placement reports

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Write the placed layout and netlist for the other tools
write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL*} $results/3_place.v

# Report the worst setup paths of each clock at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_place_hold.rpt

# Name the top-level unit of an instance
proc unit_of {name} {
  set unit [lindex [split $name .] 0]
  return [expr {[string match u_* $unit] && $unit ne $name ? $unit : "top"}]
}

# Describe the worst path of each clock: slack, ends, units and depth
puts "\nSection: setup"
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set ends [find_timing_paths -path_group [list $group] -scenes slow -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    puts [format "Summary: setup %-12s none" [string map {" " _} $group]]
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set units {}
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property [get_cells -of_objects $pin] full_name]
    lappend units [unit_of $inst]
    lappend cells $inst
  }
  puts [format "Summary: setup %-12s %8.1f ps, depth %d, from %s to %s, through %s" [string map {" " _} $group] \
    [get_property $end slack] [expr {[llength [lsort -unique $cells]] - 1}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    [join [lsort -unique $units] ", "]]
}

puts "\nSection: totals"
set tns 0.0
set failing 0
foreach end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 \
               -endpoint_path_count 1] {
  set tns [expr {$tns + [get_property $end slack]}]
  incr failing
}
set hold 1e30
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1] {
  set hold [expr {min($hold, [get_property $end slack])}]
}
puts [format "Summary: tns slow %.1f ps over %d endpoints" $tns $failing]
puts [format "Summary: hold fast %.1f ps" $hold]

# Count the cells by kind, unit and threshold voltage
puts "\nSection: cells"
set counts [dict create]
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  dict incr counts cells
  dict incr counts unit:[unit_of [$inst getName]]
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict incr counts vt:$vt
  switch -glob $name {
    SDFH* {dict incr counts scan_flops}
    DFF* {dict incr counts plain_flops}
    BUF* - HB* {dict incr counts buffers}
    INV* {dict incr counts inverters}
    TIE* {dict incr counts ties}
  }
}
set total [dict get $counts cells]
puts [format "Summary: cells %d, area %.1f um2, macros %d, taps %d" $total $area \
  [dict get $counts macro] [dict get $counts tap]]
foreach kind {scan_flops plain_flops buffers inverters ties} {
  puts [format "Summary: %s %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
foreach key [lsort [dict keys $counts vt:*]] {
  puts [format "Summary: vt %s %d (%.1f%%)" [string range $key 3 end] [dict get $counts $key] \
    [expr {100.0 * [dict get $counts $key] / $total}]]
}
foreach key [lsort [dict keys $counts unit:*]] {
  puts [format "Summary: unit %s %d" [string range $key 5 end] [dict get $counts $key]]
}

puts "\nSection: utilization"
report_design_area
