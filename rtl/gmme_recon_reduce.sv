// First reduction of the digit sum, with every nibble above bit 8 replaced by its value mod m_p
module gmme_recon_reduce
  import gmme_pkg::*;
#(
  parameter int WIDTH = 20,
  parameter int INPUT_ROWS = 4,
  parameter int OUT_WIDTH = 10
) (
  input  logic [3:0]                       pass,
  input  logic [INPUT_ROWS-1:0][WIDTH-1:0] sum_rows,
  output logic [1:0][OUT_WIDTH-1:0]        folded
);

  localparam int CHUNKS = (WIDTH - 8 + 3) / 4;
  localparam int PADDED = 8 + 4 * CHUNKS;

  typedef logic [CHUNKS-1:0][PASSES-1:0][15:0][7:0] chunk_table_t;

  // (n * 2^(8+4c)) mod m_p
  function automatic chunk_table_t chunk_weights();
    chunk_table_t table_value;
    for (int c = 0; c < CHUNKS; c++)
      for (int p = 0; p < PASSES; p++)
        for (int n = 0; n < 16; n++) begin
          int value;
          value = n % MODULUS[p];
          for (int shift = 0; shift < 8 + 4 * c; shift++)
            value = (2 * value) % MODULUS[p];
          table_value[c][p][n] = 8'(value);
        end
    return table_value;
  endfunction

  localparam chunk_table_t CHUNK_WEIGHT = chunk_weights();

  logic [1:0][WIDTH-1:0]          pair;
  logic [WIDTH-1:0]               total;
  logic                           unused_total_carry;
  logic [PADDED-1:0]              padded;
  logic [CHUNKS:0][OUT_WIDTH-1:0] rows;

  gmme_recon_compressor #(
    .ROWS  (INPUT_ROWS),
    .WIDTH (WIDTH),
    .LEFT  (2)
  ) u_merge (
    .rows      (sum_rows),
    .remaining (pair)
  );

  gmme_recon_adder #(
    .WIDTH (WIDTH)
  ) u_total (
    .a         (pair[0]),
    .b         (pair[1]),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (unused_total_carry)
  );

  assign padded = PADDED'(total);
  assign rows[0] = OUT_WIDTH'(padded[7:0]);

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    assign rows[c+1] = OUT_WIDTH'(CHUNK_WEIGHT[c][pass][padded[8+4*c +: 4]]);
  end

  // Left in carry-save form for the digit stage
  gmme_recon_compressor #(
    .ROWS  (CHUNKS + 1),
    .WIDTH (OUT_WIDTH),
    .LEFT  (2)
  ) u_tree (
    .rows      (rows),
    .remaining (folded)
  );

endmodule
