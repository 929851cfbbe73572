// Signed A times a short B, reduced by carry-save adders to a registered sum and
// carry whose total is the product modulo 2^P_WIDTH. The caller adds the two
// words in its next stage. B is signed when multiplier_signed is set and
// unsigned otherwise, and must be at least 3 bits wide.
module tsdf_transform_multiplier #(
  parameter int A_WIDTH = 35,
  parameter int B_WIDTH = 4,
  parameter int P_WIDTH = 39
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] multiplicand,
  input  logic [B_WIDTH-1:0] multiplier,
  input  logic               multiplier_signed,
  output logic [P_WIDTH-1:0] sum,
  output logic [P_WIDTH-1:0] carry
);

  // rows left after each level of 3:2 compression
  function automatic int rows_after(int levels);
    int count;
    count = B_WIDTH;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [P_WIDTH-1:0] extended;
  logic               negative_top;
  logic [P_WIDTH-1:0] rows [B_WIDTH];

  assign extended = P_WIDTH'($signed(multiplicand));
  assign negative_top = multiplier_signed & multiplier[B_WIDTH-1];

  // partial products
  // The top row of a signed B is added inverted, and its +1 goes into bit 0 of
  // row 1, which is always zero there.
  for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
    if (j == B_WIDTH - 1) begin : g_top
      assign rows[j] = negative_top ? ~(extended << j) : (multiplier[j] ? (extended << j) : '0);
    end else if (j == 1) begin : g_second
      assign rows[j] = (multiplier[j] ? (extended << j) : '0) | P_WIDTH'(negative_top);
    end else begin : g_plain
      assign rows[j] = multiplier[j] ? (extended << j) : '0;
    end
  end

  // carry-save reduction, one generate level a row of 3:2 compressors
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [P_WIDTH-1:0] level_in [COUNT];
    logic [P_WIDTH-1:0] level_out [rows_after(level + 1)];

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[level-1].level_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      logic [P_WIDTH-1:0] x;
      logic [P_WIDTH-1:0] y;
      logic [P_WIDTH-1:0] z;

      assign x = level_in[3*group];
      assign y = level_in[3*group+1];
      assign z = level_in[3*group+2];
      assign level_out[2*group] = x ^ y ^ z;
      assign level_out[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign level_out[2*GROUPS+rest] = level_in[3*GROUPS+rest];
    end
  end

  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS-1].level_out[0];
    carry <= g_level[LEVELS-1].level_out[1];
  end

endmodule
