// Page-map read and write collision check

`timescale 1ns/1ps

module nct_map_check
  import nct_tb_pkg::*;
(
  input logic       lnk_clk,
  input logic       cor_clk,
  input logic       read_enable,
  input logic [6:0] read_set,
  input logic [3:0] write_ways,
  input logic [6:0] write_set,
  input logic       request,
  input logic       sync_lag
);

  realtime last_write [128];
  int      collisions;

  initial begin
    foreach (last_write[set])
      last_write[set] = -100.0;
    collisions = 0;
  end

  // Note each core write of a set
  always @(posedge cor_clk) begin
    if (write_ways != 4'd0)
      last_write[write_set] = $realtime;
  end

  // Flag a read of a set whose write is presented in this core cycle or landed less than a link cycle ago,
  // because a word of a two-clock macro must never be read while the other clock writes it
  always @(posedge lnk_clk) begin
    if (read_enable === 1'b1) begin
      if ((write_ways != 4'd0 && write_set == read_set) || $realtime - last_write[read_set] < 1.0) begin
        collisions++;
        nct_report::fail($sformatf("page-map set %0d read at %.3f ns while the core writes it", read_set,
                                   $realtime));
      end
    end
  end

  // Plant a synchronizer that resolves late: while sync_lag is set, the link side's request synchronizer
  // sees each fall of the request 1.5 ns late, so it misses a low pulse shorter than that, as a metastable
  // first flop can in silicon
  always @(negedge request) begin
    if (sync_lag) begin
      force nct_tb.dut.u_link.u_page_map.u_request_sync.stage_meta = 1'b1;
      #1.5;
      release nct_tb.dut.u_link.u_page_map.u_request_sync.stage_meta;
    end
  end

endmodule
