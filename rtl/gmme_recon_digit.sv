// Mixed-radix digit from the reduced sum, whose top bits are folded once more
module gmme_recon_digit
  import gmme_pkg::*;
#(
  parameter int WIDTH = 10
) (
  input  logic [3:0]       pass,
  input  logic [WIDTH-1:0] folded,
  output logic [7:0]       digit
);

  localparam int HIGH_BITS = WIDTH - 8;
  localparam int ENTRIES = 1 << HIGH_BITS;

  typedef logic [2:0][PASSES-1:0][ENTRIES-1:0][9:0] candidate_table_t;

  // (n * 256) mod m_p less 0, 1 or 2 times m_p, as 10-bit two's complement
  function automatic candidate_table_t candidate_weights();
    candidate_table_t table_value;
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < PASSES; p++)
        for (int n = 0; n < ENTRIES; n++)
          table_value[k][p][n] = 10'((n * 256) % MODULUS[p] - k * MODULUS[p]);
    return table_value;
  endfunction

  localparam candidate_table_t CANDIDATE_WEIGHT = candidate_weights();

  function automatic int smallest_modulus();
    int smallest;
    smallest = MODULUS[0];
    for (int p = 1; p < PASSES; p++)
      if (MODULUS[p] < smallest)
        smallest = MODULUS[p];
    return smallest;
  endfunction

  // The low byte plus one table entry is at most 510, so one of three candidates is the digit
  if (3 * smallest_modulus() <= 510) begin : g_candidate_check
    $error("three candidates do not cover a modulus of %0d", smallest_modulus());
  end

  logic [2:0][9:0] candidate;
  logic [2:0]      unused_candidate_carry;
  logic            unused_candidate_bits;

  // Candidates
  for (genvar k = 0; k < 3; k++) begin : g_candidate
    gmme_recon_adder #(
      .WIDTH (10)
    ) u_candidate (
      .a         ({2'b00, folded[7:0]}),
      .b         (CANDIDATE_WEIGHT[k][pass][folded[WIDTH-1:8]]),
      .carry_in  (1'b0),
      .sum       (candidate[k]),
      .carry_out (unused_candidate_carry[k])
    );
  end

  // Largest candidate that is not negative
  always_comb begin
    if (!candidate[2][9])
      digit = candidate[2][7:0];
    else if (!candidate[1][9])
      digit = candidate[1][7:0];
    else
      digit = candidate[0][7:0];
  end

  assign unused_candidate_bits = ^{candidate[0][9:8], candidate[1][8], candidate[2][8]};

endmodule
