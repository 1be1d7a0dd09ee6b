// Iocaste-NCT top-level testbench

`timescale 1ns/1ps

module nct_tb;

  import nct_tb_pkg::*;

  // Clocks
  logic lnk_clk = 1'b0;
  logic cor_clk = 1'b0;
  logic apb_clk = 1'b0;
  longint lnk_half_ps = 500;
  longint cor_half_ps = 588;
  localparam longint APB_HALF_PS = 5000;

  // Half periods in whole picoseconds, so that the bench knows every edge exactly
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns > 0.0)
      lnk_half_ps = longint'(period_ns * 500.0 + 0.5);
    forever #(lnk_half_ps / 1000.0) lnk_clk = !lnk_clk && !ctrl.lnk_clk_stop;
  end

  initial begin
    real period_ns;
    if ($value$plusargs("cor_period_ns=%f", period_ns) && period_ns > 0.0)
      cor_half_ps = longint'(period_ns * 500.0 + 0.5);
    forever #(cor_half_ps / 1000.0) cor_clk = ~cor_clk;
  end

  always #(APB_HALF_PS / 1000.0) apb_clk = ~apb_clk;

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
    ctrl.lnk_clk_stop = 1'b0;
    ctrl.lnk_rst_pulse_n = 1'b1;
    ctrl.cor_rst_pulse_n = 1'b1;
  end

  // Design inputs, copied from the bench interfaces. The drivers write the
  // interfaces from class tasks, and a simulator may not re-evaluate logic
  // that such writes reach inside a flattened netlist, so the design reads
  // copies that module processes write.
  //
  // Each copy is made half a period away from the edge that samples it: the
  // link inputs at the falling edge of lnk_clk, the core inputs at the falling
  // edge of cor_clk and, in functional mode, the APB inputs at the falling
  // edge of apb_clk. The scan and test inputs, and the APB inputs in test mode,
  // where scan_clk clocks the APB domain, are copied when they change, moved
  // to the first instant that is clear of every edge of lnk_clk, cor_clk and
  // apb_clk, because they feed the OCCs' synchronizers and the clock muxes.
  // The tests write these inputs at least 1 ns away from a scan_clk edge, and
  // the move keeps that order. The benches write every input with a
  // nonblocking assignment, so a copy made in the instant of a write takes
  // the earlier value.
  logic lnk_rst_n = 1'b0;
  logic pcs_dn_valid = 1'b0;
  logic [255:0] pcs_dn_data = '0;
  logic [1:0] pcs_dn_sop = '0;
  logic [5:0] pcs_dn_sop_pos = '0;
  logic [1:0] pcs_dn_eop = '0;
  logic [5:0] pcs_dn_eop_pos = '0;
  logic pcs_dn_err = 1'b0;
  logic pcs_up_valid = 1'b0;
  logic [255:0] pcs_up_data = '0;
  logic [1:0] pcs_up_sop = '0;
  logic [5:0] pcs_up_sop_pos = '0;
  logic [1:0] pcs_up_eop = '0;
  logic [5:0] pcs_up_eop_pos = '0;
  logic pcs_up_err = 1'b0;
  logic cor_rst_n = 1'b0;
  logic trc_ready = 1'b0;
  logic apb_rst_n = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic test_mode = 1'b0;
  logic [1:0] test_lnk_pulses = '0;
  logic [1:0] test_cor_pulses = '0;

  // Link inputs
  always @(negedge lnk_clk) begin
    lnk_rst_n = ctrl.lnk_rst_n && ctrl.lnk_rst_pulse_n;
    pcs_dn_valid = dn.valid;
    pcs_dn_data = dn.data;
    pcs_dn_sop = dn.sop;
    pcs_dn_sop_pos = dn.sop_pos;
    pcs_dn_eop = dn.eop;
    pcs_dn_eop_pos = dn.eop_pos;
    pcs_dn_err = dn.err;
    pcs_up_valid = up.valid;
    pcs_up_data = up.data;
    pcs_up_sop = up.sop;
    pcs_up_sop_pos = up.sop_pos;
    pcs_up_eop = up.eop;
    pcs_up_eop_pos = up.eop_pos;
    pcs_up_err = up.err;
  end

  // Core inputs
  always @(negedge cor_clk) begin
    cor_rst_n = ctrl.cor_rst_n && ctrl.cor_rst_pulse_n;
    trc_ready = trc.ready;
  end

  // APB inputs
  task automatic copy_apb();
    apb_rst_n = ctrl.apb_rst_n;
    apb_psel = apb.psel;
    apb_penable = apb.penable;
    apb_pwrite = apb.pwrite;
    apb_paddr = apb.paddr;
    apb_pwdata = apb.pwdata;
  endtask

  always @(negedge apb_clk)
    if (!test_mode)
      copy_apb();

  always @(ctrl.apb_rst_n, apb.psel, apb.penable, apb.pwrite, apb.paddr, apb.pwdata)
    if (test_mode) begin
      #(clear_delay_ns());
      copy_apb();
    end

  // Scan and test inputs
  always @(ctrl.scan_clk, ctrl.scan_en, ctrl.scan_in, ctrl.test_mode, ctrl.test_lnk_pulses, ctrl.test_cor_pulses)
  begin
    #(clear_delay_ns());
    scan_clk = ctrl.scan_clk;
    scan_en = ctrl.scan_en;
    scan_in = ctrl.scan_in;
    test_mode = ctrl.test_mode;
    test_lnk_pulses = ctrl.test_lnk_pulses;
    test_cor_pulses = ctrl.test_cor_pulses;
  end

  // Delay from now to the first instant at least CLEAR_PS from every clock edge
  localparam longint CLEAR_PS = 50;

  function automatic bit near_edge(longint at_ps, longint half_ps);
    longint phase = at_ps % half_ps;
    return phase < CLEAR_PS || half_ps - phase < CLEAR_PS;
  endfunction

  function automatic realtime clear_delay_ns();
    longint now_ps = longint'($realtime * 1000.0 + 0.5);
    longint at_ps = now_ps;
    while (near_edge(at_ps, lnk_half_ps) || near_edge(at_ps, cor_half_ps) || near_edge(at_ps, APB_HALF_PS))
      at_ps++;
    return (at_ps - now_ps) / 1000.0;
  endfunction

  // What the design sees, for the bench's timing
  assign ctrl.lnk_rst_n_seen = lnk_rst_n;
  assign ctrl.cor_rst_n_seen = cor_rst_n;
  assign ctrl.apb_rst_n_seen = apb_rst_n;
  assign trc.ready_seen = trc_ready;
  assign apb.penable_seen = apb_penable;

  iocaste_nct dut (
    .lnk_clk        (lnk_clk),
    .lnk_rst_n      (lnk_rst_n),
    .pcs_dn_valid   (pcs_dn_valid),
    .pcs_dn_data    (pcs_dn_data),
    .pcs_dn_sop     (pcs_dn_sop),
    .pcs_dn_sop_pos (pcs_dn_sop_pos),
    .pcs_dn_eop     (pcs_dn_eop),
    .pcs_dn_eop_pos (pcs_dn_eop_pos),
    .pcs_dn_err     (pcs_dn_err),
    .pcs_up_valid   (pcs_up_valid),
    .pcs_up_data    (pcs_up_data),
    .pcs_up_sop     (pcs_up_sop),
    .pcs_up_sop_pos (pcs_up_sop_pos),
    .pcs_up_eop     (pcs_up_eop),
    .pcs_up_eop_pos (pcs_up_eop_pos),
    .pcs_up_err     (pcs_up_err),
    .cor_clk        (cor_clk),
    .cor_rst_n      (cor_rst_n),
    .trc_valid      (trc.valid),
    .trc_ready      (trc_ready),
    .trc_data       (trc.data),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb.prdata),
    .apb_pready     (apb.pready),
    .apb_pslverr    (apb.pslverr),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (ctrl.scan_out),
    .test_mode      (test_mode),
    .test_lnk_pulses(test_lnk_pulses),
    .test_cor_pulses(test_cor_pulses)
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

  // Reset pulses shorter than a clock period, passed on at once. A run places their edges between clock edges
  // and marks each with the event, because a simulator may not wake a module process on a write from a class.
  // It comes last, because a process declared ahead of the run's initial block changes the seeds of the run's
  // threads, and with them the built-in shuffle, in the four-state simulator.
  always @(ctrl.rst_pulse_change) begin
    lnk_rst_n = ctrl.lnk_rst_n && ctrl.lnk_rst_pulse_n;
    cor_rst_n = ctrl.cor_rst_n && ctrl.cor_rst_pulse_n;
  end

endmodule
