// Final magnitude to FP64. The add stages deliver pass 15 as sign and magnitude, so the first
// stage normalizes in steps of 64/32/16 bits, the second in steps of 8/4/2/1 with a sticky bit,
// and the third rounds to nearest even into the result register in front of the FIFO.
module gmme_convert
  import gmme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [PARTIAL_BITS-1:0] in_magnitude,
  input  logic                    in_negative,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic [1:0]              in_blk,
  output logic                    out_valid,
  output logic [63:0]             out_result,
  output logic                    out_first,
  output logic                    out_last,
  output logic [1:0]              out_blk,
  output logic                    busy
);

  localparam logic [PARTIAL_BITS-1:0] FULL = full_product();
  localparam logic [PARTIAL_BITS-1:0] HALF = FULL >> 1;

  function automatic int bit_length(logic [PARTIAL_BITS-1:0] value);
    int length;
    length = 0;
    for (int i = 0; i < PARTIAL_BITS; i++)
      if (value[i])
        length = i + 1;
    return length;
  endfunction

  // Field of 128 bits, normalized so that its leading one lands on bit 127
  localparam int MAGNITUDE_BITS = bit_length(HALF);
  localparam int FIELD = 128;
  localparam int KEPT = FIELD - 59;
  localparam logic [10:0] TOP_EXPONENT = 11'(1023 + FIELD - 1);

  logic [MAGNITUDE_BITS-1:0] magnitude;
  logic                      unused_magnitude_bits;

  assign magnitude = in_magnitude[MAGNITUDE_BITS-1:0];
  assign unused_magnitude_bits = ^in_magnitude[PARTIAL_BITS-1:MAGNITUDE_BITS];

  // Coarse normalization
  // The three shift decisions and the sticky bit come from ORs of the input taken in
  // parallel, so that only the multiplexers are in series.
  logic [FIELD-1:0] field;
  logic [7:1]       block_any;
  logic [FIELD-1:0] shift64;
  logic [FIELD-1:0] shift32;
  logic [FIELD-1:0] shift16;
  logic             zero64;
  logic             zero32;
  logic             zero16;
  logic [3:0]       below_any;
  logic             sticky;
  logic             unused_shift_bits;

  assign field = FIELD'(magnitude);

  for (genvar block = 1; block < 8; block++) begin : g_block
    assign block_any[block] = |field[16*block +: 16];
  end

  assign zero64 = !(|block_any[7:4]);
  assign zero32 = zero64 ? !(|block_any[3:2]) : !(|block_any[7:6]);

  always_comb begin
    case ({zero64, zero32})
      2'b00:   zero16 = !block_any[7];
      2'b01:   zero16 = !block_any[5];
      2'b10:   zero16 = !block_any[3];
      default: zero16 = !block_any[1];
    endcase
  end

  assign shift64 = zero64 ? (field << 64) : field;
  assign shift32 = zero32 ? (shift64 << 32) : shift64;
  assign shift16 = zero16 ? (shift32 << 16) : shift32;
  assign unused_shift_bits = ^shift16[FIELD-KEPT-1:0];

  // Bits that a shift of 16s leaves below the kept window, for s = 0 to 3. Larger shifts
  // leave none.
  for (genvar step = 0; step < 4; step++) begin : g_below
    assign below_any[step] = |field[FIELD-KEPT-1-16*step:0];
  end

  always_comb begin
    case ({zero64, zero32, zero16})
      3'b000:  sticky = below_any[0];
      3'b001:  sticky = below_any[1];
      3'b010:  sticky = below_any[2];
      3'b011:  sticky = below_any[3];
      default: sticky = 1'b0;
    endcase
  end

  logic             coarse_valid;
  logic             coarse_negative;
  logic [2:0]       coarse_zeros;
  logic [KEPT-1:0]  coarse_field;
  logic             coarse_sticky;
  logic             coarse_first;
  logic             coarse_last;
  logic [1:0]       coarse_blk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      coarse_valid <= 1'b0;
    else
      coarse_valid <= in_valid;
  end

  // Bits below the kept window can never reach the round bit after at most 15 more
  // bits of shift, so they are merged into the sticky bit here.
  gmme_recon_stage #(
    .WIDTH (KEPT + 9)
  ) u_coarse_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({in_negative, in_first, in_last, in_blk, zero64, zero32, zero16,
               sticky, shift16[FIELD-1 -: KEPT]}),
    .q       ({coarse_negative, coarse_first, coarse_last, coarse_blk, coarse_zeros,
               coarse_sticky, coarse_field})
  );

  // Fine normalization, with the four decisions taken from the top 16 bits in parallel
  logic [15:1]     top;
  logic [3:1]      nibble_any;
  logic [3:1]      nibble;
  logic [KEPT-1:0] shift8;
  logic [KEPT-1:0] shift4;
  logic [KEPT-1:0] shift2;
  logic [KEPT-1:0] shift1;
  logic            zero8;
  logic            zero4;
  logic            zero2;
  logic            zero1;

  assign top = coarse_field[KEPT-1 -: 15];

  for (genvar index = 1; index < 4; index++) begin : g_nibble
    assign nibble_any[index] = |top[4*index +: 4];
  end

  assign zero8 = !(nibble_any[3] | nibble_any[2]);
  assign zero4 = zero8 ? !nibble_any[1] : !nibble_any[3];

  always_comb begin
    case ({zero8, zero4})
      2'b00:   nibble = top[15:13];
      2'b01:   nibble = top[11:9];
      2'b10:   nibble = top[7:5];
      default: nibble = top[3:1];
    endcase
  end

  assign zero2 = !(nibble[3] | nibble[2]);
  assign zero1 = zero2 ? !nibble[1] : !nibble[3];

  assign shift8 = zero8 ? (coarse_field << 8) : coarse_field;
  assign shift4 = zero4 ? (shift8 << 4) : shift8;
  assign shift2 = zero2 ? (shift4 << 2) : shift4;
  assign shift1 = zero1 ? (shift2 << 1) : shift2;

  // Which 8-bit blocks of the fraction are all ones, so that rounding needs no carry chain
  // across the fraction in the next stage
  localparam int BLOCKS = 7;

  logic [51:0]       fraction;
  logic [BLOCKS-1:0] ones;

  assign fraction = shift1[KEPT-2 -: 52];

  for (genvar block = 0; block < BLOCKS; block++) begin : g_ones
    localparam int LOW = 8 * block;
    localparam int SIZE = 52 - LOW < 8 ? 52 - LOW : 8;

    assign ones[block] = &fraction[LOW +: SIZE];
  end

  logic              fine_valid;
  logic              fine_negative;
  logic [6:0]        fine_zeros;
  logic [52:0]       fine_mantissa;
  logic              fine_round;
  logic              fine_sticky;
  logic [BLOCKS-1:0] fine_ones;
  logic              fine_first;
  logic              fine_last;
  logic [1:0]        fine_blk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fine_valid <= 1'b0;
    else
      fine_valid <= coarse_valid;
  end

  gmme_recon_stage #(
    .WIDTH (67 + BLOCKS)
  ) u_fine_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (coarse_valid),
    .d       ({coarse_negative, coarse_first, coarse_last, coarse_blk, ones,
               coarse_zeros, zero8, zero4, zero2, zero1,
               shift1[KEPT-1 -: 54], coarse_sticky | (|shift1[KEPT-55:0])}),
    .q       ({fine_negative, fine_first, fine_last, fine_blk, fine_ones,
               fine_zeros, fine_mantissa, fine_round, fine_sticky})
  );

  // Round to nearest even
  logic [10:0]       exponent;
  logic              round_up;
  logic [BLOCKS:0]   block_carry;
  logic [51:0]       rounded_fraction;
  logic [BLOCKS-1:0] unused_block_carry;
  logic [10:0]       rounded_exponent;
  logic              unused_exponent_carry;
  logic [63:0]       result;

  assign exponent = TOP_EXPONENT - 11'(fine_zeros);
  assign round_up = fine_round & (fine_sticky | fine_mantissa[0]);

  assign block_carry[0] = round_up;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_round
    localparam int LOW = 8 * block;
    localparam int SIZE = 52 - LOW < 8 ? 52 - LOW : 8;

    assign block_carry[block+1] = block_carry[block] & fine_ones[block];

    gmme_recon_adder #(
      .WIDTH (SIZE)
    ) u_increment (
      .a         (fine_mantissa[LOW +: SIZE]),
      .b         (SIZE'(0)),
      .carry_in  (block_carry[block]),
      .sum       (rounded_fraction[LOW +: SIZE]),
      .carry_out (unused_block_carry[block])
    );
  end

  // A carry out of the fraction moves into the exponent, which is the right result
  gmme_recon_adder #(
    .WIDTH (11)
  ) u_exponent (
    .a         (exponent),
    .b         (11'd0),
    .carry_in  (block_carry[BLOCKS]),
    .sum       (rounded_exponent),
    .carry_out (unused_exponent_carry)
  );

  // A zero magnitude has no leading one and gives +0.0
  assign result = fine_mantissa[52] ? {fine_negative, rounded_exponent, rounded_fraction} : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= fine_valid;
  end

  gmme_recon_stage #(
    .WIDTH (68)
  ) u_round_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (fine_valid),
    .d       ({fine_first, fine_last, fine_blk, result}),
    .q       ({out_first, out_last, out_blk, out_result})
  );

  assign busy = coarse_valid | fine_valid | out_valid;

endmodule
