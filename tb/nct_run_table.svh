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
    stall_port(victim.queue);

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

  // A read whose insert fails installs no pages, and its completion is untracked
  task failed_insert(int q);
    nct_command c;
    nct_command list [$];
    bit [31:0] used_before;
    bit [31:0] used_after;
    bit [15:0] cid;
    int first;
    int tries = 0;
    do begin
      cid = 16'(rng.below(65536));
      tries++;
    end while ((model.table_has_room(q, cid) || model.table_holds(q, cid)) && tries < 4000);
    if (tries == 4000) begin
      nct_report::note("no full set to make an insert fail");
      return;
    end
    c = host.command(q, cid, 8'h02, LAYOUT_PRP, 2, 512, 0);
    read(12'h220, used_before);
    host.submit(c);
    host.ring_sq(q);
    fetch_all('{q}, list);
    settle();
    read(12'h220, used_after);
    if (used_after != used_before)
      nct_report::fail($sformatf("queue %0d CID %04h found no table entry, yet MAP_USED went from %0d to %0d", q, cid,
                                 used_before, used_after));
    check(12'h210);

    first = scoreboard.history.size();
    host.complete(list, 1);
    settle();
    expect_result("completion after a failed insert", first, RECORD_UNTRACKED, 0, 0);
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
    stall_port(q);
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
    failed_insert(io_queues[0]);
    finish_all(fetched);

    insert_lookup_hazard(2);
    check(12'h210);

    // Queue 1 again, large enough for the fill of case P3
    reopen_queue(1, 128, 128);
    case_p1();
    case_p2();
    case_p3();
    case_p4();
    case_p5("P5 same bin", 0, READY_HIGH);
    case_p5("P5 other bin of the word", 1, READY_HIGH);
    case_p5("P5 same bin, port paused", 0, READY_PAUSE);
    case_p5("P5 other bin, port paused", 1, READY_PAUSE);
  endtask

  // Two records must leave the port the given number of cycles apart
  function void expect_spacing(string name, int index, int cycles);
    if (index + 1 >= scoreboard.history_cycle.size())
      return;
    if (scoreboard.history_cycle[index + 1] - scoreboard.history_cycle[index] != longint'(cycles))
      nct_report::fail($sformatf("%s: records %0d and %0d left the port %0d cycles apart, not %0d, so their events did not retire back to back",
                                 name, index, index + 1,
                                 scoreboard.history_cycle[index + 1] - scoreboard.history_cycle[index], cycles));
  endfunction

  function nct_command flush(bit [15:0] cid);
    nct_command c = new(1, cid, 8'h00);
    return c;
  endfunction

  // Protocol model case P1: completion entries of one queue in consecutive cycles
  task case_p1();
    nct_command pair [$];
    nct_command fetched [$];
    int first;
    for (int i = 0; i < 2; i++) begin
      pair.push_back(flush(host.cid(1)));
      host.submit(pair[i]);
    end
    host.ring_sq(1);
    fetch_all('{1}, fetched);
    settle();

    first = scoreboard.history.size();
    stall_port(2);
    host.complete(pair, 2);
    settle_link();
    release_port();
    expect_result("P1 slot 0", first + 1, RECORD_COMPLETED, 0, 0);
    expect_result("P1 slot 1", first + 2, RECORD_COMPLETED, 0, 0);
    expect_spacing("P1", first + 1, 1);
  endtask

  // Protocol model case P2: a fetch and the completion entry of the same command in consecutive cycles
  task case_p2();
    nct_command list [$];
    nct_tlp response;
    nct_tlp entry;
    int first;
    host.submit(flush(16'h0000));
    host.ring_sq(1);
    settle_link();

    first = scoreboard.history.size();
    stall_port(2);
    host.fetch_some(1, 1, 0, list);
    response = link.pending[0][link.pending[0].size() - 1];
    host.complete(list, 1);
    entry = link.pending[1][link.pending[1].size() - 1];
    entry.after = response;
    entry.after_delay = 2;
    settle_link();
    release_port();
    expect_result("P2", first + 1, RECORD_COMPLETED, 0, 0);
  endtask

  // Send the completion entry of one command, then the fetch of another two link cycles behind it
  task free_then_insert(nct_command done, nct_command newcomer);
    nct_command list [$];
    nct_tlp request;
    nct_tlp response;
    nct_tlp completion;
    host.submit(newcomer);
    host.ring_sq(newcomer.queue);
    settle_link();
    stall_port(2);
    host.fetch_some(newcomer.queue, 1, 0, list);
    request = link.pending[1][link.pending[1].size() - 1];
    response = link.pending[0][link.pending[0].size() - 1];
    list.delete();
    list.push_back(done);
    host.complete(list, 1);
    completion = link.pending[1][link.pending[1].size() - 1];
    completion.after = request;
    completion.after_delay = 40;
    response.after = completion;
    response.after_delay = 2;
    settle_link();
    release_port();
  endtask

  // First CID after 0000h that shares its way-0 set on queue 1
  function bit [15:0] way0_partner();
    bit [15:0] cid = 16'h0001;
    while (nct_ref_model::table_set(0, 1, cid) != nct_ref_model::table_set(0, 1, 16'h0000))
      cid++;
    return cid;
  endfunction

  // Protocol model case P3: a completion frees way 0 for a fetch behind it while way 1 and the overflow store are full
  //
  // 0101h and 0202h to 2222h do not share sets with 0000h under the CRC hashes, so the fill is built from the hash.
  // CIDs of one queue fall in pairs that share both sets (they differ by E7BBh). The first of a pair goes to way 1
  // behind 0000h in way 0 and the second to the overflow store, so 32 pairs fill the store.
  task case_p3();
    nct_command head = flush(16'h0000);
    nct_command newcomer = flush(way0_partner());
    nct_command fill [$];
    nct_command list [$];
    nct_command fetched [$];
    bit [31:0] failures_before;
    bit [31:0] failures_after;
    int set0 = nct_ref_model::table_set(0, 1, 16'h0000);
    int taken [int];
    int first;
    if (model.table_used != 0)
      nct_report::fail($sformatf("P3 needs an empty table, %0d entries are live", model.table_used));
    fill.push_back(flush(newcomer.cid ^ 16'hE7BB));
    taken[nct_ref_model::table_set(1, 1, newcomer.cid)] = 1;
    taken[nct_ref_model::table_set(1, 1, 16'h0000)] = 1;
    for (int cid = 1; cid < 65536 && fill.size() < 65; cid++) begin
      int set1 = nct_ref_model::table_set(1, 1, 16'(cid));
      if (nct_ref_model::table_set(0, 1, 16'(cid)) != set0 || taken.exists(set1))
        continue;
      taken[set1] = 1;
      fill.push_back(flush(16'(cid)));
      fill.push_back(flush(16'(cid) ^ 16'hE7BB));
    end

    host.submit(head);
    foreach (fill[i])
      host.submit(fill[i]);
    host.ring_sq(1);
    fetch_all('{1}, fetched);
    settle();
    nct_report::note($sformatf("P3: %0d fetches behind 0000h, %0d entries in the overflow store, way 1 of CID %04h taken: %0d",
                               fill.size(), model.overflow_used(), newcomer.cid,
                               model.ways[1][nct_ref_model::table_set(1, 1, newcomer.cid)].valid));
    if (model.table_has_room(1, newcomer.cid))
      nct_report::fail("P3: the fill leaves room for the fetch behind the completion");
    read(12'h210, failures_before);

    first = scoreboard.history.size();
    free_then_insert(head, newcomer);
    read(12'h210, failures_after);
    if (failures_after != failures_before)
      nct_report::fail($sformatf("P3: INSERT_FAILURES moved from %0d to %0d", failures_before, failures_after));
    expect_result("P3 completion of 0000h", first + 1, RECORD_COMPLETED, 0, 0);

    list.push_back(newcomer);
    host.complete(list, 1);
    settle();
    expect_result($sformatf("P3 completion of %04h", newcomer.cid), first + 2, RECORD_COMPLETED, 0, 0);
    host.complete(fill, 4);
    host.ring_cq(1);
    settle();
  endtask

  // Protocol model case P4: as P3 with way 1 and the overflow store empty, so the insert and the clear meet
  task case_p4();
    nct_command head = flush(16'h0000);
    nct_command newcomer = flush(way0_partner());
    nct_command list [$];
    nct_command fetched [$];
    int first;
    host.submit(head);
    host.ring_sq(1);
    fetch_all('{1}, fetched);
    settle();

    first = scoreboard.history.size();
    free_then_insert(head, newcomer);
    list.push_back(newcomer);
    host.complete(list, 1);
    settle();
    expect_result("P4 completion of 0000h", first + 1, RECORD_COMPLETED, 0, 0);
    expect_result($sformatf("P4 completion of %04h", newcomer.cid), first + 2, RECORD_COMPLETED, 0, 0);
  endtask

  // Protocol model case P5: two completed reads in one histogram word in consecutive cycles
  //
  // The reads are fetched 350 or 20 link cycles apart and complete in one write 700 cycles after the first fetch,
  // which puts their latencies in one bin (log2 9) or in the two bins of one word (log2 9 and 8).
  task case_p5(string name, bit other_bin, ready_mode_t mode);
    nct_command older = host.command(1, host.cid(1), 8'h02, LAYOUT_PRP, 1, 512, 0);
    nct_command younger = host.command(1, host.cid(1), 8'h02, LAYOUT_PRP, 1, 512, 0);
    nct_command pair [$];
    nct_command fetched [$];
    nct_command stall [$];
    nct_command dummy = new(2, 16'hFFFF, 8'h00);
    longint unsigned start;
    trace_record_t first_record;
    trace_record_t second_record;
    bit [31:0] counts [2];
    bit [31:0] value;
    int first;
    host.submit(older);
    host.submit(younger);
    host.ring_sq(1);
    settle_link();
    trace.mode = READY_LOW;
    cor_cycles(4);

    first = scoreboard.history.size();
    start = link.cycle + 20;
    host.fetch_some(1, 1, 0, fetched);
    link.pending[1][link.pending[1].size() - 1].not_before = start;
    host.fetch_some(1, 1, 0, fetched);
    link.pending[1][link.pending[1].size() - 1].not_before = start + (other_bin ? 350 : 20);
    while (model.table_holds(2, dummy.cid))
      dummy.cid--;
    stall.push_back(dummy);
    host.complete(stall, 1);
    link.pending[1][link.pending[1].size() - 1].not_before = start + 600;
    pair.push_back(older);
    pair.push_back(younger);
    host.complete(pair, 2);
    link.pending[1][link.pending[1].size() - 1].not_before = start + 700;
    read(12'h420, counts[0]);
    read(12'h424, counts[1]);
    settle_link();
    release_port(mode);

    first_record = scoreboard.history[first + 1];
    second_record = scoreboard.history[first + 2];
    if (other_bin ? (first_record.bin[7:1] != second_record.bin[7:1] || first_record.bin == second_record.bin)
                  : first_record.bin != second_record.bin)
      nct_report::fail($sformatf("%s: the latencies %0d and %0d give bins %02h and %02h, which the case does not want",
                                 name, first_record.latency, second_record.latency, first_record.bin,
                                 second_record.bin));
    expect_result(name, first + 1, RECORD_COMPLETED, 0, 0);
    expect_result(name, first + 2, RECORD_COMPLETED, 0, 0);
    expect_spacing(name, first + 1, (mode == READY_PAUSE) ? 2 : 1);
    check(12'h400 + 12'(4 * first_record.bin));
    check(12'h400 + 12'(4 * second_record.bin));

    // Reads fall in class 0, so the word holds bins 8 and 9
    read(12'h420, value);
    if (value - counts[0] != (other_bin ? 1 : 0))
      nct_report::fail($sformatf("%s: HIST[8] grew by %0d", name, value - counts[0]));
    read(12'h424, value);
    if (value - counts[1] != (other_bin ? 1 : 2))
      nct_report::fail($sformatf("%s: HIST[9] grew by %0d", name, value - counts[1]));
  endtask

endclass
