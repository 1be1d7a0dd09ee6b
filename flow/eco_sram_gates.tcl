# Macro clock gate ECO on the routed layout that the gate stage starts from (6_0_release): the clock stage's
# result for release 1.3, release 1.1's final layout for release 1.2

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
set hold_margin $::env(ECO_HOLD_MARGIN)
set gate_cells $::env(ECO_GATE_CELLS)
set driver_cells $::env(ECO_DRIVER_CELLS)
set tie_cell TIELOx1_ASAP7_75t_L
set report $::env(REPORTS_DIR)/6_0_eco_sram_gates.txt
set report_file [open $report w]
set eco_name "Gate ECO"
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

# Gate of each macro clock pin, as the patched wrappers name it
set gate_names {wclk u_wr_gate rclk u_rd_gate clk u_clk_gate}
set enable_pins {wclk wen_in rclk ren_in clk ce_in}

# List each macro clock pin as macro, pin and gate name
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
    foreach {pin gate} $::gate_names {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend pins [list [$inst getName] $pin $wrapper.$gate.u_gate]
      }
    }
  }
  return $pins
}

# Return the latest arrival at the slow corner and the earliest at the fast one
proc pin_arrivals {pin_name} {
  set pin [get_pins $pin_name]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Report each macro clock pin's arrival, and against a reference if given
proc arrival_report {label {reference {}}} {
  set arrivals {}
  foreach entry [macro_clock_pins] {
    lassign $entry macro pin gate
    set name $macro/$pin
    set now [pin_arrivals $name]
    dict set arrivals $name $now
    if {[dict exists $reference $name]} {
      lassign [dict get $reference $name] slow_before fast_before
      note [format "%s, %s: %.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" $label $name \
        [lindex $now 0] [expr {[lindex $now 0] - $slow_before}] [lindex $now 1] [expr {[lindex $now 1] - $fast_before}]]
    } else {
      note [format "%s, %s: %.1f ps at SS, %.1f ps at FF" $label $name {*}$now]
    }
  }
  return $arrivals
}

# Report the worst setup and hold slack, and the gates' own checks
proc slack_report {label} {
  note [format "%s, worst setup slack %.1f ps, worst hold slack %.1f ps" $label [worst_slack -max] [worst_slack -min]]
  set worst_setup 1e9
  set worst_hold 1e9
  foreach entry [macro_clock_pins] {
    set pin [get_pins -quiet [lindex $entry 2]/ENA]
    if {$pin eq ""} {
      return
    }
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
  }
  note [format "%s, gate enables: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $worst_setup $worst_hold]
}

# Replace the leaf buffer in front of a macro clock pin with a clock gate
# The buffer drives the pin alone. The gate takes its place and its input net,
# and its enable comes from the net at the macro's enable pin, behind the same
# hold buffers as the macro's.
proc gate_pin {macro pin gate master} {
  set block [ord::get_db_block]
  set inst [$block findInst $macro]
  set clock_net [[$inst findITerm $pin] getNet]
  set enable_net [[$inst findITerm [dict get $::enable_pins $pin]] getNet]
  set buffer [[$clock_net getFirstOutput] getInst]
  if {[llength [$clock_net getITerms]] != 2 || ![string match BUF* [[$buffer getMaster] getName]]} {
    note "$macro/$pin is not driven by a buffer of its own"
    exit 1
  }
  set source_net [[$buffer findITerm A] getNet]
  set location [$buffer getLocation]
  set buffer_name [$buffer getName]
  set buffer_master [[$buffer getMaster] getName]
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  set prefix [string range $gate 0 end-[string length .u_gate]]
  set tie_net [odb::dbNet_create $block $prefix.test_enable]
  place_cell $gate $master $location [list CLK $source_net ENA $enable_net SE $tie_net GCLK $clock_net]
  place_cell $prefix.u_tie $::tie_cell $location [list L $tie_net]
  note [format "%s/%s: %s (%s) at (%.2f, %.2f) um replaced by %s" $macro $pin $buffer_name $buffer_master \
    [expr {double([lindex $location 0]) / $::dbu}] [expr {double([lindex $location 1]) / $::dbu}] $gate]
  return [list [$source_net getName] [$enable_net getName] [$tie_net getName] [$clock_net getName]]
}

# Record the arrival at every other load of each leaf buffer's input net,
# keyed by net
proc sibling_arrivals {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  set leaves {}
  foreach entry [macro_clock_pins] {
    lassign $entry macro pin
    lappend leaves [[[[[$block findInst $macro] findITerm $pin] getNet] getFirstOutput] getInst]
  }
  set leaf_names [lmap leaf $leaves {$leaf getName}]
  foreach leaf $leaves {
    set net [[$leaf findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $leaf_names} {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        dict set arrivals [$net getName] $name [get_property [get_pins $name] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

# Return how far the latest of a net's other loads lies from its release arrival
proc sibling_error {reference} {
  set latest {}
  set before {}
  dict for {name time} $reference {
    lappend latest [get_property [get_pins $name] arrival_max_rise]
    lappend before $time
  }
  return [expr {abs([tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::max {*}$before])}]
}

# Time the released layout in func
time_layout
set release_arrivals [arrival_report release]
set release_siblings [sibling_arrivals]
slack_report release
remove_fillers

# Put a gate in front of every macro clock pin
set cells [lock_cells]
global_route -start_incremental
set touched {}
foreach entry [macro_clock_pins] {
  lassign $entry macro pin gate
  lappend touched {*}[gate_pin $macro $pin $gate [lindex $gate_cells 0]]
}
route_changes $cells $touched gates

# Size the drivers of the gates' input nets, then each gate, for the
# arrivals that their loads had
# A DC gate's clock input takes five times a BUFx6f's, so a small driver with
# several gates on its net slows down, and with it the registers behind the
# other loads. Each size is timed on the extracted wires of the first, and the
# one whose arrival at the slow corner lies nearest the release's is kept.
time_layout
arrival_report gated $release_arrivals
set cells [lock_cells]
global_route -start_incremental
set touched {}
set movable {}
dict for {net_name reference} $release_siblings {
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  set first [[$driver getMaster] getName]
  if {$first ni $driver_cells} {
    continue
  }
  $driver setDoNotTouch 0
  set best [list $first [sibling_error $reference]]
  foreach master $driver_cells {
    $driver swapMaster [[ord::get_db] findMaster $master]
    set error [sibling_error $reference]
    if {![llength $best] || $error < [lindex $best 1] - 0.2} {
      set best [list $master $error]
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $first]
  if {[lindex $best 0] ne $first} {
    lappend touched {*}[resize_buffer $driver [lindex $best 0]]
    lappend movable [$driver getName]
  }
}
foreach entry [macro_clock_pins] {
  lassign $entry macro pin gate
  set inst [$block findInst $gate]
  set first [[$inst getMaster] getName]
  set target [lindex [dict get $release_arrivals $macro/$pin] 0]
  set best {}
  foreach master $gate_cells {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs([lindex [pin_arrivals $macro/$pin] 0] - $target)}]
    if {![llength $best] || $error < [lindex $best 1] - 0.2} {
      set best [list $master $error]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $first]
  if {[lindex $best 0] ne $first} {
    lappend touched {*}[resize_buffer $inst [lindex $best 0]]
  }
}
route_changes $cells $touched sizes $movable

# Repair hold on the new clock arrivals in func
time_layout
arrival_report sized $release_arrivals
slack_report sized
endpoint_hold_report "sized, func"
repair_hold_round "hold, func" gate_hold_func

# Repair slew and capacitance on the routed wires, with the test ports free
time_layout
unset_case_analysis [get_ports {test_mode scan_en test_lnk_pulses* test_cor_pulses*}]
set cells [lock_cells]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
route_changes $cells {} slew
note [format "%d buffers added for slew" [name_new_cells $cells gate_slew]]

# Time func on the gated layout, with the test ports held again, and hand
# it to the shift session
read_sdc $::env(RESULTS_DIR)/6_0_release.sdc
time_layout
arrival_report gated $release_arrivals
slack_report "gated, func"
endpoint_hold_report "gated, func"
orfs_write_db $::env(RESULTS_DIR)/6_0_gated.odb
close $report_file
