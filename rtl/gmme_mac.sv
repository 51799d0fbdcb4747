// Multiply-accumulate cell with its shadow register
module gmme_mac (
  input  logic               product_clk,
  input  logic               accum_clk,
  input  logic               shadow_clk,
  input  logic               rst_n,
  input  logic signed [7:0]  a,
  input  logic signed [7:0]  b,
  input  logic               first,
  input  logic               load,
  input  logic signed [31:0] shift_in,
  output logic signed [31:0] shadow
);

  logic signed [15:0] product;
  logic signed [31:0] accum;
  logic signed [31:0] accum_next;

  // Product
  always_ff @(posedge product_clk) begin
    if (!rst_n)
      product <= '0;
    else
      product <= a * b;
  end

  // Accumulate
  assign accum_next = first ? 32'(product) : accum + 32'(product);

  always_ff @(posedge accum_clk) begin
    if (!rst_n)
      accum <= '0;
    else
      accum <= accum_next;
  end

  // Final sum of the pass, shifted out towards column 0
  always_ff @(posedge shadow_clk) begin
    if (!rst_n)
      shadow <= '0;
    else if (load)
      shadow <= accum_next;
    else
      shadow <= shift_in;
  end

endmodule
