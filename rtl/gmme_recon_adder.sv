// Kogge-Stone adder with carry in and carry out
module gmme_recon_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // Bit 0 of the prefix carries the carry in, so bit i+1 ends up holding the carry into bit i
  localparam int SPAN = WIDTH + 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0] half_sum;
  logic [SPAN-1:0]  generate_bits [LEVELS+1];
  logic [SPAN-1:0]  propagate_bits [LEVELS+1];

  assign half_sum = a ^ b;
  assign generate_bits[0] = {a & b, carry_in};
  assign propagate_bits[0] = {half_sum, 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;
    for (genvar i = 0; i < SPAN; i++) begin : g_bit
      if (i >= DISTANCE) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i]
                                         | (propagate_bits[level][i] & generate_bits[level][i-DISTANCE]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-DISTANCE];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  assign sum = half_sum ^ generate_bits[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule
