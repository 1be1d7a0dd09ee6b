// OCC testbench

`timescale 1ns/1ps

module occ_tb;

  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime TOLERANCE = 0.002;
  localparam realtime SAMPLE_DELAY = 0.05;
  localparam realtime RACE_MARGIN = 0.02;
  localparam int FIRST_PULSE_EDGE = 5;
  localparam int SHIFT_PULSES = 4;

  logic       fast_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [1:0] pulses = 2'd0;
  logic       clk_out;

  realtime fast_period = 1.0;
  realtime min_phase = 0.5;

  int cases_passed = 0;
  int cases_failed = 0;
  int case_errors = 0;

  nct_occ dut (
    .fast_clk (fast_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .pulses   (pulses),
    .clk_out  (clk_out)
  );

  // Fast clock with a period set per test
  always begin
    #(fast_period / 2.0);
    fast_clk = ~fast_clk;
  end

  // Report one failed check
  function automatic void fail(input string message);
    case_errors++;
    $display("  FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Measure every high and low phase of clk_out
  bit      phase_check = 1'b0;
  bit      phase_started = 1'b0;
  realtime last_out_edge = 0.0;
  realtime shortest_phase = 1.0e9;

  always @(clk_out) begin
    if (phase_check && $isunknown(clk_out))
      fail("clk_out is unknown");
    if (phase_check && phase_started) begin
      if ($realtime - last_out_edge < shortest_phase)
        shortest_phase = $realtime - last_out_edge;
      if ($realtime - last_out_edge < min_phase - TOLERANCE)
        fail($sformatf("%s phase of %0.3f ns, shorter than %0.3f ns", clk_out ? "low" : "high",
                       $realtime - last_out_edge, min_phase));
    end
    phase_started = phase_check;
    last_out_edge = $realtime;
  end

  // Compare clk_out with a reference clock just after each of its edges
  bit follow_fast = 1'b0;
  bit follow_scan = 1'b0;
  int follow_mismatches = 0;

  always @(fast_clk) begin
    if (follow_fast) begin
      #(SAMPLE_DELAY);
      if (clk_out !== fast_clk)
        follow_mismatches++;
    end
  end

  always @(scan_clk) begin
    if (follow_scan) begin
      #(SAMPLE_DELAY);
      if (clk_out !== scan_clk)
        follow_mismatches++;
    end
  end

  // Record rising edges for the pulse checks
  realtime fast_rises[$];
  realtime out_rises[$];

  always @(posedge fast_clk)
    fast_rises.push_back($realtime);

  always @(posedge clk_out)
    out_rises.push_back($realtime);

  // Give one scan_clk pulse from the tester
  task automatic scan_pulse();
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  task automatic wait_fast_cycles(input int cycles);
    repeat (cycles) @(posedge fast_clk);
    #(SAMPLE_DELAY);
  endtask

  // Count rising edges of clk_out in a window
  function automatic int rises_between(input realtime start, input realtime finish);
    int count = 0;
    foreach (out_rises[index])
      if (out_rises[index] > start && out_rises[index] < finish)
        count++;
    return count;
  endfunction

  task automatic start_case(input string name);
    case_errors = 0;
    follow_mismatches = 0;
    shortest_phase = 1.0e9;
    $display("case %s (fast period %0.3f ns)", name, fast_period);
  endtask

  function automatic void clear_records();
    fast_rises.delete();
    out_rises.delete();
  endfunction

  task automatic end_case(input string name);
    if (follow_mismatches != 0)
      fail($sformatf("clk_out differed from its source %0d times", follow_mismatches));
    if (case_errors == 0) begin
      cases_passed++;
      $display("  pass %s, shortest phase %0.3f ns", name, shortest_phase);
    end else begin
      cases_failed++;
      $display("  FAIL %s", name);
    end
  endtask

  // Change a static test input with the checks off, then let the OCC settle
  task automatic set_mode(input logic mode, input logic enable);
    phase_check = 1'b0;
    follow_fast = 1'b0;
    follow_scan = 1'b0;
    test_mode = mode;
    scan_en = enable;
    wait_fast_cycles(8);
    #(SCAN_PERIOD);
  endtask

  // Functional mode: clk_out is the raw fast clock
  task automatic run_functional();
    string name = "functional";
    start_case(name);
    set_mode(1'b0, 1'b0);
    clear_records();
    phase_check = 1'b1;
    follow_fast = 1'b1;
    fork
      wait_fast_cycles(60);
      repeat (3) scan_pulse();
    join
    follow_fast = 1'b0;
    phase_check = 1'b0;
    if (rises_between(0.0, $realtime) != fast_rises.size())
      fail($sformatf("%0d rising edges at clk_out against %0d of the fast clock",
                     rises_between(0.0, $realtime), fast_rises.size()));
    end_case(name);
  endtask

  // Shift: clk_out is scan_clk
  task automatic run_shift();
    string name = "shift";
    realtime start;
    start_case(name);
    set_mode(1'b1, 1'b1);
    clear_records();
    start = $realtime;
    phase_check = 1'b1;
    follow_scan = 1'b1;
    repeat (6) scan_pulse();
    #(SCAN_PERIOD);
    follow_scan = 1'b0;
    phase_check = 1'b0;
    if (rises_between(start, $realtime) != 6)
      fail($sformatf("%0d rising edges at clk_out against 6 shift pulses", rises_between(start, $realtime)));
    end_case(name);
  endtask

  // Check the shift pulses around a capture, and the capture pulses against the fast clock
  function automatic void check_pulses(input int count, input realtime shift_start, input realtime fall_time,
                                       input realtime rise_time);
    int first_edge;
    int captured;

    // Count the shift pulses on both sides
    if (rises_between(shift_start, fall_time) != SHIFT_PULSES)
      fail($sformatf("%0d shift pulses before capture, expected %0d", rises_between(shift_start, fall_time),
                     SHIFT_PULSES));
    if (rises_between(rise_time, $realtime) != SHIFT_PULSES)
      fail($sformatf("%0d shift pulses after capture, expected %0d", rises_between(rise_time, $realtime),
                     SHIFT_PULSES));

    // Check the capture pulses against the fast clock
    captured = rises_between(fall_time, rise_time);
    if (captured != count)
      fail($sformatf("%0d capture pulses, programmed %0d", captured, count));
    first_edge = -1;
    foreach (fast_rises[index])
      if (first_edge < 0 && fast_rises[index] > fall_time)
        first_edge = index;
    foreach (out_rises[index]) begin
      if (out_rises[index] > fall_time && out_rises[index] < rise_time) begin
        int pulse_index = rises_between(fall_time, out_rises[index]);
        int fast_index = first_edge + FIRST_PULSE_EDGE - 1 + pulse_index;
        if (fast_index >= fast_rises.size() || out_rises[index] - fast_rises[fast_index] > TOLERANCE
            || fast_rises[fast_index] - out_rises[index] > TOLERANCE)
          fail($sformatf("capture pulse %0d at %0.3f ns is not fast edge %0d after the fall of scan_en",
                         pulse_index + 1, out_rises[index], FIRST_PULSE_EDGE + pulse_index));
      end
    end
  endfunction

  // Shift, capture with the programmed pulses, shift again
  task automatic run_capture(input int count, input realtime fall_offset);
    string   name;
    realtime shift_start;
    realtime fall_time;
    realtime rise_time;
    name = $sformatf("capture, pulses %0d, scan_en falls %0.3f ns after scan_clk", count, fall_offset);
    start_case(name);
    set_mode(1'b1, 1'b1);
    pulses = 2'(count);
    #(SCAN_PERIOD);
    clear_records();
    shift_start = $realtime;
    phase_check = 1'b1;
    repeat (SHIFT_PULSES) scan_pulse();

    // Leave shift while scan_clk is low, away from a fast edge to avoid a race
    #(fall_offset);
    if ($realtime - fast_rises[$] < 0.02 || fast_rises[$] + fast_period - $realtime < 0.02)
      #(0.05);
    scan_en = 1'b0;
    fall_time = $realtime;

    // Give the APB domain its capture pulse, which clk_out must not show
    scan_pulse();
    #(SCAN_PERIOD / 2.0);
    scan_en = 1'b1;
    rise_time = $realtime;

    repeat (SHIFT_PULSES) scan_pulse();
    #(SCAN_PERIOD);
    phase_check = 1'b0;

    check_pulses(count, shift_start, fall_time, rise_time);
    end_case(name);
  endtask

  // Shift, capture and shift again, with one scan_en edge at a set time after a
  // fast rising edge. Keep both edges 20 ps clear of the rising edges, which the
  // synchronizer would race at zero delay. scan_en rises in the fast cycle after
  // the last pulse of the longest capture, once the capture gate has closed.
  task automatic run_switch(input bit sweep_rise, input int count, input realtime offset);
    string   name;
    realtime shift_start;
    realtime fall_time;
    realtime rise_time;
    realtime fall_delay;
    realtime rise_delay;
    name = $sformatf("%s, pulses %0d, scan_en %s %0.3f ns after a fast rise",
                     sweep_rise ? "capture to shift" : "shift to capture", count,
                     sweep_rise ? "rises" : "falls", offset);
    fall_delay = sweep_rise ? fast_period / 4.0 : offset;
    rise_delay = sweep_rise ? offset : fast_period / 4.0;
    start_case(name);
    set_mode(1'b1, 1'b1);
    pulses = 2'(count);
    #(SCAN_PERIOD);
    clear_records();
    shift_start = $realtime;
    phase_check = 1'b1;
    repeat (SHIFT_PULSES) scan_pulse();

    // Leave shift while scan_clk is low
    @(posedge fast_clk);
    #(fall_delay);
    scan_en = 1'b0;
    fall_time = $realtime;

    // Return to shift right after the capture window
    repeat (FIRST_PULSE_EDGE + 2) @(posedge fast_clk);
    #(rise_delay);
    scan_en = 1'b1;
    rise_time = $realtime;

    repeat (SHIFT_PULSES) scan_pulse();
    #(SCAN_PERIOD);
    phase_check = 1'b0;

    check_pulses(count, shift_start, fall_time, rise_time);
    end_case(name);
  endtask

  // Fast periods of lnk_clk and cor_clk, and offsets of the scan_en fall
  realtime periods[2] = '{1.0, 1.176};
  realtime offsets[3] = '{0.5, 1.3, 2.7};

  // Points of the fast period at which scan_en moves in the switching cases
  realtime sweep[9] = '{0.0, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875, 1.0};
  realtime sweep_offset;

  initial begin
    $display("OCC checks start");
    foreach (periods[period_index]) begin
      fast_period = periods[period_index];
      min_phase = fast_period / 2.0;
      if (SCAN_PERIOD / 2.0 < min_phase)
        min_phase = SCAN_PERIOD / 2.0;
      run_functional();
      run_shift();
      for (int count = 0; count <= 2; count++)
        foreach (offsets[offset_index])
          run_capture(count, offsets[offset_index] + 0.137 * count);
      foreach (sweep[sweep_index]) begin
        sweep_offset = sweep[sweep_index] * fast_period;
        if (sweep_offset < RACE_MARGIN)
          sweep_offset = RACE_MARGIN;
        if (sweep_offset > fast_period - RACE_MARGIN)
          sweep_offset = fast_period - RACE_MARGIN;
        run_switch(1'b0, sweep_index % 3, sweep_offset);
        run_switch(1'b1, sweep_index % 3, sweep_offset);
      end
      run_functional();
    end
    if (cases_failed == 0)
      $display("PASS: %0d passed, %0d failed", cases_passed, cases_failed);
    else
      $display("FAIL: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
