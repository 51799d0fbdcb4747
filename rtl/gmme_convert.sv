// Final partial to FP64. The partial X in [0, M) stands for X - M when X >= M/2, so the first
// stage forms sign and magnitude, the next two normalize in steps of 64/32/16 and 8/4/2/1 bits,
// and the last rounds to nearest even. The last stage is combinational into the result FIFO.
module gmme_convert
  import gmme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [PARTIAL_BITS-1:0] in_partial,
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

  // Sign and magnitude
  logic                      negative;
  logic [PARTIAL_BITS-1:0]   unused_compare;
  logic [PARTIAL_BITS-1:0]   negated;
  logic                      unused_negated_carry;
  logic [MAGNITUDE_BITS-1:0] magnitude;

  gmme_recon_adder #(
    .WIDTH (PARTIAL_BITS)
  ) u_compare (
    .a         (in_partial),
    .b         (~HALF),
    .carry_in  (1'b1),
    .sum       (unused_compare),
    .carry_out (negative)
  );

  gmme_recon_adder #(
    .WIDTH (PARTIAL_BITS)
  ) u_negate (
    .a         (FULL),
    .b         (~in_partial),
    .carry_in  (1'b1),
    .sum       (negated),
    .carry_out (unused_negated_carry)
  );

  assign magnitude = negative ? negated[MAGNITUDE_BITS-1:0] : in_partial[MAGNITUDE_BITS-1:0];

  logic unused_negated_high;
  assign unused_negated_high = ^negated[PARTIAL_BITS-1:MAGNITUDE_BITS];

  logic                      sign_valid;
  logic                      sign_negative;
  logic [MAGNITUDE_BITS-1:0] sign_magnitude;
  logic                      sign_first;
  logic                      sign_last;
  logic [1:0]                sign_blk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sign_valid <= 1'b0;
    else
      sign_valid <= in_valid;
  end

  gmme_recon_stage #(
    .WIDTH (MAGNITUDE_BITS + 5)
  ) u_sign_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({negative, in_first, in_last, in_blk, magnitude}),
    .q       ({sign_negative, sign_first, sign_last, sign_blk, sign_magnitude})
  );

  // Coarse normalization
  logic [FIELD-1:0] field;
  logic [FIELD-1:0] shift64;
  logic [FIELD-1:0] shift32;
  logic [FIELD-1:0] shift16;
  logic             zero64;
  logic             zero32;
  logic             zero16;

  assign field = FIELD'(sign_magnitude);
  assign zero64 = ~|field[FIELD-1 -: 64];
  assign shift64 = zero64 ? (field << 64) : field;
  assign zero32 = ~|shift64[FIELD-1 -: 32];
  assign shift32 = zero32 ? (shift64 << 32) : shift64;
  assign zero16 = ~|shift32[FIELD-1 -: 16];
  assign shift16 = zero16 ? (shift32 << 16) : shift32;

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
      coarse_valid <= sign_valid;
  end

  // Bits below the kept window can never reach the round bit after at most 15 more
  // bits of shift, so they are merged into the sticky bit here.
  gmme_recon_stage #(
    .WIDTH (KEPT + 9)
  ) u_coarse_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (sign_valid),
    .d       ({sign_negative, sign_first, sign_last, sign_blk, zero64, zero32, zero16,
               |shift16[FIELD-KEPT-1:0], shift16[FIELD-1 -: KEPT]}),
    .q       ({coarse_negative, coarse_first, coarse_last, coarse_blk, coarse_zeros,
               coarse_sticky, coarse_field})
  );

  // Fine normalization
  logic [KEPT-1:0] shift8;
  logic [KEPT-1:0] shift4;
  logic [KEPT-1:0] shift2;
  logic [KEPT-1:0] shift1;
  logic            zero8;
  logic            zero4;
  logic            zero2;
  logic            zero1;

  assign zero8 = ~|coarse_field[KEPT-1 -: 8];
  assign shift8 = zero8 ? (coarse_field << 8) : coarse_field;
  assign zero4 = ~|shift8[KEPT-1 -: 4];
  assign shift4 = zero4 ? (shift8 << 4) : shift8;
  assign zero2 = ~|shift4[KEPT-1 -: 2];
  assign shift2 = zero2 ? (shift4 << 2) : shift4;
  assign zero1 = !shift2[KEPT-1];
  assign shift1 = zero1 ? (shift2 << 1) : shift2;

  logic        fine_valid;
  logic        fine_negative;
  logic [6:0]  fine_zeros;
  logic [52:0] fine_mantissa;
  logic        fine_round;
  logic        fine_sticky;
  logic        fine_first;
  logic        fine_last;
  logic [1:0]  fine_blk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fine_valid <= 1'b0;
    else
      fine_valid <= coarse_valid;
  end

  gmme_recon_stage #(
    .WIDTH (67)
  ) u_fine_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (coarse_valid),
    .d       ({coarse_negative, coarse_first, coarse_last, coarse_blk,
               coarse_zeros, zero8, zero4, zero2, zero1,
               shift1[KEPT-1 -: 54], coarse_sticky | (|shift1[KEPT-55:0])}),
    .q       ({fine_negative, fine_first, fine_last, fine_blk,
               fine_zeros, fine_mantissa, fine_round, fine_sticky})
  );

  // Round to nearest even
  logic [10:0] exponent;
  logic        round_up;
  logic [62:0] rounded;
  logic        unused_rounded_carry;

  assign exponent = TOP_EXPONENT - 11'(fine_zeros);
  assign round_up = fine_round & (fine_sticky | fine_mantissa[0]);

  // A carry out of the fraction moves into the exponent, which is the right result
  gmme_recon_adder #(
    .WIDTH (63)
  ) u_round (
    .a         ({exponent, fine_mantissa[51:0]}),
    .b         (63'd0),
    .carry_in  (round_up),
    .sum       (rounded),
    .carry_out (unused_rounded_carry)
  );

  // A zero magnitude has no leading one and gives +0.0
  assign out_valid = fine_valid;
  assign out_result = fine_mantissa[52] ? {fine_negative, rounded} : 64'd0;
  assign out_first = fine_first;
  assign out_last = fine_last;
  assign out_blk = fine_blk;
  assign busy = sign_valid | coarse_valid | fine_valid;

endmodule
