// Bench messages and failures

class nct_report;

  static int errors = 0;
  static int max_errors = 1;
  static bit verbose = 0;

  static function void note(string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  static function void debug(string text);
    if (verbose)
      $display("[%t] %s", $realtime, text);
  endfunction

  // Stop at the first failure by default, so that mutant runs end early
  static function void fail(string text);
    errors++;
    $display("[%t] ERROR %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  static function string record_text(bit [127:0] value);
    trace_record_t r = value;
    return $sformatf("kind=%0d tail_err=%0d phase_err=%0d double=%0d incomplete=%0d op=%02h cid=%04h sqid=%0d cq=%0d bin=%02h status=%04h phase=%0d sq_head=%0d latency=%0d",
                     r.kind, r.tail_error, r.phase_error, r.double_hit, r.pages_incomplete, r.opcode,
                     r.cid, r.sqid, r.cq, r.bin, r.status, r.phase, r.sq_head, r.latency);
  endfunction

endclass
