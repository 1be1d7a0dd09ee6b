// Random mix of traffic, packing and back-pressure

class nct_run_random extends nct_env;

  function new(longint unsigned seed, virtual nct_ctrl_if ctrl, virtual nct_pcs_if dn, virtual nct_pcs_if up,
               virtual nct_apb_if apb_pins, virtual nct_trace_if trace_pins);
    super.new("random", seed, ctrl, dn, up, apb_pins, trace_pins);
    timeout_us = 250;
  endfunction

  task body();
    int sizes [4] = '{16, 32, 64, 128};
    int chunks [3] = '{64, 256, 512};
    int queues = rng.range(3, 8);
    bit [63:0] db_page = rng.chance(50) ? 64'h0000_0000_FEB0_1000 : 64'h0000_00C0_0004_0000;

    int dstrd = rng.below(3);
    int lba_shift = rng.chance(70) ? 9 : 12;

    // Draw every argument before the call, because simulators order argument evaluation differently
    configure(db_page, dstrd, lba_shift);
    open_queue(0, 32, 32, 0);
    for (int q = 1; q <= queues; q++) begin
      int sq_count = sizes[rng.below(4)];
      int cq_count = sizes[rng.below(4)];
      int region = rng.below(2);
      open_queue(q, sq_count, cq_count, region);
    end
    set_tracer(1);

    link.spread = rng.range(0, 40);
    link.idle_beats = rng.range(0, 15);
    trace.mode = READY_RANDOM;
    trace.ready_percent = rng.range(30, 95);
    nct_report::note($sformatf("%0d queues, spread %0d%%, idle beats %0d%%, ready %0d%%", queues, link.spread,
                               link.idle_beats, trace.ready_percent));
    for (int i = 0; i < 6; i++) begin
      int count = rng.range(8, 24);
      int data_percent = rng.range(50, 90);
      int max_pages = rng.range(2, 8);
      int chunk = chunks[rng.below(3)];
      io_batch(count, data_percent, max_pages, chunk);
      if (rng.chance(30))
        trace.mode = rng.chance(50) ? READY_HIGH : READY_RANDOM;
    end
  endtask

endclass
