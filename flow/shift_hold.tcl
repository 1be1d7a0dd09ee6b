# Hold repair in shift on the built trees
#
# This session reads the shift constraints alone. Sourced on top of the
# functional or capture constraints, as the balance step does, they keep those
# modes' exceptions, among them the dropped hold checks from scan_in, and hold
# from the scan inputs then goes unrepaired (run 29 missed it by 24 ps).
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb $::env(SHIFT_SDC_NAME)

# Count the port budgets again, now from the tree with its estimated wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(RESULTS_DIR)/$::env(SHIFT_SDC_NAME)
set_propagated_clock [all_clocks]

# Inputs get 30 ps more, since the routed layout of run 28 missed hold on three
# inputs by up to 29 ps that the placement estimate had passed.
set_input_delay {*}[at_mean_arrival scan_clk] -min -30 -add_delay \
  [get_ports {pcs_* trc_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
puts "Shift hold: worst hold slack after repair, shift constraints alone"
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
