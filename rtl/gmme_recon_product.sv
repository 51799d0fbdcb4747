// X + v * M_p in carry-save form, less M + 1 for a negative final result
module gmme_recon_product
  import gmme_pkg::*;
#(
  parameter int STORED_BITS = 118
) (
  input  logic [PASSES-1:0]       pass_select,
  input  logic [STORED_BITS-1:0]  partial,
  input  logic [7:0]              digit,
  input  logic                    complement,
  output logic [PARTIAL_BITS-1:0] sum,
  output logic [PARTIAL_BITS-1:0] carry
);

  typedef logic [PASSES-1:0][PARTIAL_BITS-1:0] product_table_t;

  function automatic product_table_t prefix_products();
    product_table_t table_value;
    for (int p = 0; p < PASSES; p++)
      table_value[p] = prefix_product(p);
    return table_value;
  endfunction

  localparam product_table_t PREFIX = prefix_products();

  localparam logic [PARTIAL_BITS-1:0] FULL = full_product();

  logic [PARTIAL_BITS-1:0]      weight;
  logic [9:0][PARTIAL_BITS-1:0] rows;
  logic [1:0][PARTIAL_BITS-1:0] pair;

  // M_p from the one-hot pass, which keeps the select to one AND-OR level
  always_comb begin
    weight = '0;
    for (int p = 0; p < PASSES; p++)
      weight = weight | (PREFIX[p] & {PARTIAL_BITS{pass_select[p]}});
  end

  assign rows[0] = PARTIAL_BITS'(partial);

  for (genvar k = 0; k < 8; k++) begin : g_row
    assign rows[k+1] = (weight & {PARTIAL_BITS{digit[k]}}) << k;
  end

  // Adding ~M gives X + v M_p - M - 1, whose inverse is the magnitude M - X - v M_p
  assign rows[9] = ~FULL & {PARTIAL_BITS{complement}};

  gmme_recon_compressor #(
    .ROWS  (10),
    .WIDTH (PARTIAL_BITS),
    .LEFT  (2)
  ) u_tree (
    .rows      (rows),
    .remaining (pair)
  );

  assign sum = pair[0];
  assign carry = pair[1];

endmodule
