// Overflow, protocol errors and bad traffic

class nct_run_errors extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("errors", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 250;
  endfunction

  task submit_fetch(int q, int count, ref nct_command fetched [$]);
    for (int i = 0; i < count; i++)
      host.submit(host.command(q, host.cid(q), random_opcode(0), LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(q);
    fetch_all('{q}, fetched);
    settle();
  endtask

  // Entries without commands, one per beat, against a stalled port. The gap names the oldest lost
  // entry, and its timestamp less the model's gives the offset of the block's timestamps.
  task overflow(int q, int count, output int offset);
    nct_command dummies [$];
    bit [31:0] value;
    bit [31:0] oldest;
    trace_record_t gap;
    int dropped;
    for (int i = 0; i < count; i++) begin
      nct_command c = new(q, 16'(16'hC000 + i), 8'h00);
      dummies.push_back(c);
    end
    trace.mode = READY_LOW;
    model.set_hold(1);
    cor_cycles(4);
    link.pack_two = 0;
    host.complete(dummies, 1);
    settle_link();
    link.pack_two = 1;
    wait_ns(200);
    read(12'h110, value);
    dropped = int'(value) - int'(model.events_dropped);

    // The FIFO keeps 128 and the core holds a few more, so the drop count depends on the pipeline
    nct_report::note($sformatf("FIFO overflow dropped %0d of %0d events", dropped, count));
    if (dropped < 1 || dropped > count - 128)
      nct_report::fail($sformatf("%0d events dropped out of %0d, outside 1 to %0d", dropped, count, count - 128));
    oldest = model.held_timestamp(dropped);
    model.release_overflow(dropped);
    trace.mode = READY_HIGH;
    settle();
    check(12'h10C);
    gap = scoreboard.history[scoreboard.history.size() - 1];
    if (gap.kind != RECORD_GAP || gap.cid != 16'(dropped))
      nct_report::fail($sformatf("the overflow of %0d entries ended with %s, not its gap", dropped,
                                 nct_report::record_text(gap)));
    offset = int'(gap.latency - oldest);
    nct_report::note($sformatf("timestamp offset: the gap names link cycle %0d, the model %0d", gap.latency, oldest));
  endtask

  // A CQ head doorbell and then single-entry completion writes, one a beat, against a stalled port that is
  // ready again after 400 ns, while the writes still come. The FIFO fills and drops in runs, each with its
  // gap. The model takes the losses from the gap records, each of which must name the oldest event that
  // it counts, and checks them against the counters.
  task stream_after_stall(int q, int count, int offset);
    bit [11:0] counted [5] = '{12'h10C, 12'h110, 12'h114, 12'h224, 12'h104};
    bit [31:0] first_counts [5];
    bit [31:0] delta [5];
    bit [31:0] value;
    bit [15:0] id = 16'hA000;
    nct_tlp doorbell;
    longint unsigned start;
    int dropped;
    int gaps;
    int lookup_lost;
    int first_drop;
    settle();
    if (!scoreboard.idle() || model.fifo.size() != 0) begin
      nct_report::fail("records or events are still outstanding before the stream");
      return;
    end
    foreach (counted[i])
      read(counted[i], first_counts[i]);
    trace.mode = READY_LOW;
    model.set_hold(1);
    cor_cycles(4);

    // Queue the doorbell and the writes, one TLP per cycle
    start = link.cycle + 10;
    doorbell = host.doorbell_tlp(q, 1, 16'(host.cq_tail[q]));
    doorbell.not_before = start;
    link.send(doorbell);
    for (int i = 0; i < count; i++) begin
      nct_command single [$];
      nct_command entry;
      while (model.table_holds(q, id))
        id++;
      entry = new(q, id, 8'h00);
      id++;
      single.push_back(entry);
      host.complete(single, 1);
      link.pending[1][link.pending[1].size() - 1].not_before = start + 1 + longint'(i);
    end
    nct_report::note($sformatf("stream of %0d completion writes from link cycle %0d, the port ready again after 400 ns",
                               count, start + 1));
    while (link.cycle < start + 401)
      lnk_cycles(1);
    trace.mode = READY_HIGH;
    settle_link();
    wait_retired(first_counts[0], first_counts[3]);
    foreach (counted[i]) begin
      read(counted[i], value);
      delta[i] = value - first_counts[i];
    end
    if (delta[4] != 32'(count))
      nct_report::fail($sformatf("the block saw %0d upstream TLPs over the stream of %0d", delta[4], count));

    // Learn the losses from the gap records, then check them against the counters
    model.release_stream(offset, dropped, gaps, lookup_lost, first_drop);
    nct_report::note($sformatf("stream: %0d events written, %0d dropped at the FIFO in %0d gaps, %0d lost at the lookup queue",
                               delta[0], dropped, gaps, lookup_lost));
    if (delta[1] != 32'(dropped))
      nct_report::fail($sformatf("EVENTS_DROPPED moved by %0d over the stream, its %0d gap records count %0d",
                                 delta[1], gaps, dropped));
    if (delta[2] != 32'(lookup_lost))
      nct_report::fail($sformatf("LOOKUP_DROPS moved by %0d over the stream, %0d entries outside the gaps gave no record",
                                 delta[2], lookup_lost));
    settle();
    check(12'h10C);
    check(12'h110);
    check(12'h114);
  endtask

  function nct_command flush(bit [15:0] cid);
    nct_command c = new(1, cid, 8'h00);
    return c;
  endfunction

  // Protocol model case M1: tracing starts while the device writes phase 1 at the end of the queue
  task case_m1();
    nct_command earlier [$];
    nct_command pair [$];
    int first;
    for (int i = 0; i < 3; i++)
      earlier.push_back(flush(16'(16'h0F00 + i)));
    host.complete(earlier, 1);
    settle_link();

    first = scoreboard.history.size();
    set_tracer(1);
    pair.push_back(flush(host.cid(1)));
    pair.push_back(flush(host.cid(1)));
    fetch_each(pair);
    complete_each(pair);
    settle();
    expect_result("M1 gap", first, RECORD_GAP, 0, 0);
    expect_result("M1 slot 0", first + 1, RECORD_COMPLETED, 0, 1);
    expect_result("M1 slot 1", first + 2, RECORD_COMPLETED, 0, 0);
  endtask

  // Protocol model case M2: lost completion before a wrap
  task case_m2();
    nct_command leading [$];
    nct_command lost [$];
    nct_command trailing [$];
    int first;
    reopen_queue(1, 3, 3);
    for (int i = 0; i < 2; i++)
      leading.push_back(flush(host.cid(1)));
    lost.push_back(flush(host.cid(1)));
    for (int i = 0; i < 2; i++)
      trailing.push_back(flush(host.cid(1)));
    first = scoreboard.history.size();
    fetch_each(leading);
    complete_each(leading);
    fetch_each(lost);
    complete_each(lost, 1);
    fetch_each(trailing);
    complete_each(trailing);
    settle();
    expect_result("M2 slot 0 after the wrap", first + 2, RECORD_COMPLETED, 1, 1);
    expect_result("M2 slot 1 after the wrap", first + 3, RECORD_COMPLETED, 0, 0);
  endtask

  // Protocol model case M3: completion entry before a wrap seen twice
  task case_m3();
    nct_command leading [$];
    nct_command repeated [$];
    nct_command trailing [$];
    int first;
    reopen_queue(1, 3, 3);
    for (int i = 0; i < 2; i++)
      leading.push_back(flush(host.cid(1)));
    repeated.push_back(flush(host.cid(1)));
    for (int i = 0; i < 2; i++)
      trailing.push_back(flush(host.cid(1)));
    first = scoreboard.history.size();
    fetch_each(leading);
    complete_each(leading);
    fetch_each(repeated);
    host.complete(repeated, 1);
    link.send(link.pending[1][link.pending[1].size() - 1].copy());
    settle_link();
    fetch_each(trailing);
    complete_each(trailing);
    settle();
    expect_result("M3 slot 2", first + 2, RECORD_COMPLETED, 0, 0);
    expect_result("M3 slot 2 again", first + 3, RECORD_UNTRACKED, 1, 1);
    expect_result("M3 slot 0 after the wrap", first + 4, RECORD_COMPLETED, 0, 0);
    expect_result("M3 slot 1 after the wrap", first + 5, RECORD_COMPLETED, 0, 0);
  endtask

  // Protocol model case M5: lost completion, then its CID fetched again
  task case_m5();
    nct_command stale [$];
    nct_command reuse [$];
    int first;
    reopen_queue(1, 3, 3);
    stale.push_back(flush(16'h0000));
    reuse.push_back(flush(16'h0000));
    first = scoreboard.history.size();
    fetch_each(stale);
    complete_each(stale, 1);
    fetch_each(reuse);
    complete_each(reuse);
    settle();
    expect_result("M5", first, RECORD_COMPLETED, 1, 0, 1);
    expect_table_empty("M5");
  endtask

  // Protocol model case M6: two lost completions of one CID, then a triple hit
  task case_m6();
    nct_command single [$];
    int first;
    reopen_queue(1, 3, 3);
    first = scoreboard.history.size();
    for (int i = 0; i < 3; i++) begin
      single.delete();
      single.push_back(flush(16'h0000));
      fetch_each(single);
      complete_each(single, i < 2);
    end
    settle();
    expect_result("M6", first, RECORD_COMPLETED, 1, 0, 1);
    expect_table_empty("M6");
  endtask

  // Protocol model case M7: lost completion, then the fetch of the reused CID lost too
  task case_m7();
    nct_command stale [$];
    nct_command reuse [$];
    nct_command fetched [$];
    int first;
    reopen_queue(1, 3, 3);
    stale.push_back(flush(16'h0000));
    reuse.push_back(flush(16'h0000));
    first = scoreboard.history.size();
    fetch_each(stale);
    complete_each(stale, 1);
    host.submit(reuse[0]);
    host.ring_sq(1);
    host.fetch_some(1, 1, 0, fetched);
    link.pending[0][link.pending[0].size() - 1].error = 1;
    settle_link();
    complete_each(reuse);
    settle();
    expect_result("M7", first, RECORD_COMPLETED, 1, 0, 0);
    nct_report::note("NOTE known limitation: a completion whose own fetch was lost names the stale command with its CID (M7)");
    expect_table_empty("M7");
  endtask

  task expect_table_empty(string name);
    bit [31:0] value;
    read(12'h21C, value);
    if (value != 0)
      nct_report::fail($sformatf("%s: TABLE_USED reads %0d afterwards, the case states 0", name, value));
  endtask

  // A four-entry fetch whose last beat is errored keeps the entries of its earlier beats
  task errored_batch(int q);
    nct_command batch [$];
    nct_command fetched [$];
    int first;
    for (int i = 0; i < 4; i++) begin
      batch.push_back(host.command(q, host.cid(q), 8'h00, LAYOUT_NONE, 0, 0, 0));
      host.submit(batch[i]);
    end
    host.ring_sq(q);
    host.fetch_some(q, 4, 0, fetched);
    link.pending[0][link.pending[0].size() - 1].error = 1;
    settle();
    first = scoreboard.history.size();
    host.complete(batch, 4);
    settle();
    for (int i = 0; i < 3; i++)
      expect_result("errored fetch, entry from an earlier beat", first + i, RECORD_COMPLETED, 0, 0);
    expect_result("errored fetch, entry in the errored beat", first + 3, RECORD_UNTRACKED, 0, 0);
  endtask

  // A read issued while the tracer is disabled leaves its tag unknown, also when the tag last fetched an entry
  task tag_while_disabled(int q);
    nct_command fetched [$];
    bit [31:0] none [$];
    bit [31:0] words [$];
    bit [63:0] buffer = {8'h00, host.new_page(0), 12'h000};
    bit [63:0] page = {8'h00, host.new_page(0), 12'h000};
    host.submit(host.command(q, host.cid(q), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(q);
    host.fetch_some_tagged(q, 8'h33, fetched);
    settle();

    // Read a buffer on the same tag while disabled and answer it once enabled. The buffer reads as a write command.
    set_tracer(0);
    link.send(nct_tlp::memory(1, 0, buffer, 16, 8'h33, none));
    settle_link();
    set_tracer(1);
    for (int i = 0; i < 16; i++)
      words.push_back(rng.word());
    words[0] = 32'h0000_0001;
    words[6] = page[31:0];
    words[7] = page[63:32];
    host.answer(null, 8'h33, buffer, 64, 0, words);
    settle_link();
    drain_records();
    check(12'h118);
    check(12'h21C);
    check(12'h220);
    host.complete(fetched, 1);
    settle();
  endtask

  // Queue a TLP with a digest whose last beat is errored, from DW place of its first beat, then its clean replay
  function void send_replayed(nct_tlp tlp, int place);
    nct_tlp replay;
    tlp.add_digest(rng.word());
    replay = tlp.copy();
    tlp.error = 1;
    tlp.place = place;
    link.send(tlp);
    link.send(replay);
  endfunction

  // Errored writes of eight DWs and a digest from every start DW, to data pages below and above 4 GB and to a CQ
  // above 4 GB
  task digest_writes(int q);
    nct_command below = host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 1, 4096, 0);
    nct_command above = host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 1, 4096, 1);
    nct_command fetched [$];
    nct_command single [$];
    bit [31:0] payload [$];
    host.submit(below);
    host.submit(above);
    for (int i = 0; i < 8; i++)
      host.submit(host.command(q, host.cid(q), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(q);
    fetch_all('{q}, fetched);
    for (int place = 0; place < 8; place++) begin
      payload.delete();
      for (int i = 0; i < 5; i++)
        payload.push_back(rng.word());
      send_replayed(nct_tlp::memory(1, 1, below.dptr1 + 64'(32 * place), 5, 8'h00, payload), place);
      void'(payload.pop_back());
      send_replayed(nct_tlp::memory(1, 1, above.dptr1 + 64'(32 * place), 4, 8'h00, payload), place);
      single.delete();
      single.push_back(fetched[place + 2]);
      host.complete(single, 1);
      send_replayed(link.pending[1].pop_back(), place);
    end
    settle();
    check(12'h824 + 12'(64 * q));
    check(12'h10C);
    single.delete();
    single.push_back(below);
    single.push_back(above);
    host.complete(single, 2);
    settle();
  endtask

  // Reads of the last 20 and the last 16 bytes of an eight-entry PRP list, answered with a digest and an errored
  // last beat from every start DW, then replayed. Every four pairs settle, so that at most sixteen page installs
  // are in flight.
  task digest_lists(int q);
    nct_command c = host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 9, 4096, 0);
    nct_command fetched [$];
    host.submit(c);
    host.ring_sq(q);
    fetch_all('{q}, fetched);
    for (int words = 5; words >= 4; words--)
      for (int place = 0; place < 8; place++) begin
        void'(host.device_read(c.list_address[0] + 64'(64 - 4 * words), 4 * words, 0));
        send_replayed(link.pending[0].pop_back(), place);
        if (place % 4 == 3)
          settle_events();
      end
    host.complete(fetched, 1);
    settle();
  endtask

  // Read a list in one completion whose last beat is errored, starting at DW place
  function void read_errored(bit [63:0] address, int bytes, int place);
    nct_tlp tlp;
    void'(host.device_read(address, bytes, 0));
    tlp = link.pending[0][link.pending[0].size() - 1];
    tlp.error = 1;
    tlp.place = place;
  endfunction

  task settle_events();
    settle();
    check(12'h10C);
  endtask

  // Walked completions over three or four beats with an errored last beat
  task errored_walks(int q);
    nct_command seven = host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 8, 4096, 0);
    nct_command six = host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 7, 4096, 0);
    nct_command three = host.command(q, host.cid(q), 8'h02, LAYOUT_SGL_SEGMENT, 3, 4096, 0);
    nct_command eight = host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 9, 4096, 0);
    nct_command fetched [$];
    nct_tlp tlp;
    host.submit(seven);
    host.submit(six);
    host.submit(three);
    host.submit(eight);
    host.ring_sq(q);
    fetch_all('{q}, fetched);

    // Seven entries from DW 6, whose first four end in the errored beat
    read_errored(seven.list_address[0], 56, 6);
    settle_events();

    // Six entries and three descriptors from DW 3, whose first group ends a beat before the errored one
    read_errored(six.list_address[0], 48, 3);
    read_errored(three.list_address[0], 48, 3);
    settle_events();

    // Eight entries from DW 2 and from DW 3, and five DWs from DW 1, whose errored beat holds only the fifth
    read_errored(eight.list_address[0], 64, 2);
    read_errored(eight.list_address[0], 64, 3);
    read_errored(six.list_address[0], 20, 1);
    settle_events();

    // One submission entry with a digest alone in the errored last beat
    host.submit(host.command(q, host.cid(q), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(q);
    host.fetch_some(q, 1, 0, fetched);
    tlp = link.pending[0][link.pending[0].size() - 1];
    tlp.add_digest(rng.word());
    tlp.error = 1;
    tlp.place = 5;
    settle_events();
    host.complete(fetched, 1);
    settle();
  endtask

  // A walked submission completion from DW 0 whose errored last beat loses its last entry, with
  // single-entry completion writes upstream from its third beat on, one every other beat. The writes
  // wait behind the walk in reserved entries, and the entries that the walk leaves unused, one for the
  // lost entry and one of the bound, must be closed by skip entries. The entries that stand complete
  // in those writes, the rest in one write after 10 us.
  task errored_walk_behind(int count, int writes);
    nct_command fetched [$];
    nct_command single [$];
    nct_command later [$];
    nct_tlp completion;
    longint unsigned start;
    nct_report::note($sformatf("%0d submission entries in a completion with an errored last beat, %0d completion writes behind it",
                               count, writes));
    for (int i = 0; i < count; i++)
      host.submit(host.command(1, host.cid(1), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(1);
    settle_link();
    host.fetch_some(1, count, 0, fetched);
    completion = link.pending[0][link.pending[0].size() - 1];
    start = link.cycle + 60;
    completion.after = null;
    completion.not_before = start;
    completion.place = 0;
    completion.error = 1;
    for (int i = 0; i < writes; i++) begin
      single.delete();
      single.push_back(fetched[i]);
      host.complete(single, 1);
      link.pending[1][link.pending[1].size() - 1].not_before = start + 2 + longint'(2 * i);
    end
    settle_link();
    drain_records();
    check(12'h21C);
    for (int i = writes; i < count - 1; i++)
      later.push_back(fetched[i]);
    if (later.size() > 0) begin
      wait_ns(10000);
      host.complete(later, 1);
      host.ring_cq(1);
      settle();
    end
    check(12'h10C);
    check(12'h21C);
  endtask

  task body();
    nct_command fetched [$];
    nct_command list [$];
    nct_command lost;
    nct_command reuse;
    nct_tlp tlp;
    bit [31:0] words [$];
    int saved_queues [$];
    int offset;

    configure(64'h0000_0000_FEB0_1000, 0, 9);
    open_queue(0, 32, 32, 0);
    open_queue(1, 3, 3, 1);
    open_queue(2, 64, 64, 1);
    open_queue(3, 64, 64, 0);
    open_queue(4, 64, 64, 1);
    open_queue(5, 64, 64, 0);
    open_queue(6, 64, 16, 1);

    // Tracing starts inside case M1
    case_m1();

    // Message model cases on a three-entry queue 1
    trace.mode = READY_RANDOM;
    case_m5();
    case_m6();
    case_m7();
    case_m3();
    case_m2();

    // Enabling an enabled queue again keeps its expected tail and phase
    set_tracer(0);
    write(12'h814 + 12'(64 * 1), 32'h1);
    check(12'h814 + 12'(64 * 1));
    check(12'h81C + 12'(64 * 1));
    set_tracer(1);

    // A completion on a tag that no request used
    for (int i = 0; i < 4; i++)
      words.push_back(rng.word());
    host.answer(null, 8'd200, 64'h0000_0000_1234_5000, 16, 0, words);
    host.answer(null, 8'd201, 64'h0000_0000_1234_6000, 16, 0, words);
    settle_link();

    // Doorbells: a bad queue, an errored beat and a queue that is not enabled
    link.send(host.doorbell_tlp(queue_pairs + 3, 0, 16'd5));
    tlp = host.doorbell_tlp(3, 0, 16'd7);
    tlp.error = 1;
    link.send(tlp);
    link.send(host.doorbell_tlp(queue_pairs - 1, 1, 16'd9));
    settle();
    check(12'h818 + 12'(64 * 3));

    // FIFO overflow and the gap record, then a long stream against a stalled port
    overflow(2, 200, offset);
    if (offset < -8 || offset > 8)
      nct_report::fail($sformatf("the block's timestamps run %0d cycles from the model's, beyond 8", offset));
    stream_after_stall(2, 800, offset);
    submit_fetch(2, 4, fetched);
    host.complete(fetched, 2);
    settle();

    // Phase and tail errors on queue 3
    fetched.delete();
    submit_fetch(3, 4, fetched);
    link.send(host.raw_cqe(3, host.cq_tail[3], !host.phase[3], 16'd3, fetched[0].cid, 15'h0001, 16'(host.fetch_head[3])));
    host.cq_tail[3]++;
    host.cq_tail[3]++;
    link.send(host.raw_cqe(3, host.cq_tail[3], host.phase[3], 16'd3, fetched[1].cid, 15'h0002, 16'(host.fetch_head[3])));
    host.cq_tail[3]++;
    list.delete();
    list.push_back(fetched[2]);
    list.push_back(fetched[3]);
    host.complete(list, 2);
    settle();

    // Unmatched entries, one with an SQ identifier beyond the queue pairs
    link.send(host.raw_cqe(3, host.cq_tail[3], host.phase[3], 16'd3, 16'hBEEF, 15'h0, 16'd0));
    host.cq_tail[3]++;
    link.send(host.raw_cqe(3, host.cq_tail[3], host.phase[3], 16'(queue_pairs + 1), fetched[0].cid, 15'h0, 16'd0));
    host.cq_tail[3]++;
    settle();

    // Back-to-back entries across the wrap of a 16-entry completion queue
    fetched.delete();
    submit_fetch(6, 14, fetched);
    list.delete();
    for (int i = 0; i < 14; i++)
      list.push_back(fetched[i]);
    host.complete(list, 4);
    settle();
    fetched.delete();
    submit_fetch(6, 6, fetched);
    trace.mode = READY_LOW;
    cor_cycles(4);
    host.complete(fetched, 4);
    settle_link();
    wait_ns(100);
    trace.mode = READY_RANDOM;
    settle();

    // A lost completion, then the identifier reused: both entries match
    fetched.delete();
    submit_fetch(4, 2, fetched);
    lost = fetched[0];
    list.delete();
    list.push_back(lost);
    host.complete(list, 1);
    link.pending[1][link.pending[1].size() - 1].error = 1;
    settle();
    reuse = new(4, lost.cid, 8'h08);
    list.delete();
    host.submit(reuse);
    host.ring_sq(4);
    fetch_all('{4}, list);
    settle();
    list.push_back(fetched[1]);
    host.complete(list, 2);
    settle();
    check(12'h218);

    errored_batch(5);

    // Five entries in one write
    fetched.delete();
    submit_fetch(5, 5, fetched);
    host.complete(fetched, 8);
    settle();
    check(12'h128);

    // Fetch from inside an entry, at DW 8, 4 and 12 of it
    fetched.delete();
    for (int i = 0; i < 3; i++)
      host.submit(host.command(5, host.cid(5), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(5);
    void'(host.device_read(host.sq_base[5] + 64'(64 * host.fetch_head[5] + 32), 128, 0));
    settle();
    void'(host.device_read(host.sq_base[5] + 64'(64 * host.fetch_head[5] + 16), 112, 0));
    settle();
    void'(host.device_read(host.sq_base[5] + 64'(64 * host.fetch_head[5] + 48), 144, 0));
    settle();
    fetch_all('{5}, fetched);
    host.complete(fetched, 1);
    settle();
    check(12'h124);

    // Stride of 8 bytes: a doorbell at an odd DW is ignored
    set_tracer(0);
    configure(64'h0000_0000_FEB0_1000, 1, 9);
    set_tracer(1);
    link.send(nct_tlp::memory(0, 1, host.db_page + 64'h4, 1, 8'h00, '{32'd3}));
    fetched.delete();
    submit_fetch(2, 3, fetched);
    host.complete(fetched, 3);
    host.ring_cq(2);
    settle();
    check(12'h11C);

    // Clear the histogram, the counters and the byte counts after some data traffic
    saved_queues = io_queues;
    io_queues = '{2, 3};
    io_batch(6, 100, 2, 512);
    io_queues = saved_queues;
    check_common();
    write(12'h230, 32'h3);
    wait_ns(400);
    for (bit [11:0] a = 12'h200; a <= 12'h224; a += 4)
      check(a);
    for (int q = 2; q <= 3; q++) begin
      check(12'h820 + 12'(64 * q));
      check(12'h824 + 12'(64 * q));
    end
    for (int b = 0; b < 256; b++)
      if (rng.chance(10))
        check(12'h400 + 12'(4 * b));

    // Tags across a disable, digests and errored beats of walked completions
    nct_report::note("tag read while the tracer is disabled");
    tag_while_disabled(1);
    nct_report::note("errored writes with a digest");
    digest_writes(4);
    nct_report::note("errored list completions with a digest");
    digest_lists(5);
    nct_report::note("errored walked completions over three beats");
    errored_walks(5);

    // Walked completions with an errored last beat and completion writes behind them
    reopen_queue(1, 64, 1024);
    errored_walk_behind(16, 6);
    errored_walk_behind(8, 6);
    errored_walk_behind(4, 3);
    nct_report::note("errored completions done");
  endtask

endclass
