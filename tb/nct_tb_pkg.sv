// Iocaste-NCT testbench classes

`timescale 1ns/1ps

package nct_tb_pkg;

  `include "nct_tb_types.svh"
  `include "nct_report.svh"
  `include "nct_random.svh"
  `include "nct_tlp.svh"
  `include "nct_command.svh"
  `include "nct_scoreboard.svh"
  `include "nct_ref_model.svh"
  `include "nct_link_driver.svh"
  `include "nct_apb_master.svh"
  `include "nct_trace_monitor.svh"
  `include "nct_host.svh"
  `include "nct_env.svh"
  `include "nct_run_workload.svh"
  `include "nct_run_reset_link.svh"
  `include "nct_run_reset_core.svh"
  `include "nct_run_reset_apb.svh"
  `include "nct_run_fetch.svh"
  `include "nct_run_table.svh"
  `include "nct_run_map.svh"
  `include "nct_run_burst.svh"
  `include "nct_run_errors.svh"
  `include "nct_run_modes.svh"
  `include "nct_run_random.svh"

endpackage
