// Carry-save adder tree
module mdx_cmul_tree #(
  parameter int ROWS = 16,
  parameter int WIDTH = 36
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int count, int levels);
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  // Each group of three rows becomes a sum and a shifted carry row
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = level_rows[level][3*group];
      assign y = level_rows[level][3*group+1];
      assign z = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group] = x ^ y ^ z;
      assign level_rows[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
