# Shift clock ECO on the released layout

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb $::env(SHIFT_SDC_NAME)
source [file join [file dirname [file normalize [info script]]] shift_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
set hold_margin $::env(ECO_HOLD_MARGIN)
set apb_margin $::env(ECO_APB_MARGIN)
set limit 350.0
set pad_cell BUFx2_ASAP7_75t_L
set report $::env(REPORTS_DIR)/6_0_eco_occ_clock.txt
set report_file [open $report w]
set eco_name "Clock ECO"
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

# Extract the routed wires and time shift at both corners from them
proc time_shift {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
  source $::env(RESULTS_DIR)/$::env(SHIFT_SDC_NAME)
  set_propagated_clock [all_clocks]
}

# Report each domain's shift arrivals at the slow corner and return them
proc shift_report {label} {
  set spans {}
  foreach {domain mux} $::shift_domains {
    set span [shift_span [shift_sinks [[ord::get_db_block] findInst $mux]]]
    dict set spans $domain $span
    note [format "%s, %s earliest %.1f ps, mean %.1f ps, latest %.1f ps" $label $domain {*}$span]
  }
  return $spans
}

# Report an arrival at each stage of the link's scan_clk branch
proc branch_report {label pins} {
  foreach pin $pins {
    note [format "%s, %s at %.1f ps" $label $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
}

# Report the shift endpoints below the hold margin at each corner
proc hold_report {label} {
  foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -slack_max $::hold_margin \
      -group_path_count 100000 -endpoint_path_count 1]
    set worst [expr {[llength $paths] ? [format "%.1f ps" [get_property [lindex $paths 0] slack]] : "none"}]
    note [format "%s, %s: %d shift endpoints below %.0f ps of hold slack, worst %s" \
      $label $corner [llength $paths] $::hold_margin $worst]
  }
}

# Replace an OCC's two output muxes with one AO222 and its select decoder
# The decoder's inputs are static within a mode. scan_en moves between shift
# and capture only while scan_clk is low and the capture gate is closed, so
# the sources whose selects change are low when they change.
proc occ_output_cell {occ} {
  set block [ord::get_db_block]
  set test [$block findInst $occ.u_test_mux.u_mux]
  set mode [$block findInst $occ.u_mode_mux.u_mux]
  set fast [[$mode findITerm A1] getNet]
  set test_mode [[$mode findITerm B2] getNet]
  set output [[$mode findITerm Y] getNet]
  set capture [[$test findITerm A1] getNet]
  set scan [[$test findITerm B1] getNet]
  set scan_en [[$test findITerm B2] getNet]
  set location [$mode getLocation]
  set inner {}
  foreach name [list $occ.u_test_mux.u_mux $occ.u_mode_mux.u_mux $occ.u_test_mux.u_select_inv $occ.u_mode_mux.u_select_inv] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni [list $fast $test_mode $output $capture $scan $scan_en]} {
        dict set inner [$net getName] 1
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach name [dict keys $inner] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set prefix $occ.u_output_mux
  set fast_select [odb::dbNet_create $block $prefix.fast_select]
  set capture_select [odb::dbNet_create $block $prefix.capture_select]
  set scan_select [odb::dbNet_create $block $prefix.scan_select]
  place_cell $prefix.u_fast_select INVx1_ASAP7_75t_L $location [list A $test_mode Y $fast_select]
  place_cell $prefix.u_capture_select NOR2x1_ASAP7_75t_L $location [list A $fast_select B $scan_en Y $capture_select]
  place_cell $prefix.u_scan_select AND2x2_ASAP7_75t_L $location [list A $test_mode B $scan_en Y $scan_select]
  place_cell $prefix.u_mux AO222x2_ASAP7_75t_SL $location [list A1 $fast A2 $fast_select B1 $capture B2 $capture_select \
    C1 $scan C2 $scan_select Y $output]
  note [format "%s: two output muxes replaced by %s.u_mux" $occ $prefix]
  return [list [$fast getName] [$test_mode getName] [$output getName] [$capture getName] [$scan getName] [$scan_en getName]]
}

# Take out the repeater that drives a mux input, so that the repeater before
# it drives the input, and return the nets whose pins changed
proc drop_repeater {mux pin} {
  set block [ord::get_db_block]
  set input [[$block findInst $mux] findITerm $pin]
  set net [$input getNet]
  set repeater [[$net getFirstOutput] getInst]
  set upstream [[$repeater findITerm A] getNet]
  lassign [$repeater getLocation] x y
  note [format "%s at (%.1f, %.1f) um taken out" [$repeater getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  $repeater setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $net
  $input connect $upstream
  return [list [$upstream getName]]
}

# Count the pad buffers in front of a mux input
proc pad_count {mux pin} {
  set block [ord::get_db_block]
  set count 0
  set net [[[$block findInst $mux] findITerm $pin] getNet]
  while {[string match scan_*pad_* [[set driver [[$net getFirstOutput] getInst]] getName]]} {
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# Time the released layout
set branch_pins {clkbranch_u_lnk_occ_u_test_mux_u_mux_1/A clkbranch_u_lnk_occ_u_test_mux_u_mux_1/Y}
foreach {domain mux} $::shift_domains {
  set release_muxes($domain) $mux
}
time_shift
shift_report release
branch_report release [concat $branch_pins clkbranch_u_lnk_occ_u_test_mux_u_mux_2/Y u_lnk_occ.u_test_mux.u_mux/B1 u_lnk_occ.u_mode_mux.u_mux/Y]
remove_fillers

# Make the clock changes, and route them
set cells [lock_cells]
global_route -start_incremental
set touched {}
foreach occ {u_lnk_occ u_cor_occ} {
  lappend touched {*}[occ_output_cell $occ]
}
set ::shift_domains {
  lnk u_lnk_occ.u_output_mux.u_mux
  cor u_cor_occ.u_output_mux.u_mux
  apb u_apb_clk_mux.u_mux
}
route_changes $cells $touched outputs

# Shorten the link's scan_clk branch
# The branch's second repeater stood beside the OCC and drove 2 um of wire.
# Without it the first drives the OCC's mux directly, and the smaller
# buffers below have less delay of their own than BUFx24 at these loads.
time_shift
shift_report outputs
set cells [lock_cells]
global_route -start_incremental
set touched [drop_repeater u_lnk_occ.u_output_mux.u_mux C1]
set mux_input [[[ord::get_db_block] findInst u_lnk_occ.u_output_mux.u_mux] findITerm C1]
set branch [[[$mux_input getNet] getFirstOutput] getInst]
set pin_buffer [[[[ord::get_db_block] findBTerm scan_clk] getNet] getITerms]
set tree_root {}
foreach iterm [[[[[ord::get_db_block] findInst u_lnk_occ.u_output_mux.u_mux] findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_root [$iterm getInst]
  }
}
if {[llength $pin_buffer] != 1 || [llength $tree_root] != 1} {
  note "the scan_clk pin or the link tree's root does not drive exactly one buffer"
  exit 1
}
lappend touched {*}[resize_buffer [[lindex $pin_buffer 0] getInst] $::env(ECO_PIN_BUFFER)]
lappend touched {*}[resize_buffer $branch $::env(ECO_BRANCH_BUFFER)]
lappend touched {*}[resize_buffer [lindex $tree_root 0] $::env(ECO_ROOT_BUFFER)]
route_changes $cells $touched branch

# Balance the core and APB branches by their pads for the least insertion,
# then the least skew
# The APB domain stays under the insertion limit with a margin, because
# scan_clk also clocks it in capture.
time_shift
set spans [shift_report changed]
branch_report changed [concat $branch_pins u_lnk_occ.u_output_mux.u_mux/C1 u_lnk_occ.u_output_mux.u_mux/Y]
set step $::env(ECO_PAD_STEP)
set core_pads [pad_count u_cor_occ.u_output_mux.u_mux C1]
set apb_pads [pad_count u_apb_clk_mux.u_mux B1]
lassign [dict get $spans lnk] lnk_earliest lnk_mean lnk_latest
lassign [dict get $spans cor] cor_earliest cor_mean cor_latest
lassign [dict get $spans apb] apb_earliest apb_mean apb_latest
set best {}
for {set core 0} {$core <= $core_pads + 2} {incr core} {
  for {set apb 0} {$apb <= $apb_pads + 2} {incr apb} {
    set core_shift [expr {($core - $core_pads) * $step}]
    set apb_shift [expr {($apb - $apb_pads) * $step}]
    if {$apb_latest + $apb_shift > $limit - $apb_margin} {
      continue
    }
    set early [expr {min($lnk_earliest, $cor_earliest + $core_shift, $apb_earliest + $apb_shift)}]
    set late [expr {max($lnk_latest, $cor_latest + $core_shift, $apb_latest + $apb_shift)}]
    set candidate [list $late [expr {$late - $early}] [expr {abs($core - $core_pads) + abs($apb - $apb_pads)}] $core $apb]
    if {![llength $best] || $late < [lindex $best 0] - 0.5 ||
        (abs($late - [lindex $best 0]) <= 0.5 && [lindex $candidate 1] < [lindex $best 1] - 0.5) ||
        (abs($late - [lindex $best 0]) <= 0.5 && abs([lindex $candidate 1] - [lindex $best 1]) <= 0.5 &&
         [lindex $candidate 2] < [lindex $best 2])} {
      set best $candidate
    }
  }
}
if {![llength $best]} {
  note "no pad count keeps the APB domain under the insertion limit"
  exit 1
}
lassign $best late skew changes core apb
note [format "core branch %d pads to %d, APB branch %d pads to %d, foreseen insertion %.1f ps and skew %.1f ps" \
  $core_pads $core $apb_pads $apb $late $skew]
set cells [lock_cells]
global_route -start_incremental
set touched {}
foreach {mux pin have want} [list u_cor_occ.u_output_mux.u_mux C1 $core_pads $core u_apb_clk_mux.u_mux B1 $apb_pads $apb] {
  for {set index $have} {$index > $want} {incr index -1} {
    lappend touched [shift_unpad $mux $pin]
  }
  if {$want > $have} {
    lappend touched {*}[shift_pad $mux $pin [expr {$want - $have}] $pad_cell scan_eco_pad_]
  }
}
route_changes $cells $touched balance

# Repair hold in shift on the new clock arrivals
time_shift
shift_report balanced
hold_report balanced
set cells [lock_cells]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_pin_swap -skip_gate_cloning
route_changes $cells {} hold

# Repair slew and capacitance on the routed wires, with the test ports free
time_shift
unset_case_analysis [get_ports {test_mode scan_en test_lnk_pulses* test_cor_pulses*}]
set cells [lock_cells]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
route_changes $cells {} slew

# Fill, connect, check and time again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  note "the layout has unrouted nets"
  exit 1
}
time_shift
shift_report final
hold_report final
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Report functional setup and hold on the changed layout
set_mode func
read_sdc $::env(RESULTS_DIR)/6_0_release.sdc
set_propagated_clock [all_clocks]
note [format "func, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
close $report_file
