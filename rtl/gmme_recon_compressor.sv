// Carry-save tree of 3:2 counters that reduces equal-width rows until at most LEFT remain
module gmme_recon_compressor #(
  parameter int ROWS = 9,
  parameter int WIDTH = 128,
  parameter int LEFT = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [LEFT-1:0][WIDTH-1:0] remaining
);

  // Rows left after a level: every group of three becomes two
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > LEFT)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL = rows_after(LEVELS);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_counter
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x = g_level[level-1].row[3*group];
        assign y = g_level[level-1].row[3*group+1];
        assign z = g_level[level-1].row[3*group+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < PREVIOUS; rest++) begin : g_pass
        assign row[2*GROUPS+rest-3*GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  for (genvar i = 0; i < LEFT; i++) begin : g_output
    if (i < FINAL) begin : g_row
      assign remaining[i] = g_level[LEVELS].row[i];
    end else begin : g_zero
      assign remaining[i] = '0;
    end
  end

endmodule
