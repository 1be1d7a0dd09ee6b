// Priority encoder tree

module nct_core_priority #(
  parameter int WIDTH = 32,
  parameter bit LOWEST = 1'b1,
  localparam int INDEX_BITS = WIDTH > 1 ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      bits,
  output logic                  found,
  output logic [INDEX_BITS-1:0] index
);

  localparam int SPAN = 1 << INDEX_BITS;

  // Combine neighbours level by level, so that the depth grows with the log of the width
  always_comb begin
    logic [SPAN-1:0]       level_found;
    logic [INDEX_BITS-1:0] level_index [SPAN];

    level_found = SPAN'(bits);
    for (int node = 0; node < SPAN; node++)
      level_index[node] = INDEX_BITS'(node);

    for (int step = 1; step < SPAN; step = step * 2) begin
      for (int node = 0; node < SPAN; node = node + 2 * step) begin
        if (LOWEST ? !level_found[node] : level_found[node + step])
          level_index[node] = level_index[node + step];
        level_found[node] = level_found[node] || level_found[node + step];
      end
    end

    found = level_found[0];
    index = level_index[0];
  end

endmodule
