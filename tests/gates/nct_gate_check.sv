// SRAM clock gate checkers

`timescale 1ns/1ps

module nct_gate_check_rf #(
  parameter string WRAPPER = "nct_rf_128x64",
  parameter int WORDS = 128,
  parameter int WIDTH = 64
) (
  input logic                     wr_clk,
  input logic                     wr_en,
  input logic [$clog2(WORDS)-1:0] wr_addr,
  input logic [WIDTH-1:0]         wr_data,
  input logic [WIDTH-1:0]         wr_mask,
  input logic                     rd_clk,
  input logic                     rd_en,
  input logic [$clog2(WORDS)-1:0] rd_addr,
  input logic [WIDTH-1:0]         rd_data,
  input logic                     macro_wr_clk,
  input logic                     macro_rd_clk,
  input logic [WIDTH-1:0]         macro_mem [WORDS]
);

  logic [WIDTH-1:0] mem [WORDS];
  logic [WIDTH-1:0] expected_rd_data;
  logic [$clog2(WORDS)-1:0] written_address;
  logic written;
  logic read;

  string path;
  int write_accesses;
  int read_accesses;
  int write_edges;
  int read_edges;
  int writes;
  int reads;
  int cycles;
  int words;
  int mismatches;

  initial path = $sformatf("%m");

  // Copy the macro on the ungated clocks
  always_ff @(posedge wr_clk) begin
    if (wr_en)
      mem[wr_addr] <= (mem[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
    written <= wr_en;
    written_address <= wr_addr;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_en)
      expected_rd_data <= mem[rd_addr];
    read <= rd_en;
  end

  // Count the accesses at the wrapper's ports
  always @(posedge wr_clk)
    if (wr_en)
      write_accesses++;

  always @(posedge rd_clk)
    if (rd_en)
      read_accesses++;

  // Count the edges that reach the macro's clock pins
  always @(posedge macro_wr_clk)
    write_edges++;

  always @(posedge macro_rd_clk)
    read_edges++;

  // Check that each port's clock reaches the macro exactly in its accesses
  // A gate that stays open gives the same data, so only the edge count shows it.
  always @(negedge wr_clk)
    if (write_edges != write_accesses)
      report_edges("wclk", write_edges, write_accesses);

  always @(negedge rd_clk)
    if (read_edges != read_accesses)
      report_edges("rclk", read_edges, read_accesses);

  // Compare each written word half a cycle after its write
  // The gated clock edge reaches the macro a delta after the ungated one, so
  // both copies are compared at the falling edge, once both have settled.
  always @(negedge wr_clk)
    if (written) begin
      writes++;
      if (macro_mem[written_address] !== mem[written_address])
        report_mismatch($sformatf("mem[%0d]", written_address), macro_mem[written_address], mem[written_address]);
    end

  // Compare the read data in every read cycle
  always @(negedge rd_clk) begin
    cycles++;
    if (read)
      reads++;
    if (rd_data !== expected_rd_data)
      report_mismatch("rd_data", rd_data, expected_rd_data);
  end

  // Report a difference
  function automatic void report_mismatch(string name, logic [WIDTH-1:0] actual, logic [WIDTH-1:0] expected);
    mismatches++;
    $display("GATE CHECK FAIL %s (%s) at %t: %s is %h, the ungated copy has %h", path, WRAPPER, $realtime, name, actual,
             expected);
    $error("gated and ungated %s differ", name);
  endfunction

  // Report a clock pin that pulsed outside its accesses, or missed one
  function automatic void report_edges(string pin, int edges, int accesses);
    mismatches++;
    $display("GATE CHECK FAIL %s (%s) at %t: %s rose %0d times for %0d accesses", path, WRAPPER, $realtime, pin, edges,
             accesses);
    $error("the macro clock %s does not follow its enable", pin);
  endfunction

  // Compare every word and report the counts
  final begin
    for (int i = 0; i < WORDS; i++) begin
      words++;
      if (macro_mem[i] !== mem[i])
        report_mismatch($sformatf("mem[%0d] at the end", i), macro_mem[i], mem[i]);
    end
    $display("GATE CHECK %s: %0d reads, %0d writes compared (%0d read cycles, %0d words at the end, %0d accesses, %0d macro clock edges, %0d mismatches)",
             path, reads, writes, cycles, words, read_accesses + write_accesses, read_edges + write_edges, mismatches);
  end

endmodule

module nct_gate_check_ram #(
  parameter string WRAPPER = "nct_ram_256x128",
  parameter int WORDS = 256,
  parameter int WIDTH = 128
) (
  input logic                     clk,
  input logic                     enable,
  input logic                     write,
  input logic [$clog2(WORDS)-1:0] addr,
  input logic [WIDTH-1:0]         wr_data,
  input logic [WIDTH-1:0]         rd_data,
  input logic                     macro_clk,
  input logic [WIDTH-1:0]         macro_mem [WORDS]
);

  logic [WIDTH-1:0] mem [WORDS];
  logic [WIDTH-1:0] expected_rd_data;
  logic [$clog2(WORDS)-1:0] accessed_address;
  logic written;
  logic read;

  string path;
  int accesses;
  int edges;
  int writes;
  int reads;
  int cycles;
  int words;
  int mismatches;

  initial path = $sformatf("%m");

  // Copy the macro on the ungated clock
  always_ff @(posedge clk) begin
    if (enable) begin
      if (write)
        mem[addr] <= wr_data;
      expected_rd_data <= mem[addr];
    end
    written <= enable && write;
    read <= enable && !write;
    accessed_address <= addr;
  end

  // Count the accesses at the wrapper's ports
  always @(posedge clk)
    if (enable)
      accesses++;

  // Count the edges that reach the macro's clock pin
  always @(posedge macro_clk)
    edges++;

  // Compare the read data in every cycle, and each written word
  always @(negedge clk) begin
    cycles++;
    if (read)
      reads++;
    if (rd_data !== expected_rd_data)
      report_mismatch("rd_data", rd_data, expected_rd_data);
    if (edges != accesses)
      report_edges("clk", edges, accesses);
    if (written) begin
      writes++;
      if (macro_mem[accessed_address] !== mem[accessed_address])
        report_mismatch($sformatf("mem[%0d]", accessed_address), macro_mem[accessed_address], mem[accessed_address]);
    end
  end

  // Report a difference
  function automatic void report_mismatch(string name, logic [WIDTH-1:0] actual, logic [WIDTH-1:0] expected);
    mismatches++;
    $display("GATE CHECK FAIL %s (%s) at %t: %s is %h, the ungated copy has %h", path, WRAPPER, $realtime, name, actual,
             expected);
    $error("gated and ungated %s differ", name);
  endfunction

  // Report a clock pin that pulsed outside its accesses, or missed one
  function automatic void report_edges(string pin, int edges, int accesses);
    mismatches++;
    $display("GATE CHECK FAIL %s (%s) at %t: %s rose %0d times for %0d accesses", path, WRAPPER, $realtime, pin, edges,
             accesses);
    $error("the macro clock %s does not follow its enable", pin);
  endfunction

  // Compare every word and report the counts
  final begin
    for (int i = 0; i < WORDS; i++) begin
      words++;
      if (macro_mem[i] !== mem[i])
        report_mismatch($sformatf("mem[%0d] at the end", i), macro_mem[i], mem[i]);
    end
    $display("GATE CHECK %s: %0d reads, %0d writes compared (%0d read cycles, %0d words at the end, %0d accesses, %0d macro clock edges, %0d mismatches)",
             path, reads, writes, cycles, words, accesses, edges, mismatches);
  end

endmodule
