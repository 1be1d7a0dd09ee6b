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

    configure(db_page, rng.below(3), rng.chance(70) ? 9 : 12);
    open_queue(0, 32, 32, 0);
    for (int q = 1; q <= queues; q++)
      open_queue(q, sizes[rng.below(4)], sizes[rng.below(4)], rng.below(2));
    set_tracer(1);

    link.spread = rng.range(0, 40);
    link.idle_beats = rng.range(0, 15);
    trace.mode = READY_RANDOM;
    trace.ready_percent = rng.range(30, 95);
    nct_report::note($sformatf("%0d queues, spread %0d%%, idle beats %0d%%, ready %0d%%", queues, link.spread,
                               link.idle_beats, trace.ready_percent));
    for (int i = 0; i < 6; i++) begin
      io_batch(rng.range(8, 24), rng.range(50, 90), rng.range(2, 8), chunks[rng.below(3)]);
      if (rng.chance(30))
        trace.mode = rng.chance(50) ? READY_HIGH : READY_RANDOM;
    end
  endtask

endclass
