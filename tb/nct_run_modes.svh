// Scan shift and capture at the ports, then a clean functional start

class nct_run_modes extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("modes", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 150;
  endfunction

  // Shift with scan_clk at 10 ns; scan_en and the pulse counts change only while it is low
  task shift(int cycles);
    for (int i = 0; i < cycles; i++) begin
      ctrl.scan_in = 8'(rng.below(256));
      wait_ns(5);
      ctrl.scan_clk = 1'b1;
      wait_ns(5);
      ctrl.scan_clk = 1'b0;
    end
  endtask

  task capture(int lnk_pulses, int cor_pulses);
    ctrl.test_lnk_pulses = 2'(lnk_pulses);
    ctrl.test_cor_pulses = 2'(cor_pulses);
    shift(24);
    ctrl.scan_en = 1'b0;
    wait_ns(100);
    ctrl.scan_en = 1'b1;
    wait_ns(5);
  endtask

  task body();
    setup(2, 32, 32);
    trace.mode = READY_RANDOM;
    io_batch(8, 70, 3, 256);
    settle();

    // Test mode scrambles every flop, so nothing is judged until the next reset
    trace.checking = 0;
    ctrl.x_check = 1'b0;
    trace.core_reset(1);
    ctrl.scan_en = 1'b1;
    ctrl.test_mode = 1'b1;
    capture(0, 0);
    capture(1, 2);
    capture(2, 1);
    capture(1, 1);
    shift(24);
    ctrl.test_mode = 1'b0;
    ctrl.scan_en = 1'b0;
    wait_ns(20);

    // Reset every domain and start again
    ctrl.lnk_rst_n = 1'b0;
    ctrl.cor_rst_n = 1'b0;
    ctrl.apb_rst_n = 1'b0;
    model.apb_reset();
    model.link_reset();
    model.core_reset();
    host.close_all();
    io_queues.delete();
    wait_ns(40);
    ctrl.apb_rst_n = 1'b1;
    ctrl.cor_rst_n = 1'b1;
    ctrl.lnk_rst_n = 1'b1;
    model.link_release(link.cycle);
    trace.core_reset(0);
    wait_ns(30);
    trace.checking = 1;
    ctrl.x_check = 1'b1;
    start_up();
    check_common();
    setup(3, 64, 64);
    io_batch(16, 70, 4, 512);
  endtask

endclass
