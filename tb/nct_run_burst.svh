// Read-request bursts, a full lookup queue and the last-page cache

class nct_run_burst extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("burst", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 200;
  endfunction

  // Read LOOKUP_DROPS and settle the model's stretch of timing-dependent lookups
  task settle_drops(int earlier, int requests, int completions_per_request, int least);
    bit [31:0] value;
    int drops;
    read(12'h114, value);
    drops = int'(value) - earlier;
    nct_report::note($sformatf("%0d of %0d requests dropped at the lookup queue", drops, requests));

    // The queue holds 16 and at least one request leaves it per cycle, so at most requests - 16 drop
    if (drops < least || drops > requests - 16)
      nct_report::fail($sformatf("%0d lookups dropped out of %0d, outside %0d to %0d", drops, requests, least,
                                 requests - 16));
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

    // Then a burst to distinct unmapped pages on those tags, answered with entry-like data
    read(12'h114, value);
    earlier = int'(value);
    model.begin_vague();
    link.requests_per_beat = 2;
    for (int i = 0; i < 64; i++) begin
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
    settle_drops(earlier, 64, 1, 1);
    settle();

    // Last-page cache, with requests far enough apart that none waits on another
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

    host.complete(list, 1);
    host.complete(fetched, 4);
    host.ring_cq(1);
    host.ring_cq(2);
    settle();

    bank_conflict(8'd10, 8'd12);
    bank_conflict(8'd20, 8'd23);
  endtask

endclass
