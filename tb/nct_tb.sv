// Iocaste-NCT top-level testbench

`timescale 1ns/1ps

module nct_tb;

  import nct_tb_pkg::*;

  // Clocks
  logic lnk_clk = 1'b0;
  logic cor_clk = 1'b0;
  logic apb_clk = 1'b0;
  real  lnk_half_ns = 0.5;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0)
      lnk_half_ns = period_ns / 2.0;
    forever #(lnk_half_ns) lnk_clk = ~lnk_clk;
  end

  always #0.588 cor_clk = ~cor_clk;
  always #5 apb_clk = ~apb_clk;

  // Bench interfaces
  nct_ctrl_if  ctrl (.lnk_clk(lnk_clk), .cor_clk(cor_clk), .apb_clk(apb_clk));
  nct_pcs_if   dn (.clk(lnk_clk));
  nct_pcs_if   up (.clk(lnk_clk));
  nct_apb_if   apb (.clk(apb_clk));
  nct_trace_if trc (.clk(cor_clk));

  // Hold every reset from time zero
  initial begin
    ctrl.lnk_rst_n = 1'b0;
    ctrl.cor_rst_n = 1'b0;
    ctrl.apb_rst_n = 1'b0;
    ctrl.scan_clk = 1'b0;
    ctrl.scan_en = 1'b0;
    ctrl.scan_in = 8'h00;
    ctrl.test_mode = 1'b0;
    ctrl.test_lnk_pulses = 2'd0;
    ctrl.test_cor_pulses = 2'd0;
    ctrl.x_check = 1'b0;
  end

  iocaste_nct dut (
    .lnk_clk        (lnk_clk),
    .lnk_rst_n      (ctrl.lnk_rst_n),
    .pcs_dn_valid   (dn.valid),
    .pcs_dn_data    (dn.data),
    .pcs_dn_sop     (dn.sop),
    .pcs_dn_sop_pos (dn.sop_pos),
    .pcs_dn_eop     (dn.eop),
    .pcs_dn_eop_pos (dn.eop_pos),
    .pcs_dn_err     (dn.err),
    .pcs_up_valid   (up.valid),
    .pcs_up_data    (up.data),
    .pcs_up_sop     (up.sop),
    .pcs_up_sop_pos (up.sop_pos),
    .pcs_up_eop     (up.eop),
    .pcs_up_eop_pos (up.eop_pos),
    .pcs_up_err     (up.err),
    .cor_clk        (cor_clk),
    .cor_rst_n      (ctrl.cor_rst_n),
    .trc_valid      (trc.valid),
    .trc_ready      (trc.ready),
    .trc_data       (trc.data),
    .apb_clk        (apb_clk),
    .apb_rst_n      (ctrl.apb_rst_n),
    .apb_psel       (apb.psel),
    .apb_penable    (apb.penable),
    .apb_pwrite     (apb.pwrite),
    .apb_paddr      (apb.paddr),
    .apb_pwdata     (apb.pwdata),
    .apb_prdata     (apb.prdata),
    .apb_pready     (apb.pready),
    .apb_pslverr    (apb.pslverr),
    .scan_clk       (ctrl.scan_clk),
    .scan_en        (ctrl.scan_en),
    .scan_in        (ctrl.scan_in),
    .scan_out       (ctrl.scan_out),
    .test_mode      (ctrl.test_mode),
    .test_lnk_pulses(ctrl.test_lnk_pulses),
    .test_cor_pulses(ctrl.test_cor_pulses)
  );

  // Control outputs must be known once the resets have acted
  always @(posedge apb_clk)
    if (ctrl.x_check && $isunknown({apb.pready, apb.pslverr, ctrl.scan_out}))
      nct_report::fail("apb_pready, apb_pslverr or scan_out is unknown after reset");

  // Pick the run
  initial begin
    string test;
    int seed;
    int errors_allowed;
    nct_env env;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("max_errors=%d", errors_allowed))
      nct_report::max_errors = errors_allowed;
    nct_report::verbose = $test$plusargs("verbose");
    case (test)
      "workload":   begin automatic nct_run_workload r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "reset_link": begin automatic nct_run_reset_link r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "reset_core": begin automatic nct_run_reset_core r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "reset_apb":  begin automatic nct_run_reset_apb r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "fetch":      begin automatic nct_run_fetch r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "table":      begin automatic nct_run_table r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "map":        begin automatic nct_run_map r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "burst":      begin automatic nct_run_burst r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "errors":     begin automatic nct_run_errors r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "modes":      begin automatic nct_run_modes r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      "random":     begin automatic nct_run_random r = new(seed, ctrl, dn, up, apb, trc); env = r; end
      default: begin
        $display("unknown run %s", test);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    env.run();
  end

endmodule
