// Submission fetches, PRP and SGL layouts

class nct_run_fetch extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("fetch", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 200;
  endfunction

  // Submit, fetch in reads of the given size and RCB, then move the data and complete
  task run_commands(nct_command commands [$], int per_read, int rcb, int list_rcb = 0);
    nct_command fetched [$];
    int q = commands[0].queue;
    foreach (commands[i])
      host.submit(commands[i]);
    host.ring_sq(q);
    while (host.submitted[q].size() > 0) begin
      int count = per_read;
      if (count > host.submitted[q].size())
        count = host.submitted[q].size();
      if (count > host.sq_entries[q] - host.fetch_head[q])
        count = host.sq_entries[q] - host.fetch_head[q];
      if (count > 64 - host.fetch_head[q] % 64)
        count = 64 - host.fetch_head[q] % 64;
      host.fetch_some(q, count, rcb, fetched);
      settle_link();
      sync_map();
    end

    // Lists in one read each, split at the list RCB
    for (int index = 0; index < 2; index++)
      foreach (fetched[i])
        if (fetched[i].list_address.size() > index) begin
          void'(host.device_read(fetched[i].list_address[index], fetched[i].list_bytes[index], list_rcb));
          settle_link();
          sync_map();
        end
    foreach (fetched[i])
      host.transfer(fetched[i]);
    settle_link();
    host.complete(fetched, 4);
    host.ring_cq(q);
    settle();
  endtask

  function nct_command make(int q, bit [7:0] opcode, layout_t layout, int pages);
    return host.command(q, host.cid(q), opcode, layout, pages, 512, rng.below(2));
  endfunction

  task body();
    nct_command batch [$];

    configure(64'h0000_0000_FEB0_1000, 0, 9);
    open_queue(0, 32, 32, 0);
    open_queue(1, 128, 256, 1);
    open_queue(2, 64, 64, 0);
    open_queue(3, 16, 16, 1);
    set_tracer(1);
    trace.mode = READY_RANDOM;

    // Four entries in one completion, then split at RCB 128 and RCB 64
    for (int rcb_index = 0; rcb_index < 3; rcb_index++) begin
      int rcb_choice [3] = '{0, 128, 64};
      batch.delete();
      for (int i = 0; i < 4; i++)
        batch.push_back(make(1, (i % 2) ? 8'h01 : 8'h02, LAYOUT_PRP, 1));
      run_commands(batch, 4, rcb_choice[rcb_index]);
    end

    // PRP2 as a data page and as a list pointer
    batch.delete();
    batch.push_back(make(2, 8'h02, LAYOUT_PRP, 2));
    batch.push_back(make(2, 8'h01, LAYOUT_PRP, 2));
    batch.push_back(make(2, 8'h02, LAYOUT_PRP, 5));
    batch.push_back(make(2, 8'h01, LAYOUT_PRP, 9));
    run_commands(batch, 4, 128);
    batch.delete();
    batch.push_back(make(2, 8'h05, LAYOUT_PRP, 9));
    batch.push_back(make(2, 8'h02, LAYOUT_PRP, 7));
    run_commands(batch, 2, 64, 64);

    // SGL data blocks and segments
    batch.delete();
    batch.push_back(make(1, 8'h02, LAYOUT_SGL_BLOCK, 3));
    batch.push_back(make(1, 8'h01, LAYOUT_SGL_BLOCK, 1));
    batch.push_back(make(1, 8'h01, LAYOUT_SGL_SEGMENT, 2));
    batch.push_back(make(1, 8'h02, LAYOUT_SGL_SEGMENT, 5));
    run_commands(batch, 4, 0);

    // Admin commands install nothing and fall in class 7
    batch.delete();
    for (int i = 0; i < 3; i++)
      batch.push_back(make(0, 8'h06, LAYOUT_PRP, 1));
    run_commands(batch, 3, 0);

    // Fetches that wrap a 16-entry queue and cross into the second page of a 128-entry queue
    for (int round = 0; round < 5; round++) begin
      batch.delete();
      for (int i = 0; i < 4; i++)
        batch.push_back(make(3, 8'h00, LAYOUT_NONE, 0));
      run_commands(batch, 3, 64);
    end
    for (int round = 0; round < 18; round++) begin
      batch.delete();
      for (int i = 0; i < 4; i++)
        batch.push_back(make(1, 8'h08, LAYOUT_NONE, 0));
      run_commands(batch, 4, 128);
    end
    batch.delete();
    for (int i = 0; i < 4; i++)
      batch.push_back(make(1, 8'h02, LAYOUT_PRP, 2));
    run_commands(batch, 4, 0);
  endtask

endclass
