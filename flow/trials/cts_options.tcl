# Trial: the tree builder's options on the base placement
#
# Builds the clock trees from the base variant's placement with the options
# in TRIAL_CTS_ARGS, after the flow's own pre-tree hook, and reports the
# earliest, mean and latest arrival at the link domain's clock pins (lnk_clk
# in func, placement estimates). With TRIAL_RAISE=1 every link clock gate
# is then moved up one level of the tree, onto the input net of the buffer
# that drove it, and with TRIAL_ALONE=1 the leaf buffers below a link clock
# gate are taken out where it drives few registers; the arrivals are reported
# again after each. Nothing of it goes into a release.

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

# Clock gates below a clock net, through the tree's buffers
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

# Build the trees with the trial's options
note "Trial options: $::env(TRIAL_CTS_ARGS)"
clock_tree_synthesis {*}$::env(TRIAL_CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
link_report tree

# Find the clock gates below the link OCC
if {[info exists ::env(TRIAL_RAISE)] && $::env(TRIAL_RAISE) eq "1"} {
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
# With TRIAL_ALONE=1, drive the registers of every link clock gate from the
# gate itself where the tree put leaf buffers between them, up to
# TRIAL_ALONE_LOADS registers, with the gate sized to TRIAL_ALONE_CELL
if {[info exists ::env(TRIAL_ALONE)] && $::env(TRIAL_ALONE) eq "1"} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $::env(TRIAL_ALONE_CELL)]
  set alone 0
  set gate_list [net_gates [[[$block findInst u_lnk_occ.u_mode_mux.u_mux] findITerm Y] getNet]]
  foreach gate $gate_list {
    set gated [[$gate findITerm GCLK] getNet]
    set leaves {}
    set sinks {}
    set plain 1
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set leaf [$iterm getInst]
      if {![string match BUF* [[$leaf getMaster] getName]]} {
        set plain 0
        break
      }
      lappend leaves $leaf
      foreach load [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        if {[string match BUF* [[[$load getInst] getMaster] getName]] || [string match ICG* [[[$load getInst] getMaster] getName]]} {
          set plain 0
        }
        lappend sinks $load
      }
    }
    if {!$plain || [llength $leaves] == 0 || [llength $sinks] > $::env(TRIAL_ALONE_LOADS)} {
      continue
    }
    foreach load $sinks {
      $load disconnect
      $load connect $gated
    }
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm Y] getNet]
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
    }
    $gate swapMaster $gate_master
    incr alone
  }
  note "Trial: $alone of [llength $gate_list] link clock gates drive their registers alone"
  estimate_parasitics -placement
  link_report alone
}
close $report_file
