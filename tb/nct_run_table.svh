// Command table at 512 outstanding commands, and its same-cycle hazards

class nct_run_table extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("table", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 300;
  endfunction

  // Submit the commands, fetch them all and wait for the table
  task load(nct_command commands [$], ref nct_command fetched [$]);
    int touched [$];
    foreach (commands[i]) begin
      host.submit(commands[i]);
      if (!(commands[i].queue inside {touched}))
        touched.push_back(commands[i].queue);
    end
    foreach (touched[i])
      host.ring_sq(touched[i]);
    fetch_all(touched, fetched);
    settle();
    check(12'h210);
    check(12'h21C);
    nct_report::note($sformatf("%0d commands loaded, %0d insert failures, %0d in the overflow store",
                               commands.size(), model.insert_failures, model.overflow_used()));
  endtask

  task finish_all(nct_command fetched [$]);
    nct_command order [$] = fetched;
    order.shuffle();
    order.sort(x) with (x.queue);

    // Complete in batches of 64, which the 128-deep event FIFO absorbs
    while (order.size() > 0) begin
      nct_command batch [$];
      while (order.size() > 0 && batch.size() < 64)
        batch.push_back(order.pop_front());
      host.complete(batch, rng.range(1, 4));
      settle_link();
      wait_ns(100);
    end
    foreach (io_queues[i])
      host.ring_cq(io_queues[i]);
    settle();
    check(12'h21C);
  endtask

  // Stall the core behind an untracked record, so the events after it retire back to back
  task stall_core(int q);
    nct_command stall [$];
    nct_command dummy = new(q, 16'hFFFF, 8'h00);
    while (model.table_holds(q, dummy.cid))
      dummy.cid--;
    stall.push_back(dummy);
    trace.mode = READY_LOW;
    cor_cycles(4);
    host.complete(stall, 1);
    settle_link();
  endtask

  // A completion that frees a way, then an insert into that set in the next cycle
  task freed_way_hazard(ref nct_command fetched [$]);
    nct_command victim;
    nct_command newcomer;
    nct_command list [$];
    nct_tlp completion;
    nct_tlp request;
    nct_tlp response;
    bit found = 0;
    int set0;
    int victim_index;
    for (int i = 0; i < fetched.size() && !found; i++) begin
      victim = fetched[i];
      victim_index = i;
      set0 = nct_ref_model::table_set(0, victim.queue, victim.cid);
      if (!model.ways[0][set0].valid || model.ways[0][set0].queue != victim.queue || model.ways[0][set0].cid != victim.cid)
        continue;
      for (int tries = 0; tries < 4000 && !found; tries++) begin
        bit [15:0] cid = 16'(rng.below(65536));
        if (nct_ref_model::table_set(0, victim.queue, cid) == set0 && !model.table_holds(victim.queue, cid)
            && !model.table_has_room(victim.queue, cid) && model.ways[1][nct_ref_model::table_set(1, victim.queue, cid)].valid) begin
          newcomer = new(victim.queue, cid, 8'h00);
          found = 1;
        end
      end
    end
    if (!found) begin
      nct_report::note("no full set to exercise the freed-way hazard");
      return;
    end
    nct_report::note($sformatf("freed-way hazard on way 0 set %0d: queue %0d CID %04h then CID %04h", set0,
                               victim.queue, victim.cid, newcomer.cid));
    fetched.delete(victim_index);
    host.submit(newcomer);
    host.ring_sq(newcomer.queue);
    settle_link();
    stall_core(victim.queue);

    // The fetch request, then the entry write, then the fetch completion two link cycles behind it
    host.fetch_some(newcomer.queue, 1, 0, list);
    request = link.pending[1][link.pending[1].size() - 1];
    response = link.pending[0][link.pending[0].size() - 1];
    list.delete();
    list.push_back(victim);
    host.complete(list, 1);
    completion = link.pending[1][link.pending[1].size() - 1];
    completion.after = request;
    completion.after_delay = 40;
    response.after = completion;
    response.after_delay = 2;
    settle_link();
    wait_ns(100);
    trace.mode = READY_HIGH;
    settle();
    list.delete();
    list.push_back(newcomer);
    host.complete(list, 1);
    settle();
  endtask

  // An insert and the completion of the same key in consecutive cycles
  task insert_lookup_hazard(int q);
    nct_command fresh [$];
    nct_command fetched [$];
    nct_tlp response;
    nct_tlp entry;
    for (int i = 0; i < 4; i++) begin
      nct_command c = new(q, host.cid(q), 8'h09);
      while (model.table_holds(q, c.cid))
        c.cid++;
      host.submit(c);
    end
    host.ring_sq(q);
    settle_link();
    stall_core(q);
    host.fetch_some(q, 4, 0, fetched);
    response = link.pending[0][link.pending[0].size() - 1];
    host.complete(fetched, 4);
    entry = link.pending[1][link.pending[1].size() - 1];
    entry.after = response;
    entry.after_delay = 2;
    settle_link();
    wait_ns(100);
    trace.mode = READY_HIGH;
    settle();
  endtask

  task body();
    nct_command commands [$];
    nct_command fetched [$];
    int used [int];

    configure(64'h0000_0000_FEB0_1000, 0, 9);
    open_queue(0, 32, 32, 0);
    for (int q = 1; q <= 4; q++)
      open_queue(q, 256, 256, q % 2);
    set_tracer(1);
    trace.mode = READY_RANDOM;

    // Sequential identifiers, 128 per queue
    foreach (io_queues[i])
      for (int k = 0; k < 128; k++)
        commands.push_back(host.command(io_queues[i], host.cid(io_queues[i]), random_opcode(0), LAYOUT_NONE, 0, 0, 0));
    load(commands, fetched);
    finish_all(fetched);

    // Random identifiers, 512 in all
    commands.delete();
    fetched.delete();
    while (commands.size() < 512) begin
      int q = io_queues[commands.size() % io_queues.size()];
      bit [15:0] cid = 16'(rng.below(65536));
      if (used.exists(q * 65536 + cid))
        continue;
      used[q * 65536 + cid] = 1;
      commands.push_back(host.command(q, cid, random_opcode(0), LAYOUT_NONE, 0, 0, 0));
    end
    load(commands, fetched);
    freed_way_hazard(fetched);
    finish_all(fetched);

    insert_lookup_hazard(2);
    check(12'h210);
  endtask

endclass
