# Trial: changes to the link's scan_clk path on the final routed layout
#
# Starts from the macro clock gate stage's routed database, makes the
# changes that TRIAL_OPS lists, routes the touched nets again and reports each
# domain's shift arrivals and the arrival and slew along the link's path, as
# the flow's extraction gives them. Nothing of it goes into a release.
# TRIAL_OPS holds triples:
#   pin_buffer CELL -     a buffer of its own at the scan_clk pin for the link branch
#   branch X CELL         the branch repeater moved to x = X um and/or resized
#   root SHARE CELL       the link tree's root buffer moved SHARE of the way to
#                         its one load and/or resized
# A "-" leaves that part as it is.

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb shift_mode.sdc
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/shift_clock.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/trial.spef
set report_file [open $::env(RESULTS_DIR)/trial.txt w]
set eco_name "Shift trial"
source $flow_dir/eco_procs.tcl
set ::shift_domains {
  lnk u_lnk_occ.u_output_mux.u_mux
  cor u_cor_occ.u_output_mux.u_mux
  apb u_apb_clk_mux.u_mux
}

proc shift_report {label} {
  foreach {domain mux} $::shift_domains {
    set span [shift_span [shift_sinks [[ord::get_db_block] findInst $mux]]]
    note [format "%s, %s earliest %.1f ps, mean %.1f ps, latest %.1f ps" $label $domain {*}$span]
  }
}

proc path_report {label pins} {
  foreach name $pins {
    set pin [get_pins $name]
    note [format "%s, %s at %.1f ps, slew %.1f ps" $label $name \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}

# The nets of a buffer's input and output
proc buffer_nets {inst} {
  return [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]]
}

# The link path: pin buffer, branch repeater, OCC output mux, tree root and
# the root's one load
set mux [$block findInst u_lnk_occ.u_output_mux.u_mux]
set branch [[[[$mux findITerm C1] getNet] getFirstOutput] getInst]
set pin_buffer [[[[$branch findITerm A] getNet] getFirstOutput] getInst]
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root [$iterm getInst]
  }
}
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set below [$iterm getInst]
  }
}
set pins [list [$pin_buffer getName]/Y [$branch getName]/A [$branch getName]/Y \
  u_lnk_occ.u_output_mux.u_mux/C1 u_lnk_occ.u_output_mux.u_mux/Y [$root getName]/Y \
  [$below getName]/A [$below getName]/Y]

time_layout
shift_report before
path_report before $pins

remove_fillers
set cells [lock_cells]
global_route -start_incremental
set touched {}
set movable {}
foreach {op first second} $::env(TRIAL_OPS) {
  switch $op {
    pin_buffer {
      set input [[$pin_buffer findITerm A] getNet]
      lassign [$pin_buffer getLocation] x y
      set location [list [expr {$x + 3 * $dbu}] [expr {$y + 3 * $dbu}]]
      set added [place_cell trial_pin_buffer $first $location [list A $input]]
      set output [odb::dbNet_create $block trial_pin_buffer_net]
      $output setSigType CLOCK
      [$added findITerm Y] connect $output
      set load [$branch findITerm A]
      set old [$load getNet]
      $load disconnect
      $load connect $output
      lappend touched [$input getName] [$output getName] [$old getName]
    }
    branch {
      if {$first ne "-"} {
        lassign [$branch getLocation] x y
        $branch setPlacementStatus PLACED
        $branch setLocation [expr {int($first * $dbu)}] $y
        lappend movable [$branch getName]
      }
      if {$second ne "-"} {
        resize_buffer $branch $second
      }
      lappend touched {*}[buffer_nets $branch]
    }
    root {
      if {$first ne "-"} {
        lassign [$mux getLocation] x0 y0
        lassign [$below getLocation] x1 y1
        $root setPlacementStatus PLACED
        $root setLocation [expr {int($x0 + ($x1 - $x0) * $first)}] [expr {int($y0 + ($y1 - $y0) * $first)}]
        lappend movable [$root getName]
      }
      if {$second ne "-"} {
        resize_buffer $root $second
      }
      lappend touched {*}[buffer_nets $root]
    }
    default {
      note "unknown change $op"
      exit 1
    }
  }
}
route_changes $cells $touched trial $movable
time_layout
shift_report after
path_report after $pins
close $report_file
