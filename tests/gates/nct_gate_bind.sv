// SRAM clock gate checker binds

// Bind a checker to every wrapper instance
bind nct_rf_128x64 nct_gate_check_rf #(
  .WRAPPER("nct_rf_128x64"),
  .WORDS(128),
  .WIDTH(64)
) u_gate_check (
  .wr_clk   (wr_clk),
  .wr_en    (wr_en),
  .wr_addr  (wr_addr),
  .wr_data  (wr_data),
  .wr_mask  (wr_mask),
  .rd_clk   (rd_clk),
  .rd_en    (rd_en),
  .rd_addr  (rd_addr),
  .rd_data     (rd_data),
  .macro_wr_clk(u_macro.wclk),
  .macro_rd_clk(u_macro.rclk),
  .macro_mem   (u_macro.mem)
);

bind nct_ram_256x128 nct_gate_check_ram #(
  .WRAPPER("nct_ram_256x128"),
  .WORDS(256),
  .WIDTH(128)
) u_gate_check (
  .clk      (clk),
  .enable   (enable),
  .write    (write),
  .addr     (addr),
  .wr_data  (wr_data),
  .rd_data  (rd_data),
  .macro_clk(u_macro.clk),
  .macro_mem(u_macro.mem)
);

bind nct_ram_64x256 nct_gate_check_ram #(
  .WRAPPER("nct_ram_64x256"),
  .WORDS(64),
  .WIDTH(256)
) u_gate_check (
  .clk      (clk),
  .enable   (enable),
  .write    (write),
  .addr     (addr),
  .wr_data  (wr_data),
  .rd_data  (rd_data),
  .macro_clk(u_macro.clk),
  .macro_mem(u_macro.mem)
);
