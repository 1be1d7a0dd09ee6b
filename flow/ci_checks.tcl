# Checks after global placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set failures 0

proc verdict {name passed detail} {
  global failures
  puts "Check $name: [expr {$passed ? {PASS} : {FAIL}}] $detail"
  if {!$passed} {
    incr failures
  }
}

# Look for endpoints that no constraint reaches
puts "\nSection: constraints"
set setup_report $::env(REPORTS_DIR)/3_ci_check_setup.rpt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set setup_text [read $channel]
close $channel
puts -nonewline $setup_text

# Count an endpoint as unconstrained only if it has no setup slack at all
# check_setup also lists endpoints that only a set_max_delay from an unclocked
# port times, such as the OCC synchronizers of scan_en.
set listed {}
set in_list 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning:} $line]} {
    set in_list [regexp {unconstrained endpoint} $line]
  } elseif {$in_list && [string match "  *" $line]} {
    lappend listed [string trim $line]
  }
}
set unconstrained {}
set bounded 0
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_property $pin slack_max] < 1e20} {
    incr bounded
  } else {
    lappend unconstrained $name
  }
}
verdict unconstrained_endpoints [expr {[llength $unconstrained] == 0}] \
  [string trim "[llength $unconstrained] endpoints [lrange $unconstrained 0 9]\
  ($bounded more timed by a delay bound alone)"]

# Check each macro's place and orientation
puts "\nSection: macros"
set core [$block getCoreArea]
set bad_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {![$inst isFixed] || $orientation ni {R0 MX MY R180}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "[$inst getName] ($orientation, [$inst getPlacementStatus])"
  }
}
verdict macro_places [expr {[llength $bad_macros] == 0}] [join $bad_macros ", "]

# Legalize the cells in memory, so that check_placement judges the macros,
# taps and cells together
detailed_placement
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict legal_placement $placement_ok [expr {$placement_ok ? "" : $message}]

# Check that every supply pin is on its net and every net reaches the grid
puts "\nSection: supply"
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supply_pins [expr {[llength $floating] == 0}] "[llength $floating] unconnected [lrange $floating 0 9]"
foreach net {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid_$net $grid_ok [expr {$grid_ok ? "" : $message}]
}

puts "\nSection: end"
puts "Checks: $failures failed"
if {$failures > 0} {
  exit 1
}
