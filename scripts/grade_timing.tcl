# Setup slack by path class and unit

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set started [clock seconds]

proc progress {text} {
  puts "grade_timing: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}

# Check the run's settings
foreach name {GRADE_MODE GRADE_CORNER GRADE_DEF GRADE_SDC GRADE_PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade_timing: $name is not set"
  }
}
set mode $::env(GRADE_MODE)
set corner [string toupper $::env(GRADE_CORNER)]
set layout [file normalize $::env(GRADE_DEF)]
set constraints [file normalize $::env(GRADE_SDC)]
set paths_file [file normalize $::env(GRADE_PATHS)]
set parasitics ""
if {[info exists ::env(GRADE_SPEF)] && $::env(GRADE_SPEF) ne ""} {
  set parasitics [file normalize $::env(GRADE_SPEF)]
}
if {$corner ni {SS FF}} {
  error "grade_timing: unknown corner $corner"
}
foreach file [list $layout $constraints {*}$parasitics] {
  if {![file readable $file]} {
    error "grade_timing: cannot read $file"
  }
}

# Read the kit's views
progress "reading the $corner views"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, its parasitics and the mode's constraints
# The port budgets count from the registers' mean clock arrival, which the
# constraints measure as they are read, so the wires come first. A placed
# layout has no clock tree, and its clocks stay ideal.
progress "reading $layout"
read_def $layout
cd $root
if {$parasitics ne ""} {
  progress "reading $parasitics"
  read_spef $parasitics
  set ::clock_tree_built 1
} else {
  set ::env(PLATFORM_DIR) $platform
  source $root/flow/wire_rc.tcl
  estimate_parasitics -placement
  set ::clock_tree_built 0
}
progress "reading $constraints"
read_sdc $constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Name the kind of a path's start or end pin
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    if {[get_property $pin direction] eq "input"} {
      return input
    }
    return output
  }
  set cell [get_property [$pin instance] ref_name]
  if {[string match fake* $cell]} {
    return macro
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  return reg
}

# Name a register's unit: two levels below the top for the link and core,
# one for the rest
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [string map {\\ {}} [get_full_name [$pin instance]]]
  set parts [split $name ./]
  if {[lindex $parts 0] in {u_core u_link} && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return top
}

proc add_slack {table key slack} {
  upvar $table figures
  if {![info exists figures($key)]} {
    set figures($key) [list $slack 0.0 0 0]
  }
  lassign $figures($key) worst total failing count
  if {$slack < $worst} {
    set worst $slack
  }
  incr count
  if {$slack < 0.0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  set figures($key) [list $worst $total $failing $count]
}

# Collect the worst path to every endpoint
set check max
if {[info exists ::env(GRADE_CHECK)] && $::env(GRADE_CHECK) eq "hold"} {
  set check min
}
progress "finding the $check paths"
set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e30 -sort_by_slack]
progress "[llength $ends] endpoints"

array set by_class {}
array set by_unit {}
set worst_of_class [dict create]
set worst_of_unit [dict create]
set total 0.0
set failing 0
set worst ""
foreach end $ends {
  set slack [expr {[sta::time_sta_ui [$end slack]]}]
  set path [$end path]
  set end_pin [$path pin]
  set start_pin [[$path start_path] pin]
  set class "[pin_kind $start_pin] to [pin_kind $end_pin]"
  if {[$end is_path_delay]} {
    set class "bounded [pin_kind $start_pin] to [pin_kind $end_pin]"
  } elseif {[$end is_gated_clock]} {
    set class "clock gating"
  }
  set unit [unit_of $end_pin]
  add_slack by_class $class $slack
  add_slack by_unit $unit $slack
  if {![dict exists $worst_of_class $class]} {
    dict set worst_of_class $class [list $slack $end_pin]
  }
  if {![dict exists $worst_of_unit $unit]} {
    dict set worst_of_unit $unit [list $slack $end_pin]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0.0} {
    set total [expr {$total + $slack}]
    incr failing
  }
}

# Print the figures
puts [format "Summary: mode=%s corner=%s check=%s endpoints=%d wns=%.1f tns=%.1f failing=%d" \
  $mode $corner $check [llength $ends] $worst $total $failing]
foreach class [lsort [array names by_class]] {
  lassign $by_class($class) class_worst class_total class_failing count
  puts [format "Class: mode=%s corner=%s check=%s class={%s} endpoints=%d wns=%.1f tns=%.1f failing=%d" \
    $mode $corner $check $class $count $class_worst $class_total $class_failing]
}
foreach unit [lsort [array names by_unit]] {
  lassign $by_unit($unit) unit_worst unit_total unit_failing count
  puts [format "Unit: mode=%s corner=%s check=%s unit=%s endpoints=%d wns=%.1f tns=%.1f failing=%d" \
    $mode $corner $check $unit $count $unit_worst $unit_total $unit_failing]
}

# Write the stages of each class's worst path, of each failing unit's and of
# the worst paths overall
# A report searches the paths again and frees the path ends found above, so
# keep their pins before the first one.
set worst_pins {}
foreach end [lrange $ends 0 9] {
  lappend worst_pins [[$end path] pin]
}
set ends {}
progress "writing the worst paths to $paths_file"
set stages [open $paths_file w]
puts $stages "# Worst $check path of each class, $mode at $corner"
close $stages
dict for {class found} $worst_of_class {
  lassign $found slack end_pin
  set stages [open $paths_file a]
  puts $stages "\n# Class $class: worst slack [format %.1f $slack] ps"
  close $stages
  report_checks -path_delay $check -to $end_pin -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    >> $paths_file
}
dict for {unit found} $worst_of_unit {
  lassign $found slack end_pin
  if {$slack >= 0.0} {
    continue
  }
  set stages [open $paths_file a]
  puts $stages "\n# Unit $unit: worst slack [format %.1f $slack] ps"
  close $stages
  report_checks -path_delay $check -to $end_pin -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    >> $paths_file
}
set count 0
foreach end_pin $worst_pins {
  incr count
  set stages [open $paths_file a]
  puts $stages "\n# Endpoint $count of the worst ten: [get_full_name $end_pin]"
  close $stages
  report_checks -path_delay $check -to $end_pin -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    >> $paths_file
}
progress "done"
