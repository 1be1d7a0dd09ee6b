// Page map filled past its capacity

class nct_run_map extends nct_env;

  // Doorbells between a command's fetch and its completion entry, swept around the install race
  localparam int RACE_FIRST = 8;
  localparam int RACE_LAST = 23;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("map", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 300;
  endfunction

  task body();
    nct_command commands [$];
    nct_command fetched [$];
    nct_command owner;
    nct_command sharer;
    nct_command list [$];
    int touched [$];
    int queue_pages;

    // Queue pages first: 4 SQ and 4 CQ pages for each of eight queues
    configure(64'h0000_0000_FEB0_1000, 0, 12);
    open_queue(0, 32, 32, 0);
    for (int q = 1; q <= 8; q++)
      open_queue(q, 256, 1024, q % 2);
    set_tracer(1);
    trace.mode = READY_RANDOM;
    sync_map();
    queue_pages = model.map_used;

    // Two commands that share a page; the first to install it holds it
    owner = host.command(1, host.cid(1), 8'h02, LAYOUT_SGL_BLOCK, 2, 64, 1);
    sharer = host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, 1, 64, 1);
    sharer.dptr1 = {owner.data_address[1][63:12], 12'h000};
    sharer.data_address[0] = sharer.dptr1;
    commands.push_back(owner);
    commands.push_back(sharer);

    // Large commands of sixteen pages until the map overflows
    for (int i = 0; i < 30; i++) begin
      int q = 1 + i % 8;
      commands.push_back(host.command(q, host.cid(q), (i % 3 == 0) ? 8'h01 : 8'h02,
                                      (i % 2) ? LAYOUT_PRP : LAYOUT_SGL_BLOCK, 16, 64, rng.below(2)));
    end
    foreach (commands[i]) begin
      host.submit(commands[i]);
      if (!(commands[i].queue inside {touched}))
        touched.push_back(commands[i].queue);
    end
    foreach (touched[i])
      host.ring_sq(touched[i]);
    fetch_all(touched, fetched);
    read_lists(fetched);
    check(12'h214);
    check(12'h220);
    check(12'h21C);
    nct_report::note($sformatf("map holds %0d pages, %0d installs failed", model.map_used, model.install_failures));

    // A queue created while the map is full is flagged
    set_tracer(0);
    open_queue(9, 1024, 1024, 1);
    check(12'h814 + 12'(64 * 9));
    set_tracer(1);

    // Move the data; pages that did not fit give no byte count
    foreach (fetched[i])
      host.transfer(fetched[i]);
    settle_link();

    // Complete the owner, after which the shared page is gone for the sharer too
    list.push_back(owner);
    host.complete(list, 1);
    settle();
    host.transfer(sharer);
    settle_link();
    fetched.delete(fetched.find_first_index(x) with (x == owner)[0]);
    fetched.sort(x) with (x.queue);
    host.complete(fetched, 2);
    foreach (touched[i])
      host.ring_cq(touched[i]);
    settle();
    check(12'h220);
    if (model.command_pages() != 0)
      nct_report::fail("the model keeps command pages after every command completed");
    reuse_low_way();
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++)
      install_race(offset);
    long_lists();
    installs_among_frees();
    frees_while_queued_rounds();
    reopen_queue(1, 16, 1024);
    list_in_stream(31);
    list_in_stream(64);
    list_in_stream(96);
    list_in_stream(128);
    if ($test$plusargs("list_512"))
      list_in_stream(512);
    else
      long_list_keeps_running();
  endtask

  // A read command whose only data page is the given one
  function nct_command on_page(int q, bit [43:0] page);
    nct_command c = host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 1, 512, 0);
    c.dptr1 = {8'h00, page, 12'h000};
    c.data_address[0] = c.dptr1;
    return c;
  endfunction

  // An unused page in a set that no other page of the phase takes and that has a free way
  //
  // Keep this a plain while loop. Verilator loses the page and the pushed set when the loop is a do-while
  // whose condition reads the ref queue.
  function bit [43:0] page_in_new_set(ref int sets [$]);
    bit [43:0] page = host.new_page(0);
    while (nct_ref_model::map_set(page) inside {sets} || model.set_fill(page) == 4)
      page = host.new_page(0);
    sets.push_back(nct_ref_model::map_set(page));
    return page;
  endfunction

  // An unused page in a set that holds the fewest pages, counting those already picked
  function bit [43:0] page_in_least_set(ref int sets [$]);
    int fill [128];
    int least = 4;
    bit [43:0] page;
    for (int set = 0; set < 128; set++)
      for (int way = 0; way < 4; way++)
        fill[set] += int'(model.map[set][way].valid);
    foreach (sets[i])
      fill[sets[i]]++;
    foreach (fill[set])
      if (fill[set] < least)
        least = fill[set];
    page = host.new_page(0);
    while (fill[nct_ref_model::map_set(page)] != least)
      page = host.new_page(0);
    sets.push_back(nct_ref_model::map_set(page));
    return page;
  endfunction

  // A page of a long write, in a set of its own while the sets last, else in a set that holds the fewest
  function bit [43:0] list_page(ref int sets [$], input int entries);
    if (entries + 2 <= 120)
      return page_in_new_set(sets);
    return page_in_least_set(sets);
  endfunction

  // A write of entries + 1 pages, PRP1 and a list at offset 0
  function nct_command long_write(int q, int entries);
    nct_command c = new(q, host.cid(q), 8'h01);
    int sets [$];
    bit [63:0] address;
    c.dptr1 = {8'h00, list_page(sets, entries), 12'h000};
    c.dptr2 = {8'h00, list_page(sets, entries), 12'h000};
    c.add_data(c.dptr1, 64);
    for (int i = 0; i < entries; i++) begin
      address = {8'h00, list_page(sets, entries), 12'h000};
      host.write_dw(c.dptr2 + 64'(8 * i), address[31:0]);
      host.write_dw(c.dptr2 + 64'(8 * i + 4), address[63:32]);
      c.add_data(address, 64);
    end
    c.list_address.push_back(c.dptr2);
    c.list_bytes.push_back(8 * entries);
    c.nlb = 16'(host.transfer_nlb(longint'(entries + 1) * 4096));
    return c;
  endfunction

  // Lists of 20, 31 and 64 entries, read in one completion or split every 64 or 128 bytes. Every entry
  // must be installed, and every page's data counted.
  task long_lists();
    int entries [3] = '{20, 31, 64};
    int rcb [3] = '{64, 128, 0};
    for (int k = 0; k < 3; k++) begin
      nct_command c = long_write(1, entries[k]);
      nct_command fetched [$];
      nct_command single [$];
      nct_report::note($sformatf("PRP list of %0d entries, RCB %0d", entries[k], rcb[k]));
      host.submit(c);
      host.ring_sq(1);
      host.fetch_some(1, 1, 0, fetched);
      settle_link();
      sync_map();
      void'(host.device_read(c.list_address[0], c.list_bytes[0], rcb[k]));
      settle_link();
      poll(12'h220, 32'hFFFF_FFFF, model.map_used, 60, $sformatf("PRP list of %0d entries, RCB %0d", entries[k],
                                                                 rcb[k]));
      check(12'h214);
      host.transfer(c);
      settle_link();
      check(12'h820 + 12'(64 * 1));
      single.push_back(c);
      host.complete(single, 1);
      host.ring_cq(1);
      settle();
    end
  endtask

  // A CID of the queue that the command table does not hold
  function bit [15:0] unused_cid(int q);
    bit [15:0] id = host.cid(q);
    while (model.table_holds(q, id))
      id = host.cid(q);
    return id;
  endfunction

  // A write's PRP list completes 1.2 us into a 6 us stream of three events every four link cycles (0.75 a ns):
  // a CQ head doorbell downstream and two single-entry completion writes upstream. The host cuts the list's
  // completion every 512 bytes, and upstream stays quiet from 16 cycles before it to 20 after its start. The
  // core must install every entry and still keep up with the stream, so no event may be dropped at the FIFO
  // and no lookup lost.
  task list_in_stream(int entries, bit losses_listed = 0);
    localparam int CYCLES = 6000;
    localparam int LIST_AT = 1200;
    nct_command c;
    nct_command fetched [$];
    nct_command single [$];
    nct_tlp request;
    nct_tlp tlp;
    bit [31:0] words [$];
    bit [31:0] none [$];
    bit [31:0] dropped_before;
    bit [31:0] lost_before;
    bit [31:0] dropped_after;
    bit [31:0] lost_after;
    bit [31:0] used_before;
    bit [31:0] used_after;
    bit [31:0] failures_before;
    bit [31:0] failures_after;
    bit [7:0] list_tag;
    longint unsigned start;
    int completions = 0;

    // Fetch the write, so that its list page is installed
    nct_report::note($sformatf("PRP list of %0d entries in a stream of 0.75 events a ns", entries));
    trace.mode = READY_HIGH;
    c = long_write(1, entries);
    host.submit(c);
    host.ring_sq(1);
    host.fetch_some(1, 1, 0, fetched);
    settle();
    read(12'h110, dropped_before);
    read(12'h114, lost_before);
    read(12'h214, failures_before);
    read(12'h220, used_before);

    // Issue the device's read of the list now and hold its completion back
    list_tag = 8'(host.tag());
    for (int i = 0; i < c.list_bytes[0] / 4; i++)
      words.push_back(host.read_dw(c.list_address[0] + 64'(4 * i)));
    request = nct_tlp::memory(1, 0, c.list_address[0], c.list_bytes[0] / 4, list_tag, none);
    link.send(request);
    settle_link();

    // Queue the stream and the list's completion in link order
    model.set_hold(1);
    start = link.cycle + 10;
    for (int group = 0; group < CYCLES / 4; group++) begin
      int doorbell_cycle = rng.below(4);
      int first_entry = rng.below(4);
      int second_entry = (first_entry + 1 + rng.below(3)) % 4;
      if (4 * group == LIST_AT) begin
        int first = link.pending[0].size();
        host.answer(request, list_tag, c.list_address[0], c.list_bytes[0], 512, words);
        for (int i = first; i < link.pending[0].size(); i++)
          link.pending[0][i].not_before = start + longint'(LIST_AT);
      end
      tlp = host.doorbell_tlp(1, 1, 16'(host.cq_tail[1]));
      tlp.not_before = start + longint'(4 * group + doorbell_cycle);
      link.send(tlp);
      for (int k = 0; k < 4; k++) begin
        int cycle = 4 * group + k;
        nct_command entry;
        if ((k != first_entry && k != second_entry) || (cycle >= LIST_AT - 16 && cycle < LIST_AT + 20))
          continue;
        entry = new(1, unused_cid(1), 8'h00);
        single.delete();
        single.push_back(entry);
        host.complete(single, 1);
        tlp = link.pending[1][link.pending[1].size() - 1];
        tlp.not_before = start + longint'(cycle);
        completions++;
      end
    end
    settle_link();

    // Nothing may be lost on the way in
    read(12'h110, dropped_after);
    read(12'h114, lost_after);
    read(12'h214, failures_after);
    read(12'h220, used_after);
    nct_report::note($sformatf("stream of %0d doorbells and %0d completion entries sent: %0d of %0d entries installed (%0d failed), %0d events dropped at the FIFO, %0d lost at the lookup queue",
                               CYCLES / 4, completions, used_after - used_before, entries,
                               failures_after - failures_before, dropped_after - dropped_before,
                               lost_after - lost_before));
    if (losses_listed)
      return;
    if (dropped_after != dropped_before || lost_after != lost_before) begin
      nct_report::fail($sformatf("PRP list of %0d entries in a stream of 0.75 events a ns: %0d of %0d entries installed, %0d events dropped at the FIFO and %0d lost at the lookup queue, the model gives none",
                                 entries, used_after - used_before, entries, dropped_after - dropped_before,
                                 lost_after - lost_before));
      return;
    end

    // Compare the records and the counters, and see every entry installed
    model.set_hold(0);
    settle();
    check(12'h110);
    check(12'h114);
    check(12'h214);
    check(12'h220);

    // Count the data and complete the write
    host.transfer(c);
    settle_link();
    check(12'h820 + 12'(64 * 1));
    single.delete();
    single.push_back(c);
    host.complete(single, 1);
    host.ring_cq(1);
    settle();
  endtask

  // A whole list page of 512 entries in the same stream holds the core until the FIFO is full, and the
  // stream then loses events at the FIFO and the lookup queue, a limit of the writer's rate. The block must
  // still retire every event written once the stream ends. The records of the stream are not compared:
  // the core is reset after it, with the model, which takes the link side's counts from the block.
  task long_list_keeps_running();
    bit [31:0] written_before;
    bit [31:0] retired_before;
    bit [31:0] written;
    bit [31:0] dropped;
    bit [31:0] lost;

    read(12'h10C, written_before);
    read(12'h224, retired_before);
    list_in_stream(512, 1);
    wait_retired(written_before, retired_before);

    // Forget the stream on both sides
    read(12'h10C, written);
    read(12'h110, dropped);
    read(12'h114, lost);
    core_reset(100);
    scoreboard.actual.delete();
    scoreboard.actual_cycle.delete();
    model.events_written = written;
    model.events_dropped = dropped;
    model.lookup_drops = lost;
    wait_sweep();
    settle();
  endtask

  // Fetches of four commands and completions of four earlier ones, back to back, so that eight installs
  // and eight frees reach the writer within a few cycles, four times over
  task installs_among_frees();
    nct_command fetched [$];
    int sets [$];
    nct_report::note("installs among frees: 20 commands of two data pages, fetched and completed four at a time");
    for (int i = 0; i < 20; i++) begin
      nct_command c = new(2, host.cid(2), 8'h02);
      c.dptr1 = {8'h00, page_in_new_set(sets), 12'h000};
      c.dptr2 = {8'h00, page_in_new_set(sets), 12'h000};
      c.add_data(c.dptr1, 256);
      c.add_data(c.dptr2, 256);
      c.nlb = 16'(host.transfer_nlb(8192));
      host.submit(c);
    end
    host.ring_sq(2);
    host.fetch_some(2, 4, 0, fetched);
    settle_link();
    sync_map();
    for (int round = 0; round < 4; round++) begin
      nct_command done [$];
      for (int i = 0; i < 4; i++)
        done.push_back(fetched.pop_front());
      host.fetch_some(2, 4, 0, fetched);
      host.complete(done, 4);
    end
    settle_link();
    poll(12'h220, 32'hFFFF_FFFF, model.map_used, 60, "installs among frees");
    check(12'h214);
    foreach (fetched[i])
      host.transfer(fetched[i]);
    settle_link();
    check(12'h800 + 12'(64 * 2) + 12'h24);
    host.complete(fetched, 4);
    host.ring_cq(2);
    settle();
  endtask

  // A 32-page block ahead of four one-page reads, of which the second and fourth complete while the
  // requests of all four still wait behind the block. A free must drop only its own request, so each
  // live read ahead of a completed one in the install queue keeps its request. A round takes five
  // install queue entries: ten rounds put a live read ahead of a completed one at every entry of the
  // queue, wherever its tail starts.
  task frees_while_queued_rounds();
    for (int round = 0; round < 10; round++)
      frees_while_queued();
  endtask

  task frees_while_queued();
    nct_command block;
    nct_command reads [$];
    nct_command fetched [$];
    nct_command done [$];
    nct_command rest [$];
    nct_tlp response;
    nct_tlp completion;
    int sets [$];
    nct_report::note("frees while queued: the second and fourth of four one-page reads complete behind a 32-page install");

    // Keep the reads out of the block's sets
    block = host.command(3, host.cid(3), 8'h02, LAYOUT_SGL_BLOCK, 32, 64, 0);
    foreach (block.data_address[i])
      sets.push_back(nct_ref_model::map_set(block.data_address[i][55:12]));
    host.submit(block);
    for (int i = 0; i < 4; i++) begin
      reads.push_back(on_page(3, page_in_new_set(sets)));
      host.submit(reads[i]);
    end

    // Fetch all five in one completion and complete the second and fourth read right behind it
    host.ring_sq(3);
    host.fetch_some(3, 5, 0, fetched);
    response = link.pending[0][link.pending[0].size() - 1];
    done.push_back(reads[1]);
    done.push_back(reads[3]);
    host.complete(done, 2);
    completion = link.pending[1][link.pending[1].size() - 1];
    completion.after = response;
    completion.after_delay = 1;
    settle();
    check(12'h214);

    // Count the data of the live reads
    host.transfer(reads[0]);
    host.transfer(reads[2]);
    settle_link();
    check(12'h800 + 12'(64 * 3) + 12'h24);

    // Complete the rest and see that no page is left
    rest.push_back(block);
    rest.push_back(reads[0]);
    rest.push_back(reads[2]);
    host.complete(rest, 4);
    host.ring_cq(3);
    settle();
    check(12'h220);
  endtask

  // Fill ways 0 to 2 of an empty set, free way 0 and install into it again
  task reuse_low_way();
    nct_command filled [$];
    nct_command fetched [$];
    nct_command single [$];
    nct_command late;
    int set = 0;
    bit [43:0] probe;
    while (set < 127) begin
      probe = 0;
      probe[6:0] = 7'(set);
      if (model.set_fill(probe) == 0)
        break;
      set++;
    end
    nct_report::note($sformatf("page-map set %0d: three pages, the first freed, then a fourth", set));
    for (int i = 0; i < 3; i++) begin
      filled.push_back(on_page(1 + i, host.new_page_in_set(set, 0)));
      host.submit(filled[i]);
      host.ring_sq(filled[i].queue);
      host.fetch_some(filled[i].queue, 1, 0, fetched);
      settle_link();
      sync_map();
    end
    single.push_back(filled[0]);
    host.complete(single, 1);
    settle();

    // Install a fourth page into way 0 while way 2 stays live
    late = on_page(4, host.new_page_in_set(set, 0));
    host.submit(late);
    host.ring_sq(4);
    host.fetch_some(4, 1, 0, fetched);
    settle_link();
    sync_map();
    check(12'h220);
    single.delete();
    for (int i = 1; i < 3; i++)
      single.push_back(filled[i]);
    single.push_back(late);
    host.complete(single, 1);
    settle();
    check(12'h220);
  endtask

  // Wait for the core clock edge that starts the 147 ns period in which both clocks repeat their phase
  task align_clocks();
    realtime now;
    do begin
      @(posedge ctrl.cor_clk);
      now = $realtime;
    end while (now - 147.0 * $floor(now / 147.0) > 1.0);
  endtask

  // Complete a command while its second page still waits to install, and insert a new command into the
  // freed way-1 entry in the next cycle. The events retire one per core cycle behind a parked record, so
  // each doorbell moves the completion one cycle along the install. The completed command keeps no page.
  task install_race(int offset);
    nct_command blocker;
    nct_command done;
    nct_command newcomer;
    nct_command list [$];
    nct_command fetched [$];
    nct_tlp gate;
    nct_tlp completion;
    nct_tlp response;
    bit [15:0] cid = 16'h5000 + 16'(64 * (offset - RACE_FIRST));
    bit [15:0] blocker_cid;
    bit [31:0] bytes_before;
    bit [31:0] bytes_after;
    int set0;
    int set1;

    // Pick a key with both sets free, and a blocker for its way-0 set
    do begin
      cid++;
      set0 = nct_ref_model::table_set(0, 1, cid);
      set1 = nct_ref_model::table_set(1, 1, cid);
    end while (model.ways[0][set0].valid || model.ways[1][set1].valid);
    blocker_cid = cid;
    do
      blocker_cid++;
    while (nct_ref_model::table_set(0, 1, blocker_cid) != set0
           || nct_ref_model::table_set(1, 1, blocker_cid) == set1 || model.table_holds(1, blocker_cid));

    // The new command's CID differs by E7BBh, whose CRC is zero in both ways, so it hashes to the same sets
    if (nct_ref_model::table_set(0, 1, cid ^ 16'hE7BB) != set0
        || nct_ref_model::table_set(1, 1, cid ^ 16'hE7BB) != set1)
      nct_report::fail($sformatf("install race: CID %04h and %04h do not share both table sets", cid,
                                 cid ^ 16'hE7BB));
    blocker = new(1, blocker_cid, 8'h00);
    done = host.command(1, cid, 8'h02, LAYOUT_PRP, 2, 512, 0);
    newcomer = host.command(1, cid ^ 16'hE7BB, 8'h02, LAYOUT_PRP, 1, 512, 0);
    nct_report::note($sformatf("install race, offset %0d: CID %04h in way 1 set %0d behind %04h, then %04h",
                               offset, cid, set1, blocker_cid, newcomer.cid));

    // Fill way 0 of the set, so that both commands go to way 1
    host.submit(blocker);
    host.ring_sq(1);
    host.fetch_some(1, 1, 0, fetched);
    settle();
    host.submit(done);
    host.submit(newcomer);
    host.ring_sq(1);
    settle_link();

    // Queue the fetch, the doorbells, the completion entry and the new fetch behind a parked record
    stall_port(2);
    link.pack_two = 0;
    host.fetch_some(1, 1, 0, fetched);
    gate = link.pending[0][link.pending[0].size() - 1];
    for (int i = 0; i < offset; i++) begin
      gate = host.doorbell_tlp(15, 0, 16'h0000);
      link.send(gate);
    end
    host.fetch_some(1, 1, 0, fetched);
    response = link.pending[0][link.pending[0].size() - 1];
    list.push_back(done);
    host.complete(list, 1);
    completion = link.pending[1][link.pending[1].size() - 1];
    completion.after = gate;
    completion.after_delay = 1;
    response.after = completion;
    response.after_delay = 2;
    settle_link();
    link.pack_two = 1;
    wait_ns(100);
    align_clocks();
    trace.mode = READY_HIGH;
    settle();
    check(12'h220);
    if (!model.ways[1][set1].valid || model.ways[1][set1].cid != newcomer.cid)
      nct_report::fail($sformatf("install race: the model does not hold CID %04h in way 1 set %0d", newcomer.cid,
                                 set1));

    // The completed command's pages are gone and the new command's page is held
    read(12'h864, bytes_before);
    foreach (done.data_address[i])
      void'(host.device_write(done.data_address[i], 64));
    void'(host.device_write(newcomer.data_address[0], 64));
    settle_link();
    read(12'h864, bytes_after);
    if (bytes_after - bytes_before != 32'd64)
      nct_report::fail($sformatf("install race, offset %0d: pages of CID %04h (completed) and %04h (live) took %0d bytes, not 64",
                                 offset, cid, newcomer.cid, bytes_after - bytes_before));
    check(12'h864);

    // Complete the rest
    list.delete();
    list.push_back(newcomer);
    list.push_back(blocker);
    host.complete(list, 1);
    host.ring_cq(1);
    host.ring_cq(2);
    settle();
  endtask

endclass
