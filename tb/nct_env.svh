// Bench environment and helpers shared by the runs

class nct_env;

  virtual nct_ctrl_if ctrl;
  nct_random          rng;
  nct_random          link_rng;
  nct_random          apb_rng;
  nct_random          trace_rng;
  nct_scoreboard      scoreboard;
  nct_ref_model       model;
  nct_link_driver     link;
  nct_apb_master      apb;
  nct_trace_monitor   trace;
  nct_host            host;

  string              name;
  longint unsigned    seed;
  int                 timeout_us;
  int                 queue_pairs;
  int                 io_queues [$];

  function new(string name, longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn,
               virtual nct_pcs_if up, virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    this.name = name;
    this.seed = seed;
    this.ctrl = ctrl;
    rng = new(seed);

    // Give each free-running agent a stream of its own, so that how long a phase lasts never moves the test's draws
    link_rng = new(seed + 64'h1_0000_0000);
    apb_rng = new(seed + 64'h2_0000_0000);
    trace_rng = new(seed + 64'h3_0000_0000);
    scoreboard = new();
    model = new(scoreboard);
    link = new(dn, up, model, link_rng);
    apb = new(apb_pins, apb_rng);
    trace = new(trace_pins, scoreboard, trace_rng);
    host = new(link, rng);
    timeout_us = 400;
    queue_pairs = 0;
  endfunction

  virtual task body();
  endtask

  task run();
    nct_report::note($sformatf("run %s, seed %0d", name, seed));
    fork
      link.run();
      trace.run();
      watchdog();
    join_none
    power_on();
    body();
    finish();
  endtask

  task watchdog();
    #(longint'(timeout_us) * 1000);
    nct_report::fail($sformatf("watchdog: the run did not end within %0d us", timeout_us));
  endtask

  // ---------------------------------------------------------------- time

  task wait_ns(int ns);
    #(ns);
  endtask

  task lnk_cycles(int count);
    repeat (count) @(posedge ctrl.lnk_clk);
  endtask

  task cor_cycles(int count);
    repeat (count) @(posedge ctrl.cor_clk);
  endtask

  task apb_cycles(int count);
    repeat (count) @(posedge ctrl.apb_clk);
  endtask

  // ---------------------------------------------------------------- resets

  // Drive a reset and wait until the design sees it
  task drive_link_reset(bit asserted);
    ctrl.lnk_rst_n <= !asserted;
    wait (ctrl.lnk_rst_n_seen === !asserted);
  endtask

  task drive_core_reset(bit asserted);
    ctrl.cor_rst_n <= !asserted;
    wait (ctrl.cor_rst_n_seen === !asserted);
  endtask

  task drive_apb_reset(bit asserted);
    ctrl.apb_rst_n <= !asserted;
    wait (ctrl.apb_rst_n_seen === !asserted);
  endtask

  // Drive every reset together; the model starts the link timestamp when the link sees its release
  task drive_resets(bit asserted);
    ctrl.lnk_rst_n <= !asserted;
    ctrl.cor_rst_n <= !asserted;
    ctrl.apb_rst_n <= !asserted;
    wait (ctrl.lnk_rst_n_seen === !asserted);
    if (!asserted)
      model.link_release(link.cycle);
    wait (ctrl.cor_rst_n_seen === !asserted);
    wait (ctrl.apb_rst_n_seen === !asserted);
  endtask

  virtual task power_on();
    idle_test_pins();
    link.quiet();
    apb.quiet();
    trace.pins.ready <= 1'b0;
    drive_resets(1);
    wait_ns(40);
    drive_resets(0);
    wait_ns(30);
    trace.checking = 1;
    ctrl.x_check = 1'b1;
    start_up();
  endtask

  function void idle_test_pins();
    ctrl.scan_clk <= 1'b0;
    ctrl.scan_en <= 1'b0;
    ctrl.scan_in <= 8'h00;
    ctrl.test_mode <= 1'b0;
    ctrl.test_lnk_pulses <= 2'd0;
    ctrl.test_cor_pulses <= 2'd0;
  endfunction

  // Read the fixed registers and wait for the page-map sweep
  task start_up();
    bit [31:0] value;
    check(12'h000);
    read(12'h018, value);
    queue_pairs = value[7:0];
    if (queue_pairs < 16 || queue_pairs > 32)
      nct_report::fail($sformatf("PARAMS gives QUEUE_PAIRS = %0d, outside 16 to 32", queue_pairs));
    model.queue_pairs = queue_pairs;
    wait_sweep();
    check(12'h014);
  endtask

  // Wait until the core has retired every event written since the given counts
  task wait_retired(bit [31:0] written_before, bit [31:0] retired_before);
    bit [31:0] written;
    bit [31:0] retired;
    for (int i = 0; i < 40; i++) begin
      read(12'h10C, written);
      read(12'h224, retired);
      if (retired - retired_before == written - written_before) begin
        wait_ns(100);
        return;
      end
    end
    nct_report::fail($sformatf("the core retired %0d of the %0d events written since the phase began",
                               retired - retired_before, written - written_before));
  endtask

  task wait_sweep();
    poll(12'h228, 32'h1, 32'h1, 100, "the page-map sweep");
  endtask

  // Pulse the core reset; the model forgets the core when the design sees it asserted
  task core_reset(int ns);
    drive_core_reset(1);
    trace.core_reset(1);
    model.core_reset();
    host.close_all();
    io_queues.delete();
    wait_ns(ns);
    drive_core_reset(0);
    trace.core_reset(0);
  endtask

  // ---------------------------------------------------------------- registers

  function string register_name(bit [11:0] address);
    string names [int] = '{'h000: "ID", 'h004: "CTRL", 'h008: "DB_PAGE_LO", 'h00C: "DB_PAGE_HI",
                           'h010: "CONFIG", 'h014: "STATUS", 'h018: "PARAMS", 'h100: "DN_TLPS",
                           'h104: "UP_TLPS", 'h108: "ERR_TLPS", 'h10C: "EVENTS_WRITTEN",
                           'h110: "EVENTS_DROPPED", 'h114: "LOOKUP_DROPS", 'h118: "UNKNOWN_CPL",
                           'h11C: "DB_IGNORED", 'h120: "CACHE_HITS", 'h124: "PARTIAL", 'h128: "CQE_EXCESS",
                           'h12C: "TIMESTAMP", 'h200: "RECORDS", 'h204: "UNTRACKED", 'h208: "PHASE_ERRORS",
                           'h20C: "TAIL_ERRORS", 'h210: "INSERT_FAILURES", 'h214: "INSTALL_FAILURES",
                           'h218: "DOUBLE_HITS", 'h21C: "TABLE_USED", 'h220: "MAP_USED", 'h224: "EVENTS",
                           'h228: "CORE_STATUS", 'h230: "CORE_CTRL"};
    string queue_names [int] = '{'h00: "SQ_BASE_LO", 'h04: "SQ_BASE_HI", 'h08: "CQ_BASE_LO",
                                 'h0C: "CQ_BASE_HI", 'h10: "SIZE", 'h14: "QCTRL", 'h18: "SQ_STATE",
                                 'h1C: "CQ_STATE", 'h20: "READ_BYTES", 'h24: "WRITE_BYTES"};
    if (names.exists(address))
      return names[address];
    if (address >= 12'h400 && address < 12'h800)
      return $sformatf("HIST[%0d]", (address - 12'h400) / 4);
    if (address >= 12'h800 && queue_names.exists((address - 12'h800) % 64))
      return $sformatf("queue %0d %s", (address - 12'h800) / 64, queue_names[(address - 12'h800) % 64]);
    return $sformatf("register %03h", address);
  endfunction

  task write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    apb.access(1, address, data, unused, error);
    if (error)
      nct_report::fail($sformatf("write of %s got apb_pslverr", register_name(address)));
    model.write_register(address, data);
  endtask

  task read(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb.access(0, address, 32'h0, data, error);
    if (error)
      nct_report::fail($sformatf("read of %s got apb_pslverr", register_name(address)));
  endtask

  // Read a register and compare it with the model where the model knows it
  task check(bit [11:0] address);
    bit [31:0] value;
    bit [31:0] want;
    bit [31:0] mask;
    read(address, value);
    if (model.expect_register(address, want, mask) && (value & mask) !== (want & mask))
      nct_report::fail($sformatf("%s reads %0d (%08h), the model gives %0d (%08h)", register_name(address),
                                 value, value, want, want));
  endtask

  // Access a register that must end with apb_pslverr and read data 0
  task expect_error(bit write_access, bit [11:0] address, string why);
    bit [31:0] value;
    bit error;
    apb.access(write_access, address, 32'h0, value, error);
    if (!error)
      nct_report::fail($sformatf("%s of %s %s ended without apb_pslverr", write_access ? "write" : "read",
                                 register_name(address), why));
    if (!write_access && value != 0)
      nct_report::fail($sformatf("read of %s %s returned %08h, not 0", register_name(address), why, value));
  endtask

  // Start an access that a reset will cut short, and wait until it is in its access phase
  bit access_done;

  task start_cut_access(bit write_access, bit [11:0] address, string why);
    access_done = 0;
    fork
      begin
        expect_error(write_access, address, why);
        access_done = 1;
      end
    join_none
    @(posedge apb.pins.penable_seen);
  endtask

  task end_cut_access();
    while (!access_done)
      apb_cycles(1);
  endtask

  // Read a link or core register and return the wait states that the access took
  task wait_states(bit [11:0] address, output int states);
    bit [31:0] value;
    read(address, value);
    states = apb.last_wait_states;
  endtask

  // Check the first access after a domain reset ends: served normally, at most 8 cycles beyond a plain access
  task check_first_access(bit [11:0] address, int plain_states, string domain);
    check(address);
    nct_report::note($sformatf("first access after the %s reset took %0d wait states, a plain access %0d", domain,
                               apb.last_wait_states, plain_states));
    if (apb.last_wait_states > plain_states + 8)
      nct_report::fail($sformatf("the first access after the %s reset waited %0d cycles, above %0d + 8", domain,
                                 apb.last_wait_states, plain_states));
  endtask

  task poll(bit [11:0] address, bit [31:0] mask, bit [31:0] want, int tries, string what);
    bit [31:0] value;
    for (int i = 0; i < tries; i++) begin
      read(address, value);
      if ((value & mask) == want)
        return;
    end
    nct_report::fail($sformatf("%s: %s still reads %08h after %0d reads, waiting for %08h", what,
                               register_name(address), value, tries, want));
  endtask

  // Wait until the block holds the pages that the model holds
  task sync_map();
    poll(12'h220, 32'hFFFF_FFFF, model.map_used, 60, "page installs");
  endtask

  task set_tracer(bit on);
    write(12'h004, {31'b0, on});
    wait_ns(40);
  endtask

  task configure(bit [63:0] db_page, int dstrd, int lba_shift);
    write(12'h008, db_page[31:0]);
    write(12'h00C, db_page[63:32]);
    write(12'h010, {24'h0, 4'(lba_shift), 2'b00, 2'(dstrd)});
    host.db_page = {db_page[63:12], 12'h000};
    host.dstrd = dstrd;
    host.lba_shift = lba_shift;
  endtask

  // Program and enable one queue pair; the tracer must be disabled
  task open_queue(int q, int sq_count, int cq_count, int region);
    bit [63:0] sq_address;
    bit [63:0] cq_address;
    sq_address = {8'h00, host.new_pages((sq_count * 64 + 4095) / 4096, region), 12'h000};
    cq_address = {8'h00, host.new_pages((cq_count * 16 + 4095) / 4096, region), 12'h000};
    open_queue_at(q, sq_count, cq_count, sq_address, cq_address);
  endtask

  task open_queue_at(int q, int sq_count, int cq_count, bit [63:0] sq_address, bit [63:0] cq_address);
    bit [11:0] base = 12'h800 + 12'(64 * q);
    write(base + 12'h00, sq_address[31:0]);
    write(base + 12'h04, sq_address[63:32]);
    write(base + 12'h08, cq_address[31:0]);
    write(base + 12'h0C, cq_address[63:32]);
    write(base + 12'h10, {6'b0, 10'(cq_count - 1), 6'b0, 10'(sq_count - 1)});
    write(base + 12'h14, 32'h1);
    poll(base + 12'h14, 32'h4, 32'h0, 100, $sformatf("queue %0d install", q));
    host.open_queue(q, sq_count, cq_count, sq_address, cq_address);
    if (q != 0 && !(q inside {io_queues}))
      io_queues.push_back(q);
  endtask

  // Disable a queue and open it again at new pages, which restarts its tail and phase
  task reopen_queue(int q, int sq_count, int cq_count);
    set_tracer(0);
    write(12'h814 + 12'(64 * q), 32'h0);
    open_queue(q, sq_count, cq_count, q % 2);
    poll(12'h220, 32'hFFFF_FFFF, model.map_used, 20, $sformatf("queue %0d pages after enabling it again", q));
    set_tracer(1);
  endtask

  // Configure the block and open an admin queue and some I/O queues
  task setup(int queues, int sq_count, int cq_count, int lba_shift = 9);
    configure(64'h0000_0000_FEB0_1000, 0, lba_shift);
    open_queue(0, 32, 32, 0);
    for (int q = 1; q <= queues; q++)
      open_queue(q, sq_count, cq_count, q % 2);
    set_tracer(1);
  endtask

  // ---------------------------------------------------------------- waiting for traffic

  task settle_link();
    int waited = 0;
    while (link.busy()) begin
      lnk_cycles(1);
      waited++;
      if (waited > 200000) begin
        nct_report::fail("the link driver did not drain");
        break;
      end
    end
    wait_ns(120);
  endtask

  task drain_records(int limit_ns = 20000);
    int waited = 0;
    while (scoreboard.expected.size() > 0 && waited < limit_ns) begin
      wait_ns(20);
      waited += 20;
    end
    if (scoreboard.expected.size() > 0)
      nct_report::fail($sformatf("%0d expected records did not come within %0d ns, next %s",
                                 scoreboard.expected.size(), limit_ns,
                                 nct_report::record_text(scoreboard.expected[0])));
    wait_ns(60);
  endtask

  task settle();
    settle_link();
    drain_records();
    sync_map();
  endtask

  // ---------------------------------------------------------------- traffic

  function int sqe_installs(nct_command c);
    if (c.queue == 0 || (c.opcode != 8'h01 && c.opcode != 8'h02 && c.opcode != 8'h05))
      return 0;
    if (c.psdt != 2'b00)
      return (c.dptr2[63:60] == 4'h0) ? c.data_address.size() : 1;
    return (c.dptr2 != 0) ? 2 : 1;
  endfunction

  function bit [7:0] random_opcode(int data_percent);
    bit [7:0] other [5] = '{8'h00, 8'h08, 8'h09, 8'h04, 8'h7F};
    if (rng.chance(data_percent)) begin
      case (rng.below(10))
        0: return 8'h05;
        1, 2, 3, 4: return 8'h01;
        default: return 8'h02;
      endcase
    end
    return other[rng.below(5)];
  endfunction

  function nct_command random_command(int q, int data_percent, int max_pages, int chunk);
    bit [7:0] opcode = random_opcode(data_percent);
    layout_t layout = LAYOUT_NONE;
    int pages = 1;
    if (opcode == 8'h01 || opcode == 8'h02 || opcode == 8'h05) begin
      case (rng.below(10))
        0, 1, 2, 3, 4: pages = 1;
        5, 6: pages = 2;
        default: pages = rng.range(3, max_pages);
      endcase
      case (rng.below(10))
        0: layout = LAYOUT_SGL_BLOCK;
        1: layout = LAYOUT_SGL_SEGMENT;
        default: layout = LAYOUT_PRP;
      endcase
    end
    return host.command(q, host.cid(q), opcode, layout, pages, chunk, rng.below(2));
  endfunction

  // Fetch what the queues hold, keeping at most 16 page installs in flight
  task fetch_all(int queues [$], ref nct_command fetched [$]);
    int pending = 0;
    int rcb_choice [3] = '{0, 64, 128};
    foreach (queues[i]) begin
      int q = queues[i];
      while (host.submitted[q].size() > 0) begin
        int count = rng.range(1, 4);
        int installs = 0;
        nct_command batch [$];
        if (count > host.submitted[q].size())
          count = host.submitted[q].size();
        if (count > host.sq_entries[q] - host.fetch_head[q])
          count = host.sq_entries[q] - host.fetch_head[q];
        if (count > 64 - host.fetch_head[q] % 64)
          count = 64 - host.fetch_head[q] % 64;
        for (int k = 0; k < count; k++)
          installs += sqe_installs(host.submitted[q][k]);
        while (count > 1 && installs > 16) begin
          count--;
          installs -= sqe_installs(host.submitted[q][count]);
        end
        if (pending + installs > 16) begin
          settle_link();
          sync_map();
          pending = 0;
        end
        host.fetch_some(q, count, rcb_choice[rng.below(3)], fetched);
        pending += installs;
      end
    end
    settle_link();
    sync_map();
  endtask

  // Read every list in chunks of 64 bytes, waiting for the installs after each
  task read_lists(nct_command commands [$]);
    for (int index = 0; index < 2; index++)
      foreach (commands[i])
        if (commands[i].list_address.size() > index) begin
          nct_command c = commands[i];
          for (int done = 0; done < c.list_bytes[index]; done += 64) begin
            int piece = c.list_bytes[index] - done;
            if (piece > 64)
              piece = 64;
            void'(host.device_read(c.list_address[index] + 64'(done), piece, 0));
            settle_link();
            sync_map();
          end
        end
  endtask

  // One round of I/O across the queues: submit, fetch, lists, data, completions
  task io_batch(int count, int data_percent, int max_pages, int chunk);
    nct_command submitted [$];
    nct_command fetched [$];
    nct_command order [$];
    int touched [$];
    for (int i = 0; i < count; i++) begin
      int q = io_queues[rng.below(io_queues.size())];
      nct_command c;
      if (host.outstanding(q) >= host.sq_entries[q] - 1)
        continue;
      c = random_command(q, data_percent, max_pages, chunk);
      host.submit(c);
      submitted.push_back(c);
      if (!(q inside {touched}))
        touched.push_back(q);
    end
    foreach (touched[i])
      host.ring_sq(touched[i]);
    host.noise(rng.below(4));
    fetch_all(touched, fetched);
    read_lists(fetched);
    foreach (fetched[i])
      host.transfer(fetched[i]);
    settle_link();

    // Complete in a shuffled order, grouped so that one write can carry several entries
    order = fetched;
    order.shuffle();
    order.sort(x) with (x.queue);
    host.complete(order, rng.range(1, 4));
    foreach (touched[i])
      host.ring_cq(touched[i]);
    settle();
  endtask

  // ---------------------------------------------------------------- directed cases

  // Compare a received record's kind and flags with what a case states
  function void expect_result(string name, int index, bit [3:0] kind, bit tail_error, bit phase_error,
                              bit double_hit = 0);
    trace_record_t r;
    if (index >= scoreboard.history.size()) begin
      nct_report::fail($sformatf("%s: record %0d never came", name, index));
      return;
    end
    r = scoreboard.history[index];
    if (r.kind != kind || r.tail_error != tail_error || r.phase_error != phase_error || r.double_hit != double_hit)
      nct_report::fail($sformatf("%s: record %0d is %s, the case states kind=%0d tail_err=%0d phase_err=%0d double=%0d",
                                 name, index, nct_report::record_text(r), kind, tail_error, phase_error, double_hit));
  endfunction

  // Submit commands, ring the doorbell and fetch them one entry per read
  task fetch_each(nct_command commands [$]);
    nct_command fetched [$];
    foreach (commands[i]) begin
      host.submit(commands[i]);
      host.ring_sq(commands[i].queue);
      host.fetch_some(commands[i].queue, 1, 0, fetched);
      settle_link();
    end
  endtask

  // Send one completion entry per write; with lose set, the last write ends with pcs_up_err
  task complete_each(nct_command commands [$], bit lose_last = 0);
    nct_command single [$];
    foreach (commands[i]) begin
      single.delete();
      single.push_back(commands[i]);
      host.complete(single, 1);
    end
    if (lose_last)
      link.pending[1][link.pending[1].size() - 1].error = 1;
    settle_link();
  endtask

  // Park an untracked record at the port, so that the events behind it retire in consecutive cycles
  task stall_port(int q);
    nct_command stall [$];
    nct_command dummy = new(q, 16'hFFFF, 8'h00);
    while (model.table_holds(q, dummy.cid))
      dummy.cid--;
    stall.push_back(dummy);
    trace.mode = READY_LOW;
    cor_cycles(4);
    host.complete(stall, 1);
    settle_link();
  endtask

  // Let the queued events reach the FIFO, then release the port
  task release_port(ready_mode_t mode = READY_HIGH);
    wait_ns(100);
    trace.mode = mode;
    settle();
    trace.mode = READY_HIGH;
  endtask

  // ---------------------------------------------------------------- final checks

  task check_timestamp();
    bit [31:0] value;
    longint expected_cycles;
    read(12'h12C, value);
    expected_cycles = longint'(link.cycle - model.link_epoch);
    if (longint'(value) < expected_cycles - 300 || longint'(value) > expected_cycles + 50)
      nct_report::fail($sformatf("TIMESTAMP reads %0d, about %0d link cycles have passed since the link reset",
                                 value, expected_cycles));
  endtask

  task check_common(bit all_bins = 0);
    for (bit [11:0] a = 12'h000; a <= 12'h018; a += 4)
      check(a);
    check(12'h01C);
    for (bit [11:0] a = 12'h100; a <= 12'h128; a += 4)
      check(a);
    check_timestamp();
    check(12'h130);
    for (bit [11:0] a = 12'h200; a <= 12'h228; a += 4)
      check(a);
    check(12'h22C);
    for (int q = 0; q < queue_pairs; q++)
      if (host.open[q])
        for (bit [11:0] a = 0; a <= 12'h24; a += 4)
          check(12'h800 + 12'(64 * q) + a);
    for (int b = 0; b < 256; b++)
      if (all_bins || model.hist_value(b) != 0 || rng.chance(3))
        check(12'h400 + 12'(4 * b));
  endtask

  task finish();
    settle();
    check_common();
    scoreboard.check_empty("end of run");
    nct_report::note($sformatf("%0d records matched (%0d completed, %0d untracked, %0d gaps), %0d TLPs sent, %0d APB accesses",
                               scoreboard.matched, scoreboard.tracked, scoreboard.untracked, scoreboard.gaps,
                               link.tlps_sent, apb.accesses));
    if (nct_report::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endclass
