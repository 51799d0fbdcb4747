// Reduction of the digit sum to below 4 m_p: every nibble above bit 8 is replaced by its value
// mod m_p from a per-pass table, and the low byte and the table values are added.
module gmme_recon_reduce
  import gmme_pkg::*;
#(
  parameter int WIDTH = 20,
  parameter int OUT_WIDTH = 10
) (
  input  logic [3:0]           pass,
  input  logic [WIDTH-1:0]     total,
  output logic [OUT_WIDTH-1:0] folded
);

  localparam int CHUNKS = (WIDTH - 8 + 3) / 4;
  localparam int PADDED = 8 + 4 * CHUNKS;

  if ((1 << OUT_WIDTH) <= 255 * (CHUNKS + 1)) begin : g_width_check
    $error("%0d bits cannot hold the sum of %0d table values", OUT_WIDTH, CHUNKS + 1);
  end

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

  logic [PADDED-1:0]              padded;
  logic [CHUNKS:0][OUT_WIDTH-1:0] rows;
  logic [1:0][OUT_WIDTH-1:0]      pair;
  logic                           unused_carry;

  assign padded = PADDED'(total);
  assign rows[0] = OUT_WIDTH'(padded[7:0]);

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    assign rows[c+1] = OUT_WIDTH'(CHUNK_WEIGHT[c][pass][padded[8+4*c +: 4]]);
  end

  gmme_recon_compressor #(
    .ROWS  (CHUNKS + 1),
    .WIDTH (OUT_WIDTH),
    .LEFT  (2)
  ) u_tree (
    .rows      (rows),
    .remaining (pair)
  );

  gmme_recon_adder #(
    .WIDTH (OUT_WIDTH)
  ) u_add (
    .a         (pair[0]),
    .b         (pair[1]),
    .carry_in  (1'b0),
    .sum       (folded),
    .carry_out (unused_carry)
  );

endmodule
