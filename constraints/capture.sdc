# Iocaste-NCT at-speed capture

# Define the clocks on their ports
create_clock -name lnk_clk -period 1000 [get_ports lnk_clk]
create_clock -name cor_clk -period 1176 [get_ports cor_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Set uncertainty
set_clock_uncertainty -setup 30 [get_clocks {lnk_clk cor_clk}]
set_clock_uncertainty -setup 200 [get_clocks {apb_clk scan_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold test_mode high and scan_en low, so that lnk_clk and cor_clk reach their
# domains through the OCC clock gates and scan_clk clocks the APB domain. apb_clk
# reaches no register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty is a typical view only
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# PCS, both directions
set link [at_mean_arrival lnk_clk]
set_input_delay {*}$link -max 400 [get_ports pcs_*]
set_input_delay {*}$link -min 0 [get_ports pcs_*]

# Trace port
set core [at_mean_arrival cor_clk]
set_input_delay {*}$core -max 420 [get_ports trc_ready]
set_input_delay {*}$core -min 0 [get_ports trc_ready]
set_output_delay {*}$core -max 470 [get_ports {trc_valid trc_data*}]
set_output_delay {*}$core -min 0 [get_ports {trc_valid trc_data*}]

# APB, on scan_clk in this mode
set scan [at_mean_arrival scan_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$scan -max 5000 $apb_inputs
set_input_delay {*}$scan -min 0 $apb_inputs
set_output_delay {*}$scan -max 5000 $apb_outputs
set_output_delay {*}$scan -min 0 $apb_outputs

# Time test_mode and scan_en from the scan_clk edge itself. They select the clocks
# ahead of any register, so a reference pin behind them would make their arrival
# depend on itself.
set_input_delay -clock scan_clk -max 5000 [get_ports {test_mode scan_en}]
set_input_delay -clock scan_clk -min 0 [get_ports {test_mode scan_en}]

# Resets are asserted asynchronously and released through two-stage synchronizers.
# Bound them to one link period and drop hold, as for any crossing.
set resets [get_ports {lnk_rst_n cor_rst_n apb_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The pulse counts are static during a test and are read by the OCC counters on
# the raw fast clocks, so treat them as asynchronous inputs with a bound.
set pulses [get_ports {test_lnk_pulses* test_cor_pulses*}]
set_max_delay 1000 -ignore_clock_latency -from $pulses
set_false_path -hold -from $pulses

# The chains do not shift in this mode, and their ports meet the first and last
# flops of each chain on a domain clock. Bound them as asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# The link and core domains are never captured at speed against each other,
# because the test protocol masks every capture between domains in each pattern.
# Keep the functional bound on their crossings and drop hold, rather than cutting
# them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks cor_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks cor_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cor_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks cor_clk] -to [get_clocks lnk_clk]

# Bound the crossings between the APB domain, now on scan_clk, and the fast clocks
# to one link period and drop hold, as in functional mode. Their captures are
# masked in every pattern too.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks lnk_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks lnk_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lnk_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks lnk_clk] -to [get_clocks scan_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks cor_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks cor_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cor_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks cor_clk] -to [get_clocks scan_clk]
