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
  endtask

endclass
