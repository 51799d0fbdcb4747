// Digit sum of r * inv_p - X * inv_p over the bytes of X, before reduction mod m_p. The
// per-pass weights are looked up one stage early, from the pass of the read stage, and held
// in a register here, so that the fold starts from flops instead of a 16-way table.
module gmme_recon_fold
  import gmme_pkg::*;
#(
  parameter int STORED_BITS = 118,
  parameter int WIDTH = 20,
  parameter int LEFT = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       read_valid,
  input  logic [3:0]                 read_pass,
  input  logic [STORED_BITS-1:0]     partial,
  input  logic [7:0]                 residue,
  output logic [LEFT-1:0][WIDTH-1:0] remaining
);

  localparam int BYTES = (STORED_BITS + 7) / 8;
  localparam int TERMS = BYTES + 1;

  typedef logic [PASSES-1:0][TERMS-1:0][7:0] weight_table_t;

  // Byte j of X weighs -(256^j * inv_p) mod m_p and the residue weighs inv_p,
  // so the weighted sum is congruent to the digit and needs no later multiply.
  function automatic weight_table_t weights();
    weight_table_t table_value;
    for (int p = 0; p < PASSES; p++) begin
      int modulus;
      int inverse;
      modulus = MODULUS[p];
      inverse = prefix_inverse(p);
      for (int j = 0; j < BYTES; j++)
        table_value[p][j] = 8'((modulus - (byte_weight(p, j) * inverse) % modulus) % modulus);
      table_value[p][BYTES] = 8'(inverse % modulus);
    end
    return table_value;
  endfunction

  localparam weight_table_t WEIGHT = weights();

  logic [TERMS-1:0][7:0]         weight;
  logic [TERMS-1:0][7:0]         factor;
  logic [8*TERMS-1:0][WIDTH-1:0] rows;

  // Weights of the next pass
  gmme_recon_stage #(
    .WIDTH (8 * TERMS)
  ) u_weight (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_valid),
    .d       (WEIGHT[read_pass]),
    .q       (weight)
  );

  assign factor = {residue, (8 * BYTES)'(partial)};

  // Partial products
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    for (genvar k = 0; k < 8; k++) begin : g_bit
      assign rows[8*term+k] = WIDTH'(factor[term] & {8{weight[term][k]}}) << k;
    end
  end

  gmme_recon_compressor #(
    .ROWS  (8 * TERMS),
    .WIDTH (WIDTH),
    .LEFT  (LEFT)
  ) u_tree (
    .rows      (rows),
    .remaining (remaining)
  );

endmodule
