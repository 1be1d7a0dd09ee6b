// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int REPORTED_MISMATCHES = 4;

  logic         scan_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         trc_valid;
  logic [127:0] trc_data;

  int length [CHAINS];
  int parity [CHAINS];
  bit stream [CHAINS][$];
  int mismatches [CHAINS];
  int checked [CHAINS];

  iocaste_nct dut (
    .lnk_clk         (1'b0),
    .lnk_rst_n       (1'b1),
    .pcs_dn_valid    (1'b0),
    .pcs_dn_data     (256'd0),
    .pcs_dn_sop      (2'd0),
    .pcs_dn_sop_pos  (6'd0),
    .pcs_dn_eop      (2'd0),
    .pcs_dn_eop_pos  (6'd0),
    .pcs_dn_err      (1'b0),
    .pcs_up_valid    (1'b0),
    .pcs_up_data     (256'd0),
    .pcs_up_sop      (2'd0),
    .pcs_up_sop_pos  (6'd0),
    .pcs_up_eop      (2'd0),
    .pcs_up_eop_pos  (6'd0),
    .pcs_up_err      (1'b0),
    .cor_clk         (1'b0),
    .cor_rst_n       (1'b1),
    .trc_valid       (trc_valid),
    .trc_ready       (1'b0),
    .trc_data        (trc_data),
    .apb_clk         (1'b0),
    .apb_rst_n       (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_clk        (scan_clk),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (1'b1),
    .test_lnk_pulses (2'd0),
    .test_cor_pulses (2'd0)
  );

  // Name the pattern that a bit of a chain's stream belongs to
  function automatic string pattern_of(int chain, int position);
    case (position / length[chain])
      0: return "flush of zeros";
      1: return "flush of ones";
      2: return "walking one";
      3: return "pseudo-random";
      default: return "drain";
    endcase
  endfunction

  // Build each chain's stream: zeros, ones, a single one, then an LFSR sequence
  task automatic build_streams(int cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3D);
      for (int position = 0; position < cycles; position++) begin
        bit value;
        case (position / length[chain])
          0: value = 1'b0;
          1: value = 1'b1;
          2: value = (position == 2 * length[chain]);
          3: begin
            value = lfsr[0];
            lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
          end
          default: value = 1'b0;
        endcase
        stream[chain].push_back(value);
      end
    end
  endtask

  initial begin
    int cycles;
    int longest;
    int failed;

    // Read each chain's length and inversions from the chain map
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inversions;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions) || length[chain] < 1) begin
        $display("FAIL: no length or inversions given for chain %0d", chain);
        $fatal(1);
      end
      parity[chain] = inversions % 2;
      longest = (length[chain] > longest) ? length[chain] : longest;
      $display("shift: chain %0d, %0d flops, %s", chain, length[chain], parity[chain] ? "inverting" : "not inverting");
    end
    cycles = 5 * longest;
    build_streams(cycles);

    // Shift: drive scan_in while scan_clk is low, and check scan_out after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(HALF_PERIOD_NS) scan_clk = 1'b1;
      #(HALF_PERIOD_NS) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle + 1 - length[chain];
        if (position < 0)
          continue;
        expected = stream[chain][position] ^ parity[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < REPORTED_MISMATCHES)
            $display("shift: chain %0d, cycle %0d: scan_out is %b, expected %b (%s, bit %0d)", chain, cycle + 1,
                     scan_out[chain], expected, pattern_of(chain, position), position % length[chain]);
          mismatches[chain]++;
        end
      end
      if ((cycle + 1) % longest == 0)
        $display("shift: %0d of %0d cycles, %0d mismatches", cycle + 1, cycles, mismatches.sum());
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("shift: chain %0d, %0d bits checked, %0d mismatches", chain, checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] < 4 * length[chain])
        failed++;
    end
    if (failed > 0) begin
      $display("FAIL: %0d of %0d chains shifted wrongly", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
