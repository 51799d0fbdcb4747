// Reconstruction path from the collector to the result port. Each residue adds one Garner
// digit to the partial of its output, which is read from bank s mod B at issue and written
// back exactly WRITE_STAGE cycles later. A read that would meet that write on its bank is held
// at in_ready, and a pass-15 residue is issued only against a free result FIFO slot, so
// nothing behind issue ever stalls. In pass 15 the product and add stages also deliver the
// result as sign and magnitude, because the sign follows from the last digit and the old partial.
module gmme_recon
  import gmme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [7:0]                  in_residue,
  input  logic [3:0]                  in_pass,
  input  logic [$clog2(OUTPUTS)-1:0]  in_index,
  input  logic [1:0]                  in_blk,
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [63:0]                 res_data,
  output logic                        res_first,
  output logic [1:0]                  res_blk,
  output logic                        block_done,
  output logic                        busy
);

  // Stages: issue (read), read data, fold, sum, reduce, digit, product, low add, high add,
  // then the write
  localparam int READ_STAGE = 1;
  localparam int FOLD_STAGE = 2;
  localparam int SUM_STAGE = 3;
  localparam int REDUCE_STAGE = 4;
  localparam int DIGIT_STAGE = 5;
  localparam int PRODUCT_STAGE = 6;
  localparam int LOW_ADD_STAGE = 7;
  localparam int HIGH_ADD_STAGE = 8;

  // The write follows the last add at once for two banks (L = 9). With three banks it is held
  // back to the first distance that meets neither the read of the same cycle nor, across a
  // pass boundary, the read of s = 0 (L = 10 for C = 9, 11 for C = 10).
  function automatic int write_distance();
    int distance;
    distance = HIGH_ADD_STAGE + 1;
    while (distance < OUTPUTS
           && (distance % SRAM_BANKS == 0 || (distance - OUTPUTS) % SRAM_BANKS == 0))
      distance++;
    return distance;
  endfunction

  localparam int WRITE_STAGE = write_distance();

  // A credit is out from acceptance until the cycle after its result leaves the port. That is
  // the issue register, WRITE_STAGE, three converter stages, a FIFO slot, the output register
  // and the credit update, and one credit per cycle of it keeps the port at full rate.
  localparam int CONVERT_STAGES = 3;
  localparam int CREDITS = 1 + WRITE_STAGE + CONVERT_STAGES + 3;

  localparam int BANK_BITS = $clog2(SRAM_BANKS);
  localparam int ADDRESS_BITS = $clog2(SRAM_WORDS);
  localparam int INDEX_BITS = $clog2(OUTPUTS);
  localparam logic [3:0] LAST_PASS = 4'(PASSES - 1);

  function automatic int bit_length(logic [PARTIAL_BITS-1:0] value);
    int length;
    length = 0;
    for (int i = 0; i < PARTIAL_BITS; i++)
      if (value[i])
        length = i + 1;
    return length;
  endfunction

  // Only partials before pass 15 are stored, and they stay below M_15
  localparam logic [PARTIAL_BITS-1:0] LAST_PREFIX = prefix_product(PASSES - 1);
  localparam int STORED_BITS = bit_length(LAST_PREFIX);
  localparam int TERMS = (STORED_BITS + 7) / 8 + 1;
  localparam int FOLD_BITS = $clog2(TERMS * 255 * 255 + 1);
  localparam int REDUCED_BITS = $clog2(255 * ((FOLD_BITS - 8 + 3) / 4 + 1) + 1);

  // The final X = X_14 + v M_15 is at least M/2 exactly when v > SIGN_DIGIT, or v equals it and
  // X_14 is at least SIGN_REST, because M/2 = SIGN_DIGIT M_15 + SIGN_REST with SIGN_REST < M_15.
  localparam logic [PARTIAL_BITS-1:0] FULL = full_product();
  localparam logic [PARTIAL_BITS-1:0] HALF = FULL >> 1;
  localparam logic [PARTIAL_BITS-1:0] SIGN_QUOTIENT = HALF / LAST_PREFIX;
  localparam logic [7:0] SIGN_DIGIT = 8'(SIGN_QUOTIENT);
  localparam logic [PARTIAL_BITS-1:0] SIGN_REST = HALF - SIGN_QUOTIENT * LAST_PREFIX;
  localparam int COMPARE_BLOCK = 16;
  localparam int COMPARE_BLOCKS = (STORED_BITS + COMPARE_BLOCK - 1) / COMPARE_BLOCK;
  localparam int COMPARE_BITS = COMPARE_BLOCKS * COMPARE_BLOCK;
  localparam int HALF_BITS = PARTIAL_BITS / 2;

  // Static checks on banking and write distance
  if (WRITE_STAGE % SRAM_BANKS == 0) begin : g_distance_check
    $error("write distance %0d is a multiple of the %0d banks", WRITE_STAGE, SRAM_BANKS);
  end

  if ((WRITE_STAGE - OUTPUTS) % SRAM_BANKS == 0) begin : g_boundary_check
    $error("write distance %0d meets the first read of the next pass", WRITE_STAGE);
  end

  if (WRITE_STAGE >= OUTPUTS) begin : g_hazard_check
    $error("write distance %0d reaches the next pass of the same output", WRITE_STAGE);
  end

  if (SRAM_BANKS * SRAM_WORDS < OUTPUTS) begin : g_capacity_check
    $error("%0d banks of %0d words cannot hold %0d partials", SRAM_BANKS, SRAM_WORDS, OUTPUTS);
  end

  if (SIGN_QUOTIENT >= PARTIAL_BITS'(MODULUS[PASSES-1])) begin : g_sign_check
    $error("sign digit %0d is not a digit of the last pass", SIGN_QUOTIENT);
  end

  typedef struct packed {
    logic                    valid;
    logic [3:0]              pass;
    logic [BANK_BITS-1:0]    bank;
    logic [ADDRESS_BITS-1:0] address;
    logic                    first;
    logic                    last;
    logic [1:0]              blk;
  } control_t;

  control_t control [WRITE_STAGE+1];
  control_t incoming;

  logic [BANK_BITS-1:0] in_bank;
  logic                 write_next;
  logic                 bank_conflict;
  logic                 credit_available;
  logic                 accept;
  logic                 take;

  // Bank and address, without a divider for a power-of-two bank count
  logic [ADDRESS_BITS-1:0] in_address;

  if (SRAM_BANKS == 1 << BANK_BITS) begin : g_bank_bits
    assign in_bank = in_index[BANK_BITS-1:0];
    assign in_address = ADDRESS_BITS'(in_index >> BANK_BITS);
  end else begin : g_bank_divide
    assign in_bank = BANK_BITS'(in_index % INDEX_BITS'(SRAM_BANKS));
    assign in_address = ADDRESS_BITS'(in_index / INDEX_BITS'(SRAM_BANKS));
  end

  // Acceptance
  assign write_next = control[WRITE_STAGE-1].valid && control[WRITE_STAGE-1].pass != LAST_PASS;
  assign bank_conflict = write_next && in_pass != '0 && control[WRITE_STAGE-1].bank == in_bank;
  assign in_ready = rst_n && !bank_conflict && (in_pass != LAST_PASS || credit_available);
  assign accept = in_valid && in_ready;
  assign take = accept && in_pass == LAST_PASS;

  always_comb begin
    incoming.valid = accept;
    incoming.pass = in_pass;
    incoming.bank = in_bank;
    incoming.address = in_address;
    incoming.first = in_index == '0;
    incoming.last = in_index == INDEX_BITS'(OUTPUTS - 1);
    incoming.blk = in_blk;
  end

  // Control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= WRITE_STAGE; stage++)
        control[stage] <= '0;
    end else begin
      control[0] <= incoming;
      for (int stage = 1; stage <= WRITE_STAGE; stage++)
        control[stage] <= control[stage-1];
    end
  end

  // Residue to the fold stage
  logic [7:0] issue_residue;
  logic [7:0] read_residue;

  gmme_recon_stage #(
    .WIDTH (8)
  ) u_issue_residue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (accept),
    .d       (in_residue),
    .q       (issue_residue)
  );

  gmme_recon_stage #(
    .WIDTH (8)
  ) u_read_residue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[0].valid),
    .d       (issue_residue),
    .q       (read_residue)
  );

  // Partial store
  logic [PARTIAL_BITS-1:0]                  write_partial;
  logic [SRAM_BANKS-1:0][PARTIAL_BITS-1:0]  read_data;

  for (genvar bank = 0; bank < SRAM_BANKS; bank++) begin : g_bank
    logic read_enable;
    logic write_enable;

    assign read_enable = control[0].valid && control[0].pass != '0
                      && control[0].bank == BANK_BITS'(bank);
    assign write_enable = control[WRITE_STAGE].valid && control[WRITE_STAGE].pass != LAST_PASS
                       && control[WRITE_STAGE].bank == BANK_BITS'(bank);

    gmme_sram u_sram (
      .clk        (clk),
      .enable     (rst_n && (read_enable || write_enable)),
      .write      (write_enable),
      .address    (write_enable ? control[WRITE_STAGE].address : control[0].address),
      .write_data (write_partial),
      .read_data  (read_data[bank])
    );

    // Acceptance holds every read off the bank being written. The check waits for a reset,
    // because before it the pipeline holds power-on state and rst_n, a registered copy of the
    // reset, can already read high. Scan shift leaves arbitrary state in the pipeline, so
    // scan_en disarms the check until the next reset. reset_seen serves the assertion alone.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (scan_en)
        reset_seen <= 1'b0;
      else if (!rst_n)
        reset_seen <= 1'b1;
      if (rst_n && reset_seen && !scan_en)
        assert (!(read_enable && write_enable));
    end
  end

  // Read data, used only in the cycle after its read
  logic [PARTIAL_BITS-1:0] selected_word;
  logic [STORED_BITS-1:0]  stored_partial;
  logic                    unused_word_bits;

  assign selected_word = read_data[control[READ_STAGE].bank];
  assign stored_partial = control[READ_STAGE].pass == '0 ? '0 : selected_word[STORED_BITS-1:0];
  assign unused_word_bits = ^selected_word[PARTIAL_BITS-1:STORED_BITS];

  logic [STORED_BITS-1:0] fold_partial;
  logic [7:0]             fold_residue;

  gmme_recon_stage #(
    .WIDTH (STORED_BITS + 8)
  ) u_fold_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[READ_STAGE].valid),
    .d       ({read_residue, stored_partial}),
    .q       ({fold_residue, fold_partial})
  );

  // Fold, leaving six rows so that the last three counter levels fall in the sum stage
  localparam int FOLD_ROWS = 6;

  logic [FOLD_ROWS-1:0][FOLD_BITS-1:0] fold_rows;

  gmme_recon_fold #(
    .STORED_BITS (STORED_BITS),
    .WIDTH       (FOLD_BITS),
    .LEFT        (FOLD_ROWS)
  ) u_fold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_valid (control[READ_STAGE].valid),
    .read_pass  (control[READ_STAGE].pass),
    .partial    (fold_partial),
    .residue    (fold_residue),
    .remaining  (fold_rows)
  );

  // Sign test on X_14, block by block here and across the blocks in the sum stage
  logic [COMPARE_BITS-1:0]   compare_partial;
  logic [COMPARE_BLOCKS-1:0] fold_above;
  logic [COMPARE_BLOCKS-1:0] fold_equal;

  localparam logic [COMPARE_BITS-1:0] COMPARE_REST = COMPARE_BITS'(SIGN_REST);

  assign compare_partial = COMPARE_BITS'(fold_partial);

  for (genvar block = 0; block < COMPARE_BLOCKS; block++) begin : g_compare
    localparam logic [COMPARE_BLOCK-1:0] REST = COMPARE_REST[COMPARE_BLOCK*block +: COMPARE_BLOCK];

    assign fold_above[block] = compare_partial[COMPARE_BLOCK*block +: COMPARE_BLOCK] > REST;
    assign fold_equal[block] = compare_partial[COMPARE_BLOCK*block +: COMPARE_BLOCK] == REST;
  end

  logic [STORED_BITS-1:0]              sum_partial;
  logic [FOLD_ROWS-1:0][FOLD_BITS-1:0] sum_rows;
  logic [COMPARE_BLOCKS-1:0]           sum_above;
  logic [COMPARE_BLOCKS-1:0]           sum_equal;

  gmme_recon_stage #(
    .WIDTH (STORED_BITS + FOLD_ROWS * FOLD_BITS + 2 * COMPARE_BLOCKS)
  ) u_sum_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[FOLD_STAGE].valid),
    .d       ({fold_above, fold_equal, fold_rows, fold_partial}),
    .q       ({sum_above, sum_equal, sum_rows, sum_partial})
  );

  // Sum of the fold rows
  logic [1:0][FOLD_BITS-1:0] sum_pair;
  logic [FOLD_BITS-1:0]      total;
  logic                      unused_total_carry;
  logic                      sum_upper;

  gmme_recon_compressor #(
    .ROWS  (FOLD_ROWS),
    .WIDTH (FOLD_BITS),
    .LEFT  (2)
  ) u_sum_tree (
    .rows      (sum_rows),
    .remaining (sum_pair)
  );

  gmme_recon_adder #(
    .WIDTH (FOLD_BITS)
  ) u_sum_add (
    .a         (sum_pair[0]),
    .b         (sum_pair[1]),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out (unused_total_carry)
  );

  // X_14 is at least SIGN_REST unless the highest unequal block is below
  always_comb begin
    sum_upper = 1'b1;
    for (int block = 0; block < COMPARE_BLOCKS; block++)
      sum_upper = sum_above[block] || (sum_equal[block] && sum_upper);
  end

  logic [STORED_BITS-1:0] reduce_partial;
  logic [FOLD_BITS-1:0]   reduce_total;
  logic                   reduce_upper;

  gmme_recon_stage #(
    .WIDTH (STORED_BITS + FOLD_BITS + 1)
  ) u_reduce_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[SUM_STAGE].valid),
    .d       ({sum_upper, total, sum_partial}),
    .q       ({reduce_upper, reduce_total, reduce_partial})
  );

  // Reduce
  logic [REDUCED_BITS-1:0] reduced;

  gmme_recon_reduce #(
    .WIDTH     (FOLD_BITS),
    .OUT_WIDTH (REDUCED_BITS)
  ) u_reduce (
    .pass   (control[REDUCE_STAGE].pass),
    .total  (reduce_total),
    .folded (reduced)
  );

  logic [STORED_BITS-1:0]  digit_partial;
  logic [REDUCED_BITS-1:0] digit_folded;
  logic                    digit_upper;

  gmme_recon_stage #(
    .WIDTH (STORED_BITS + REDUCED_BITS + 1)
  ) u_digit_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[REDUCE_STAGE].valid),
    .d       ({reduce_upper, reduced, reduce_partial}),
    .q       ({digit_upper, digit_folded, digit_partial})
  );

  // Digit
  logic [7:0] digit;
  logic       negative;

  gmme_recon_digit #(
    .WIDTH (REDUCED_BITS)
  ) u_digit (
    .pass   (control[DIGIT_STAGE].pass),
    .folded (digit_folded),
    .digit  (digit)
  );

  assign negative = control[DIGIT_STAGE].pass == LAST_PASS
                 && (digit > SIGN_DIGIT || (digit == SIGN_DIGIT && digit_upper));

  logic [STORED_BITS-1:0] product_partial;
  logic [7:0]             product_digit;
  logic [PASSES-1:0]      product_select;
  logic                   product_negative;

  gmme_recon_stage #(
    .WIDTH (STORED_BITS + 8 + PASSES + 1)
  ) u_product_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[DIGIT_STAGE].valid),
    .d       ({negative, PASSES'(1) << control[DIGIT_STAGE].pass, digit, digit_partial}),
    .q       ({product_negative, product_select, product_digit, product_partial})
  );

  // Product in carry-save form
  logic [PARTIAL_BITS-1:0] product_sum;
  logic [PARTIAL_BITS-1:0] product_carry;

  gmme_recon_product #(
    .STORED_BITS (STORED_BITS)
  ) u_product (
    .pass_select (product_select),
    .partial     (product_partial),
    .digit       (product_digit),
    .complement  (product_negative),
    .sum         (product_sum),
    .carry       (product_carry)
  );

  logic [PARTIAL_BITS-1:0] add_sum;
  logic [PARTIAL_BITS-1:0] add_carry;
  logic                    add_negative;

  gmme_recon_stage #(
    .WIDTH (2 * PARTIAL_BITS + 1)
  ) u_low_add_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[PRODUCT_STAGE].valid),
    .d       ({product_negative, product_sum, product_carry}),
    .q       ({add_negative, add_sum, add_carry})
  );

  // Low half
  logic [HALF_BITS-1:0] low_sum;
  logic                 low_carry;

  gmme_recon_adder #(
    .WIDTH (HALF_BITS)
  ) u_low_add (
    .a         (add_sum[HALF_BITS-1:0]),
    .b         (add_carry[HALF_BITS-1:0]),
    .carry_in  (1'b0),
    .sum       (low_sum),
    .carry_out (low_carry)
  );

  logic [HALF_BITS-1:0] high_low_sum;
  logic                 high_carry_in;
  logic [HALF_BITS-1:0] high_a;
  logic [HALF_BITS-1:0] high_b;
  logic                 high_negative;

  gmme_recon_stage #(
    .WIDTH (3 * HALF_BITS + 2)
  ) u_high_add_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[LOW_ADD_STAGE].valid),
    .d       ({add_negative, low_carry, add_carry[PARTIAL_BITS-1:HALF_BITS],
               add_sum[PARTIAL_BITS-1:HALF_BITS], low_sum}),
    .q       ({high_negative, high_carry_in, high_b, high_a, high_low_sum})
  );

  // High half
  logic [HALF_BITS-1:0]    high_sum;
  logic                    unused_high_carry;
  logic [PARTIAL_BITS-1:0] new_partial;

  gmme_recon_adder #(
    .WIDTH (HALF_BITS)
  ) u_high_add (
    .a         (high_a),
    .b         (high_b),
    .carry_in  (high_carry_in),
    .sum       (high_sum),
    .carry_out (unused_high_carry)
  );

  // A negative result arrives as X - M - 1, and its inverse is M - X
  assign new_partial = {high_sum, high_low_sum} ^ {PARTIAL_BITS{high_negative}};

  // Write hold, present only with three banks, where the write distance exceeds the last add
  localparam int WRITE_DELAY = WRITE_STAGE - HIGH_ADD_STAGE;

  logic [PARTIAL_BITS:0] held [WRITE_DELAY];
  logic                  write_negative;

  assign held[0] = {high_negative, new_partial};

  for (genvar stage = HIGH_ADD_STAGE + 1; stage < WRITE_STAGE; stage++) begin : g_hold
    gmme_recon_stage #(
      .WIDTH (PARTIAL_BITS + 1)
    ) u_hold (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (control[stage-1].valid),
      .d       (held[stage-HIGH_ADD_STAGE-1]),
      .q       (held[stage-HIGH_ADD_STAGE])
    );
  end

  gmme_recon_stage #(
    .WIDTH (PARTIAL_BITS + 1)
  ) u_write_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (control[WRITE_STAGE-1].valid),
    .d       (held[WRITE_DELAY-1]),
    .q       ({write_negative, write_partial})
  );

  // Converter and result FIFO
  logic        result_valid;
  logic [63:0] result;
  logic        result_first;
  logic        result_last;
  logic [1:0]  result_blk;
  logic        convert_busy;
  logic        egress_busy;

  gmme_convert u_convert (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (control[WRITE_STAGE].valid && control[WRITE_STAGE].pass == LAST_PASS),
    .in_magnitude (write_partial),
    .in_negative  (write_negative),
    .in_first     (control[WRITE_STAGE].first),
    .in_last      (control[WRITE_STAGE].last),
    .in_blk       (control[WRITE_STAGE].blk),
    .out_valid    (result_valid),
    .out_result   (result),
    .out_first    (result_first),
    .out_last     (result_last),
    .out_blk      (result_blk),
    .busy         (convert_busy)
  );

  gmme_egress #(
    .CAPACITY (CREDITS)
  ) u_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (result_valid),
    .push_result      (result),
    .push_first       (result_first),
    .push_last        (result_last),
    .push_blk         (result_blk),
    .take             (take),
    .credit_available (credit_available),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_first        (res_first),
    .res_blk          (res_blk),
    .block_done       (block_done),
    .busy             (egress_busy)
  );

  // Busy stays up through the block_done pulse, so that busy never falls before the block count
  logic [WRITE_STAGE:0] stage_valid;

  always_comb begin
    for (int stage = 0; stage <= WRITE_STAGE; stage++)
      stage_valid[stage] = control[stage].valid;
  end

  assign busy = |stage_valid || convert_busy || egress_busy || block_done;

endmodule
