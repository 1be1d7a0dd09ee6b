// Link reset alone in mid-traffic

class nct_run_reset_link extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("reset_link", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 250;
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
    cut_reservations();
    io_batch(12, 60, 3, 512);
    fields_without_valid();
  endtask

  // Beats with pcs_*_valid low show every field of a TLP but valid, a doorbell downstream and a device write
  // upstream, from 20 link cycles before a link reset to 20 cycles after its release. No beat is present in
  // any of those cycles, before, in or just after the reset, so the link counts no TLP, no doorbell and no
  // event. A beat that the capture held from the reset's last cycle would reach the link side in the first
  // cycle after the release.
  task fields_without_valid();
    bit [31:0] payload [$];
    int q = io_queues[io_queues.size() - 1];
    nct_report::note("TLP fields on beats with valid low across a link reset");
    settle();
    for (int i = 0; i < 4; i++)
      payload.push_back(32'hA5A5_0000 | 32'(i));
    link.shown[0] = host.doorbell_tlp(q, 0, 16'((host.sq_tail[q] + 1) % host.sq_entries[q]));
    link.shown[1] = nct_tlp::memory(1, 1, {8'h00, host.new_page(0), 12'h000}, 4, 8'h00, payload);
    lnk_cycles(20);
    drive_link_reset(1);
    model.link_reset();
    lnk_cycles(20);
    drive_link_reset(0);
    model.link_release(link.cycle);
    lnk_cycles(20);
    link.shown[0] = null;
    link.shown[1] = null;
    settle();
    check(12'h100);
    check(12'h104);
    check(12'h10C);
    check(12'h11C);
    check(12'h224);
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

  // Disables and link resets in every cycle in which a long TLP holds reserved FIFO entries. The cut, the
  // first cycle in which the link side sees the reset or the disable, is counted from the cycle in which the
  // TLP's first beat is taken, and moves from the cycle in which the merge reserves the entries to the cycle
  // after the last one is written. The link side must give up the first reserved entry not written and every
  // entry after it, and nothing before, so the core passes on a run of the events from the first, then the
  // link-reset gap, and nothing else. Each trial first fills every FIFO entry with a completion entry that
  // no command matches, so that an entry published without being written gives a record that the model
  // does not expect.
  localparam int CUT_WALK_FIRST = 13;
  localparam int CUT_WALK_LAST = 40;
  localparam int CUT_WRITE_FIRST = 6;
  localparam int CUT_WRITE_LAST = 17;
  localparam int CUT_BELLS = 6;
  localparam longint unsigned CUT_NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  // Enough single-entry writes to pass every FIFO entry, even if a few of them pair
  localparam int CUT_FILLERS = 136;

  // Cycles from a cycle of the link driver to the link side's first cycle of a reset, with lnk_rst_n
  // written after that cycle's edge, or of a disable, with the CTRL write's APB edge before that cycle's
  // edge, and the APB edges from the call of a CTRL write to the edge that writes the register
  localparam int CUT_RESET_DELAY = 3;
  localparam int CUT_DISABLE_DELAY = 2;
  localparam int CUT_WRITE_EDGES = 2;
  localparam real APB_PERIOD_NS = 10.0;

  task cut_reservations();
    nct_command rest [$];
    nct_report::note($sformatf("disables and link resets in walk cycles %0d to %0d and write cycles %0d to %0d",
                               CUT_WALK_FIRST, CUT_WALK_LAST, CUT_WRITE_FIRST, CUT_WRITE_LAST));
    reopen_queue(1, 64, 1024);
    trace.mode = READY_HIGH;
    for (int by_reset = 0; by_reset < 2; by_reset++) begin
      for (int cut = CUT_WALK_FIRST; cut <= CUT_WALK_LAST; cut++)
        cut_walk(by_reset, cut, rest);
      for (int cut = CUT_WRITE_FIRST; cut <= CUT_WRITE_LAST; cut++)
        cut_write(by_reset, cut, rest);
    end
    host.complete(rest, 4);
    settle();

    // Restart the link counters while the link is quiet, because a TLP that starts next to a cut may or
    // may not count
    drive_link_reset(1);
    model.link_reset();
    wait_ns(30);
    drive_link_reset(0);
    model.link_release(link.cycle);
    settle();
    check(12'h21C);
    check(12'h224);
    trace.mode = READY_RANDOM;
  endtask

  // Complete what the last trial left in the table, fill the FIFO, and leave room for a 16-entry write in
  // the CQ page
  task fill_fifo(ref nct_command rest [$]);
    nct_command fillers [$];
    bit [15:0] id = 16'hE000;
    int count;
    host.complete(rest, 4);
    rest.delete();
    count = CUT_FILLERS;
    if ((host.cq_tail[1] + count) % 256 > 240)
      count += 256 - (host.cq_tail[1] + count) % 256;
    for (int i = 0; i < count; i++) begin
      nct_command filler;
      while (model.table_holds(1, id))
        id++;
      filler = new(1, id, 8'h00);
      fillers.push_back(filler);
      id++;
    end
    host.complete(fillers, 1);
  endtask

  // Time the link clock against an APB edge, because the two clocks drift apart, and give the link driver
  // cycle in which the link side first sees the reset or the disable. The disable's CTRL write keeps its
  // APB edge at least 50 ps from a link edge.
  task plan_cut(bit by_reset, output longint unsigned first_cut, output int apb_waits);
    realtime apb_time;
    realtime edge_time;
    realtime period;
    real ahead;
    longint unsigned edge_cycle;
    @(posedge ctrl.apb_clk);
    apb_time = $realtime;
    @(posedge ctrl.lnk_clk);
    edge_time = $realtime;
    edge_cycle = link.cycle + 1;
    @(posedge ctrl.lnk_clk);
    period = $realtime - edge_time;
    apb_waits = 5;
    if (by_reset) begin
      first_cut = edge_cycle + 64'(60 + CUT_RESET_DELAY);
      return;
    end
    forever begin
      ahead = (apb_time + APB_PERIOD_NS * (apb_waits + CUT_WRITE_EDGES) - edge_time) / period;
      if (ahead - $floor(ahead) > 0.05 / period && $ceil(ahead) - ahead > 0.05 / period)
        break;
      apb_waits++;
    end
    first_cut = edge_cycle + longint'($ceil(ahead)) + 64'(CUT_DISABLE_DELAY);
  endtask

  // Reset or disable the link side from the planned cycle, and let the model follow a few cycles later, so
  // that it takes every TLP that the block may take. Enable the tracer again once the link is quiet.
  task make_cut(bit by_reset, longint unsigned first_cut, int apb_waits);
    bit [31:0] unused;
    bit error;
    if (by_reset) begin
      while (link.cycle + 1 < first_cut - CUT_RESET_DELAY)
        @(posedge ctrl.lnk_clk);
      ctrl.lnk_rst_n <= 1'b0;
      lnk_cycles(4);
      model.link_reset();
      lnk_cycles(16);
      drive_link_reset(0);
      model.link_release(link.cycle);
    end else begin
      apb_cycles(apb_waits);
      apb.access(1, 12'h004, 32'h0, unused, error);
      if (error)
        nct_report::fail("write of CTRL got apb_pslverr");
      lnk_cycles(4);
      model.write_register(12'h004, 32'h0);
    end
    settle_link();
    if (!by_reset)
      set_tracer(1);
  endtask

  // Wait for the fill's records, then hold the model's events for the trial
  task start_trial(string what);
    while (link.busy())
      lnk_cycles(1);
    drain_records();
    if (!scoreboard.idle() || model.fifo.size() != 0)
      nct_report::fail($sformatf("records or events are still outstanding before %s", what));
    model.set_hold(1);
  endtask

  // Keep the given numbers of the held events of each kind, oldest first, with the gap, and compare
  task end_trial(int entries, int completions, int doorbells);
    model_event_t kept [$];
    foreach (model.fifo[i]) begin
      model_event_t e = model.fifo[i];
      if (e.kind == EVENT_SUBMISSION && entries > 0) begin
        kept.push_back(e);
        entries--;
      end else if (e.kind == EVENT_COMPLETION && completions > 0) begin
        kept.push_back(e);
        completions--;
      end else if (e.kind == EVENT_DOORBELL && doorbells > 0) begin
        kept.push_back(e);
        doorbells--;
      end else if (e.kind == EVENT_GAP) begin
        kept.push_back(e);
      end
    end
    model.fifo = kept;
    model.set_hold(0);
    drain_records();
  endtask

  function int held(model_kind_t kind);
    held = 0;
    foreach (model.fifo[i])
      if (model.fifo[i].kind == kind)
        held++;
  endfunction

  // A walk of 16 submission entries in a 1 KB completion from DW 0 of a beat, with single-entry completion
  // writes for the first eight upstream, three beats after the completion starts and then one every other
  // beat. The merge writes four of the walk's events, reserves 13 entries in cycle 13 and loads the other 12
  // events and a skip entry into them every other cycle from cycle 14 to 38, with the completion events
  // behind them. The core's table use gives the walk's events that passed.
  task cut_walk(bit by_reset, int cut, ref nct_command rest [$]);
    nct_command fetched [$];
    nct_command single [$];
    nct_tlp completion;
    nct_tlp writes [$];
    string what = by_reset ? "link reset" : "disable";
    bit [15:0] id;
    longint unsigned first_cut;
    int apb_waits;
    bit [31:0] value;
    int table_before;
    int inserted;
    int completed;
    int seen;

    // Fill the FIFO and queue the walk's entries
    fill_fifo(rest);
    for (int i = 0; i < 16; i++) begin
      do
        id = host.cid(1);
      while (model.table_holds(1, id));
      host.submit(host.command(1, id, 8'h00, LAYOUT_NONE, 0, 0, 0));
    end
    host.ring_sq(1);
    start_trial("a cut walk");
    table_before = int'(model.table_used);

    // Send the read at once, and hold its completion and the writes
    host.next_tag = 'h30;
    host.fetch_some(1, 16, 0, fetched);
    completion = link.pending[0][link.pending[0].size() - 1];
    completion.after = null;
    completion.not_before = CUT_NEVER;
    completion.place = 0;
    for (int i = 0; i < 8; i++) begin
      single.delete();
      single.push_back(fetched[i]);
      host.complete(single, 1);
      writes.push_back(link.pending[1][link.pending[1].size() - 1]);
      writes[i].not_before = CUT_NEVER;
    end
    lnk_cycles(8);

    // Start the completion so that its first beat is taken the given number of cycles before the cut
    plan_cut(by_reset, first_cut, apb_waits);
    completion.not_before = first_cut - 64'(cut + 1);
    foreach (writes[i])
      writes[i].not_before = completion.not_before + 64'(3 + 2 * i);
    make_cut(by_reset, first_cut, apb_waits);

    // Count what reached the core: records of the writes, and inserts of the walk's entries
    read(12'h21C, value);
    seen = scoreboard.actual.size();
    completed = seen - int'(by_reset);
    inserted = int'(value) - table_before + completed;
    nct_report::note($sformatf("%s in walk cycle %0d: %0d of 16 submission entries and %0d of %0d completion entries passed on",
                               what, cut, inserted, completed, held(EVENT_COMPLETION)));
    if (inserted < 0 || inserted > 16 || completed < 0 || completed > held(EVENT_COMPLETION))
      nct_report::fail($sformatf("%s in walk cycle %0d: %0d records and %0d table entries are no run of the events given",
                                 what, cut, seen, value));
    end_trial(inserted, completed, 0);

    // Leave the inserted entries that no write completed to the next fill
    for (int i = completed; i < inserted; i++)
      rest.push_back(fetched[i]);
  endtask

  // A write of 16 completion entries, of which the first four are traced, with six doorbells downstream, one
  // a cycle from cycle 2. The merge reserves two entries for the write in cycle 6, writes the doorbells
  // behind them and loads the write's two pairs into them in cycles 14 and 15. The core's event count gives
  // the doorbells that passed.
  task cut_write(bit by_reset, int cut, ref nct_command rest [$]);
    nct_command entries [$];
    nct_tlp write;
    nct_tlp bells [$];
    string what = by_reset ? "link reset" : "disable";
    bit [15:0] id = 16'hD000;
    longint unsigned first_cut;
    int apb_waits;
    bit [31:0] events_before;
    bit [31:0] events_after;
    int rung;
    int completed;
    int seen;

    fill_fifo(rest);
    start_trial("a cut write");
    read(12'h224, events_before);

    // Hold the write and the doorbells
    for (int i = 0; i < 16; i++) begin
      nct_command entry;
      while (model.table_holds(1, id))
        id++;
      entry = new(1, id, 8'h00);
      entries.push_back(entry);
      id++;
    end
    host.complete(entries, 16);
    write = link.pending[1][link.pending[1].size() - 1];
    write.not_before = CUT_NEVER;
    for (int i = 0; i < CUT_BELLS; i++) begin
      nct_tlp bell = host.doorbell_tlp(2, 0, 16'(host.sq_tail[2]));
      bell.not_before = CUT_NEVER;
      link.send(bell);
      bells.push_back(bell);
    end

    // Start the write so that its first beat is taken the given number of cycles before the cut
    plan_cut(by_reset, first_cut, apb_waits);
    write.not_before = first_cut - 64'(cut + 1);
    foreach (bells[i])
      bells[i].not_before = write.not_before + 64'(2 + i);
    make_cut(by_reset, first_cut, apb_waits);

    // Count what reached the core: records of the traced entries, and doorbells
    read(12'h224, events_after);
    seen = scoreboard.actual.size();
    completed = seen - int'(by_reset);
    rung = int'(events_after - events_before) - seen;
    nct_report::note($sformatf("%s in write cycle %0d: %0d of %0d completion entries and %0d of %0d doorbells passed on",
                               what, cut, completed, held(EVENT_COMPLETION), rung, held(EVENT_DOORBELL)));
    if (completed < 0 || completed > held(EVENT_COMPLETION) || rung < 0 || rung > held(EVENT_DOORBELL))
      nct_report::fail($sformatf("%s in write cycle %0d: %0d records and %0d events are no run of the events given",
                                 what, cut, seen, events_after - events_before));
    end_trial(0, completed, rung);
  endtask

endclass
