// Page-map read and write collision check

`timescale 1ns/1ps

module nct_map_check
  import nct_tb_pkg::*;
(
  input logic       lnk_clk,
  input logic       cor_clk,
  input logic [3:0] read_ways,
  input logic [6:0] read_set,
  input logic [3:0] write_ways,
  input logic [6:0] write_set
);

  realtime last_write [128][4];
  string   path;
  int      reads;
  int      writes;
  int      collisions;

  initial begin
    path = $sformatf("%m");
    foreach (last_write[set, way])
      last_write[set][way] = -100.0;
    reads = 0;
    writes = 0;
    collisions = 0;
  end

  // Note each core write of a word
  always @(posedge cor_clk) begin
    for (int way = 0; way < 4; way++)
      if (write_ways[way] === 1'b1) begin
        writes++;
        last_write[write_set][way] = $realtime;
      end
  end

  // Flag a read of a word whose write is presented in this core cycle or landed less than a link cycle ago,
  // because a word of a two-clock macro must never be read while the other clock writes it. Each way is a
  // macro of its own, so a word is a set in one way.
  always @(posedge lnk_clk) begin
    for (int way = 0; way < 4; way++)
      if (read_ways[way] === 1'b1) begin
        reads++;
        if ((write_ways[way] === 1'b1 && write_set == read_set) || $realtime - last_write[read_set][way] < 1.0) begin
          collisions++;
          $display("MAP CHECK FAIL %s at %t: set %0d way %0d read while the core writes it", path, $realtime,
                   read_set, way);
          nct_report::fail($sformatf("page-map set %0d way %0d read at %.3f ns while the core writes it", read_set,
                                     way, $realtime));
        end
      end
  end

  // Report the counts
  final
    $display("MAP CHECK %s: %0d reads, %0d writes checked, %0d collisions", path, reads, writes, collisions);

endmodule
