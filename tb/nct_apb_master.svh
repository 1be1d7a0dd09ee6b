// APB3 master

class nct_apb_master;

  virtual nct_apb_if  pins;
  nct_random          rng;
  bit                 busy;
  int                 timeout_cycles;
  int                 accesses;
  int                 last_wait_states;

  function new(virtual nct_apb_if pins, nct_random rng);
    this.pins = pins;
    this.rng = rng;
    busy = 0;
    timeout_cycles = 200;
    accesses = 0;
    last_wait_states = 0;
  endfunction

  function void quiet();
    pins.psel <= 1'b0;
    pins.penable <= 1'b0;
    pins.pwrite <= 1'b0;
    pins.paddr <= 12'h000;
    pins.pwdata <= 32'h0;
  endfunction

  // One transfer: setup in the cycle after the next edge, then access until pready
  task access(bit write, bit [11:0] address, bit [31:0] write_data, output bit [31:0] read_data,
              output bit error);
    int waited;
    wait (!busy);
    busy = 1;
    @(posedge pins.clk);
    #(DRIVE_SKEW_NS);
    pins.psel <= 1'b1;
    pins.penable <= 1'b0;
    pins.pwrite <= write;
    pins.paddr <= address;
    pins.pwdata <= write ? write_data : rng.word();
    @(posedge pins.clk);
    #(DRIVE_SKEW_NS);
    pins.penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pins.clk);
      waited++;
      if ($isunknown(pins.pready))
        nct_report::fail($sformatf("apb_pready is unknown during an access to %03h", address));
      if (waited > timeout_cycles) begin
        nct_report::fail($sformatf("APB %s of %03h got no pready in %0d cycles", write ? "write" : "read",
                                   address, timeout_cycles));
        break;
      end
    end while (pins.pready !== 1'b1);
    last_wait_states = waited - 1;
    read_data = pins.prdata;
    error = pins.pslverr;
    if ($isunknown(pins.pslverr) || (!write && $isunknown(pins.prdata)))
      nct_report::fail($sformatf("APB read of %03h returned unknown bits", address));
    #(DRIVE_SKEW_NS);
    pins.psel <= 1'b0;
    pins.penable <= 1'b0;
    accesses++;
    busy = 0;
  endtask

  // Abandon the bus, as a reset of the APB domain does
  function void abort();
    quiet();
    busy = 0;
  endfunction

endclass
