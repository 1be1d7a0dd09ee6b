// APB slave and configuration registers

module nct_apb_regs #(
  parameter int QUEUE_PAIRS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_psel,
  // Accesses are whole words, and the setup phase alone starts one
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cfg_enable,
  output logic [63:0] cfg_db_page,
  output logic [1:0]  cfg_dstrd,
  output logic [3:0]  cfg_lba_shift,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  output logic        lnk_acc_req,
  input  logic        lnk_acc_ack,
  input  logic        lnk_acc_reset_seen,
  input  logic [31:0] lnk_acc_rdata,
  output logic        cor_acc_req,
  input  logic        cor_acc_ack,
  input  logic        cor_acc_reset_seen,
  input  logic [31:0] cor_acc_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4E43_5401;

  // Last APB cycle of the wait for a target to leave reset
  localparam logic [2:0] RESET_WAIT_LAST = 3'd7;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_REQUEST,
    STATE_RELEASE,
    STATE_DONE
  } state_t;

  state_t      state;
  logic        enable;
  logic [19:0] db_page_low;
  logic [31:0] db_page_high;
  logic [1:0]  dstrd;
  logic [3:0]  lba_shift;

  logic        lnk_ack_sync;
  logic        lnk_reset_seen_sync;
  logic        cor_ack_sync;
  logic        cor_reset_seen_sync;

  logic        local_access;
  logic        core_access;
  logic [31:0] local_rdata;
  logic        target_core;
  logic        target_ack;
  logic        target_reset_seen;
  logic [31:0] target_rdata;
  logic [2:0]  reset_wait;
  logic        first_request;
  logic        access_error;
  logic [31:0] answer;

  // Synchronize the targets' handshake outputs
  nct_sync u_lnk_ack_sync (
    .clk(clk),
    .d  (lnk_acc_ack),
    .q  (lnk_ack_sync)
  );

  nct_sync u_lnk_reset_seen_sync (
    .clk(clk),
    .d  (lnk_acc_reset_seen),
    .q  (lnk_reset_seen_sync)
  );

  nct_sync u_cor_ack_sync (
    .clk(clk),
    .d  (cor_acc_ack),
    .q  (cor_ack_sync)
  );

  nct_sync u_cor_reset_seen_sync (
    .clk(clk),
    .d  (cor_acc_reset_seen),
    .q  (cor_reset_seen_sync)
  );

  // Decode
  assign local_access = apb_paddr[11:8] == 4'h0;
  assign core_access = apb_paddr[11:9] != 3'd0;

  always_comb begin
    case (apb_paddr[7:2])
      6'h00: local_rdata = ID_VALUE;
      6'h01: local_rdata = {31'd0, enable};
      6'h02: local_rdata = {db_page_low, 12'd0};
      6'h03: local_rdata = db_page_high;
      6'h04: local_rdata = {24'd0, lba_shift, 2'd0, dstrd};
      6'h05: local_rdata = {30'd0, cor_reset_seen_sync, lnk_reset_seen_sync};
      6'h06: local_rdata = {24'd0, 8'(QUEUE_PAIRS)};
      default: local_rdata = 32'd0;
    endcase
  end

  assign target_ack = target_core ? cor_ack_sync : lnk_ack_sync;
  assign target_reset_seen = target_core ? cor_reset_seen_sync : lnk_reset_seen_sync;
  assign target_rdata = target_core ? cor_acc_rdata : lnk_acc_rdata;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      db_page_low <= 20'd0;
      db_page_high <= 32'd0;
      dstrd <= 2'd0;
      lba_shift <= 4'd9;
    end else if (state == STATE_IDLE && apb_psel && apb_pwrite && local_access) begin
      case (apb_paddr[7:2])
        6'h01: enable <= apb_pwdata[0];
        6'h02: db_page_low <= apb_pwdata[31:12];
        6'h03: db_page_high <= apb_pwdata;
        6'h04: begin
          dstrd <= apb_pwdata[1:0];
          lba_shift <= apb_pwdata[7:4];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_enable = enable;
  assign cfg_db_page = {db_page_high, db_page_low, 12'd0};
  assign cfg_dstrd = dstrd;
  assign cfg_lba_shift = lba_shift;

  // Hold the request fields for the whole access
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && apb_psel && !local_access) begin
      acc_write <= apb_pwrite;
      acc_addr <= apb_paddr[11:2];
      acc_wdata <= apb_pwdata;
    end
  end

  // Access sequence. reset_seen reaches this side two cycles late, so an
  // access that finds it high waits up to eight cycles for it to clear. An
  // access right after a reset is then served, and one to a domain still in
  // reset, or reset while req is high, ends with pslverr.
  //
  // A reset_seen that shows in the first cycle of a request raised at once
  // was set before the setup phase was sampled. The target holds it and
  // never starts that request, which is withdrawn and raised again once the
  // flag clears.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      target_core <= 1'b0;
      reset_wait <= 3'd0;
      first_request <= 1'b0;
      lnk_acc_req <= 1'b0;
      cor_acc_req <= 1'b0;
      access_error <= 1'b0;
      answer <= 32'd0;
      apb_prdata <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        STATE_IDLE: begin
          reset_wait <= 3'd0;
          first_request <= 1'b1;
          access_error <= 1'b0;
          if (apb_psel && local_access) begin
            apb_prdata <= local_rdata;
            apb_pready <= 1'b1;
            state <= STATE_DONE;
          end else if (apb_psel) begin
            target_core <= core_access;
            state <= STATE_START;
          end
        end
        STATE_START: begin
          if (target_reset_seen && reset_wait == RESET_WAIT_LAST) begin
            apb_prdata <= 32'd0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= STATE_DONE;
          end else if (target_reset_seen) begin
            reset_wait <= reset_wait + 3'd1;
            first_request <= 1'b0;
          end else if (!target_ack) begin
            lnk_acc_req <= !target_core;
            cor_acc_req <= target_core;
            state <= STATE_REQUEST;
          end else begin
            first_request <= 1'b0;
          end
        end
        STATE_REQUEST: begin
          first_request <= 1'b0;
          if (target_reset_seen && first_request) begin
            lnk_acc_req <= 1'b0;
            cor_acc_req <= 1'b0;
            state <= STATE_START;
          end else if (target_reset_seen || target_ack) begin
            access_error <= target_reset_seen;
            answer <= target_rdata;
            lnk_acc_req <= 1'b0;
            cor_acc_req <= 1'b0;
            state <= STATE_RELEASE;
          end
        end
        STATE_RELEASE: begin
          if (target_reset_seen)
            access_error <= 1'b1;
          if (!target_ack) begin
            apb_prdata <= (access_error || target_reset_seen) ? 32'd0 : answer;
            apb_pready <= 1'b1;
            apb_pslverr <= access_error || target_reset_seen;
            state <= STATE_DONE;
          end
        end
        STATE_DONE: begin
          state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
