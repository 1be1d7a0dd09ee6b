// Trace port monitor and ready driver

class nct_trace_monitor;

  virtual nct_trace_if  pins;
  nct_scoreboard        scoreboard;
  nct_random            rng;

  ready_mode_t          mode;
  int                   ready_percent;
  longint unsigned      cycle;
  bit                   checking;
  bit                   in_reset;
  longint unsigned      reset_cycle;
  bit                   last_valid;
  bit                   last_ready;
  bit [127:0]           last_data;
  longint unsigned      transfers;
  longint unsigned      last_transfer_cycle;
  bit                   offer_open;
  longint unsigned      offer_cycle;
  bit                   logging;
  longint unsigned      log_cycle [$];
  longint unsigned      log_offer [$];

  function new(virtual nct_trace_if pins, nct_scoreboard scoreboard, nct_random rng);
    this.pins = pins;
    this.scoreboard = scoreboard;
    this.rng = rng;
    mode = READY_HIGH;
    ready_percent = 70;
    cycle = 0;
    checking = 0;
    in_reset = 0;
    reset_cycle = 0;
    last_valid = 0;
    last_ready = 0;
    last_data = '0;
    transfers = 0;
    last_transfer_cycle = 0;
    offer_open = 0;
    offer_cycle = 0;
    logging = 0;
  endfunction

  function void core_reset(bit asserted);
    in_reset = asserted;
    reset_cycle = cycle;
    last_valid = 0;
    offer_open = 0;
  endfunction

  task run();
    bit valid;
    bit ready;
    bit [127:0] data;
    forever begin
      @(posedge pins.clk);
      cycle++;
      valid = pins.valid;
      ready = pins.ready_seen;
      data = pins.data;
      if (checking) begin
        if ($isunknown(pins.valid))
          nct_report::fail("trc_valid is unknown after reset");
        else if (valid && $isunknown(pins.data))
          nct_report::fail("trc_data has unknown bits while trc_valid is high");

        // A core reset clears the port by the third edge after it asserts
        if (in_reset) begin
          if (valid && cycle > reset_cycle + 3)
            nct_report::fail("trc_valid is high during a core reset");
        end else begin
          if (last_valid && !last_ready && !(valid && data == last_data))
            nct_report::fail($sformatf("a stalled record changed or was withdrawn: %s",
                                       nct_report::record_text(last_data)));
          if (valid && !offer_open) begin
            offer_open = 1;
            offer_cycle = cycle;
          end
          if (valid && ready) begin
            transfers++;
            last_transfer_cycle = cycle;
            offer_open = 0;
            if (logging) begin
              log_cycle.push_back(cycle);
              log_offer.push_back(offer_cycle);
            end
            scoreboard.observe(data, cycle);
          end
        end
      end
      last_valid = valid && !in_reset;
      last_ready = ready;
      last_data = data;

      #(DRIVE_SKEW_NS);
      case (mode)
        READY_HIGH: pins.ready <= 1'b1;
        READY_LOW: pins.ready <= 1'b0;
        READY_PAUSE: pins.ready <= !(valid && ready);
        default: pins.ready <= rng.chance(ready_percent);
      endcase
    end
  endtask

endclass
