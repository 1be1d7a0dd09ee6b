// Page map filled past its capacity

class nct_run_map extends nct_env;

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
  endtask

  // A read command whose only data page is the given one
  function nct_command on_page(int q, bit [43:0] page);
    nct_command c = host.command(q, host.cid(q), 8'h02, LAYOUT_PRP, 1, 512, 0);
    c.dptr1 = {8'h00, page, 12'h000};
    c.data_address[0] = c.dptr1;
    return c;
  endfunction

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

endclass
