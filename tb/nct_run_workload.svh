// Sustained workload with the retire-rate and latency figures

class nct_run_workload extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("workload", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 300;
  endfunction

  // I/O queues 1 to 8 with completion queues above 4 GB, so every entry write is one 8-DW beat
  task open_queues();
    configure(64'h0000_0000_FEB0_1000, 0, 9);
    open_queue(0, 32, 32, 0);
    for (int q = 1; q <= 8; q++) begin
      bit [63:0] sq_address = {8'h00, host.new_page(q % 2), 12'h000};
      bit [63:0] cq_address = {8'h00, host.new_page(1), 12'h000};
      open_queue_at(q, 64, 64, sq_address, cq_address);
    end
    set_tracer(1);
  endtask

  task body();
    open_queues();
    trace.mode = READY_HIGH;
    for (int i = 0; i < 6; i++)
      io_batch(24, 75, 6, 512);
    measure_retire();
    measure_latency();
    io_batch(16, 75, 4, 512);
    check_common(1);
  endtask

  // Submit commands without data, 50 per queue, for a completion burst
  task fill_queues(int per_queue, ref nct_command fetched [$]);
    foreach (io_queues[i])
      for (int k = 0; k < per_queue; k++)
        host.submit(host.command(io_queues[i], host.cid(io_queues[i]), random_opcode(0), LAYOUT_NONE, 0, 0, 0));
    foreach (io_queues[i])
      host.ring_sq(io_queues[i]);
    fetch_all(io_queues, fetched);
    settle();
  endtask

  // Completion entries at one per link cycle outrun the core, so the FIFO always holds one
  task measure_retire();
    nct_command fetched [$];
    int first;
    int last;
    longint unsigned span;
    int rate;
    fill_queues(50, fetched);
    link.pack_two = 0;
    trace.log_cycle.delete();
    trace.log_offer.delete();
    trace.logging = 1;
    host.complete(fetched, 1);
    settle_link();
    drain_records();
    trace.logging = 0;
    link.pack_two = 1;
    if (trace.log_cycle.size() != fetched.size()) begin
      nct_report::fail($sformatf("the burst gave %0d records for %0d completion entries", trace.log_cycle.size(),
                                 fetched.size()));
      return;
    end

    // Leave out the pipeline fill and the tail
    first = 20;
    last = trace.log_cycle.size() - 21;
    span = trace.log_cycle[last] - trace.log_cycle[first] + 1;
    rate = int'((longint'(last - first + 1) * 1000) / longint'(span));
    $display("FIGURE retire_per_kcycle %0d", rate);
    if (rate < 1000)
      nct_report::fail($sformatf("the core retired %0d records in %0d cycles with a full FIFO, below one per cycle",
                                 last - first + 1, span));
    check(12'h110);
    check(12'h114);
  endtask

  // Hold the port, queue entry B behind record A, then release and time B's record
  task measure_latency();
    int worst = 0;
    for (int m = 0; m < 4; m++) begin
      nct_command fetched [$];
      nct_command single [$];
      int q = io_queues[m];
      longint unsigned transfer_a;
      longint unsigned offer_b;
      int waited;
      for (int k = 0; k < 2; k++)
        host.submit(host.command(q, host.cid(q), random_opcode(0), LAYOUT_NONE, 0, 0, 0));
      host.ring_sq(q);
      fetch_all('{q}, fetched);
      settle();

      trace.mode = READY_LOW;
      cor_cycles(4);
      single.push_back(fetched[0]);
      host.complete(single, 1);
      waited = 0;
      while (trace.pins.valid !== 1'b1 && waited < 2000) begin
        cor_cycles(1);
        waited++;
      end
      single[0] = fetched[1];
      host.complete(single, 1);
      settle_link();
      wait_ns(200);

      trace.log_cycle.delete();
      trace.log_offer.delete();
      trace.logging = 1;
      trace.mode = READY_HIGH;
      drain_records();
      trace.logging = 0;
      if (trace.log_cycle.size() != 2) begin
        nct_report::fail($sformatf("latency measurement %0d saw %0d records instead of 2", m, trace.log_cycle.size()));
        return;
      end
      // B is read at the earliest in the cycle that A is taken, which counts as cycle 1
      transfer_a = trace.log_cycle[0];
      offer_b = trace.log_offer[1];
      if (int'(offer_b - transfer_a) + 1 > worst)
        worst = int'(offer_b - transfer_a) + 1;
      nct_report::note($sformatf("completion entry to trace: %0d core cycles", offer_b - transfer_a + 1));
    end
    $display("FIGURE cqe_to_trace_cycles %0d", worst);
    if (worst > 9)
      nct_report::fail($sformatf("a completion entry took %0d core cycles from its FIFO read to the port, above 9", worst));
  endtask

endclass
