// Scan shift and capture at the ports, counted capture pulses, then a clean functional start

class nct_run_modes extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("modes", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 150;
  endfunction

  // Shift with scan_clk at 10 ns; scan_en and the pulse counts change only while it is low
  task shift(int cycles);
    for (int i = 0; i < cycles; i++) begin
      ctrl.scan_in <= 8'(rng.below(256));
      wait_ns(5);
      ctrl.scan_clk <= 1'b1;
      wait_ns(5);
      ctrl.scan_clk <= 1'b0;
    end
  endtask

  task capture(int lnk_pulses, int cor_pulses);
    ctrl.test_lnk_pulses <= 2'(lnk_pulses);
    ctrl.test_cor_pulses <= 2'(cor_pulses);
    shift(24);
    ctrl.scan_en <= 1'b0;
    wait_ns(100);
    ctrl.scan_en <= 1'b1;
    wait_ns(5);
  endtask

  // Capture windows without shift pulses between them, so that every domain keeps its state.
  // Each window gives the link and core domains their programmed pulses and the APB domain the
  // scan_clk pulses given in it.
  int windows;
  int window_pulses;

  task open_window();
    ctrl.scan_en <= 1'b0;
    wait_ns(12);
    windows++;
    window_pulses = 0;
  endtask

  // Raise scan_en no sooner than two scan_clk periods after it fell
  task close_window();
    if (12 + 10 * window_pulses < 22)
      wait_ns(22 - 12 - 10 * window_pulses);
    ctrl.scan_en <= 1'b1;
    wait_ns(12);
  endtask

  // Give one scan_clk pulse, in the next window once this one holds the given number
  task apb_pulse(int per_window);
    if (window_pulses >= per_window) begin
      close_window();
      open_window();
    end
    ctrl.scan_clk <= 1'b1;
    wait_ns(5);
    ctrl.scan_clk <= 1'b0;
    wait_ns(5);
    window_pulses++;
  endtask

  // One APB transfer clocked by scan_clk pulses
  task stepped_access(bit write_access, bit [11:0] address, output bit [31:0] data, output bit error,
                      input int per_window);
    bit ready;
    apb.pins.psel <= 1'b1;
    apb.pins.penable <= 1'b0;
    apb.pins.pwrite <= write_access;
    apb.pins.paddr <= address;
    apb.pins.pwdata <= 32'h0;
    wait_ns(1);
    apb_pulse(per_window);
    apb.pins.penable <= 1'b1;
    for (int waited = 0; waited < 200; waited++) begin
      wait_ns(1);
      ready = apb.pins.pready;
      data = apb.pins.prdata;
      error = apb.pins.pslverr;
      apb_pulse(per_window);
      if (ready === 1'b1)
        break;
    end
    apb.pins.psel <= 1'b0;
    apb.pins.penable <= 1'b0;
    wait_ns(1);
    if (ready !== 1'b1)
      nct_report::fail($sformatf("capture windows: %s got no pready", register_name(address)));
    else if (error)
      nct_report::fail($sformatf("capture windows: %s got apb_pslverr", register_name(address)));
  endtask

  // Let the APB synchronizers take in the reset flags, then read STATUS
  task expect_status(bit [31:0] want, string when);
    bit [31:0] value;
    bit error;
    for (int i = 0; i < 4; i++)
      apb_pulse(16);
    stepped_access(0, 12'h014, value, error, 16);
    if (value !== want)
      nct_report::fail($sformatf("capture windows: STATUS reads %08h %s, expected %08h", value, when, want));
  endtask

  // Reset every domain in capture, release them and count the clock pulses that each domain takes
  task stepped_capture();
    int lnk_pulses = 2;
    int cor_pulses = 1;
    int first_window;
    int gap_windows;
    bit [31:0] first_time;
    bit [31:0] second_time;
    bit error;
    ctrl.test_lnk_pulses <= 2'(lnk_pulses);
    ctrl.test_cor_pulses <= 2'(cor_pulses);
    ctrl.lnk_rst_n <= 1'b0;
    ctrl.cor_rst_n <= 1'b0;
    ctrl.apb_rst_n <= 1'b0;
    windows = 0;
    for (int i = 0; i < 4; i++) begin
      open_window();
      apb_pulse(4);
      apb_pulse(4);
      close_window();
    end
    ctrl.lnk_rst_n <= 1'b1;
    ctrl.cor_rst_n <= 1'b1;
    ctrl.apb_rst_n <= 1'b1;

    // Check that two link pulses and one core pulse end neither reset
    open_window();
    for (int i = 0; i < 4; i++)
      apb_pulse(16);
    expect_status(32'h3, "after one window");
    close_window();

    // Step until the reset flags of both domains have cleared
    for (int i = 0; i < 48; i++) begin
      open_window();
      close_window();
    end
    open_window();
    expect_status(32'h0, "after 49 windows");
    close_window();

    // Check that TIMESTAMP advances by the link pulses of every window
    open_window();
    first_window = windows;
    stepped_access(0, 12'h12C, first_time, error, 1);
    close_window();
    for (int i = 0; i < 5; i++) begin
      open_window();
      close_window();
    end
    open_window();
    gap_windows = windows - first_window;
    stepped_access(0, 12'h12C, second_time, error, 1);
    close_window();
    nct_report::note($sformatf("capture windows: TIMESTAMP %0d, then %0d after %0d windows", first_time,
                               second_time, gap_windows));
    if (second_time - first_time != 32'(lnk_pulses * gap_windows))
      nct_report::fail($sformatf("capture windows: TIMESTAMP advanced by %0d over %0d windows of %0d link pulses",
                                 second_time - first_time, gap_windows, lnk_pulses));
  endtask

  task body();
    setup(2, 32, 32);
    trace.mode = READY_RANDOM;
    io_batch(8, 70, 3, 256);
    settle();

    // Test mode scrambles every flop, so nothing is judged until the next reset. The mode changes
    // only while every domain is in reset, and the domains leave reset in the first patterns.
    trace.checking = 0;
    ctrl.x_check = 1'b0;
    trace.core_reset(1);
    drive_resets(1);
    wait_ns(10);
    ctrl.scan_en <= 1'b1;
    ctrl.test_mode <= 1'b1;
    wait_ns(10);
    ctrl.lnk_rst_n <= 1'b1;
    ctrl.cor_rst_n <= 1'b1;
    ctrl.apb_rst_n <= 1'b1;
    capture(0, 0);
    capture(1, 2);
    capture(2, 1);
    capture(1, 1);
    shift(24);
    stepped_capture();

    // Leave test mode with every domain in reset, then start again
    ctrl.lnk_rst_n <= 1'b0;
    ctrl.cor_rst_n <= 1'b0;
    ctrl.apb_rst_n <= 1'b0;
    wait_ns(10);
    ctrl.test_mode <= 1'b0;
    ctrl.scan_en <= 1'b0;
    wait_ns(20);
    model.apb_reset();
    model.link_reset();
    model.core_reset();
    host.close_all();
    io_queues.delete();
    wait_ns(40);
    drive_resets(0);
    trace.core_reset(0);
    wait_ns(30);
    trace.checking = 1;
    ctrl.x_check = 1'b1;
    start_up();
    check_common();
    setup(queue_pairs - 1, 16, 16);
    every_queue();
    io_batch(16, 70, 4, 512);
  endtask

  // Move data both ways on every I/O queue
  task every_queue();
    nct_command fetched [$];
    foreach (io_queues[i]) begin
      int q = io_queues[i];
      host.submit(host.command(q, host.cid(q), 8'h01, LAYOUT_PRP, 1, 512, 0));
      host.submit(host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 1, 512, 0));
      host.ring_sq(q);
    end
    fetch_all(io_queues, fetched);
    foreach (fetched[i])
      host.transfer(fetched[i]);
    settle_link();
    host.complete(fetched, 2);
    foreach (io_queues[i])
      host.ring_cq(io_queues[i]);
    settle();
    for (int i = 0; i < io_queues.size(); i++) begin
      check(12'h820 + 12'(64 * io_queues[i]));
      check(12'h824 + 12'(64 * io_queues[i]));
    end
  endtask

endclass
