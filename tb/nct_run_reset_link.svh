// Link reset alone in mid-traffic

class nct_run_reset_link extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("reset_link", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 200;
  endfunction

  // Power on with lnk_clk stopped, as behind a PCS whose clock starts after link training. The core and APB
  // domains leave reset first, and the link clock starts later with lnk_rst_n still low.
  task power_on();
    nct_report::note("power-on with lnk_clk stopped");
    ctrl.lnk_clk_stop <= 1'b1;
    idle_test_pins();
    link.quiet();
    apb.quiet();
    trace.pins.ready <= 1'b0;
    ctrl.lnk_rst_n <= 1'b0;
    drive_core_reset(1);
    drive_apb_reset(1);
    wait_ns(40);
    drive_core_reset(0);
    drive_apb_reset(0);
    trace.checking = 1;
    wait_ns(200);

    // Start the link clock, then release its reset
    nct_report::note("lnk_clk starts with lnk_rst_n low");
    ctrl.lnk_clk_stop <= 1'b0;
    lnk_cycles(20);
    drive_link_reset(0);
    model.link_release(link.cycle);
    wait_ns(30);
    ctrl.x_check = 1'b1;
    start_up();
  endtask

  task body();
    nct_command waiting [$];
    nct_command queued [$];
    nct_command lost [$];
    nct_tlp request;
    bit [31:0] words [$];
    bit [63:0] fetch_address;
    bit [31:0] value;
    int plain_states;

    setup(4, 64, 64);

    // The first enable gives exactly one event, the gap with the link-reset flag
    settle();
    check(12'h10C);
    check(12'h224);
    if ($test$plusargs("powerup_only"))
      return;

    trace.mode = READY_RANDOM;
    io_batch(12, 60, 3, 512);

    // Outstanding commands without data, completed around the reset
    foreach (io_queues[i])
      for (int k = 0; k < 3; k++)
        host.submit(host.command(io_queues[i], host.cid(io_queues[i]), random_opcode(0), LAYOUT_NONE, 0, 0, 0));
    foreach (io_queues[i])
      host.ring_sq(io_queues[i]);
    fetch_all(io_queues, waiting);
    settle();

    // Queue completion entries behind a stalled port
    trace.mode = READY_LOW;
    for (int i = 0; i < 6; i++)
      queued.push_back(waiting.pop_front());
    host.complete(queued, 2);

    // A submission fetch whose completion arrives after the reset
    host.submit(host.command(1, host.cid(1), 8'h00, LAYOUT_NONE, 0, 0, 0));
    host.ring_sq(1);
    fetch_address = host.sq_base[1] + 64'(64 * host.fetch_head[1]);
    for (int i = 0; i < 16; i++)
      words.push_back(host.read_dw(fetch_address + 64'(4 * i)));
    request = host.device_read(fetch_address, 64, 0, 200);
    void'(link.pending[0].pop_back());
    host.noise(6);
    settle_link();
    wait_ns(100);

    // Reset the link during an APB access to a link register
    wait_states(12'h104, plain_states);
    start_cut_access(0, 12'h100, "across a link reset");
    wait_ns(2);
    drive_link_reset(1);
    model.link_reset();
    end_cut_access();

    // Traffic while in reset is ignored
    host.noise(8);
    lost.push_back(waiting.pop_front());
    host.complete(lost, 1);
    host.ring_cq(lost[0].queue);
    read(12'h014, value);
    if (value != 32'h1)
      nct_report::fail($sformatf("STATUS reads %08h during a link reset, expected 00000001", value));
    expect_error(0, 12'h10C, "while the link is in reset");
    settle_link();
    wait_ns(40);

    // Release, then access a link register in the very next APB cycle
    drive_link_reset(0);
    model.link_release(link.cycle);
    check_first_access(12'h100, plain_states, "link");
    check(12'h014);

    // The completion of the read issued before the reset gives nothing
    host.answer(null, 8'd200, fetch_address, 64, 0, words);
    settle_link();

    // Commands fetched before the reset complete after it
    trace.mode = READY_HIGH;
    settle();
    trace.mode = READY_RANDOM;
    host.complete(waiting, 2);
    foreach (io_queues[i])
      host.ring_cq(io_queues[i]);
    settle();
    io_batch(12, 60, 3, 512);
    case_m4();
    batch_resets();
    io_batch(12, 60, 3, 512);
  endtask

  // Link resets at each core cycle across the map writes of an 8-page install, while device writes to
  // other pages of the same sets look the sets up. Each reset is timed from the last beat of the completion
  // that carries the submission entry. A reset up to 4 core cycles after it still finds the entry in the link
  // side, the install's first request rises about 16 cycles after it and the last grant of its batches falls
  // by cycle 58, so the resets run from 10 to 60 cycles.
  task batch_resets();
    for (int delay = 10; delay <= 60; delay++)
      batch_reset(delay);

    // The link counters count only TLPs that the link took, which near a reset edge the model cannot tell, so
    // restart them with a reset while the link is quiet
    drive_link_reset(1);
    model.link_reset();
    wait_ns(30);
    drive_link_reset(0);
    model.link_release(link.cycle);
    settle();
  endtask

  task batch_reset(int delay);
    nct_command c = host.command(1, host.cid(1), 8'h01, LAYOUT_SGL_BLOCK, 8, 64, 0);
    nct_command fetched [$];
    nct_command single [$];
    nct_tlp entry;
    bit [43:0] others [$];
    nct_report::note($sformatf("link reset %0d core cycles after the submission entry that starts an 8-page install",
                               delay));

    // More pages than the page cache holds, so that every device write reads the map. Take them above 4 GB,
    // because each search uses up every page it passes over and the pages below 4 GB would run out before
    // the last round.
    for (int i = 0; i < 24; i++)
      others.push_back(host.new_page_in_set(nct_ref_model::map_set(c.data_address[i % 8][55:12]), 1));
    host.submit(c);
    host.ring_sq(1);
    host.fetch_some(1, 1, 0, fetched);

    // Keep the fetch's completion, which is last in the downstream queue
    entry = link.pending[0][$];
    for (int i = 0; i < 320; i++)
      void'(host.device_write({8'h00, others[i % 24], 12'h000}, 4));

    // Pulse lnk_rst_n for 0.5 ns, timed from the last beat of the entry
    while (!entry.sent)
      lnk_cycles(1);
    cor_cycles(delay);
    #0.3;
    ctrl.lnk_rst_pulse_n = 1'b0;
    -> ctrl.rst_pulse_change;
    model.link_reset();
    #0.5;
    ctrl.lnk_rst_pulse_n = 1'b1;
    -> ctrl.rst_pulse_change;
    model.link_release(link.cycle);

    // Every page is installed once and classifies the command's data
    settle();
    check(12'h214);
    check(12'h220);
    host.transfer(c);
    settle_link();
    check(12'h860);
    single.push_back(c);
    host.complete(single, 1);
    host.ring_cq(1);
    settle();
    check(12'h220);
  endtask

  // Protocol model case M4: a command fetched before a link reset completes after it
  task case_m4();
    nct_command single [$];
    nct_command command = new(1, 16'h0000, 8'h00);
    trace_record_t r;
    int plain_states;
    int first;
    if (model.table_holds(1, 16'h0000))
      nct_report::fail("M4 needs CID 0000h of queue 1 free in the table");
    reopen_queue(1, 3, 3);
    single.push_back(command);
    fetch_each(single);
    settle();
    wait_states(12'h104, plain_states);

    first = scoreboard.history.size();
    drive_link_reset(1);
    model.link_reset();
    wait_ns(30);
    drive_link_reset(0);
    model.link_release(link.cycle);
    check_first_access(12'h100, plain_states, "link");

    // The command still gives a completed record, whose latency the model leaves open
    complete_each(single);
    settle();
    expect_result("M4 gap", first, RECORD_GAP, 0, 0);
    expect_result("M4 completion", first + 1, RECORD_COMPLETED, 0, 0);
    r = scoreboard.history[first];
    if (r.status[0] !== 1'b1 || r.latency !== 32'h0)
      nct_report::fail($sformatf("M4: the gap after the link reset is %s, the case states bit 49 set and timestamp 0",
                                 nct_report::record_text(r)));
  endtask

endclass
