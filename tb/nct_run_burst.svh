// Read-request bursts, a full lookup queue and the page cache

class nct_run_burst extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("burst", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 260;
  endfunction

  // Read LOOKUP_DROPS and settle the model's stretch of timing-dependent lookups
  task settle_drops(int earlier, int requests, int completions_per_request, int least);
    bit [31:0] value;
    int drops;
    read(12'h114, value);
    drops = int'(value) - earlier;
    nct_report::note($sformatf("%0d of %0d requests dropped at the lookup queue", drops, requests));

    // The queue holds 48 and at least one request leaves it per cycle, so at most requests - 48 drop
    if (drops < least || drops > requests - 48)
      nct_report::fail($sformatf("%0d lookups dropped out of %0d, outside %0d to %0d", drops, requests, least,
                                 requests - 48));
    model.end_vague(drops, completions_per_request);
  endtask

  // Two list completions start in one beat on one tag-log bank, so the first reads as unknown
  task bank_conflict(bit [7:0] first_tag, bit [7:0] second_tag);
    nct_command pair [$];
    nct_command fetched [$];
    nct_tlp request;
    nct_tlp leader;
    nct_tlp follower;
    for (int i = 0; i < 2; i++)
      pair.push_back(host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 3, 512, 0));
    foreach (pair[i])
      host.submit(pair[i]);
    host.ring_sq(1);
    fetch_all('{1}, fetched);
    settle();

    void'(host.device_read(pair[0].list_address[0], pair[0].list_bytes[0], 0, first_tag));
    leader = link.pending[0][link.pending[0].size() - 1];
    request = host.device_read(pair[1].list_address[0], pair[1].list_bytes[0], 0, second_tag);
    follower = link.pending[0][link.pending[0].size() - 1];
    leader.after = request;
    leader.after_delay = follower.after_delay;
    settle_link();
    sync_map();
    if (leader.tag_conflict != (first_tag[0] == second_tag[0]))
      nct_report::fail($sformatf("tags %02h and %02h: the list completions did not start in one beat", first_tag,
                                 second_tag));
    check(12'h118);

    foreach (pair[i])
      host.transfer(pair[i]);
    settle_link();
    host.complete(pair, 2);
    host.ring_cq(1);
    settle();
  endtask

  task body();
    nct_command target;
    nct_command list [$];
    nct_command fetched [$];
    bit [31:0] words [$];
    bit [31:0] value;
    int earlier;
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    bit [31:0] model_hits;
    bit [43:0] page;
    nct_tlp repeated;

    setup(2, 64, 64);
    trace.mode = READY_HIGH;
    host.response_delay = 100;

    // A write command over sixteen pages above 4 GB, so that its data requests are 4 DW
    target = host.command(1, host.cid(1), 8'h01, LAYOUT_SGL_BLOCK, 16, 512, 1);
    list.push_back(target);
    host.submit(target);
    host.ring_sq(1);
    fetch_all('{1}, fetched);
    settle();

    // MRRS-512 burst over eight consecutive pages, two requests per beat
    read(12'h114, value);
    earlier = int'(value);
    model.begin_vague();
    link.requests_per_beat = 2;
    for (int i = 0; i < 64; i++)
      void'(host.device_read({target.data_address[i / 8][63:12], 12'(512 * (i % 8))}, 512, 256, i));
    settle_link();
    link.requests_per_beat = 1;
    settle_drops(earlier, 64, 2, 0);
    settle();

    // Tags 64 to 111 carry single-entry submission fetches first
    fetched.delete();
    for (int i = 0; i < 48; i++)
      host.submit(host.command(2, host.cid(2), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(2);
    for (int i = 0; i < 48; i++)
      host.fetch_some_tagged(2, 64 + i, fetched);
    settle();

    // Then a burst to distinct unmapped pages on those tags and the next 80, answered with entry-like data,
    // long enough at two per beat to overflow the lookup queue
    read(12'h114, value);
    earlier = int'(value);
    model.begin_vague();
    link.requests_per_beat = 2;
    for (int i = 0; i < 128; i++) begin
      nct_command fake = new(2, 16'(16'h8000 + i), 8'h02);
      nct_tlp request;
      bit [31:0] none [$];
      fake.dptr1 = {8'h00, host.new_page(1), 12'h000};
      host.entry_words(fake, words);
      page = host.new_page(1);
      request = nct_tlp::memory(1, 0, {8'h00, page, 12'h000}, 16, 8'(64 + i), none);
      link.send(request);
      host.answer(request, 8'(64 + i), {8'h00, page, 12'h000}, 64, 0, words);
    end
    settle_link();
    link.requests_per_beat = 1;
    settle_drops(earlier, 128, 1, 1);
    settle();

    // Read an unmapped page twice, so that the second read meets a cached miss
    page = host.new_page(1);
    void'(host.device_read({8'h00, page, 12'h000}, 64, 0));
    repeated = host.device_read({8'h00, page, 12'h040}, 64, 0);
    repeated.not_before = link.cycle + 200;
    settle();
    check(12'h118);
    check(12'h21C);

    // Page cache, with requests far enough apart that none waits on another
    read(12'h120, hits_before);
    model_hits = model.cache_hits;
    void'(host.device_read({8'h00, host.new_page(1), 12'h000}, 64, 0));
    for (int i = 0; i < 10; i++) begin
      bit [63:0] address = {target.data_address[(i == 8) ? 4 : 3][63:12], 12'(512 * (i % 8))};
      nct_tlp request = host.device_read(address, 512, 256);
      request.not_before = link.cycle + 64'(150 * (i + 1));
    end
    settle();
    read(12'h120, hits_after);
    if (hits_after - hits_before != model.cache_hits - model_hits)
      nct_report::fail($sformatf("CACHE_HITS moved by %0d over spaced requests, the model gives %0d",
                                 hits_after - hits_before, model.cache_hits - model_hits));

    cache_during_installs(1);

    // End a write at DW 4 and start a two-entry completion write at DW 5 of the same beat
    list.push_back(fetched.pop_front());
    list.push_back(fetched.pop_front());
    link.requests_per_beat = 2;
    void'(host.device_write({8'h00, host.new_page(0), 12'h000}, 8));
    host.complete(list[1:2], 2);
    settle_link();
    link.requests_per_beat = 1;

    host.complete(list[0:0], 1);
    host.complete(fetched, 4);
    host.ring_cq(1);
    host.ring_cq(2);
    settle();

    bank_conflict(8'd10, 8'd12);
    bank_conflict(8'd20, 8'd23);
    lookup_behind_install();
    every_tag(2);
    count_past_16_bits();
    small_tlp_bursts();
    pages_in_turn();
    for (int round = 0; round < 2; round++)
      cached_pages_rewritten();
    held_doorbell_runs();
    held_list_tails();
    full_rate();
    reads_during_installs();
    reads_beside_batches();
    sixteen_pages_in_turn();
  endtask

  // Hold a run of 15 SQ doorbells and a one-entry fetch completion in the downstream queues behind older
  // upstream reads, with the entry at each place in the run. An event put out of turn in the queues is
  // lost or repeated, which the drop counter and the queue registers show.
  task held_doorbell_runs();
    nct_command reader = host.command(1, host.cid(1), 8'h01, LAYOUT_SGL_BLOCK, 8, 512, 0);
    nct_command single [$];
    nct_command fetched [$];

    single.push_back(reader);
    fetch_each(single);
    settle();

    nct_report::note("a submission entry at each place in a run of 15 doorbells, held behind upstream reads");
    for (int place = 0; place < 16; place++)
      held_run(reader, place, fetched);
    settle();
    check(12'h110);
    check(12'h10C);
    check(12'h21C);
    for (bit [11:0] a = 12'h000; a <= 12'h024; a += 4)
      check(12'h800 + 12'(64 * 2) + a);

    host.complete(single, 1);
    host.ring_cq(1);
    host.complete(fetched, 4);
    host.ring_cq(2);
    settle();
  endtask

  // Fill the downstream order queue to its last place behind older upstream reads, then hold one or two
  // events with a walked PRP list completion behind them, whose last events take the queue's third place,
  // two in a cycle or the tail alone. Since the queue's places above its count keep the doorbell marks of
  // the full queue, an event put at the wrong place there is read as a doorbell.
  task held_list_tails();
    nct_command reader = host.command(1, host.cid(1), 8'h01, LAYOUT_SGL_BLOCK, 8, 512, 0);
    nct_command readers [$];
    nct_command single [$];
    nct_command shorts [$];
    nct_command walked [$];
    nct_tlp held [$];

    readers.push_back(reader);
    fetch_each(readers);
    settle();

    // Four PRP lists of two entries each, whose completions fit in one window
    for (int i = 0; i < 4; i++)
      shorts.push_back(host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, 3, 512, 0));
    fetch_each(shorts);
    settle();
    foreach (shorts[i])
      held.push_back(held_list_read(shorts[i]));
    for (int i = 0; i < 16; i++)
      held.push_back(host.doorbell_tlp(2, 0, 16'(host.sq_tail[2])));
    nct_report::note("the downstream order queue filled with four list completions and sixteen doorbells");
    held_window(reader, 26, 12, held);
    sync_map();
    check(12'h114);
    check(12'h110);
    check(12'h10C);

    nct_report::note("walked list completions of 5 to 7 entries behind one or two held events");
    for (int bells = 1; bells <= 2; bells++)
      for (int entries = 5; entries <= 7; entries++) begin
        nct_command c = host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, entries + 1, 512, 0);
        single.delete();
        single.push_back(c);
        fetch_each(single);
        settle();
        held.delete();
        held.push_back(held_list_read(c));
        for (int i = 0; i < bells; i++)
          held.push_front(host.doorbell_tlp(2, 0, 16'(host.sq_tail[2])));
        held_window(reader, 24, 12, held);
        sync_map();
        check(12'h10C);
        walked.push_back(c);
      end
    check(12'h110);
    check(12'h10C);
    check(12'h21C);

    // Every data page of the lists is counted under its command
    foreach (shorts[i])
      host.transfer(shorts[i]);
    foreach (walked[i])
      host.transfer(walked[i]);
    settle_link();
    for (bit [11:0] a = 12'h000; a <= 12'h024; a += 4)
      check(12'h800 + 12'(64 * 2) + a);

    host.complete(readers, 1);
    host.ring_cq(1);
    host.complete(shorts, 4);
    host.complete(walked, 4);
    host.ring_cq(2);
    settle();
  endtask

  // Send the device's read of a command's first list and keep back its completion
  function nct_tlp held_list_read(nct_command c);
    nct_tlp completion;
    void'(host.device_read(c.list_address[0], c.list_bytes[0], 0));
    completion = link.pending[0].pop_back();
    completion.after = null;
    return completion;
  endfunction

  // Send reads of the reader's pages two to a beat, so that the lookups fall behind, and the held downstream
  // TLPs from the given beat on, younger than the reads before them
  task held_window(nct_command reader, int reads, int delay, nct_tlp held [$]);
    bit [31:0] none [$];
    longint unsigned start;
    settle_link();
    link.requests_per_beat = 2;
    start = link.cycle + 20;
    for (int i = 0; i < reads; i++) begin
      nct_tlp request = nct_tlp::memory(1, 0, {reader.data_address[i % 8][63:12], 12'h000}, 16, 8'(host.tag()), none);
      request.not_before = start + longint'(i / 2);
      link.send(request);
    end
    foreach (held[i]) begin
      held[i].not_before = start + longint'(delay);
      link.send(held[i]);
    end
    settle_link();
    link.requests_per_beat = 1;
  endtask

  // Send 24 reads of the reader's pages two to a beat, so that the lookups fall 12 cycles behind, then
  // the doorbells with the fetch completion among them. Every downstream event is younger than every read.
  task held_run(nct_command reader, int place, ref nct_command fetched [$]);
    nct_tlp entry;
    bit [31:0] none [$];
    longint unsigned start;

    host.submit(host.command(2, host.cid(2), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.fetch_some(2, 1, 0, fetched);
    entry = link.pending[0].pop_back();
    settle_link();

    link.requests_per_beat = 2;
    start = link.cycle + 20;
    for (int i = 0; i < 24; i++) begin
      nct_tlp request = nct_tlp::memory(1, 0, {reader.data_address[i % 8][63:12], 12'h000}, 16, 8'(host.tag()), none);
      request.not_before = start + longint'(i / 2);
      link.send(request);
    end
    for (int i = 0; i < 16; i++) begin
      nct_tlp next = (i == place) ? entry : host.doorbell_tlp(2, 0, 16'(host.sq_tail[2]));
      next.after = null;
      next.not_before = start + 12;
      link.send(next);
    end
    settle_link();
    link.requests_per_beat = 1;
  endtask

  // Bursts of small TLPs at five per four beats, faster than one event per cycle, into an empty FIFO with
  // the trace port ready: 512-byte reads of the eight installed pages of a write command, with a fetch
  // outstanding across them, then CQ head doorbells. Nothing may be lost.
  task small_tlp_bursts();
    nct_command reader = host.command(1, host.cid(1), 8'h01, LAYOUT_SGL_BLOCK, 8, 512, 0);
    nct_command single [$];
    nct_command pending [$];
    bit [31:0] none [$];
    longint unsigned start;

    single.push_back(reader);
    fetch_each(single);
    settle();

    // A fetch whose completion comes after the reads, so that its tag must outlast their lookups
    for (int i = 0; i < 2; i++)
      host.submit(host.command(2, host.cid(2), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(2);
    settle_link();
    host.fetch_some(2, 2, 0, pending);
    link.requests_per_beat = 2;
    start = link.cycle + 20;
    link.pending[0][link.pending[0].size() - 1].after = null;
    link.pending[0][link.pending[0].size() - 1].not_before = start + 120;
    for (int i = 0; i < 128; i++) begin
      bit [63:0] address = {reader.data_address[(i / 8) % 8][63:12], 12'(512 * (i % 8))};
      nct_tlp request = nct_tlp::memory(1, 0, address, 128, 8'(host.tag()), none);
      request.not_before = start + longint'(4 * i / 5);
      link.send(request);
    end
    settle();
    link.requests_per_beat = 1;
    nct_report::note("128 reads at five per four beats: checking the drop counters and the bytes read");
    check(12'h110);
    check(12'h114);
    check(12'h820 + 12'(64 * 1));

    start = link.cycle + 20;
    for (int i = 0; i < 130; i++) begin
      nct_tlp doorbell = host.doorbell_tlp(2, 1, 16'(host.cq_tail[2]));
      doorbell.not_before = start + longint'(4 * i / 5);
      link.send(doorbell);
    end
    settle();
    nct_report::note("130 doorbells at five per four beats: checking the drop counters");
    check(12'h110);
    check(12'h10C);

    host.complete(single, 1);
    host.ring_cq(1);
    host.complete(pending, 2);
    host.ring_cq(2);
    settle();
  endtask

  // Reads of the eight installed pages of a write command, taken in turn at five per four beats into an
  // empty FIFO with the trace port ready, so that no read goes to the page of the read before it. Every read
  // after the first round is a cache hit, and nothing may be lost.
  task pages_in_turn();
    nct_command reader = host.command(1, host.cid(1), 8'h01, LAYOUT_SGL_BLOCK, 8, 512, 0);
    nct_command single [$];
    bit [31:0] none [$];
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    bit [31:0] model_hits;
    longint unsigned start;

    single.push_back(reader);
    fetch_each(single);
    settle();

    // Send 128 reads, page i % 8 at offset 512 x (i / 8 % 8)
    read(12'h120, hits_before);
    model_hits = model.cache_hits;
    link.requests_per_beat = 2;
    start = link.cycle + 20;
    for (int i = 0; i < 128; i++) begin
      bit [63:0] address = {reader.data_address[i % 8][63:12], 12'(512 * ((i / 8) % 8))};
      nct_tlp request = nct_tlp::memory(1, 0, address, 128, 8'(host.tag()), none);
      request.not_before = start + longint'(4 * i / 5);
      link.send(request);
    end
    settle();
    link.requests_per_beat = 1;
    nct_report::note("128 reads of eight pages in turn at five per four beats: checking the drop counters, the bytes read and the cache hits");
    check(12'h110);
    check(12'h114);
    check(12'h820 + 12'(64 * 1));
    read(12'h120, hits_after);
    nct_report::note($sformatf("CACHE_HITS moved by %0d over the reads, the model gives %0d", hits_after - hits_before,
                               model.cache_hits - model_hits));
    if (hits_after - hits_before != model.cache_hits - model_hits)
      nct_report::fail($sformatf("CACHE_HITS moved by %0d over reads of eight pages in turn, the model gives %0d",
                                 hits_after - hits_before, model.cache_hits - model_hits));

    host.complete(single, 1);
    host.ring_cq(1);
    settle();
  endtask

  // Runs of 32, 64 and 128 MRds of 512 bytes to sixteen installed pages in turn, each from an empty FIFO with
  // the trace port ready, at five per four beats (2, 2, 1, idle), at three per two beats (2, 1) and at 25 per 16
  // beats, spread evenly, just under the link's peak of 1.565 a ns. Every read takes a map read, so the lookup
  // issues one a cycle and the rest of a run waits in front of it. A run of 128 fits in the FIFO, and nothing
  // may be lost.
  task sixteen_pages_in_turn();
    nct_command reader;
    nct_command single [$];
    int lengths [3] = '{32, 64, 128};
    int beats [3] = '{4, 2, 16};
    int groups [3] = '{5, 3, 25};

    // Move to one block per page and a queue 1 of 16 submission and 1,024 completion entries
    set_tracer(0);
    configure(64'h0000_0000_FEB0_1000, 0, 12);
    set_tracer(1);
    reopen_queue(1, 16, 1024);

    // Install PRP1 and a list of 15 pages
    reader = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 16, 512, 0);
    single.push_back(reader);
    fetch_each(single);
    void'(host.device_read(reader.list_address[0], reader.list_bytes[0], 0));
    settle();

    foreach (beats[rate]) begin
      foreach (lengths[r]) begin
        bit [31:0] none [$];
        bit [31:0] lost_before;
        bit [31:0] lost_after;
        bit [31:0] bytes_before;
        bit [31:0] bytes_after;
        longint unsigned start;
        string what;

        // Send the run, page i % 16 at offset 512 x (i / 16 % 8). The two slower rates start two reads in the
        // first beats of each group.
        what = $sformatf("%0d reads of sixteen pages in turn at %0d per %0d beats", lengths[r], groups[rate],
                         beats[rate]);
        read(12'h114, lost_before);
        read(12'h860, bytes_before);
        link.requests_per_beat = 2;
        start = link.cycle + 20;
        for (int i = 0; i < lengths[r]; i++) begin
          bit [63:0] address = {reader.data_address[i % 16][63:12], 12'(512 * ((i / 16) % 8))};
          nct_tlp request = nct_tlp::memory(1, 0, address, 128, 8'(host.tag()), none);
          if (groups[rate] > 5)
            request.not_before = start + longint'(beats[rate] * i / groups[rate]);
          else
            request.not_before = start + longint'(beats[rate] * (i / groups[rate]) + (i % groups[rate]) / 2);
          link.send(request);
        end
        settle_link();
        link.requests_per_beat = 1;

        // Nothing may be lost at the lookup queue
        read(12'h114, lost_after);
        read(12'h860, bytes_after);
        nct_report::note($sformatf("%s: %0d lost at the lookup queue, READ_BYTES %0d of %0d", what,
                                   lost_after - lost_before, bytes_after - bytes_before, 512 * lengths[r]));
        if (lost_after != lost_before || bytes_after - bytes_before != 32'(512 * lengths[r]))
          nct_report::fail($sformatf("%s: LOOKUP_DROPS +%0d, queue 1's READ_BYTES %0d of %0d", what,
                                     lost_after - lost_before, bytes_after - bytes_before, 512 * lengths[r]));
        settle();
        check(12'h110);
        check(12'h114);
        check(12'h860);
      end
    end

    host.complete(single, 1);
    host.ring_cq(1);
    settle();
  endtask

  // A write's PRP list of 31 entries completes while the device reads at five per four beats: seven reads of
  // every eight go to four installed pages of queue 1 in turn, the eighth to the next of the list's pages. The
  // batches of map writes that install the list must lose no read at the lookup queue, and no event at the
  // FIFO. The list's completion starts at several offsets from the first read. A first round sends the eighth
  // reads to pages that nobody installs, and a last one to the pages of two lists of 15 entries, 80 cycles
  // apart, whose installs hold the core only briefly.
  task reads_during_installs();
    nct_command reader = host.command(1, host.cid(1), 8'h01, LAYOUT_SGL_BLOCK, 8, 512, 0);
    nct_command single [$];
    int offsets [5] = '{-8, 16, 48, 104, 152};

    single.push_back(reader);
    fetch_each(single);
    settle();

    read_round(reader, 0, 31, 0, 0);
    foreach (offsets[i])
      read_round(reader, 1, 31, offsets[i], 0);
    read_round(reader, 2, 15, 0, 80);

    host.complete(single, 1);
    host.ring_cq(1);
    settle();
  endtask

  // Send 400 reads, with the completions of the given number of queue 2 lists of the given length at the given
  // link cycles from the first read, and check what the block counted
  task read_round(nct_command reader, int lists, int entries, int first_at, int second_at);
    localparam int READS = 400;
    nct_command writers [$];
    nct_command fetched [$];
    nct_tlp completions [$];
    nct_tlp reads [$];
    bit [63:0] pages [$];
    bit [31:0] none [$];
    bit [11:0] counted [4] = '{12'h114, 12'h110, 12'h860, 12'h8A0};
    bit [31:0] first_counts [4];
    bit [31:0] last_counts [4];
    bit [31:0] model_bytes;
    bit [7:0] list_tags [$];
    longint unsigned start;
    longint unsigned installed;
    int eighth_reads = 0;
    int late_reads = 0;
    int counted_reads;
    string what;

    // Fetch the writes and issue the reads of their lists, whose completions are held back
    for (int k = 0; k < lists; k++) begin
      writers.push_back(host.command(2, host.cid(2), 8'h01, LAYOUT_PRP, entries + 1, 512, 0));
      fetched.push_back(writers[k]);
    end
    fetch_each(fetched);
    settle();
    foreach (writers[k]) begin
      bit [31:0] words [$];
      nct_tlp request;
      list_tags.push_back(8'(host.tag()));
      for (int i = 0; i < writers[k].list_bytes[0] / 4; i++)
        words.push_back(host.read_dw(writers[k].list_address[0] + 64'(4 * i)));
      request = nct_tlp::memory(1, 0, writers[k].list_address[0], writers[k].list_bytes[0] / 4, list_tags[k],
                                none);
      link.send(request);
      settle_link();
      host.answer(request, list_tags[k], writers[k].list_address[0], writers[k].list_bytes[0], 0, words);
      completions.push_back(link.pending[0].pop_back());
      for (int i = 1; i <= entries; i++)
        pages.push_back(writers[k].data_address[i]);
    end
    if (lists == 0)
      for (int i = 0; i < 31; i++)
        pages.push_back({8'h00, host.new_page(0), 12'h000});
    what = (lists == 0) ? "reads with no install" :
           (lists == 1) ? $sformatf("reads during the installs of a list of %0d entries, its completion %0d cycles from the first read",
                                    entries, first_at) :
           $sformatf("reads during the installs of two lists of %0d entries, their completions %0d and %0d cycles from the first read",
                     entries, first_at, second_at);
    foreach (counted[i])
      read(counted[i], first_counts[i]);
    model_bytes = model.queues[2].read_bytes;

    // Queue the reads, two a beat at most, and the list completions among them
    link.requests_per_beat = 2;
    start = link.cycle + 40;
    foreach (completions[k]) begin
      completions[k].after = null;
      completions[k].not_before = start + longint'((k == 0) ? first_at : second_at);
      link.send(completions[k]);
    end
    for (int i = 0; i < READS; i++) begin
      bit [63:0] address;
      int read_tag = host.tag();
      nct_tlp request;
      while (8'(read_tag) inside {list_tags})
        read_tag = host.tag();
      if (i % 8 == 7) begin
        address = {pages[eighth_reads % pages.size()][63:12], 12'(512 * ((eighth_reads / pages.size()) % 8))};
        eighth_reads++;
      end else begin
        int own = i - i / 8;
        address = {reader.data_address[own % 4][63:12], 12'(512 * ((own / 4) % 8))};
      end
      request = nct_tlp::memory(1, 0, address, 128, 8'(read_tag), none);
      request.not_before = start + longint'(4 * i / 5);
      link.send(request);
      if (i % 8 == 7)
        reads.push_back(request);
    end
    fork
      settle_link();
      if (lists > 0)
        watch_installs(completions, installed);
    join
    link.requests_per_beat = 1;

    // Nothing may be lost, and every read of queue 1 counts
    foreach (counted[i])
      read(counted[i], last_counts[i]);
    counted_reads = int'((last_counts[3] - first_counts[3]) / 512);

    // Count the reads after the last batch, whose grant falls a few cycles after its last write reaches the map
    if (lists > 0 && installed != '1)
      foreach (reads[i])
        if (reads[i].start_cycle > installed + 16)
          late_reads++;
    nct_report::note($sformatf("%s: %0d of %0d reads lost at the lookup queue, %0d events dropped at the FIFO, queue 1's READ_BYTES %0d of %0d, %0d of queue 2's %0d reads counted (%0d after every install)",
                               what, last_counts[0] - first_counts[0], READS, last_counts[1] - first_counts[1],
                               last_counts[2] - first_counts[2], 512 * (READS - eighth_reads), counted_reads,
                               (lists > 0) ? eighth_reads : 0, late_reads));
    if (last_counts[0] != first_counts[0] || last_counts[1] != first_counts[1]
        || last_counts[2] - first_counts[2] != 32'(512 * (READS - eighth_reads)))
      nct_report::fail($sformatf("%s: LOOKUP_DROPS +%0d, EVENTS_DROPPED +%0d, queue 1's READ_BYTES %0d of %0d",
                                 what, last_counts[0] - first_counts[0], last_counts[1] - first_counts[1],
                                 last_counts[2] - first_counts[2], 512 * (READS - eighth_reads)));

    // A read of queue 2's page counts if the page was installed before it, and may count while it installs
    if (lists == 0 && last_counts[3] != first_counts[3])
      nct_report::fail($sformatf("%s: queue 2's READ_BYTES moved by %0d", what, last_counts[3] - first_counts[3]));
    if (lists > 0 && ((last_counts[3] - first_counts[3]) % 512 != 0 || counted_reads < late_reads
                      || counted_reads > eighth_reads))
      nct_report::fail($sformatf("%s: queue 2's READ_BYTES moved by %0d, not 512 for each of %0d to %0d reads",
                                 what, last_counts[3] - first_counts[3], late_reads, eighth_reads));
    model.recount_reads(2, int'((model.queues[2].read_bytes - model_bytes) / 512), counted_reads, 512);
    settle();
    for (int i = 0; i < 4; i++)
      check(counted[i]);
    check(12'h214);
    check(12'h220);

    host.complete(writers, 1);
    host.ring_cq(2);
    settle();
  endtask

  // Poll MAP_USED once the list completions have gone, and give the link cycle by which the map held every
  // page of the lists
  task watch_installs(nct_tlp completions [$], output longint unsigned installed);
    bit [31:0] value;
    installed = '1;
    foreach (completions[k])
      while (!completions[k].sent)
        lnk_cycles(1);
    for (int i = 0; i < 40; i++) begin
      read(12'h220, value);
      if (value == model.map_used) begin
        installed = link.cycle;
        return;
      end
    end
  endtask

  // Compare the move of CACHE_HITS since the given counts with the model's
  task check_hits(bit [31:0] hits_before, bit [31:0] model_before, string what);
    bit [31:0] hits_after;
    read(12'h120, hits_after);
    if (hits_after - hits_before != model.cache_hits - model_before)
      nct_report::fail($sformatf("CACHE_HITS moved by %0d over %s, the model gives %0d", hits_after - hits_before,
                                 what, model.cache_hits - model_before));
  endtask

  // Read two data pages of a write command into the page cache, then have the core write their sets while
  // both stay cached: first an install of another command's page into the first page's set, then the clean
  // job after the command completes. Each later read must go to the map again. Both sets have bit 4 clear,
  // so that a cache which drops the wrong set keeps a stale result, seen in the hits and bytes read.
  task cached_pages_rewritten();
    nct_command writer = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 2, 512, 0);
    nct_command neighbour;
    nct_command single [$];
    bit [31:0] hits_before;
    bit [31:0] model_hits;
    int sets [2];
    nct_tlp request;

    // Choose the command by its pages' sets
    forever begin
      foreach (sets[i])
        sets[i] = nct_ref_model::map_set(writer.data_address[i][55:12]);
      if (sets[0][4] == 0 && sets[1][4] == 0 && sets[0] != sets[1])
        break;
      writer = host.command(1, writer.cid, 8'h01, LAYOUT_PRP, 2, 512, 0);
    end
    nct_report::note($sformatf("pages %011h and %011h in sets %0d and %0d, cached and then rewritten",
                               writer.data_address[0][55:12], writer.data_address[1][55:12], sets[0], sets[1]));
    single.push_back(writer);
    fetch_each(single);
    settle();

    // Read each page twice, spaced, so that the second read hits the cache
    read(12'h120, hits_before);
    model_hits = model.cache_hits;
    for (int i = 0; i < 4; i++) begin
      request = host.device_read(writer.data_address[i % 2] + 64'(512 * (i / 2)), 512, 256);
      request.not_before = link.cycle + 64'(150 * (i + 1));
    end
    settle();
    check_hits(hits_before, model_hits, "reads of two new pages");
    check(12'h820 + 12'(64 * 1));

    // Install a page of another command into the first page's set, then read the first page
    neighbour = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 1, 512, 0);
    neighbour.dptr1 = {8'h00, host.new_page_in_set(sets[0], 0), 12'h000};
    neighbour.data_address[0] = neighbour.dptr1;
    single.delete();
    single.push_back(neighbour);
    fetch_each(single);
    settle();
    read(12'h120, hits_before);
    model_hits = model.cache_hits;
    void'(host.device_read(writer.data_address[0] + 64'h400, 512, 256));
    settle();
    check_hits(hits_before, model_hits, "a read of a cached page after an install into its set");
    check(12'h820 + 12'(64 * 1));

    // Complete the command, so that the clean job clears both sets, and read both pages again
    single.delete();
    single.push_back(writer);
    host.complete(single, 1);
    host.ring_cq(1);
    settle();
    read(12'h120, hits_before);
    model_hits = model.cache_hits;
    for (int i = 0; i < 2; i++) begin
      request = host.device_read(writer.data_address[i] + 64'h600, 512, 256);
      request.not_before = link.cycle + 64'(150 * (i + 1));
    end
    settle();
    check_hits(hits_before, model_hits, "reads of cached pages after their command completed");
    check(12'h820 + 12'(64 * 1));

    single.delete();
    single.push_back(neighbour);
    host.complete(single, 1);
    host.ring_cq(1);
    settle();
  endtask

  // Read a list page before the core installs it, and hold that lookup in the map's read stage while the
  // core writes the set. A later read of the list must find the page.
  task lookup_behind_install();
    nct_command reader = host.command(1, host.cid(1), 8'h01, LAYOUT_PRP, 1, 512, 1);
    nct_command lister;
    nct_command fetched [$];
    nct_command single [$];
    nct_tlp request;
    bit [31:0] none [$];
    longint unsigned start;
    bit [43:0] list_page;
    bit [43:0] other_page;
    set_tracer(0);
    open_queue(3, 64, 64, 0);
    set_tracer(1);

    // Install a data page for the four reads that fill the upstream event path
    single.push_back(reader);
    fetch_each(single);
    settle();

    // Fetch a write command with a PRP list among 62 others in one long completion
    lister = host.command(3, host.cid(3), 8'h01, LAYOUT_PRP, 3, 512, 0);
    while (nct_ref_model::map_set(lister.dptr1[55:12]) == nct_ref_model::map_set(lister.list_address[0][55:12]))
      lister = host.command(3, lister.cid, 8'h01, LAYOUT_PRP, 3, 512, 0);
    list_page = lister.list_address[0][55:12];
    other_page = host.new_page(0);
    while (nct_ref_model::map_set(other_page) == nct_ref_model::map_set(list_page)
           || nct_ref_model::map_set(other_page) == nct_ref_model::map_set(lister.dptr1[55:12]))
      other_page = host.new_page(0);
    for (int i = 0; i < 63; i++)
      host.submit((i == 10) ? lister : host.command(3, host.cid(3), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(3);
    settle_link();
    start = link.cycle;
    host.fetch_some(3, 63, 0, fetched);

    // Fill the upstream event path while the completion is walked, then read the list page before its install
    for (int i = 0; i < 4; i++) begin
      request = nct_tlp::memory(1, 0, reader.data_address[0] + 64'(64 * i), 16, 8'(host.tag()), none);
      request.not_before = start + longint'(host.response_delay + 6);
      link.send(request);
    end
    link.send(nct_tlp::memory(1, 0, {8'h00, other_page, 12'h000}, 16, 8'(host.tag()), none));
    link.send(nct_tlp::memory(1, 0, lister.list_address[0], 4, 8'(host.tag()), none));
    settle();

    // Read the list, which must find its page
    host.read_list(lister, 0, 64);
    settle_link();
    sync_map();
    host.transfer(reader);
    host.transfer(lister);
    settle_link();
    fetched.push_back(reader);
    host.complete(fetched, 4);
    host.ring_cq(1);
    host.ring_cq(3);
    settle();
  endtask

  // Fetch on every tag in rounds, with each round's completions held until a read on the next tag has missed
  task every_tag(int q);
    int first = 0;
    while (first < 256) begin
      nct_command fetched [$];
      nct_tlp miss;
      nct_tlp held;
      int count = host.sq_entries[q] - 1;
      if (count > 256 - first)
        count = 256 - first;
      for (int i = 0; i < count; i++)
        host.submit(host.command(q, host.cid(q), 8'h00, LAYOUT_NONE, 0, 0, 0));
      host.ring_sq(q);
      settle_link();
      for (int i = 0; i < count; i++)
        host.fetch_some_tagged(q, first + i, fetched);
      held = link.pending[0][link.pending[0].size() - count];

      // A second read in the same beat, which misses for its address, is answered beside the first,
      // and its tag-log update must leave the held tags alone. The fetches go first, one per beat.
      while (link.pending[1].size() > 0)
        lnk_cycles(1);
      link.requests_per_beat = 2;
      miss = host.device_read({8'h00, host.new_page(1), 12'h000}, 64, 0, (first + count) % 256);
      void'(host.device_read({8'hFF, host.new_page(1), 12'h000}, 64, 0, (first + count + 1) % 256));
      held.after = miss;
      held.after_delay = 30;
      settle_link();
      link.requests_per_beat = 1;
      settle();
      host.complete(fetched, 4);
      host.ring_cq(q);
      settle();
      first += count;
    end
  endtask

  // Write pairs to unmapped pages while a 32-page data block is installed in other sets. The first write
  // of a pair fills the cache and the second must hit it.
  task cache_during_installs(int q);
    nct_command block = host.command(q, host.cid(q), 8'h02, LAYOUT_SGL_BLOCK, 32, 512, 1);
    nct_command fetched [$];
    bit block_set [int];
    bit [31:0] hits_before;
    bit [31:0] hits_after;
    bit [31:0] model_hits;
    nct_tlp response;
    foreach (block.data_address[i])
      block_set[nct_ref_model::map_set(block.data_address[i][55:12])] = 1;
    host.submit(block);
    host.ring_sq(q);
    settle_link();
    read(12'h120, hits_before);
    model_hits = model.cache_hits;

    host.fetch_some(q, 1, 0, fetched);
    response = link.pending[0][link.pending[0].size() - 1];
    for (int k = 0; k < 8; k++) begin
      bit [43:0] page = host.new_page(1);
      while (block_set.exists(nct_ref_model::map_set(page)))
        page = host.new_page(1);
      for (int r = 0; r < 2; r++) begin
        nct_tlp probe = host.device_write({8'h00, page, 12'(64 * r)}, 4);
        probe.after = response;
        probe.after_delay = 60 + 50 * k + 15 * r;
      end
    end
    settle();
    read(12'h120, hits_after);
    if (hits_after - hits_before != model.cache_hits - model_hits)
      nct_report::fail($sformatf("CACHE_HITS moved by %0d over writes during installs, the model gives %0d",
                                 hits_after - hits_before, model.cache_hits - model_hits));
    host.complete(fetched, 1);
    host.ring_cq(q);
    settle();
  endtask

  // Send two small TLPs per beat downstream until DN_TLPS passes 65535
  task count_past_16_bits();
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < 4096; i++)
        link.send(nct_tlp::other(0, i));
      settle_link();
    end
    nct_report::note($sformatf("%0d downstream TLPs counted", model.dn_tlps));
    check(12'h100);
  endtask

  function bit [15:0] unused_cid(int q);
    bit [15:0] id = host.cid(q);
    while (model.table_holds(q, id))
      id = host.cid(q);
    return id;
  endfunction

  // Overflow the FIFO behind a stalled port and compare the block's timestamp of the oldest lost entry with
  // the model's. A stalled core loses the newest entries, so the drop count names that entry.
  task measure_offset(int q, output int offset);
    nct_command entries [$];
    bit [31:0] first_counts [3];
    bit [31:0] dropped_after;
    trace_record_t gap;
    int dropped;
    int lost;
    int gaps;
    int lookup_lost;
    int first_drop;
    offset = 0;
    if (!scoreboard.idle() || model.fifo.size() != 0) begin
      nct_report::fail("records or events are still outstanding before the overflow");
      return;
    end
    for (int i = 0; i < 160; i++) begin
      nct_command c = new(q, unused_cid(q), 8'h00);
      entries.push_back(c);
    end

    // Fill the FIFO and the core behind a record held at the port
    read(12'h10C, first_counts[0]);
    read(12'h110, first_counts[1]);
    read(12'h224, first_counts[2]);
    trace.mode = READY_LOW;
    model.set_hold(1);
    cor_cycles(4);
    host.complete(entries, 1);
    settle_link();
    wait_ns(200);
    read(12'h110, dropped_after);
    dropped = int'(dropped_after - first_counts[1]);
    if (dropped < 1 || dropped > entries.size() - 128) begin
      nct_report::fail($sformatf("%0d entries dropped out of %0d behind a stalled port, outside 1 to %0d", dropped,
                                 entries.size(), entries.size() - 128));
      return;
    end

    // Release the port and read the gap, which comes last
    trace.mode = READY_HIGH;
    wait_retired(first_counts[0], first_counts[2]);
    gap = scoreboard.actual[scoreboard.actual.size() - 1];
    if (gap.kind != RECORD_GAP || gap.cid != 16'(dropped)) begin
      nct_report::fail($sformatf("the overflow of %0d entries ended with %s, not its gap", dropped,
                                 nct_report::record_text(gap)));
      return;
    end
    offset = int'(gap.latency - model.held_timestamp(dropped));
    nct_report::note($sformatf("timestamp offset: the gap of %0d entries names link cycle %0d, the model %0d",
                               dropped, gap.latency, model.held_timestamp(dropped)));

    // Settle the overflow as the stream will be settled
    model.release_stream(offset, lost, gaps, lookup_lost, first_drop);
    if (lost != dropped || gaps != 1 || lookup_lost != 0)
      nct_report::fail($sformatf("the model settled the overflow as %0d dropped in %0d gaps and %0d lookup losses",
                                 lost, gaps, lookup_lost));
    settle();
  endtask

  // One TLP and so one event per link cycle for 20,000 cycles, with the trace port ready. Each group of four
  // cycles carries a CQ head doorbell downstream in a random cycle and a single-entry completion write upstream
  // in each of the other three. At 1.176 ns the core falls behind after about 800 events; which events the
  // block loses then depends on timing, and the model takes it from the gap records and the missing entries.
  //
  // Keep doorbells to one in four. Every drop at a full FIFO costs the merge two cycles, the backlog grows, and
  // the upstream lookup queue must be the one to overflow: its losses are entries, which the records name,
  // whereas a doorbell that overflows its queue is counted in a later gap and no record shows which it was.
  task full_rate();
    localparam int CYCLES = 20000;
    int stream_queues [3] = '{1, 2, 3};
    bit [11:0] counted [6] = '{12'h100, 12'h104, 12'h10C, 12'h110, 12'h114, 12'h224};
    bit [31:0] first_counts [6];
    bit [31:0] last_counts [6];
    bit [31:0] delta [6];
    nct_tlp stream [$];
    longint unsigned start;
    int offset;
    int dropped;
    int gaps;
    int lookup_lost;
    int first_drop;

    settle();
    measure_offset(2, offset);
    if (offset < -8 || offset > 8) begin
      nct_report::fail($sformatf("the block's timestamps run %0d cycles from the model's, beyond 8", offset));
      return;
    end
    if (!scoreboard.idle() || model.fifo.size() != 0) begin
      nct_report::fail("records or events are still outstanding before the full-rate stream");
      return;
    end
    foreach (counted[i])
      read(counted[i], first_counts[i]);

    // Queue the stream, one TLP per cycle from the start cycle on
    start = link.cycle + 10;
    for (int group = 0; group < CYCLES / 4; group++) begin
      int doorbell_cycle = rng.below(4);
      for (int k = 0; k < 4; k++) begin
        int q = stream_queues[rng.below(3)];
        nct_tlp tlp;
        if (k == doorbell_cycle) begin
          tlp = host.doorbell_tlp(q, 1, 16'(host.cq_tail[q]));
          link.send(tlp);
        end else begin
          nct_command single [$];
          nct_command entry = new(q, unused_cid(q), 8'h00);
          entry.status = 15'(rng.below(32768));
          single.push_back(entry);
          host.complete(single, 1);
          tlp = link.pending[1][link.pending[1].size() - 1];
        end
        tlp.not_before = start + longint'(4 * group + k);
        stream.push_back(tlp);
      end
    end
    nct_report::note($sformatf("full-rate stream of %0d TLPs from link cycle %0d", stream.size(), start));
    model.set_hold(1);
    settle_link();
    wait_retired(first_counts[2], first_counts[5]);

    // Check that every TLP left in its own cycle
    foreach (stream[i])
      if (stream[i].start_cycle != stream[i].not_before) begin
        nct_report::fail($sformatf("stream TLP %0d started in link cycle %0d, planned for %0d", i + 1,
                                   stream[i].start_cycle, stream[i].not_before));
        return;
      end
    foreach (counted[i]) begin
      read(counted[i], last_counts[i]);
      delta[i] = last_counts[i] - first_counts[i];
    end
    if (delta[0] + delta[1] != 32'(CYCLES)) begin
      nct_report::fail($sformatf("the block saw %0d TLPs over the stream of %0d", delta[0] + delta[1], CYCLES));
      return;
    end
    nct_report::note($sformatf("stream sent: %0d events written, %0d dropped at the FIFO, %0d requests lost at the lookup queue",
                               delta[2], delta[3], delta[4]));

    // Learn the losses from the records, then check them against the counters
    model.release_stream(offset, dropped, gaps, lookup_lost, first_drop);
    if (delta[3] != 32'(dropped))
      nct_report::fail($sformatf("EVENTS_DROPPED moved by %0d over the stream, its %0d gap records count %0d",
                                 delta[3], gaps, dropped));
    if (delta[4] != 32'(lookup_lost))
      nct_report::fail($sformatf("LOOKUP_DROPS moved by %0d over the stream, %0d entries outside the gaps gave no record",
                                 delta[4], lookup_lost));
    if (delta[2] != 32'(CYCLES - dropped - lookup_lost + gaps))
      nct_report::fail($sformatf("EVENTS_WRITTEN moved by %0d over %0d link cycles of one event each, with %0d dropped, %0d lost before the FIFO and %0d gaps",
                                 delta[2], CYCLES, dropped, lookup_lost, gaps));
    settle();
    check(12'h10C);
    check(12'h110);
    check(12'h114);

    $display("FIGURE fullrate_drops %0d", dropped);
    nct_report::note($sformatf("NOTE full rate: %0d events in %0d link cycles, %s, %0d dropped in %0d gaps, %0d lost at the lookup queue",
                               stream.size(), stream[stream.size() - 1].start_cycle - stream[0].start_cycle + 1,
                               (first_drop < 0) ? "no drop" : $sformatf("first drop at event %0d", first_drop + 1),
                               dropped, gaps, lookup_lost));
  endtask

  // For each bit of the set, a batch of map writes installs a list's pages into the first way of empty sets
  // while the device reads sixteen pages of queue 1 in turn, each in the first way of the set that differs
  // from a list page's set in that bit alone. No batch holds a set of the reads, so every read must find its
  // page, and since the cache keeps eight pages, every read takes a map read. The read sets have even parity,
  // so no read set is a list set in any round, and a read set two bits from a list set is read too.
  task reads_beside_batches();
    localparam int PAGES = 16;
    nct_command reader;
    nct_command single [$];
    int read_sets [$];
    bit near [int];
    int found;

    // Choose even sets that are empty in the model with every set one bit away
    for (int set = 0; set < 128 && read_sets.size() < PAGES; set++) begin
      bit free = $countones(set) % 2 == 0 && set_empty(set);
      for (int b = 0; b < 7; b++)
        free &= set_empty(set ^ (1 << b));
      if (free)
        read_sets.push_back(set);
    end
    if (read_sets.size() < PAGES) begin
      nct_report::fail($sformatf("only %0d empty sets of even parity with empty neighbours, %0d needed",
                                 read_sets.size(), PAGES));
      return;
    end
    foreach (read_sets[i]) begin
      near[read_sets[i]] = 1;
      for (int b = 0; b < 7; b++)
        near[read_sets[i] ^ (1 << b)] = 1;
    end

    // Install the reader's pages, each the first of its set
    reader = command_in_sets(1, read_sets, near);
    single.push_back(reader);
    fetch_each(single);
    host.read_list(reader, 0, 128);
    settle();
    found = 0;
    foreach (read_sets[i])
      if (model.map[read_sets[i]][0].valid && model.map[read_sets[i]][0].page == reader.data_address[i + 1][55:12])
        found++;
    if (found != PAGES) begin
      nct_report::fail($sformatf("%0d of the reader's %0d pages are in the first way of their sets", found, PAGES));
      return;
    end

    // Run every bit twice, since the list's pages take other places in the write buffer the second time
    for (int pass = 0; pass < 2; pass++)
      for (int b = 0; b < 7; b++)
        batch_neighbour_round(reader, read_sets, near, b);

    host.complete(single, 1);
    host.ring_cq(1);
    settle();
  endtask

  function bit set_empty(int set);
    for (int way = 0; way < 4; way++)
      if (model.map[set][way].valid)
        return 0;
    return 1;
  endfunction

  // A write command with a PRP list of pages in the given sets, whose first page and list page lie outside
  // the sets to avoid
  function nct_command command_in_sets(int q, int sets [$], bit avoid [int]);
    nct_command c = host.command(q, host.cid(q), 8'h01, LAYOUT_PRP, sets.size() + 1, 512, 0);
    while (avoid.exists(nct_ref_model::map_set(c.dptr1[55:12]))
           || avoid.exists(nct_ref_model::map_set(c.list_address[0][55:12])))
      c = host.command(q, c.cid, 8'h01, LAYOUT_PRP, sets.size() + 1, 512, 0);
    foreach (sets[i]) begin
      bit [63:0] address = {8'h00, host.new_page_in_set(sets[i], 0), 12'h000};
      host.write_dw(c.list_address[0] + 64'(8 * i), address[31:0]);
      host.write_dw(c.list_address[0] + 64'(8 * i + 4), address[63:32]);
      c.data_address[i + 1] = address;
    end
    return c;
  endfunction

  // Install a list of queue 2 into the sets one bit away from the read sets while the reads go on, one a cycle
  task batch_neighbour_round(nct_command reader, int read_sets [$], bit near [int], int flipped);
    localparam int READS = 256;
    bit [11:0] counted [4] = '{12'h114, 12'h110, 12'h860, 12'h8A0};
    bit [31:0] first_counts [4];
    bit [31:0] last_counts [4];
    int list_sets [$];
    nct_command writer;
    nct_command single [$];
    nct_tlp completions [$];
    nct_tlp reads [$];
    bit [31:0] words [$];
    bit [31:0] none [$];
    bit [7:0] list_tag;
    nct_tlp request;
    longint unsigned start;
    longint unsigned installed;
    string what;
    int pages = read_sets.size();

    foreach (read_sets[i]) begin
      list_sets.push_back(read_sets[i] ^ (1 << flipped));
      if (!set_empty(list_sets[i])) begin
        nct_report::fail($sformatf("set %0d is not empty before the installs into it", list_sets[i]));
        return;
      end
    end
    what = $sformatf("reads of %0d pages in turn while a list installs into the sets that differ in bit %0d",
                     pages, flipped);

    // Fetch the write and send the device's read of its list, whose completion is held back
    writer = command_in_sets(2, list_sets, near);
    single.push_back(writer);
    fetch_each(single);
    settle();
    list_tag = 8'(host.tag());
    for (int i = 0; i < writer.list_bytes[0] / 4; i++)
      words.push_back(host.read_dw(writer.list_address[0] + 64'(4 * i)));
    request = nct_tlp::memory(1, 0, writer.list_address[0], writer.list_bytes[0] / 4, list_tag, none);
    link.send(request);
    settle_link();
    host.answer(request, list_tag, writer.list_address[0], writer.list_bytes[0], 0, words);
    completions.push_back(link.pending[0].pop_back());
    foreach (counted[i])
      read(counted[i], first_counts[i]);

    // Read the pages in turn, one a cycle, with the list's completion in the first beats. Every sixth cycle
    // carries a write of three completion entries instead. Its result holds the serializer for a second cycle,
    // so the read two behind it waits in the head register, which compares the batch's sets again in every
    // cycle that it waits.
    start = link.cycle + 40;
    completions[0].after = null;
    completions[0].not_before = start + 16;
    link.send(completions[0]);
    for (int i = 0; i < READS; i++) begin
      int read_tag = host.tag();
      while (8'(read_tag) == list_tag)
        read_tag = host.tag();
      if (i % 5 == 4) begin
        nct_command entries [$];
        for (int k = 0; k < 3; k++) begin
          nct_command entry = new(1, unused_cid(1), 8'h00);
          entries.push_back(entry);
        end
        host.complete(entries, 3);
        link.pending[1][link.pending[1].size() - 1].not_before = start + longint'(i + i / 5);
      end
      request = nct_tlp::memory(1, 0, {reader.data_address[1 + i % pages][63:12], 12'(512 * ((i / pages) % 8))},
                                128, 8'(read_tag), none);
      request.not_before = start + longint'(i + (i + 1) / 5);
      link.send(request);
      reads.push_back(request);
    end
    fork
      settle_link();
      watch_installs(completions, installed);
    join

    // Nothing may be lost, and every read counts for queue 1
    foreach (counted[i])
      read(counted[i], last_counts[i]);
    nct_report::note($sformatf("%s: installs seen by link cycle %0d, reads from %0d to %0d; %0d lost at the lookup queue, %0d dropped at the FIFO, queue 1's READ_BYTES %0d of %0d",
                               what, installed, reads[0].start_cycle, reads[READS - 1].start_cycle,
                               last_counts[0] - first_counts[0], last_counts[1] - first_counts[1],
                               last_counts[2] - first_counts[2], 512 * READS));
    if (last_counts[0] != first_counts[0] || last_counts[1] != first_counts[1]
        || last_counts[2] - first_counts[2] != 32'(512 * READS) || last_counts[3] != first_counts[3])
      nct_report::fail($sformatf("%s: LOOKUP_DROPS +%0d, EVENTS_DROPPED +%0d, queue 1's READ_BYTES %0d of %0d, queue 2's +%0d",
                                 what, last_counts[0] - first_counts[0], last_counts[1] - first_counts[1],
                                 last_counts[2] - first_counts[2], 512 * READS, last_counts[3] - first_counts[3]));
    if (installed == '1 || installed > reads[READS - 1].start_cycle)
      nct_report::fail($sformatf("%s: the reads ended at link cycle %0d, before the installs", what,
                                 reads[READS - 1].start_cycle));
    settle();
    foreach (counted[i])
      check(counted[i]);
    check(12'h214);
    check(12'h220);

    host.complete(single, 1);
    host.ring_cq(2);
    settle();
  endtask

endclass
