name,figure,value
iocaste_nct,bench_cqe_to_trace_cycles,6
iocaste_nct,bench_retire_per_kcycle,1000
iocaste_nct,cell_area_um2,20938.3
iocaste_nct,core_area_um2,51230
iocaste_nct,die_area_um2,51841.6
iocaste_nct,excepted_endpoints,62808
iocaste_nct,exceptions,51
iocaste_nct,hold_slack_ns,0.004616
iocaste_nct,max_delays_ns,1
iocaste_nct,period_ns,1
iocaste_nct,power_mw,120.082
iocaste_nct,setup_slack_ns,0.085857
iocaste_nct,synth_cells,106423
iocaste_nct,timed_endpoints,218004
iocaste_nct,wire_length_um,952708
iocaste_nct_occ_clock,bench_cqe_to_trace_cycles,6
iocaste_nct_occ_clock,bench_retire_per_kcycle,1000
iocaste_nct_occ_clock,cell_area_um2,20937.3
iocaste_nct_occ_clock,core_area_um2,51230
iocaste_nct_occ_clock,die_area_um2,51841.6
iocaste_nct_occ_clock,excepted_endpoints,62812
iocaste_nct_occ_clock,exceptions,51
iocaste_nct_occ_clock,hold_slack_ns,0.004965
iocaste_nct_occ_clock,max_delays_ns,1
iocaste_nct_occ_clock,period_ns,1
iocaste_nct_occ_clock,power_mw,120.072
iocaste_nct_occ_clock,setup_slack_ns,0.089033
iocaste_nct_occ_clock,synth_cells,106678
iocaste_nct_occ_clock,timed_endpoints,218006
iocaste_nct_occ_clock,wire_length_um,952710
iocaste_nct_repairs,bench_cqe_to_trace_cycles,6
iocaste_nct_repairs,bench_fullrate_drops,253
iocaste_nct_repairs,bench_retire_per_kcycle,1000
iocaste_nct_repairs,cell_area_um2,31521.9
iocaste_nct_repairs,core_area_um2,69293.4
iocaste_nct_repairs,die_area_um2,70004.8
iocaste_nct_repairs,excepted_endpoints,94820
iocaste_nct_repairs,exceptions,51
iocaste_nct_repairs,hold_slack_ns,0.004371
iocaste_nct_repairs,max_delays_ns,1
iocaste_nct_repairs,period_ns,1
iocaste_nct_repairs,power_mw,62.6935
iocaste_nct_repairs,setup_slack_ns,0.019945
iocaste_nct_repairs,synth_cells,158412
iocaste_nct_repairs,timed_endpoints,324890
iocaste_nct_repairs,wire_length_um,1.40591e+06
iocaste_nct_sram_gates,bench_cqe_to_trace_cycles,6
iocaste_nct_sram_gates,bench_fullrate_drops,1419
iocaste_nct_sram_gates,bench_retire_per_kcycle,1000
iocaste_nct_sram_gates,cell_area_um2,20953.7
iocaste_nct_sram_gates,core_area_um2,51230
iocaste_nct_sram_gates,die_area_um2,51841.6
iocaste_nct_sram_gates,excepted_endpoints,62812
iocaste_nct_sram_gates,exceptions,51
iocaste_nct_sram_gates,hold_slack_ns,0.004317
iocaste_nct_sram_gates,max_delays_ns,1
iocaste_nct_sram_gates,period_ns,1
iocaste_nct_sram_gates,power_mw,58.5188
iocaste_nct_sram_gates,setup_slack_ns,0.088249
iocaste_nct_sram_gates,synth_cells,108041
iocaste_nct_sram_gates,timed_endpoints,218081
iocaste_nct_sram_gates,wire_length_um,952925
