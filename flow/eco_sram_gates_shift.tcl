# Shift hold and fill after the macro clock gate ECO

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_gated.odb $::env(SHIFT_SDC_NAME)

set spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
set hold_margin $::env(ECO_HOLD_MARGIN)
set report $::env(REPORTS_DIR)/6_0_eco_sram_gates.txt
set report_file [open $report a]
set eco_name "Gate ECO"
source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

# Repair hold in shift on the new macro clock arrivals
time_layout
endpoint_hold_report "gated, shift"
repair_hold_round "hold, shift" gate_hold_shift

# Fill, connect, check and time again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  note "the layout has unrouted nets"
  exit 1
}
time_layout
note [format "final, shift, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
endpoint_hold_report "final, shift"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Report func on the final layout
set_mode func
read_sdc $::env(RESULTS_DIR)/6_0_release.sdc
set_propagated_clock [all_clocks]
note [format "final, func, worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
endpoint_hold_report "final, func"
close $report_file
