// Link beat capture

module nct_lnk_capture (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             pcs_valid,
  input  logic [255:0]     pcs_data,
  input  logic [1:0]       pcs_sop,
  input  logic [5:0]       pcs_sop_pos,
  input  logic [1:0]       pcs_eop,
  input  logic [5:0]       pcs_eop_pos,
  input  logic             pcs_err,
  output logic             beat_valid,
  output logic [7:0][31:0] beat_data,
  output logic [1:0]       beat_sop,
  output logic [1:0][2:0]  beat_start_position,
  output logic [1:0][7:0]  beat_start_select,
  output logic [1:0]       beat_closed,
  output logic             beat_end,
  output logic [2:0]       beat_end_position,
  output logic             beat_err
);

  logic [1:0][2:0] start_position;
  logic [1:0][2:0] end_position;
  logic [1:0][7:0] start_select;
  logic [1:0]      closed;

  assign start_position = {pcs_sop_pos[5:3], pcs_sop_pos[2:0]};
  assign end_position = {pcs_eop_pos[5:3], pcs_eop_pos[2:0]};

  // Decode each start and see whether its TLP ends in the same beat
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      start_select[slot] = 8'd1 << start_position[slot];
      closed[slot] = (pcs_eop[0] && end_position[0] >= start_position[slot]) || (pcs_eop[1] && end_position[1] >= start_position[slot]);
    end
  end

  // Take beats only while enabled and out of reset
  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= pcs_valid && enable;
  end

  always_ff @(posedge clk) begin
    beat_data <= pcs_data;
    beat_sop <= pcs_sop;
    beat_start_position <= start_position;
    beat_start_select <= start_select;
    beat_closed <= closed;
    beat_end <= |pcs_eop;
    beat_end_position <= pcs_eop[0] ? end_position[0] : end_position[1];
    beat_err <= pcs_err;
  end

endmodule
