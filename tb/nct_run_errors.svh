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

  // Entries without commands, one per beat, against a stalled port
  task overflow(int q, int count);
    nct_command dummies [$];
    bit [31:0] value;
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
    model.release_overflow(dropped);
    trace.mode = READY_HIGH;
    settle();
    check(12'h10C);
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

  task body();
    nct_command fetched [$];
    nct_command list [$];
    nct_command lost;
    nct_command reuse;
    nct_tlp tlp;
    bit [31:0] words [$];
    int saved_queues [$];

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

    // FIFO overflow and the gap record
    overflow(2, 200);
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

    // A submission fetch that starts inside an entry
    fetched.delete();
    for (int i = 0; i < 3; i++)
      host.submit(host.command(5, host.cid(5), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(5);
    void'(host.device_read(host.sq_base[5] + 64'(64 * host.fetch_head[5] + 32), 128, 0));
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
  endtask

endclass
