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

  // A write command whose PRP list lies at the given address
  function nct_command listed(int q, int pages, bit [63:0] list);
    nct_command c = host.command(q, host.cid(q), 8'h01, LAYOUT_PRP, 1, 512, 0);
    c.dptr2 = list;
    for (int i = 1; i < pages; i++) begin
      bit [63:0] address = {8'h00, host.new_page(0), 12'h000};
      host.write_dw(list + 64'(8 * (i - 1)), address[31:0]);
      host.write_dw(list + 64'(8 * (i - 1) + 4), address[63:32]);
      c.add_data(address, 512);
    end
    c.list_address.push_back(list);
    c.list_bytes.push_back(8 * (pages - 1));
    c.nlb = 16'(host.transfer_nlb(longint'(pages) * 4096));
    return c;
  endfunction

  // A write of two pages whose last SGL segment of two data blocks lies at the given address
  function nct_command segmented(int q, bit [63:0] segment);
    nct_command c = host.command(q, host.cid(q), 8'h01, LAYOUT_NONE, 0, 0, 0);
    c.psdt = 2'b01;
    c.dptr1 = segment;
    c.dptr2 = {4'h3, 28'h0, 32'd32};
    for (int i = 0; i < 2; i++) begin
      bit [63:0] address = {8'h00, host.new_page(0), 12'h000};
      host.sgl_write(segment + 64'(16 * i), address, 4096, 4'h0);
      c.add_data(address, 512);
    end
    c.list_address.push_back(segment);
    c.list_bytes.push_back(32);
    c.nlb = 16'(host.transfer_nlb(2 * 4096));
    return c;
  endfunction

  task fetch_one(nct_command c);
    nct_command fetched [$];
    host.submit(c);
    host.ring_sq(c.queue);
    host.fetch_some(c.queue, 1, 0, fetched);
    settle_link();
    sync_map();
  endtask

  task read_bytes(int q, output bit [31:0] value);
    read(12'h820 + 12'(64 * q), value);
  endtask

  task complete_one(nct_command c);
    nct_command list [$];
    list.push_back(c);
    host.complete(list, 1);
    host.ring_cq(c.queue);
    settle();
  endtask

  // Two live commands with 512-byte buffers in one page, on queues 1 and 2
  task shared_data_page();
    bit [43:0] page = host.new_page(0);
    nct_command owner = host.command(1, host.cid(1), 8'h01, LAYOUT_NONE, 0, 0, 0);
    nct_command sharer = host.command(2, host.cid(2), 8'h01, LAYOUT_NONE, 0, 0, 0);
    bit [31:0] owner_bytes;
    bit [31:0] sharer_bytes;
    bit [31:0] value;
    int used;
    owner.dptr1 = {8'h00, page, 12'h000};
    owner.nlb = 16'h0;
    owner.add_data(owner.dptr1, 512);
    sharer.dptr1 = {8'h00, page, 12'h200};
    sharer.nlb = 16'h0;
    sharer.add_data(sharer.dptr1, 512);
    used = model.map_used;
    fetch_one(owner);
    fetch_one(sharer);
    if (model.map_used != used + 1)
      nct_report::fail("shared data page: the model holds the page more than once");

    // The sharer's data is counted for the owner's queue
    read_bytes(1, owner_bytes);
    read_bytes(2, sharer_bytes);
    host.transfer(owner);
    host.transfer(sharer);
    settle_link();
    read_bytes(1, value);
    if (value - owner_bytes != 1024)
      nct_report::fail($sformatf("shared data page: queue 1 READ_BYTES grew by %0d, not 1024", value - owner_bytes));
    read_bytes(2, value);
    if (value != sharer_bytes)
      nct_report::fail($sformatf("shared data page: queue 2 READ_BYTES grew by %0d, not 0", value - sharer_bytes));
    nct_report::note("NOTE known limitation: a data page that two live commands share is held by the first, which takes the other's byte count");

    // The owner's completion frees the page under the live sharer
    complete_one(owner);
    host.transfer(sharer);
    settle_link();
    complete_one(sharer);
    check(12'h820 + 12'(64 * 2));
  endtask

  // Two PRP lists, or two SGL segments, in one pool page at offsets 000h and 100h, each held for its own
  // command
  task shared_list_page(bit sgl);
    bit [43:0] pool = host.new_page(0);
    nct_command owner = sgl ? segmented(1, {8'h00, pool, 12'h000}) : listed(1, 3, {8'h00, pool, 12'h000});
    nct_command sharer = sgl ? segmented(2, {8'h00, pool, 12'h100}) : listed(2, 3, {8'h00, pool, 12'h100});
    string name = sgl ? "shared segment page" : "shared list page";
    int bytes = 512 * owner.data_address.size();
    bit [31:0] owner_bytes;
    bit [31:0] sharer_bytes;
    bit [31:0] value;
    nct_command fetched [$];
    fetch_one(owner);
    host.submit(sharer);
    host.ring_sq(2);
    host.fetch_some(2, 1, 0, fetched);
    settle_link();
    poll(12'h220, 32'hFFFF_FFFF, model.map_used, 60, {name, ": the second list's entry"});
    void'(host.device_read(sharer.list_address[0], sharer.list_bytes[0], 0));
    settle_link();
    sync_map();
    void'(host.device_read(owner.list_address[0], owner.list_bytes[0], 0));
    settle_link();
    sync_map();

    // Each list's pages count for the queue of its own command
    read_bytes(1, owner_bytes);
    read_bytes(2, sharer_bytes);
    host.transfer(owner);
    host.transfer(sharer);
    settle_link();
    read_bytes(1, value);
    if (value - owner_bytes != bytes)
      nct_report::fail($sformatf("%s: queue 1 READ_BYTES grew by %0d, not %0d", name, value - owner_bytes, bytes));
    read_bytes(2, value);
    if (value - sharer_bytes != bytes)
      nct_report::fail($sformatf("%s: queue 2 READ_BYTES grew by %0d, not %0d", name, value - sharer_bytes, bytes));

    // The owner's completion leaves the sharer's pages in place
    complete_one(owner);
    read_bytes(2, sharer_bytes);
    host.transfer(sharer);
    settle_link();
    read_bytes(2, value);
    if (value - sharer_bytes != bytes)
      nct_report::fail($sformatf("%s: after the owner completed, queue 2 READ_BYTES grew by %0d, not %0d", name,
                                 value - sharer_bytes, bytes));
    complete_one(sharer);
  endtask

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

    trace.mode = READY_HIGH;
    shared_data_page();
    shared_list_page(0);
    shared_list_page(1);
    behind_long_tlps();
    lists_behind_upstream();
    lists_behind_late_upstream();

    // One block per page from here on, so that a list of 64 entries serves a write of 65 blocks
    set_tracer(0);
    configure(64'h0000_0000_FEB0_1000, 0, 12);
    set_tracer(1);
    list_behind_queued_reads();
    lists_behind_full_lookup();

    // Queues of 16 submission and 1,024 completion entries from here on
    reopen_queue(1, 16, 1024);
    reopen_queue(2, 16, 1024);
    list_beside_page_reads(48, 0);
    list_beside_page_reads(128, 1);
    doorbells_behind_full_lookup(13, 40);
    doorbells_behind_full_lookup(40, 40);
    walk_behind_map_reads(42);
    walk_behind_map_reads(30);
    doorbells_beside_map_reads(30, 100);
    doorbells_beside_map_reads(40, 90);
    doorbells_beside_map_reads(60, 62);
    walk_behind_reads_and_writes(13, 0, 3, 4);
    walk_behind_reads_and_writes(40, 1, 2, 3);
    walk_behind_reads_and_writes(47, 0, 0, 0);
  endtask

  // Send a device write of the given size to a data page in 40 cycles, when the reads queued before it
  // have been looked up
  function nct_tlp long_write(nct_command sink, int bytes);
    nct_tlp write = host.device_write(sink.data_address[0], bytes);
    write.not_before = link.cycle + 40;
    return write;
  endfunction

  // Start the TLPs queued in one direction from the given one on one beat after the given TLP starts
  function void one_beat_after(nct_tlp leader, int direction, int first);
    for (int i = first; i < link.pending[direction].size(); i++) begin
      link.pending[direction][i].after = null;
      link.pending[direction][i].not_before = leader.not_before + 1;
    end
  endfunction

  // Check that nothing was lost in front of the FIFO, and that each event was written once
  task check_nothing_lost(string what);
    nct_report::note($sformatf("%s: checking the event counters", what));
    check(12'h10C);
    check(12'h110);
    check(12'h114);
    check(12'h118);
  endtask

  // Events of one direction behind a long TLP of the other, with the core idle, the FIFO empty and the
  // trace port ready. Every event waits and reaches the FIFO in order.
  task behind_long_tlps();
    nct_command sink = host.command(2, host.cid(2), 8'h02, LAYOUT_PRP, 1, 512, 0);
    nct_command segments [$];
    nct_command fetched [$];
    nct_command listed_pair [$];
    nct_command single [$];
    nct_tlp write;
    int first;

    // A fresh queue, so that its fetches start on a page
    set_tracer(0);
    open_queue(4, 64, 64, 0);
    set_tracer(1);
    fetch_one(sink);
    settle();

    // Completion writes, one per beat, behind a 4 KB submission completion
    for (int i = 0; i < 64; i++)
      host.submit(host.command(4, host.cid(4), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(4);
    settle_link();
    host.fetch_some(4, 64, 0, fetched);
    write = link.pending[0][link.pending[0].size() - 1];
    write.after = null;
    write.not_before = link.cycle + 40;
    first = link.pending[1].size();
    host.complete(fetched[0:31], 1);
    one_beat_after(write, 1, first);
    settle();
    check_nothing_lost("32 completion writes behind a 4 KB submission completion");
    host.complete(fetched[32:63], 4);
    host.ring_cq(4);
    settle();

    // Submission entries in one completion behind a 256-byte and a 1 KB write
    for (int round = 0; round < 2; round++) begin
      int count = (round == 0) ? 6 : 16;
      int bytes = (round == 0) ? 256 : 1024;
      fetched.delete();
      for (int i = 0; i < count; i++)
        host.submit(host.command(4, host.cid(4), 8'h00, LAYOUT_NONE, 0, 0, 0));
      host.ring_sq(4);
      settle_link();
      first = link.pending[0].size();
      host.fetch_some(4, count, 0, fetched);
      write = long_write(sink, bytes);
      one_beat_after(write, 0, first);
      settle();
      check_nothing_lost($sformatf("%0d submission entries behind a %0d-byte write", count, bytes));
      host.complete(fetched, 4);
      host.ring_cq(4);
      settle();
    end

    // Four 64-byte SGL segments behind a 256-byte write, two events each
    for (int i = 0; i < 4; i++)
      host.submit(host.command(1, host.cid(1), 8'h02, LAYOUT_SGL_SEGMENT, 6, 512, 0));
    host.ring_sq(1);
    while (segments.size() < 4) begin
      int count = 4 - segments.size();
      if (count > host.sq_entries[1] - host.fetch_head[1])
        count = host.sq_entries[1] - host.fetch_head[1];
      if (count > 64 - host.fetch_head[1] % 64)
        count = 64 - host.fetch_head[1] % 64;
      host.fetch_some(1, count, 0, segments);
    end
    settle_link();
    sync_map();
    foreach (segments[i])
      void'(host.device_read(segments[i].list_address[0], segments[i].list_bytes[0], 0));
    settle_link();
    sync_map();
    first = link.pending[0].size();
    foreach (segments[i])
      void'(host.device_read(segments[i].list_address[1], segments[i].list_bytes[1], 0));
    write = long_write(sink, 256);
    one_beat_after(write, 0, first);
    settle();
    check_nothing_lost("four SGL segments behind a 256-byte write");
    host.complete(segments, 4);
    host.ring_cq(1);
    settle();

    // Doorbells, two per beat, behind a 1 KB write, with two short PRP-list completions among them, so
    // that both downstream queues hold events while they wait
    listed_pair.push_back(make(2, 8'h01, LAYOUT_PRP, 3));
    listed_pair.push_back(make(2, 8'h01, LAYOUT_PRP, 3));
    fetch_each(listed_pair);
    sync_map();
    first = link.pending[0].size();
    for (int i = 0; i < 24; i++) begin
      link.send(host.doorbell_tlp(1 + i % 2, 1, 16'(host.cq_tail[1 + i % 2])));
      if (i == 3 || i == 11)
        void'(host.device_read(listed_pair[i / 8].list_address[0], listed_pair[i / 8].list_bytes[0], 0));
    end
    write = long_write(sink, 1024);
    one_beat_after(write, 0, first);
    settle();
    check_nothing_lost("24 doorbells and two list completions behind a 1 KB write");
    host.complete(listed_pair, 2);
    host.ring_cq(2);
    settle();

    single.push_back(sink);
    host.complete(single, 1);
    host.ring_cq(2);
    settle();
  endtask

  // A completion entry for a CID that no live command holds
  bit [15:0] stray_cid = 16'hD000;

  function nct_command stray_entry(int q);
    nct_command entry;
    while (model.table_holds(q, stray_cid))
      stray_cid++;
    entry = new(q, stray_cid, 8'h00);
    stray_cid++;
    return entry;
  endfunction

  // Queue one upstream TLP of the given kind to start in the given cycle: a single-entry completion write,
  // a 16-byte device write or a 64-byte device read of a data page, answered long after
  function void upstream_at(int kind, nct_command sink, longint unsigned cycle);
    nct_command single [$];
    nct_tlp tlp;
    case (kind)
      0: begin
        single.push_back(stray_entry(1));
        host.complete(single, 1);
        tlp = link.pending[1][link.pending[1].size() - 1];
      end
      1: tlp = host.device_write(sink.data_address[0], 16);
      default: begin
        tlp = host.device_read(sink.data_address[0], 64, 0);
        link.pending[0][link.pending[0].size() - 1].after_delay = 300;
      end
    endcase
    tlp.not_before = cycle;
  endfunction

  // Walked PRP lists of 31 entries, eight events in nine beats, whose completion starts at DW 0 one cycle
  // after an upstream TLP. Until that TLP's result reaches the merge, the list's events wait in front of
  // the FIFO, which is empty. Upstream come single-entry completion writes, 16-byte device writes or
  // 64-byte device reads every 8 cycles, or a stream of 0.75 events per ns: a CQ head doorbell downstream
  // and two completion writes upstream in every four cycles. Last, the other way round, completion writes
  // one a beat from the list's second beat on wait behind it.
  task lists_behind_upstream();
    string names [5] = '{"completion writes", "16-byte device writes", "64-byte device reads", "a stream of 0.75 events per ns",
                         "completion writes one a beat behind it"};
    nct_command sink = host.command(2, host.cid(2), 8'h02, LAYOUT_PRP, 1, 512, 0);
    nct_command single [$];
    fetch_one(sink);
    settle();
    for (int kind = 0; kind < 5; kind++) begin
      nct_command c = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 32, 512, 0);
      nct_tlp completion;
      longint unsigned start;
      string what = (kind < 4) ? $sformatf("a 31-entry PRP list behind %s", names[kind])
                               : $sformatf("a 31-entry PRP list with %s", names[kind]);
      nct_report::note(what);
      fetch_one(c);
      settle();

      // Hold the list's completion for a planned start, after the read's lookup
      start = link.cycle + 100;
      void'(host.device_read(c.list_address[0], c.list_bytes[0], 0));
      completion = link.pending[0][link.pending[0].size() - 1];
      completion.after = null;
      completion.not_before = start;
      completion.place = 0;
      if (kind < 3) begin
        for (int k = -3; k <= 4; k++)
          upstream_at(kind, sink, start - 1 + longint'(8 * k));
      end else if (kind == 4) begin
        for (int k = 1; k <= 24; k++)
          upstream_at(0, sink, start + longint'(k));
      end else begin
        for (int group = -12; group < 12; group++) begin
          nct_tlp doorbell = host.doorbell_tlp(1, 1, 16'(host.cq_tail[1]));
          upstream_at(0, sink, start - 1 + longint'(4 * group));
          upstream_at(0, sink, start + 1 + longint'(4 * group));
          doorbell.not_before = start + 2 + longint'(4 * group);
          link.send(doorbell);
        end
      end
      settle_link();
      wait_ns(200);
      check_nothing_lost(what);
      settle();
      check(12'h220);

      // Move the data and complete the command
      host.transfer(c);
      settle_link();
      check(12'h820 + 12'(64 * 1));
      complete_one(c);
    end
    single.push_back(sink);
    host.complete(single, 1);
    host.ring_cq(2);
    settle();
  endtask

  // Queue the upstream TLP that leads a list completion, placed where its end falls latest:
  // a 64-byte MRd of a page above 4 GB whose 4-DW header starts at the given DW, or a write of the given
  // number of completion entries to queue 1, whose CQ lies above 4 GB, ending at DW 0 of its last beat
  function void leader_at(int entries, int place, nct_command far_sink, longint unsigned cycle);
    nct_command strays [$];
    nct_tlp tlp;
    if (entries == 0) begin
      tlp = host.device_read(far_sink.data_address[0], 64, 0);
      link.pending[0][link.pending[0].size() - 1].after_delay = 300;
      tlp.place = place;
    end else begin
      for (int i = 0; i < entries; i++)
        strays.push_back(stray_entry(1));
      host.complete(strays, entries);
      tlp = link.pending[1][link.pending[1].size() - 1];
      if (tlp.length_dws() != 4 * entries)
        nct_report::fail($sformatf("the leading write carries %0d DW, not %0d", tlp.length_dws(), 4 * entries));
      tlp.place = (81 - tlp.dw.size()) % 8;
    end
    tlp.not_before = cycle;
  endfunction

  // Walked PRP lists of 25, 26 or 31 entries whose completion starts at DW 0 one cycle after an upstream
  // TLP that reaches the merge late: an MRd whose 4-DW header ends in its second beat, or a completion
  // write of 4, 8 or 16 entries over 4, 6 or 10 beats. A list of 25 or 26 entries gives two events in its
  // last beat. Then a 25-entry list behind a 5-entry list completion, both behind a write of 3 or 4
  // completion entries two cycles earlier, whose result takes two FIFO entries ahead of the walk. Last,
  // some of these in the stream of 0.75 events per ns. With the FIFO empty and the trace port ready, no
  // event may be lost.
  task lists_behind_late_upstream();
    int list_entries [14] = '{25, 26, 25, 31, 25, 31, 26, 31, 25, 25, 25, 25, 25, 26};
    int leader_entries [14] = '{0, 0, 0, 4, 4, 8, 16, 16, 3, 4, 0, 3, 4, 8};
    int leader_place [14] = '{5, 6, 7, 0, 0, 0, 0, 0, 0, 0, 5, 0, 0, 0};
    int leader_lead [14] = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 1, 2, 2, 1};
    bit short_first [14] = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 1, 1, 0};
    bit with_stream [14] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
    nct_command sink = host.command(2, host.cid(2), 8'h02, LAYOUT_PRP, 1, 512, 1);
    nct_command single [$];
    fetch_one(sink);
    settle();
    for (int index = 0; index < 14; index++) begin
      nct_command c = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, list_entries[index] + 1, 512, 0);
      nct_command in_front;
      nct_tlp completion;
      longint unsigned start;
      string what;
      if (leader_entries[index] == 0)
        what = $sformatf("a %0d-entry PRP list behind an MRd with its 4-DW header at DW %0d", list_entries[index],
                         leader_place[index]);
      else
        what = $sformatf("a %0d-entry PRP list behind a write of %0d completion entries", list_entries[index],
                         leader_entries[index]);
      if (short_first[index])
        what = {what, $sformatf(" %0d cycles ahead, after a 5-entry list completion", leader_lead[index])};
      if (with_stream[index])
        what = {what, " in a stream of 0.75 events per ns"};
      nct_report::note(what);
      fetch_one(c);
      if (short_first[index]) begin
        in_front = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 6, 512, 0);
        fetch_one(in_front);
      end
      settle();

      // Keep the leading write in one piece
      if (host.cq_tail[1] + 48 + leader_entries[index] > host.cq_entries[1]) begin
        while (host.cq_tail[1] != 0)
          upstream_at(0, sink, link.cycle);
        settle();
      end

      // Hold the list completions for a planned start, after the reads' lookups. The 5-entry list
      // completion takes the beat before and the first DW of the walk's beat.
      start = link.cycle + 100;
      if (short_first[index]) begin
        void'(host.device_read(in_front.list_address[0], in_front.list_bytes[0], 0));
        completion = link.pending[0][link.pending[0].size() - 1];
        completion.after = null;
        completion.not_before = start - 1;
        completion.place = 0;
      end
      void'(host.device_read(c.list_address[0], c.list_bytes[0], 0));
      completion = link.pending[0][link.pending[0].size() - 1];
      completion.after = null;
      completion.not_before = start;
      completion.place = short_first[index] ? -1 : 0;
      if (!with_stream[index]) begin
        leader_at(leader_entries[index], leader_place[index], sink, start - longint'(leader_lead[index]));
      end else begin
        for (int group = -12; group < 12; group++) begin
          nct_tlp doorbell = host.doorbell_tlp(1, 1, 16'(host.cq_tail[1]));
          if (group == 0)
            leader_at(leader_entries[index], leader_place[index], sink, start - longint'(leader_lead[index]));
          else
            upstream_at(0, sink, start - 1 + longint'(4 * group));
          upstream_at(0, sink, start + 1 + longint'(4 * group));
          doorbell.not_before = start + 2 + longint'(4 * group);
          link.send(doorbell);
        end
      end
      settle_link();
      wait_ns(200);
      check_nothing_lost(what);
      check(12'h128);
      settle();
      check(12'h220);

      // Move the data and complete the commands
      host.transfer(c);
      if (short_first[index])
        host.transfer(in_front);
      settle_link();
      check(12'h820 + 12'(64 * 1));
      complete_one(c);
      if (short_first[index])
        complete_one(in_front);
    end
    single.push_back(sink);
    host.complete(single, 1);
    host.ring_cq(2);
    settle();
  endtask

  // Queue 512-byte MRds with 3-DW headers to the pages of a command in turn, one in each of the given cycles
  function void reads_in_turn(nct_command reader, longint unsigned cycles [$]);
    bit [31:0] none [$];
    int pages = reader.data_address.size();
    foreach (cycles[i]) begin
      bit [63:0] address = {reader.data_address[i % pages][63:12], 12'(512 * ((i / pages) % 8))};
      nct_tlp request = nct_tlp::memory(1, 0, address, 128, 8'(host.tag()), none);
      request.not_before = cycles[i];
      link.send(request);
    end
  endfunction

  // A write command whose sixteen data pages below 4 GB are installed, so that every read of them in turn
  // takes a map read
  task sixteen_pages(output nct_command reader);
    reader = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 16, 512, 0);
    fetch_one(reader);
    void'(host.device_read(reader.list_address[0], reader.list_bytes[0], 0));
    settle_link();
    sync_map();
  endtask

  // Read a command's list and hold the completion for a planned cycle and DW (-1 for the first free DW), after
  // the read's lookup
  function void hold_list(nct_command c, longint unsigned cycle, int place);
    nct_tlp completion;
    void'(host.device_read(c.list_address[0], c.list_bytes[0], 0));
    completion = link.pending[0][link.pending[0].size() - 1];
    completion.after = null;
    completion.not_before = cycle;
    completion.place = place;
  endfunction

  // Check the drop counters, the installs and the bytes read, then move the listed commands' data and complete
  // every command
  task check_list_and_reads(string what, nct_command reader, nct_command listed_commands [$]);
    wait_ns(200);
    nct_report::note($sformatf("%s: checking the drop counters, the installs and the bytes read", what));
    check(12'h110);
    check(12'h114);
    check(12'h10C);
    settle();
    check(12'h220);
    check(12'h820 + 12'(64 * 1));
    foreach (listed_commands[i]) begin
      host.transfer(listed_commands[i]);
      settle_link();
      check(12'h820 + 12'(64 * listed_commands[i].queue));
      complete_one(listed_commands[i]);
    end
    complete_one(reader);
  endtask

  // A walked list of 64 entries whose completion starts at DW 0 while MRds to sixteen pages in turn, each of
  // which takes a map read, back the lookup queue up: 48 of them at five per four beats, the completion 30
  // beats after the first. The walk's events wait until every read that started before the completion has
  // been looked up. With the FIFO nearly empty and the trace port ready, nothing may be lost.
  task list_behind_queued_reads();
    string what = "a 64-entry PRP list 30 beats into 48 MRds to sixteen pages at five per four beats";
    nct_command reader;
    nct_command c;
    nct_command listed_commands [$];
    longint unsigned cycles [$];
    longint unsigned start;
    nct_report::note(what);
    sixteen_pages(reader);
    c = host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, 65, 512, 0);
    fetch_one(c);
    settle();

    start = link.cycle + 100;
    hold_list(c, start + 30, 0);
    for (int i = 0; i < 48; i++)
      cycles.push_back(start + longint'(4 * i / 5));
    link.requests_per_beat = 2;
    reads_in_turn(reader, cycles);
    settle_link();
    link.requests_per_beat = 1;
    listed_commands.push_back(c);
    check_list_and_reads(what, reader, listed_commands);
  endtask

  // Cycles of reads at two per beat, and the cycle in which the walked completion starts, counted from the
  // first read
  localparam int FULL_LOOKUP_FILL = 13;
  localparam int FULL_LOOKUP_START = 20;

  // The longest wait of a walk: its completion starts while the lookup queue is full of MRds that each take a
  // map read. The reads come two per beat until the queue holds 16 and then one per beat, which the lookup
  // takes, so none is lost. The cases of the shorter wait come on top: a write of three completion entries one
  // cycle before the completion, a 5-entry list completion that fills the beat before the walk, and a list
  // of 93 entries, which gives two events in its last beat.
  task lists_behind_full_lookup();
    string what = "a 93-entry PRP list behind a full lookup queue of MRds, a 3-entry completion write and a 5-entry list";
    nct_command reader;
    nct_command c;
    nct_command in_front;
    nct_command strays [$];
    nct_command listed_commands [$];
    longint unsigned cycles [$];
    longint unsigned start;
    nct_tlp write;
    int at;
    nct_report::note(what);
    sixteen_pages(reader);
    c = host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, 94, 512, 0);
    fetch_one(c);
    in_front = host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, 6, 512, 0);
    fetch_one(in_front);
    settle();

    // Keep the write in one piece
    if (host.cq_tail[2] + 3 > host.cq_entries[2]) begin
      while (host.cq_tail[2] != 0)
        complete_one(stray_entry(2));
    end

    start = link.cycle + 100;
    hold_list(in_front, start + FULL_LOOKUP_START - 1, 0);
    hold_list(c, start + FULL_LOOKUP_START, -1);
    for (int i = 0; i < 2 * FULL_LOOKUP_FILL; i++)
      cycles.push_back(start + longint'(i / 2));
    for (int i = FULL_LOOKUP_FILL; i < FULL_LOOKUP_START + 24; i++)
      if (i < FULL_LOOKUP_START - 1 || i > FULL_LOOKUP_START + 1)
        cycles.push_back(start + longint'(i));
    link.requests_per_beat = 2;
    reads_in_turn(reader, cycles);

    // The write goes in among the reads, in the place of those of the three cycles that it takes on the link
    for (int i = 0; i < 3; i++)
      strays.push_back(stray_entry(2));
    host.complete(strays, 3);
    write = link.pending[1].pop_back();
    write.not_before = start + FULL_LOOKUP_START - 1;
    at = link.pending[1].size();
    for (int i = link.pending[1].size() - 1; i >= 0; i--)
      if (link.pending[1][i].not_before >= write.not_before)
        at = i;
    link.pending[1].insert(at, write);
    settle_link();
    link.requests_per_beat = 1;
    listed_commands.push_back(c);
    listed_commands.push_back(in_front);
    check_list_and_reads(what, reader, listed_commands);
  endtask

  // Read LOOKUP_DROPS and the READ_BYTES of queue 1 before a run of reads
  task read_loss_counters(output bit [31:0] lost, output bit [31:0] bytes);
    read(12'h114, lost);
    read_bytes(1, bytes);
  endtask

  // Fail when a run of reads lost any at the lookup queue
  task check_reads_kept(string what, int reads, int read_bytes_each, bit [31:0] lost_before, bit [31:0] bytes_before);
    bit [31:0] lost_after;
    bit [31:0] bytes_after;
    drain_records();
    read(12'h114, lost_after);
    read_bytes(1, bytes_after);
    nct_report::note($sformatf("%s: %0d reads lost at the lookup queue, READ_BYTES %0d of %0d", what,
                               lost_after - lost_before, bytes_after - bytes_before, reads * read_bytes_each));
    if (lost_after != lost_before || bytes_after - bytes_before != 32'(reads * read_bytes_each))
      nct_report::fail($sformatf("%s: LOOKUP_DROPS +%0d, queue 1's READ_BYTES %0d of %0d", what,
                                 lost_after - lost_before, bytes_after - bytes_before, reads * read_bytes_each));
  endtask

  // A walked list of 128 entries in one page, read in two CplDs of 128 DW that start at DW 0 eight beats after
  // the first of the given MRds of 512 bytes to one installed page, at five per four beats or at 25 per 16
  // beats. The walk takes every FIFO write for 32 beats, and the reads that arrive meanwhile wait in front of
  // the FIFO. Reads of one page are answered two a cycle, and nothing may be lost.
  task list_beside_page_reads(int reads, bit fast);
    string rate = "five per four beats";
    string what;
    nct_command reader;
    nct_command c;
    nct_command listed_commands [$];
    bit [31:0] none [$];
    bit [31:0] lost_before;
    bit [31:0] bytes_before;
    bit [63:0] list_base;
    longint unsigned start;
    if (fast)
      rate = "25 per 16 beats";
    what = $sformatf("a 128-entry PRP list in two CplDs eight beats into %0d MRds to one page at %s", reads, rate);
    nct_report::note(what);

    // A write of eight installed pages on queue 1
    reader = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 8, 512, 0);
    fetch_one(reader);
    void'(host.device_read(reader.list_address[0], reader.list_bytes[0], 0));
    settle_link();
    sync_map();

    // Move the list of the write of 129 blocks to the start of its page, so that it completes in two halves
    c = host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, 129, 512, 0);
    list_base = {c.dptr2[63:12], 12'h000};
    for (int i = 0; i < 256; i++)
      host.write_dw(list_base + 64'(4 * i), host.read_dw(c.dptr2 + 64'(4 * i)));
    c.dptr2 = list_base;
    c.list_address[0] = list_base;
    fetch_one(c);
    settle();

    // Issue the list's read, then the reads, with both halves of the list eight beats after the first
    read_loss_counters(lost_before, bytes_before);
    start = link.cycle + 100;
    void'(host.device_read(c.list_address[0], c.list_bytes[0], 512));
    for (int half = 0; half < 2; half++) begin
      nct_tlp completion = link.pending[0][link.pending[0].size() - 2 + half];
      completion.after = null;
      completion.not_before = start + 8;
      completion.place = (half == 0) ? 0 : -1;
    end
    link.requests_per_beat = 2;
    for (int i = 0; i < reads; i++) begin
      bit [63:0] address = {reader.data_address[0][63:12], 12'(512 * (i % 8))};
      nct_tlp request = nct_tlp::memory(1, 0, address, 128, 8'(host.tag()), none);
      if (fast)
        request.not_before = start + longint'((16 * i + 15) / 25);
      else
        request.not_before = start + longint'(4 * (i / 5) + (i % 5) / 2);
      link.send(request);
    end
    settle_link();
    link.requests_per_beat = 1;
    check_reads_kept(what, reads, 512, lost_before, bytes_before);
    listed_commands.push_back(c);
    check_list_and_reads(what, reader, listed_commands);
  endtask

  // A run of CQ head doorbells at four per five beats behind MRds to sixteen pages in turn, each of which takes
  // a map read: two per beat for the given cycles, which leaves that many and three more in the lookup queue,
  // then one per beat, which the lookup takes. Each doorbell waits for the reads that started before it. With
  // the FIFO empty and the trace port ready, nothing may be lost.
  task doorbells_behind_full_lookup(int fill, int doorbells);
    string what = $sformatf("%0d doorbells at 0.8 a ns behind %0d MRds in the lookup queue", doorbells, fill + 3);
    nct_command reader;
    longint unsigned cycles [$];
    longint unsigned start;
    bit [31:0] lost_before;
    bit [31:0] bytes_before;
    nct_report::note(what);
    sixteen_pages(reader);
    settle();

    read_loss_counters(lost_before, bytes_before);
    start = link.cycle + 100;
    for (int i = 0; i < 2 * fill; i++)
      cycles.push_back(start + longint'(i / 2));
    for (int i = fill; i < fill + 5 * doorbells / 4 + 16; i++)
      cycles.push_back(start + longint'(i));
    link.requests_per_beat = 2;
    reads_in_turn(reader, cycles);
    for (int i = 0; i < doorbells; i++) begin
      nct_tlp doorbell = host.doorbell_tlp(2, 1, 16'(host.cq_tail[2]));
      doorbell.not_before = start + longint'(fill + 5 * i / 4);
      link.send(doorbell);
    end
    settle_link();
    link.requests_per_beat = 1;
    check_reads_kept(what, cycles.size(), 512, lost_before, bytes_before);
    check_nothing_lost(what);
    settle();
    complete_one(reader);
  endtask

  // Read the loss counters
  task read_losses(output bit [31:0] dropped, output bit [31:0] lost, output bit [31:0] bytes);
    read(12'h110, dropped);
    read_loss_counters(lost, bytes);
  endtask

  // Count the gap records received
  function int gap_records();
    int count = 0;
    foreach (scoreboard.actual[k])
      if (scoreboard.actual[k][127:124] == RECORD_GAP)
        count++;
    return count;
  endfunction

  // Fail on any loss
  task check_losses(string what, int reads, int entries, int installed, bit [31:0] dropped_before,
                    bit [31:0] lost_before, bit [31:0] bytes_before, output bit lossy);
    bit [31:0] dropped_after;
    bit [31:0] lost_after;
    bit [31:0] bytes_after;
    int gaps;
    string records = "gap records";
    string installs = "";
    read_losses(dropped_after, lost_after, bytes_after);
    gaps = gap_records();
    if (gaps == 1)
      records = "gap record";
    if (entries > 0)
      installs = $sformatf(", %0d of %0d list entries installed", installed, entries);
    nct_report::note($sformatf("%s: %0d events dropped, %0d reads lost at the lookup queue, READ_BYTES %0d of %0d%s",
                               what, dropped_after - dropped_before, lost_after - lost_before,
                               bytes_after - bytes_before, 512 * reads, installs));
    lossy = dropped_after != dropped_before || lost_after != lost_before
            || bytes_after - bytes_before != 32'(512 * reads) || installed != entries;
    if (lossy)
      nct_report::fail($sformatf("%s: EVENTS_DROPPED +%0d with %0d %s, LOOKUP_DROPS +%0d, queue 1's READ_BYTES %0d of %0d%s",
                                 what, dropped_after - dropped_before, gaps, records, lost_after - lost_before,
                                 bytes_after - bytes_before, 512 * reads, installs));
  endtask

  // A run that lost events leaves the model ahead of the block, which would fail every phase after it. Take
  // the block's counts and have the model expect the gap records that came, so that the next phase starts level.
  task take_losses();
    bit [127:0] gaps [$];
    bit [31:0] value;

    // Expect the gap records
    foreach (scoreboard.actual[k])
      if (scoreboard.actual[k][127:124] == RECORD_GAP)
        gaps.push_back(scoreboard.actual[k]);
    foreach (gaps[k]) begin
      trace_record_t r = gaps[k];
      model_event_t gap = model.empty_event(EVENT_GAP, r.latency);
      gap.dropped = int'(r.cid);
      model.push_event(gap);
    end

    // Take the block's counts
    read(12'h10C, value);
    model.events_written = value;
    read(12'h110, value);
    model.events_dropped = value;
    read(12'h114, value);
    model.lookup_drops = value;
    read(12'h224, value);
    model.events = value;
    read_bytes(1, value);
    model.queues[1].read_bytes = value;
  endtask

  // Pick a page with room
  function bit [43:0] page_with_room(ref int chosen [128]);
    bit [43:0] page = host.new_page(0);
    while (model.set_fill(page) + chosen[nct_ref_model::map_set(page)] >= 4)
      page = host.new_page(0);
    chosen[nct_ref_model::map_set(page)]++;
    return page;
  endfunction

  // A write of one block per page whose PRP list starts its page, so that a read of the list cut at 512 bytes
  // completes as 64 entries and the rest. Every page finds room in its map set.
  function nct_command walked_write(int q, int entries);
    nct_command c = new(q, host.cid(q), 8'h01);
    int chosen [128];
    c.dptr1 = {8'h00, page_with_room(chosen), 12'h000};
    c.dptr2 = {8'h00, page_with_room(chosen), 12'h000};
    c.add_data(c.dptr1, 512);

    // Write the list
    for (int i = 0; i < entries; i++) begin
      bit [63:0] address = {8'h00, page_with_room(chosen), 12'h000};
      host.write_dw(c.dptr2 + 64'(8 * i), address[31:0]);
      host.write_dw(c.dptr2 + 64'(8 * i + 4), address[63:32]);
      c.add_data(address, 512);
    end
    c.list_address.push_back(c.dptr2);
    c.list_bytes.push_back(8 * entries);
    c.nlb = 16'(host.transfer_nlb(longint'(entries + 1) * 4096));
    return c;
  endfunction

  // A walked list of 93 entries in two CplDs of 64 and 29 entries, back to back from DW 0 of the beat the given
  // number of beats after the first of 64 MRds of 512 bytes to sixteen pages in turn at three per two beats
  // (2, 1), each of which takes a map read. The lookup queue gains a read every two beats, so the walk waits
  // behind some 15 reads 30 beats in and some 21 reads 42 beats in. With the FIFO empty and the trace port
  // ready, nothing may be lost.
  task walk_behind_map_reads(int lead);
    string what = $sformatf("a 93-entry PRP list in two CplDs %0d beats into 64 MRds to sixteen pages at three per two beats",
                            lead);
    nct_command reader;
    nct_command c;
    nct_command listed_commands [$];
    longint unsigned cycles [$];
    longint unsigned start;
    bit [31:0] dropped_before;
    bit [31:0] lost_before;
    bit [31:0] bytes_before;
    bit [31:0] used_before;
    bit [31:0] used;
    bit lossy;
    nct_report::note(what);
    sixteen_pages(reader);
    c = walked_write(2, 93);
    fetch_one(c);
    settle();

    // Hold the list's CplDs
    read_losses(dropped_before, lost_before, bytes_before);
    read(12'h220, used_before);
    start = link.cycle + 100;
    void'(host.device_read(c.list_address[0], c.list_bytes[0], 512));
    for (int half = 0; half < 2; half++) begin
      nct_tlp completion = link.pending[0][link.pending[0].size() - 2 + half];
      completion.after = null;
      completion.not_before = start + longint'(lead);
      completion.place = (half == 0) ? 0 : -1;
    end

    // Send the reads
    for (int i = 0; i < 64; i++)
      cycles.push_back(start + longint'(2 * (i / 3) + (i % 3) / 2));
    link.requests_per_beat = 2;
    reads_in_turn(reader, cycles);
    settle_link();
    link.requests_per_beat = 1;

    // Count the installs and losses
    wait_ns(200);
    used = used_before;
    for (int i = 0; i < 20 && used - used_before < 93; i++)
      read(12'h220, used);
    check_losses(what, 64, 93, int'(used - used_before), dropped_before, lost_before, bytes_before, lossy);

    // After a loss, complete the commands without moving the list's data, since the model holds all its pages
    if (lossy) begin
      take_losses();
      complete_one(c);
      complete_one(reader);
      return;
    end
    listed_commands.push_back(c);
    check_list_and_reads(what, reader, listed_commands);
  endtask

  // CQ head doorbells of queue 1 at five per four beats (2, 2, 1, idle) from the given beat of 128 MRds of
  // 512 bytes to sixteen pages in turn at 25 per 16 beats, the first k of them by the end of beat b for
  // k = 25 (b + 1) / 16, each of which takes a map read. The lookup queue gains nine reads every 16 beats, and
  // each doorbell waits for the reads that started before it. The last doorbell comes at most 110 cycles after
  // the first read. With the FIFO empty and the trace port ready, nothing may be lost.
  task doorbells_beside_map_reads(int first, int doorbells);
    string what = $sformatf("%0d doorbells at 1.25 a ns from beat %0d of 128 MRds to sixteen pages at 25 per 16 beats",
                            doorbells, first);
    nct_command reader;
    longint unsigned cycles [$];
    longint unsigned start;
    bit [31:0] dropped_before;
    bit [31:0] lost_before;
    bit [31:0] bytes_before;
    bit lossy;
    nct_report::note(what);
    sixteen_pages(reader);
    settle();

    // Send the reads and doorbells
    read_losses(dropped_before, lost_before, bytes_before);
    start = link.cycle + 100;
    for (int i = 0; i < 128; i++)
      cycles.push_back(start + longint'((16 * i + 15) / 25));
    link.requests_per_beat = 2;
    reads_in_turn(reader, cycles);
    for (int i = 0; i < doorbells; i++) begin
      nct_tlp doorbell = host.doorbell_tlp(1, 1, 16'(host.cq_tail[1]));
      doorbell.not_before = start + longint'(first + 4 * (i / 5) + (i % 5) / 2);
      link.send(doorbell);
    end
    settle_link();
    link.requests_per_beat = 1;

    // Count the losses
    wait_ns(200);
    check_losses(what, 128, 0, 0, dropped_before, lost_before, bytes_before, lossy);

    // Level or check the model
    if (lossy) begin
      take_losses();
    end else begin
      check_nothing_lost(what);
      check(12'h820 + 12'(64 * 1));
    end
    settle();
    complete_one(reader);
  endtask

  // A walked list of 93 entries in one CplD behind MRds to sixteen pages in turn, each of which takes a map
  // read: two per beat for the given beats, which leaves that many and three more in the lookup queue, then
  // one per beat. With front set, a three-entry completion write one beat before the list and a 5-entry
  // list completion ahead of it go in among the reads, as in lists_behind_full_lookup. The given writes of
  // the given completion entries go back to back just before the list, in place of the reads of those
  // beats. The walk waits for every request that started before it, and nothing may be lost.
  task walk_behind_reads_and_writes(int fill, bit front, int writes, int entries);
    string others = "";
    string what;
    nct_command reader;
    nct_command c;
    nct_command in_front;
    nct_command strays [$];
    nct_command listed_commands [$];
    longint unsigned cycles [$];
    longint unsigned start;
    nct_tlp write;
    int at;
    int list_at = fill + 7;
    int write_beats = (4 + 4 * entries + 7) / 8;
    if (front)
      others = ", a 3-entry completion write, a 5-entry list";
    what = $sformatf("a 93-entry PRP list behind %0d MRds in the lookup queue%s and %0d writes of %0d entries",
                     fill + 3, others, writes, entries);
    nct_report::note(what);
    sixteen_pages(reader);
    c = host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, 94, 512, 0);
    fetch_one(c);
    if (front) begin
      in_front = host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, 6, 512, 0);
      fetch_one(in_front);
    end
    settle();
    if (writes > 0 && list_at < writes * write_beats + 2)
      list_at = writes * write_beats + 2;

    // Keep every write in one piece
    if (host.cq_tail[2] + 3 + writes * entries > host.cq_entries[2]) begin
      while (host.cq_tail[2] != 0)
        complete_one(stray_entry(2));
    end

    // Queue the reads, with the lists held to their beats
    start = link.cycle + 100;
    if (front)
      hold_list(in_front, start + list_at - 1, 0);
    hold_list(c, start + list_at, -1);
    for (int i = 0; i < 2 * fill; i++)
      cycles.push_back(start + longint'(i / 2));
    for (int i = fill; i < list_at + 24; i++)
      if (!front || i < list_at - 1 || i > list_at + 1)
        if (writes == 0 || i < list_at - writes * write_beats || i >= list_at)
          cycles.push_back(start + longint'(i));
    link.requests_per_beat = 2;
    reads_in_turn(reader, cycles);

    // Put the writes in among the reads, in the place of those of the cycles that they take on the link
    if (front) begin
      strays.delete();
      for (int i = 0; i < 3; i++)
        strays.push_back(stray_entry(2));
      host.complete(strays, 3);
      write = link.pending[1].pop_back();
      write.not_before = start + longint'(list_at - 1);
      at = link.pending[1].size();
      for (int i = link.pending[1].size() - 1; i >= 0; i--)
        if (link.pending[1][i].not_before >= write.not_before)
          at = i;
      link.pending[1].insert(at, write);
    end
    for (int w = 0; w < writes; w++) begin
      strays.delete();
      for (int i = 0; i < entries; i++)
        strays.push_back(stray_entry(2));
      host.complete(strays, entries);
      write = link.pending[1].pop_back();
      write.not_before = start + longint'(list_at - (writes - w) * write_beats);
      at = link.pending[1].size();
      for (int i = link.pending[1].size() - 1; i >= 0; i--)
        if (link.pending[1][i].not_before > write.not_before)
          at = i;
      link.pending[1].insert(at, write);
    end
    settle_link();
    link.requests_per_beat = 1;
    listed_commands.push_back(c);
    if (front)
      listed_commands.push_back(in_front);
    check_list_and_reads(what, reader, listed_commands);
  endtask

endclass
