// Link reset alone in mid-traffic

class nct_run_reset_link extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("reset_link", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 200;
  endfunction

  task body();
    nct_command waiting [$];
    nct_command queued [$];
    nct_command lost [$];
    nct_tlp request;
    bit [31:0] words [$];
    bit [63:0] fetch_address;
    bit [31:0] value;

    setup(4, 64, 64);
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
    start_cut_access(0, 12'h100, "across a link reset");
    wait_ns(2);
    ctrl.lnk_rst_n = 1'b0;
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
    ctrl.lnk_rst_n = 1'b1;
    model.link_release(link.cycle);
    check(12'h100);
    check(12'h014);

    // The completion of the read issued before the reset gives nothing
    host.answer(null, 8'd200, fetch_address, 64, 0, words);
    settle_link();

    // Commands fetched before the reset stay outstanding, since their latency would span two timestamp origins
    trace.mode = READY_HIGH;
    settle();
    trace.mode = READY_RANDOM;
    io_batch(12, 60, 3, 512);
  endtask

endclass
