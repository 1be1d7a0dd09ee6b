// Core reset alone in mid-traffic, long and shorter than an APB cycle

class nct_run_reset_core extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("reset_core", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 250;
  endfunction

  // Check that every queue register, counter and the table read as cleared
  task check_cleared(int queues);
    for (bit [11:0] a = 12'h200; a <= 12'h224; a += 4)
      check(a);
    for (int q = 0; q <= queues; q++)
      for (bit [11:0] a = 0; a <= 12'h24; a += 4)
        check(12'h800 + 12'(64 * q) + a);
    for (int b = 0; b < 8; b++)
      check(12'h400 + 12'(4 * rng.below(256)));
  endtask

  task reopen(int queues);
    set_tracer(0);
    open_queue(0, 32, 32, 0);
    for (int q = 1; q <= queues; q++)
      open_queue(q, 64, 64, q % 2);
    set_tracer(1);
  endtask

  task body();
    nct_command waiting [$];
    nct_command queued [$];
    bit [31:0] value;
    int plain_states;

    setup(4, 64, 64);
    trace.mode = READY_RANDOM;
    io_batch(16, 80, 4, 512);

    // Commands with data pages stay outstanding across the reset
    foreach (io_queues[i])
      for (int k = 0; k < 2; k++) begin
        nct_command c = host.command(io_queues[i], host.cid(io_queues[i]), 8'h02, LAYOUT_PRP, 2, 256, 1);
        host.submit(c);
      end
    foreach (io_queues[i])
      host.ring_sq(io_queues[i]);
    fetch_all(io_queues, waiting);
    settle();

    // Stall the port and queue events that the reset must discard
    trace.mode = READY_LOW;
    model.set_hold(1);
    for (int i = 0; i < 4; i++)
      queued.push_back(waiting.pop_front());
    host.complete(queued, 1);
    foreach (io_queues[i])
      host.ring_cq(io_queues[i]);
    settle_link();
    wait_ns(100);

    // Reset the core during an APB access to a core register
    wait_states(12'h204, plain_states);
    start_cut_access(0, 12'h200, "across a core reset");
    wait_ns(2);
    drive_core_reset(1);
    trace.core_reset(1);
    model.core_reset();
    host.close_all();
    io_queues.delete();
    end_cut_access();

    // Lookups miss from here on, so device traffic in reset gives no event
    wait_ns(50);
    foreach (waiting[i])
      host.transfer(waiting[i]);
    host.complete(waiting, 2);
    read(12'h014, value);
    if (value != 32'h2)
      nct_report::fail($sformatf("STATUS reads %08h during a core reset, expected 00000002", value));
    expect_error(0, 12'h21C, "while the core is in reset");
    expect_error(1, 12'h814, "while the core is in reset");
    settle_link();
    trace.mode = READY_HIGH;

    // Release, then access a core register in the very next APB cycle
    drive_core_reset(0);
    trace.core_reset(0);
    check_first_access(12'h200, plain_states, "core");
    wait_sweep();
    wait_ns(400);
    check_cleared(4);
    check(12'h10C);
    reopen(4);
    io_batch(16, 80, 4, 512);
    settle();

    // A core reset shorter than one APB cycle during an access
    start_cut_access(0, 12'h21C, "across a 2 ns core reset");
    wait_ns(1);
    drive_core_reset(1);
    trace.core_reset(1);
    model.core_reset();
    host.close_all();
    io_queues.delete();
    wait_ns(2);
    drive_core_reset(0);
    trace.core_reset(0);
    end_cut_access();
    check(12'h200);
    wait_sweep();
    wait_ns(400);
    check_cleared(4);

    // Core resets of 0.47 ns, each followed by a read whose setup phase the design sees about 5 ns after the rise
    wait_states(12'h204, plain_states);
    repeat (2)
      short_reset(plain_states);

    reopen(3);
    trace.mode = READY_RANDOM;
    io_batch(16, 80, 4, 512);
  endtask

  // Pulse cor_rst_n low from 0.13 ns to 0.6 ns after a rising edge, so that the domain leaves reset about 4.1 ns
  // after the rise, and read RECORDS with psel reaching the design 4.4 to 5.6 ns after the rise
  task short_reset(int plain_states);
    realtime setup_at;
    realtime rise_at;
    apb_cycles(1);
    setup_at = $realtime + 15.0;
    fork
      begin
        #8.2;
        @(negedge ctrl.cor_clk);
        @(posedge ctrl.cor_clk);
        #0.13;
        ctrl.cor_rst_pulse_n = 1'b0;
        -> ctrl.rst_pulse_change;
        trace.core_reset(1);
        model.core_reset();
        host.close_all();
        io_queues.delete();
        #0.47;
        ctrl.cor_rst_pulse_n = 1'b1;
        -> ctrl.rst_pulse_change;
        rise_at = $realtime;
        trace.core_reset(0);
        nct_report::note($sformatf("cor_rst_n low for 0.47 ns, a read set up %.1f ns after the rise", setup_at - rise_at));
      end
    join_none
    check_first_access(12'h200, plain_states, "0.47 ns core");
    wait_sweep();
  endtask

endclass
