// APB reset alone in mid-traffic

class nct_run_reset_apb extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("reset_apb", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 200;
  endfunction

  task body();
    nct_command waiting [$];
    nct_command queued [$];
    nct_command ignored [$];
    int plain_states;

    configure(64'h0000_0040_0000_3000, 1, 9);
    open_queue(0, 32, 32, 0);
    for (int q = 1; q <= 4; q++)
      open_queue(q, 64, 64, q % 2);
    set_tracer(1);
    trace.mode = READY_RANDOM;
    io_batch(16, 60, 3, 512);

    foreach (io_queues[i])
      for (int k = 0; k < 3; k++)
        host.submit(host.command(io_queues[i], host.cid(io_queues[i]), random_opcode(0), LAYOUT_NONE, 0, 0, 0));
    foreach (io_queues[i])
      host.ring_sq(io_queues[i]);
    fetch_all(io_queues, waiting);
    settle();

    // Events wait in the FIFO behind a stalled port
    trace.mode = READY_LOW;
    for (int i = 0; i < 6; i++)
      queued.push_back(waiting.pop_front());
    host.complete(queued, 1);
    settle_link();
    wait_ns(100);

    // Keep the link quiet near both edges, where the disable is still crossing
    drive_apb_reset(1);
    apb.abort();
    model.apb_reset();
    wait_ns(60);
    host.noise(6);
    ignored.push_back(waiting.pop_front());
    host.complete(ignored, 1);
    host.ring_sq(1);
    settle_link();
    wait_ns(60);

    // Release, then access the block in the very next APB cycle
    drive_apb_reset(0);
    check(12'h000);
    for (bit [11:0] a = 12'h004; a <= 12'h018; a += 4)
      check(a);
    check(12'h814);
    check(12'h810);

    // Traffic while the tracer is disabled is ignored
    host.noise(4);
    ignored[0] = waiting.pop_front();
    host.complete(ignored, 1);
    settle_link();
    wait_ns(60);

    configure(64'h0000_0040_0000_3000, 1, 9);
    set_tracer(1);
    trace.mode = READY_HIGH;
    host.complete(waiting, 2);
    foreach (io_queues[i])
      host.ring_cq(io_queues[i]);
    settle();
    trace.mode = READY_RANDOM;
    io_batch(16, 60, 3, 512);

    // Link resets of 0.4 ns, each followed by a read whose setup phase the design sees 2.5 to 6.5 ns after the rise
    wait_states(12'h104, plain_states);
    for (int step = 0; step < 7; step++)
      short_reset(3.0 + 0.5 * step, plain_states);

    // A pulse that falls just after the setup phase is sampled cuts the access
    short_reset(-6.0, plain_states);
  endtask

  // Pulse lnk_rst_n low from 0.1 ns to 0.5 ns after a rising edge, so that the domain leaves reset 3.5 ns after
  // the rise, and read EVENTS_WRITTEN with psel reaching the design within 0.5 ns of setup_ns after the rise. The
  // setup phase is sampled 5 ns after psel arrives, so a setup_ns below -5 cuts the access.
  task short_reset(realtime setup_ns, int plain_states);
    realtime setup_at;
    realtime rise_at;
    apb_cycles(1);
    setup_at = $realtime + 15.0;
    fork
      begin
        #(13.5 - setup_ns);
        @(negedge ctrl.lnk_clk);
        @(posedge ctrl.lnk_clk);
        #0.1;
        ctrl.lnk_rst_pulse_n = 1'b0;
        -> ctrl.rst_pulse_change;
        model.link_reset();
        #0.4;
        ctrl.lnk_rst_pulse_n = 1'b1;
        -> ctrl.rst_pulse_change;
        rise_at = $realtime;
        model.link_release(link.cycle);
        nct_report::note($sformatf("lnk_rst_n low for 0.4 ns, a read set up %.1f ns after the rise", setup_at - rise_at));
      end
    join_none
    if (setup_ns > -5.0)
      check_first_access(12'h10C, plain_states, "0.4 ns link");
    else
      expect_error(0, 12'h10C, "cut by a 0.4 ns link reset");
    wait_ns(60);
  endtask

endclass
