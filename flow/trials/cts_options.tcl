# Trial: the tree builder's options on the base placement
#
# Builds the clock trees from the base variant's placement with the options
# in TRIAL_CTS_ARGS, after the flow's own pre-tree hook, and reports the
# earliest, mean and latest arrival at the link domain's clock pins (lnk_clk
# in func, placement estimates). With TRIAL_RAISE=1 every link clock gate
# is then moved up one level of the tree, onto the input net of the buffer
# that drove it, and the arrivals are reported again. Nothing of it goes
# into a release.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source_step_tcl PRE CTS
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/shift_clock.tcl
set report_file [open $::env(RESULTS_DIR)/trial.txt w]

proc note {line} {
  puts $line
  puts $::report_file $line
}

proc link_report {label} {
  set sinks [shift_sinks [[ord::get_db_block] findInst u_lnk_occ.u_mode_mux.u_mux]]
  note [format "Trial %s: %d link clock pins, earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
    $label [llength $sinks] {*}[shift_span $sinks]]
}

# Build the trees with the trial's options
note "Trial options: $::env(TRIAL_CTS_ARGS)"
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
link_report tree

# Find the clock gates below the link OCC
if {[info exists ::env(TRIAL_RAISE)] && $::env(TRIAL_RAISE) eq "1"} {
  proc net_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match BUF* $master]} {
        set gates [concat $gates [net_gates [[$inst findITerm Y] getNet]]]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      }
    }
    return $gates
  }
  set block [ord::get_db_block]
  set gates [net_gates [[[$block findInst u_lnk_occ.u_mode_mux.u_mux] findITerm Y] getNet]]

  # Move each gate onto its buffer's input net
  set raised 0
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    incr raised
  }
  note "Trial: $raised of [llength $gates] link clock gates raised one level"
  estimate_parasitics -placement
  link_report raised
}
close $report_file
