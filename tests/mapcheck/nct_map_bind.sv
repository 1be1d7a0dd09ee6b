// Page-map collision check bind

bind nct_page_map nct_map_check u_map_check (
  .lnk_clk   (clk),
  .cor_clk   (map_clk),
  .read_ways (way_read),
  .read_set  (head.set),
  .write_ways(map_wr_way),
  .write_set (map_wr_set)
);
