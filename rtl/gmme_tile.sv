// Output-stationary tile of 4 x C int8 MACs with modular reduction and a drain hop.
// Operands are captured at the west and north edges, feed the MACs from there and
// leave again through registers at the east and south edges two cycles after they
// entered. The beat tagged last copies every final sum and the modulus index into
// the shadow bank, whose rows shift towards column 0 one after the other, so the
// reducer sees the sums row-major while the next pass runs. The reduced residues
// join the drain chain behind the tiles to the north.
module gmme_tile
  import gmme_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [1:0]                    tile_row,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out,
  input  logic [8*MAC_ROWS-1:0]         a_in_data,
  input  logic                          a_in_valid,
  input  logic                          a_in_first,
  input  logic                          a_in_last,
  input  logic [3:0]                    a_in_mod,
  output logic [8*MAC_ROWS-1:0]         a_out_data,
  output logic                          a_out_valid,
  output logic                          a_out_first,
  output logic                          a_out_last,
  output logic [3:0]                    a_out_mod,
  input  logic [8*MAC_COLS-1:0]         b_in_data,
  input  logic                          b_in_valid,
  output logic [8*MAC_COLS-1:0]         b_out_data,
  output logic                          b_out_valid,
  input  logic [7:0]                    drain_in_data,
  input  logic                          drain_in_valid,
  output logic                          drain_in_ready,
  output logic [7:0]                    drain_out_data,
  output logic                          drain_out_valid,
  input  logic                          drain_out_ready
);

  localparam int COLUMN_BITS = $clog2(MAC_COLS);

  logic                  a_edge_clk;
  logic                  a_exit_clk;
  logic                  b_edge_clk;
  logic                  b_exit_clk;
  logic [8*MAC_ROWS-1:0] a_edge_data;
  logic                  a_edge_valid;
  logic                  a_edge_first;
  logic                  a_edge_last;
  logic [3:0]            a_edge_mod;
  logic [8*MAC_COLS-1:0] b_edge_data;
  logic                  b_edge_valid;

  logic                  accum_valid;
  logic                  accum_first;
  logic                  accum_last;
  logic [3:0]            accum_mod;
  logic                  load;
  logic [MAC_ROWS-1:0]   product_clk;
  logic [MAC_ROWS-1:0]   accum_clk;
  logic [MAC_ROWS-1:0]   shadow_clk;
  logic [31:0]           shadow_sum [MAC_ROWS][MAC_COLS];
  logic [PASSES-1:0]     shadow_pass;

  logic                  control_clk;
  logic                  shadow_full;
  logic [1:0]            drain_row;
  logic [COLUMN_BITS-1:0] drain_column;
  logic [MAC_ROWS-1:0]   shift;
  logic                  take;
  logic                  take_last;
  logic                  reducer_ready;
  logic                  residue_valid;
  logic [7:0]            residue;
  logic                  residue_ready;

  assign scan_out = '0;

  // Edge clock gates
  gmme_clock_gate u_a_edge_gate (
    .clk         (core_clk),
    .enable      (a_in_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (a_edge_clk)
  );

  gmme_clock_gate u_a_exit_gate (
    .clk         (core_clk),
    .enable      (a_edge_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (a_exit_clk)
  );

  gmme_clock_gate u_b_edge_gate (
    .clk         (core_clk),
    .enable      (b_in_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (b_edge_clk)
  );

  gmme_clock_gate u_b_exit_gate (
    .clk         (core_clk),
    .enable      (b_edge_valid | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (b_exit_clk)
  );

  // Operand data, west and north edges
  always_ff @(posedge a_edge_clk) begin
    if (!core_rst_n)
      a_edge_data <= '0;
    else
      a_edge_data <= a_in_data;
  end

  always_ff @(posedge b_edge_clk) begin
    if (!core_rst_n)
      b_edge_data <= '0;
    else
      b_edge_data <= b_in_data;
  end

  // Operand data, east and south edges
  always_ff @(posedge a_exit_clk) begin
    if (!core_rst_n)
      a_out_data <= '0;
    else
      a_out_data <= a_edge_data;
  end

  always_ff @(posedge b_exit_clk) begin
    if (!core_rst_n)
      b_out_data <= '0;
    else
      b_out_data <= b_edge_data;
  end

  // Valid and tags
  // The tags follow the lane on every cycle, so the east edge repeats the west edge exactly.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      a_edge_valid <= 1'b0;
      a_edge_first <= 1'b0;
      a_edge_last <= 1'b0;
      a_edge_mod <= '0;
      b_edge_valid <= 1'b0;
      a_out_valid <= 1'b0;
      a_out_first <= 1'b0;
      a_out_last <= 1'b0;
      a_out_mod <= '0;
      b_out_valid <= 1'b0;
      accum_valid <= 1'b0;
      accum_first <= 1'b0;
      accum_last <= 1'b0;
      accum_mod <= '0;
    end else begin
      a_edge_valid <= a_in_valid;
      a_edge_first <= a_in_first;
      a_edge_last <= a_in_last;
      a_edge_mod <= a_in_mod;
      b_edge_valid <= b_in_valid;
      a_out_valid <= a_edge_valid;
      a_out_first <= a_edge_first;
      a_out_last <= a_edge_last;
      a_out_mod <= a_edge_mod;
      b_out_valid <= b_edge_valid;
      accum_valid <= a_edge_valid;
      accum_first <= a_edge_first;
      accum_last <= a_edge_last;
      accum_mod <= a_edge_mod;
    end
  end

  assign load = accum_valid & accum_last;

  // MAC array
  // Pass control rides on the A lanes, so the A valid alone clocks the products.
  for (genvar row = 0; row < MAC_ROWS; row++) begin : g_row
    gmme_clock_gate u_product_gate (
      .clk         (core_clk),
      .enable      (a_edge_valid | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (product_clk[row])
    );

    gmme_clock_gate u_accum_gate (
      .clk         (core_clk),
      .enable      (accum_valid | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (accum_clk[row])
    );

    assign shift[row] = take & (drain_row == 2'(row));

    gmme_clock_gate u_shadow_gate (
      .clk         (core_clk),
      .enable      (load | shift[row] | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[row])
    );

    for (genvar column = 0; column < MAC_COLS; column++) begin : g_column
      gmme_mac u_mac (
        .product_clk (product_clk[row]),
        .accum_clk   (accum_clk[row]),
        .shadow_clk  (shadow_clk[row]),
        .rst_n       (core_rst_n),
        .a           (a_edge_data[8*row +: 8]),
        .b           (b_edge_data[8*column +: 8]),
        .first       (accum_first),
        .load        (load),
        .shift_in    (column == MAC_COLS - 1 ? '0 : shadow_sum[row][(column + 1) % MAC_COLS]),
        .shadow      (shadow_sum[row][column])
      );
    end
  end

  // Shadow drain order
  assign take = shadow_full & reducer_ready;
  assign take_last = take & (drain_row == 2'(MAC_ROWS - 1)) & (drain_column == COLUMN_BITS'(MAC_COLS - 1));

  gmme_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (load | take | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // This clock runs only on a load or a take, so every branch below load is a take.
  always_ff @(posedge control_clk) begin
    if (!core_rst_n) begin
      shadow_full <= 1'b0;
      shadow_pass <= '0;
      drain_row <= '0;
      drain_column <= '0;
    end else if (load) begin
      shadow_full <= 1'b1;
      shadow_pass <= PASSES'(1) << accum_mod;
      drain_row <= '0;
      drain_column <= '0;
    end else if (drain_column == COLUMN_BITS'(MAC_COLS - 1)) begin
      shadow_full <= !take_last;
      drain_row <= drain_row + 1'b1;
      drain_column <= '0;
    end else begin
      drain_column <= drain_column + 1'b1;
    end
  end

  // A load may meet the take of the last sum, which leaves the shadow bank on that edge. The
  // check waits for a reset, because before it the shadow control holds power-on state and the
  // top's registered reset copy can already read high. Scan shift opens every clock gate and
  // leaves arbitrary state, so scan_en disarms the check until the next reset. reset_seen
  // serves the assertion alone.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (!core_rst_n)
      reset_seen <= 1'b1;
    if (core_rst_n && reset_seen && !scan_en)
      assert (!(load && shadow_full && !take_last));
  end

  // Reduction
  gmme_reducer u_reducer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (shadow_full),
    .in_sum      (shadow_sum[drain_row][0]),
    .in_pass     (shadow_pass),
    .in_ready    (reducer_ready),
    .out_valid   (residue_valid),
    .out_residue (residue),
    .out_ready   (residue_ready)
  );

  // Drain hop
  gmme_drain u_drain (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .tile_row      (tile_row),
    .own_valid     (residue_valid),
    .own_residue   (residue),
    .own_ready     (residue_ready),
    .north_valid   (drain_in_valid),
    .north_residue (drain_in_data),
    .north_ready   (drain_in_ready),
    .south_valid   (drain_out_valid),
    .south_residue (drain_out_data),
    .south_ready   (drain_out_ready)
  );

endmodule
