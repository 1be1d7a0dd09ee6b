// Iocaste-NCT NVMe command tracer

module iocaste_nct #(
  parameter int QUEUE_PAIRS = 16
) (
  input  logic         lnk_clk,
  input  logic         lnk_rst_n,
  input  logic         pcs_dn_valid,
  input  logic [255:0] pcs_dn_data,
  input  logic [1:0]   pcs_dn_sop,
  input  logic [5:0]   pcs_dn_sop_pos,
  input  logic [1:0]   pcs_dn_eop,
  input  logic [5:0]   pcs_dn_eop_pos,
  input  logic         pcs_dn_err,
  input  logic         pcs_up_valid,
  input  logic [255:0] pcs_up_data,
  input  logic [1:0]   pcs_up_sop,
  input  logic [5:0]   pcs_up_sop_pos,
  input  logic [1:0]   pcs_up_eop,
  input  logic [5:0]   pcs_up_eop_pos,
  input  logic         pcs_up_err,

  input  logic         cor_clk,
  input  logic         cor_rst_n,
  output logic         trc_valid,
  input  logic         trc_ready,
  output logic [127:0] trc_data,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         test_mode,
  input  logic [1:0]   test_lnk_pulses,
  input  logic [1:0]   test_cor_pulses
);

  // Clock control
  logic lnk_clk_gated;
  logic cor_clk_gated;
  logic apb_clk_muxed;

  nct_occ u_lnk_occ (
    .fast_clk  (lnk_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulses    (test_lnk_pulses),
    .clk_out   (lnk_clk_gated)
  );

  nct_occ u_cor_occ (
    .fast_clk  (cor_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulses    (test_cor_pulses),
    .clk_out   (cor_clk_gated)
  );

  nct_clk_mux u_apb_clk_mux (
    .clk0   (apb_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(apb_clk_muxed)
  );

  // Resets
  logic lnk_rst;
  logic cor_rst;
  logic apb_rst;

  nct_rst_sync u_lnk_rst_sync (
    .clk     (lnk_clk_gated),
    .rst_n_in(lnk_rst_n),
    .rst_out (lnk_rst)
  );

  nct_rst_sync u_cor_rst_sync (
    .clk     (cor_clk_gated),
    .rst_n_in(cor_rst_n),
    .rst_out (cor_rst)
  );

  nct_rst_sync u_apb_rst_sync (
    .clk     (apb_clk_muxed),
    .rst_n_in(apb_rst_n),
    .rst_out (apb_rst)
  );

  // Configuration from the APB domain
  logic        cfg_enable;
  logic [63:0] cfg_db_page;
  logic [1:0]  cfg_dstrd;
  logic [3:0]  cfg_lba_shift;
  logic        lnk_enable;
  logic        cor_enable;

  nct_sync u_lnk_enable_sync (
    .clk (lnk_clk_gated),
    .d   (cfg_enable),
    .q   (lnk_enable)
  );

  nct_sync u_cor_enable_sync (
    .clk (cor_clk_gated),
    .d   (cfg_enable),
    .q   (cor_enable)
  );

  // Register access to the link and core domains
  logic        lnk_acc_req;
  logic        lnk_acc_ack;
  logic        lnk_acc_reset_seen;
  logic [31:0] lnk_acc_rdata;
  logic        cor_acc_req;
  logic        cor_acc_ack;
  logic        cor_acc_reset_seen;
  logic [31:0] cor_acc_rdata;
  logic        acc_write;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;

  logic        lnk_bus_valid;
  logic [9:0]  lnk_bus_addr;
  logic        lnk_bus_done;
  logic [31:0] lnk_bus_rdata;
  logic        cor_bus_valid;
  logic        cor_bus_write;
  logic [9:0]  cor_bus_addr;
  logic [31:0] cor_bus_wdata;
  logic        cor_bus_done;
  logic [31:0] cor_bus_rdata;

  nct_apb_regs #(
    .QUEUE_PAIRS(QUEUE_PAIRS)
  ) u_apb_regs (
    .clk               (apb_clk_muxed),
    .rst               (apb_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .cfg_enable        (cfg_enable),
    .cfg_db_page       (cfg_db_page),
    .cfg_dstrd         (cfg_dstrd),
    .cfg_lba_shift     (cfg_lba_shift),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .lnk_acc_req       (lnk_acc_req),
    .lnk_acc_ack       (lnk_acc_ack),
    .lnk_acc_reset_seen(lnk_acc_reset_seen),
    .lnk_acc_rdata     (lnk_acc_rdata),
    .cor_acc_req       (cor_acc_req),
    .cor_acc_ack       (cor_acc_ack),
    .cor_acc_reset_seen(cor_acc_reset_seen),
    .cor_acc_rdata     (cor_acc_rdata)
  );

  nct_acc_target u_lnk_acc (
    .clk        (lnk_clk_gated),
    .rst        (lnk_rst),
    .req        (lnk_acc_req),
    .write      (acc_write),
    .addr       (acc_addr),
    .wdata      (acc_wdata),
    .ack        (lnk_acc_ack),
    .reset_seen (lnk_acc_reset_seen),
    .rdata      (lnk_acc_rdata),
    .bus_valid  (lnk_bus_valid),
    .bus_write  (),
    .bus_addr   (lnk_bus_addr),
    .bus_wdata  (),
    .bus_done   (lnk_bus_done),
    .bus_rdata  (lnk_bus_rdata)
  );

  nct_acc_target u_cor_acc (
    .clk        (cor_clk_gated),
    .rst        (cor_rst),
    .req        (cor_acc_req),
    .write      (acc_write),
    .addr       (acc_addr),
    .wdata      (acc_wdata),
    .ack        (cor_acc_ack),
    .reset_seen (cor_acc_reset_seen),
    .rdata      (cor_acc_rdata),
    .bus_valid  (cor_bus_valid),
    .bus_write  (cor_bus_write),
    .bus_addr   (cor_bus_addr),
    .bus_wdata  (cor_bus_wdata),
    .bus_done   (cor_bus_done),
    .bus_rdata  (cor_bus_rdata)
  );

  // Page-map write port and handshake
  logic        map_wr_req;
  logic        map_wr_gnt;
  logic [3:0]  map_wr_way;
  logic [6:0]  map_wr_set;
  logic [63:0] map_wr_data;
  logic [nct_pkg::MAP_BATCH-1:0][6:0] map_batch_set;
  logic [nct_pkg::MAP_BATCH-1:0][3:0] map_batch_ways;
  logic        map_ready;

  // Event FIFO
  logic         evt_wr_valid;
  logic [6:0]   evt_wr_addr;
  logic [255:0] evt_wr_data;
  logic         evt_publish;
  logic [7:0]   evt_wr_pointer;
  logic [7:0]   evt_rd_pointer;
  logic         evt_pointer_reset;
  logic         evt_rd_avail;
  logic         evt_rd_en;
  logic         evt_rd_discard;
  logic [255:0] evt_rd_data;

  nct_link #(
    .QUEUE_PAIRS(QUEUE_PAIRS)
  ) u_link (
    .clk          (lnk_clk_gated),
    .rst          (lnk_rst),
    .pcs_dn_valid  (pcs_dn_valid),
    .pcs_dn_data   (pcs_dn_data),
    .pcs_dn_sop    (pcs_dn_sop),
    .pcs_dn_sop_pos(pcs_dn_sop_pos),
    .pcs_dn_eop    (pcs_dn_eop),
    .pcs_dn_eop_pos(pcs_dn_eop_pos),
    .pcs_dn_err    (pcs_dn_err),
    .pcs_up_valid  (pcs_up_valid),
    .pcs_up_data   (pcs_up_data),
    .pcs_up_sop    (pcs_up_sop),
    .pcs_up_sop_pos(pcs_up_sop_pos),
    .pcs_up_eop    (pcs_up_eop),
    .pcs_up_eop_pos(pcs_up_eop_pos),
    .pcs_up_err    (pcs_up_err),
    .enable       (lnk_enable),
    .cfg_db_page  (cfg_db_page),
    .cfg_dstrd    (cfg_dstrd),
    .map_clk      (cor_clk_gated),
    .map_wr_req   (map_wr_req),
    .map_wr_gnt   (map_wr_gnt),
    .map_wr_way   (map_wr_way),
    .map_wr_set   (map_wr_set),
    .map_wr_data  (map_wr_data),
    .map_batch_set(map_batch_set),
    .map_batch_ways(map_batch_ways),
    .map_ready    (map_ready),
    .evt_wr_valid (evt_wr_valid),
    .evt_wr_addr  (evt_wr_addr),
    .evt_wr_data  (evt_wr_data),
    .evt_publish  (evt_publish),
    .evt_wr_pointer    (evt_wr_pointer),
    .evt_rd_pointer    (evt_rd_pointer),
    .evt_pointer_reset (evt_pointer_reset),
    .bus_valid    (lnk_bus_valid),
    .bus_addr     (lnk_bus_addr),
    .bus_done     (lnk_bus_done),
    .bus_rdata    (lnk_bus_rdata)
  );

  nct_event_fifo u_event_fifo (
    .wr_clk      (lnk_clk_gated),
    .wr_rst      (lnk_rst),
    .wr_valid    (evt_wr_valid),
    .wr_addr     (evt_wr_addr),
    .wr_data     (evt_wr_data),
    .wr_publish  (evt_publish),
    .wr_pointer  (evt_wr_pointer),
    .wr_read_pointer (evt_rd_pointer),
    .wr_pointer_reset(evt_pointer_reset),
    .rd_clk      (cor_clk_gated),
    .rd_rst      (cor_rst),
    .rd_avail    (evt_rd_avail),
    .rd_en       (evt_rd_en),
    .rd_discard  (evt_rd_discard),
    .rd_data     (evt_rd_data)
  );

  nct_core #(
    .QUEUE_PAIRS(QUEUE_PAIRS)
  ) u_core (
    .clk           (cor_clk_gated),
    .rst           (cor_rst),
    .enable        (cor_enable),
    .cfg_lba_shift (cfg_lba_shift),
    .evt_rd_avail  (evt_rd_avail),
    .evt_rd_en     (evt_rd_en),
    .evt_rd_discard(evt_rd_discard),
    .evt_rd_data   (evt_rd_data),
    .map_wr_req    (map_wr_req),
    .map_wr_gnt    (map_wr_gnt),
    .map_wr_way    (map_wr_way),
    .map_wr_set    (map_wr_set),
    .map_wr_data   (map_wr_data),
    .map_batch_set (map_batch_set),
    .map_batch_ways(map_batch_ways),
    .map_ready     (map_ready),
    .trc_valid     (trc_valid),
    .trc_ready     (trc_ready),
    .trc_data      (trc_data),
    .bus_valid     (cor_bus_valid),
    .bus_write     (cor_bus_write),
    .bus_addr      (cor_bus_addr),
    .bus_wdata     (cor_bus_wdata),
    .bus_done      (cor_bus_done),
    .bus_rdata     (cor_bus_rdata)
  );

  // Scan outputs are stitched in layout
  assign scan_out = 8'h00;

endmodule
