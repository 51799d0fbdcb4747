// Modular reducer for the shadow sums of one pass.
// Each signed int32 sum is folded by bytes: bit k of byte j carries the
// weight 2^k x 256^j mod m, and the sign bit carries -2^31 mod m. The first
// fold is split over the input stage (bits 8 to 19) and the next one (bits 20
// to 31) and leaves a value below 25 x 256. A second fold of its upper five
// bits leaves one below 7m, and the last stage subtracts the largest multiple
// of m that fits, which gives r = sum mod m in [0, m).
module gmme_reducer
  import gmme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [31:0]       in_sum,
  input  logic [PASSES-1:0] in_pass,
  output logic              in_ready,
  output logic              out_valid,
  output logic [7:0]        out_residue,
  input  logic              out_ready
);

  localparam int SPLIT = 20;
  localparam int WIDE_BITS = 13;
  localparam int NARROW_BITS = 11;
  localparam int MULTIPLES = 6;

  typedef logic [31:0][7:0] weight_set_t;
  typedef logic [MULTIPLES:1][NARROW_BITS-1:0] multiple_set_t;
  typedef weight_set_t [PASSES-1:0] weight_table_t;
  typedef multiple_set_t [PASSES-1:0] multiple_table_t;

  // 2^i mod m for every bit of the sum, bit 31 taken as -2^31
  function automatic weight_table_t bit_weights();
    weight_table_t weights;
    int weight;
    for (int p = 0; p < PASSES; p++) begin
      for (int i = 0; i < 32; i++) begin
        weight = (byte_weight(p, i / 8) * (1 << (i % 8))) % MODULUS[p];
        if (i == 31)
          weight = (MODULUS[p] - weight) % MODULUS[p];
        weights[p][i] = 8'(weight);
      end
    end
    return weights;
  endfunction

  // j x m
  function automatic multiple_table_t modulus_multiples();
    multiple_table_t multiples;
    for (int p = 0; p < PASSES; p++)
      for (int j = 1; j <= MULTIPLES; j++)
        multiples[p][j] = NARROW_BITS'(j * MODULUS[p]);
    return multiples;
  endfunction

  localparam weight_table_t WEIGHT = bit_weights();
  localparam multiple_table_t MULTIPLE = modulus_multiples();

  logic                   advance;
  logic                   data_clk;
  logic                   sum_valid;
  logic [WIDE_BITS-1:0]   low;
  logic [WIDE_BITS-1:0]   low_next;
  logic [31:SPLIT]        high;
  logic [PASSES-1:0]      sum_pass;
  logic [3:0]             sum_mod;
  logic                   wide_valid;
  logic [WIDE_BITS-1:0]   wide;
  logic [WIDE_BITS-1:0]   wide_next;
  logic [3:0]             wide_mod;
  logic                   narrow_valid;
  logic [NARROW_BITS-1:0] narrow;
  logic [NARROW_BITS-1:0] narrow_next;
  logic [3:0]             narrow_mod;
  logic [7:0]             residue_next;
  weight_set_t            in_weight;
  weight_set_t            sum_weight;
  weight_set_t            wide_weight;
  multiple_set_t          narrow_multiple;

  // Stall
  // The whole pipeline holds while the drain stage refuses the result.
  assign advance = !out_valid | out_ready;
  assign in_ready = advance;

  gmme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & (in_valid | sum_valid | wide_valid | narrow_valid) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      wide_valid <= 1'b0;
      narrow_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= in_valid;
      wide_valid <= sum_valid;
      narrow_valid <= wide_valid;
      out_valid <= narrow_valid;
    end
  end

  // Constants of the pass
  // The first fold selects its weights from a one-hot pass to save decode levels.
  // An AND-OR select keeps synthesis from turning the tables into ROMs, whose
  // address flops it would otherwise trade for over 200 data flops.
  always_comb begin
    in_weight = '0;
    sum_weight = '0;
    sum_mod = '0;
    wide_weight = '0;
    narrow_multiple = '0;
    for (int p = 0; p < PASSES; p++) begin
      in_weight = in_weight | (WEIGHT[p] & {$bits(weight_set_t){in_pass[p]}});
      sum_weight = sum_weight | (WEIGHT[p] & {$bits(weight_set_t){sum_pass[p]}});
      sum_mod = sum_mod | (4'(p) & {4{sum_pass[p]}});
      wide_weight = wide_weight | (WEIGHT[p] & {$bits(weight_set_t){wide_mod == 4'(p)}});
      narrow_multiple = narrow_multiple | (MULTIPLE[p] & {$bits(multiple_set_t){narrow_mod == 4'(p)}});
    end
  end

  // First fold, lower bits
  always_comb begin
    low_next = WIDE_BITS'(in_sum[7:0]);
    for (int i = 8; i < SPLIT; i++)
      low_next = low_next + WIDE_BITS'(in_weight[i] & {8{in_sum[i]}});
  end

  // First fold, upper bits
  always_comb begin
    wide_next = low;
    for (int i = SPLIT; i < 32; i++)
      wide_next = wide_next + WIDE_BITS'(sum_weight[i] & {8{high[i]}});
  end

  // Second fold
  always_comb begin
    narrow_next = NARROW_BITS'(wide[7:0]);
    for (int i = 8; i < WIDE_BITS; i++)
      narrow_next = narrow_next + NARROW_BITS'(wide_weight[i] & {8{wide[i]}});
  end

  // Final subtraction
  always_comb begin
    residue_next = narrow[7:0];
    for (int j = 1; j <= MULTIPLES; j++)
      if (narrow >= narrow_multiple[j])
        residue_next = 8'(narrow - narrow_multiple[j]);
  end

  // Pipeline data
  // Stages whose data is not valid may load freely, because valid gates every use.
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      sum_pass <= '0;
      wide <= '0;
      wide_mod <= '0;
      narrow <= '0;
      narrow_mod <= '0;
      out_residue <= '0;
    end else begin
      low <= low_next;
      high <= in_sum[31:SPLIT];
      sum_pass <= in_pass;
      wide <= wide_next;
      wide_mod <= sum_mod;
      narrow <= narrow_next;
      narrow_mod <= wide_mod;
      out_residue <= residue_next;
    end
  end

endmodule
