// Gallarate-MME block: ingress, sequencer, skew, the 4 x 4 tile grid, collector,
// reconstruction and the register file
module gmme_top
  import gmme_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,
  input  logic                      a_valid,
  output logic                      a_ready,
  input  logic [8*ROWS-1:0]         a_data,
  input  logic [3:0]                a_mod,
  input  logic                      a_first,
  input  logic                      a_last,
  input  logic [1:0]                a_blk,
  input  logic                      b_valid,
  output logic                      b_ready,
  input  logic [8*COLS-1:0]         b_data,
  input  logic [3:0]                b_mod,
  input  logic                      b_first,
  input  logic                      b_last,
  input  logic [1:0]                b_blk,
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [63:0]               res_data,
  output logic                      res_first,
  output logic [1:0]                res_blk,
  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [11:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata
);

  localparam int INDEX_BITS = $clog2(OUTPUTS);
  localparam int TILES = GRID * GRID;

  // Elaboration checks
  if (MAC_COLS < 6 || MAC_COLS > 10) begin : g_check_columns
    $fatal(1, "MAC_COLS is %0d, outside the accepted range of 6 to 10", MAC_COLS);
  end

  if (BANK_WORDS > SRAM_WORDS) begin : g_check_banks
    $fatal(1, "a partial bank holds %0d outputs, more than the %0d words of one SRAM", BANK_WORDS, SRAM_WORDS);
  end

  logic                   rst_n;
  logic                   cfg_rst_n_sync;

  logic                   west_rst_n;
  logic                   north_rst_n;
  logic [GRID-1:0]        row_rst_n;
  logic                   south_rst_n;
  logic                   east_rst_n;
  logic                   ingress_a_rst_n;
  logic                   skew_a_rst_n;
  logic                   ingress_b_rst_n;
  logic                   skew_b_rst_n;
  logic                   sequencer_rst_n;
  logic [TILES-1:0]       tile_rst_n;
  logic                   collector_rst_n;
  logic                   recon_rst_n;
  logic                   result_rst_n;
  logic                   core_regs_rst_n;

  logic                   candidate_valid;
  logic                   candidate_first;
  logic                   candidate_last;
  logic [3:0]             candidate_mod;
  logic [1:0]             candidate_blk;
  logic                   take;
  logic                   tag_error;
  logic                   order_error;

  logic                   join_valid;
  logic                   join_first;
  logic                   join_last;
  logic [3:0]             join_mod;
  logic [8*ROWS-1:0]      join_a_data;
  logic [8*COLS-1:0]      join_b_data;

  logic                   record_push;
  logic [3:0]             record_mod;
  logic [1:0]             record_blk;
  logic                   record_drop;
  logic                   record_done;
  logic                   sequencer_busy;

  logic [GRID-1:0]                 row_valid;
  logic [GRID-1:0]                 row_first;
  logic [GRID-1:0]                 row_last;
  logic [GRID-1:0][3:0]            row_mod;
  logic [GRID-1:0][8*MAC_ROWS-1:0] row_data;
  logic [GRID-1:0]                 column_valid;
  logic [GRID-1:0][8*MAC_COLS-1:0] column_data;

  // Lanes between tiles: A lane [r][c] enters tile (r, c) from the west, and B lane
  // [r][c] and drain hop [r][c] enter it from the north.
  logic [8*MAC_ROWS-1:0]  a_lane_data  [GRID][GRID+1];
  logic                   a_lane_valid [GRID][GRID+1];
  logic                   a_lane_first [GRID][GRID+1];
  logic                   a_lane_last  [GRID][GRID+1];
  logic [3:0]             a_lane_mod   [GRID][GRID+1];
  logic [8*MAC_COLS-1:0]  b_lane_data  [GRID+1][GRID];
  logic                   b_lane_valid [GRID+1][GRID];
  logic [7:0]             drain_data   [GRID+1][GRID];
  logic                   drain_valid  [GRID+1][GRID];
  logic                   drain_ready  [GRID+1][GRID];

  logic [GRID-1:0]        chain_valid;
  logic [GRID-1:0][7:0]   chain_data;
  logic [GRID-1:0]        chain_ready;

  logic                   residue_valid;
  logic                   residue_ready;
  logic [7:0]             residue;
  logic [3:0]             residue_pass;
  logic [INDEX_BITS-1:0]  residue_index;
  logic [1:0]             residue_blk;
  logic                   collector_busy;

  logic                   recon_res_valid;
  logic                   block_done;
  logic                   recon_busy;
  logic                   recon_busy_q;

  logic                   status_req;
  logic                   status_write;
  logic [1:0]             status_clear;
  logic                   status_ack;
  logic [18:0]            status_value;
  logic                   core_active;

  // Reset synchronizers
  gmme_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  gmme_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_n_sync)
  );

  // Core reset tree
  // Edges after the one at which u_core_reset drops rst_n:
  //   1  regional copies fall (west, north, one per tile row, south, east)
  //   2  unit copies fall, and the ports with them: a_ready and b_ready are flops on the
  //      regional copy, and res_valid is gated by a copy of its own
  //   3  every core register is cleared
  // Release takes the same steps, so all core logic enters and leaves reset at one edge and
  // each port is low in exactly the cycles that end with the logic behind it cleared. keep
  // holds the copies apart, because synthesis would otherwise merge copies of equal
  // function into one flop that drives the whole die again.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_rst_n <= 1'b0;
      north_rst_n <= 1'b0;
      south_rst_n <= 1'b0;
      east_rst_n <= 1'b0;
    end else begin
      west_rst_n <= 1'b1;
      north_rst_n <= 1'b1;
      south_rst_n <= 1'b1;
      east_rst_n <= 1'b1;
    end
  end

  // A vector of equal bits in one process would lose its upper bits to width reduction,
  // so every row and tile copy is a process of its own.
  for (genvar row = 0; row < GRID; row++) begin : g_row_reset
    logic copy;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!rst_n)
        copy <= 1'b0;
      else
        copy <= 1'b1;
    end

    assign row_rst_n[row] = copy;
  end

  // West strip
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!west_rst_n) begin
      ingress_a_rst_n <= 1'b0;
      skew_a_rst_n <= 1'b0;
    end else begin
      ingress_a_rst_n <= 1'b1;
      skew_a_rst_n <= 1'b1;
    end
  end

  // North strip
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!north_rst_n) begin
      ingress_b_rst_n <= 1'b0;
      skew_b_rst_n <= 1'b0;
      sequencer_rst_n <= 1'b0;
    end else begin
      ingress_b_rst_n <= 1'b1;
      skew_b_rst_n <= 1'b1;
      sequencer_rst_n <= 1'b1;
    end
  end

  // One copy per tile, at its reset pin
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_reset
    logic copy;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!row_rst_n[tile / GRID])
        copy <= 1'b0;
      else
        copy <= 1'b1;
    end

    assign tile_rst_n[tile] = copy;
  end

  // South band
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!south_rst_n) begin
      collector_rst_n <= 1'b0;
      recon_rst_n <= 1'b0;
      result_rst_n <= 1'b0;
    end else begin
      collector_rst_n <= 1'b1;
      recon_rst_n <= 1'b1;
      result_rst_n <= 1'b1;
    end
  end

  // East strip
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!east_rst_n)
      core_regs_rst_n <= 1'b0;
    else
      core_regs_rst_n <= 1'b1;
  end

  // Ingress and sequencer
  // The join and the realignment sit beside the sequencer and share its copy.
  gmme_ingress u_ingress (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .rst_n           (sequencer_rst_n),
    .a_rst_n         (ingress_a_rst_n),
    .a_ready_rst_n   (west_rst_n),
    .b_rst_n         (ingress_b_rst_n),
    .b_ready_rst_n   (north_rst_n),
    .a_valid         (a_valid),
    .a_ready         (a_ready),
    .a_data          (a_data),
    .a_mod           (a_mod),
    .a_first         (a_first),
    .a_last          (a_last),
    .a_blk           (a_blk),
    .b_valid         (b_valid),
    .b_ready         (b_ready),
    .b_data          (b_data),
    .b_mod           (b_mod),
    .b_first         (b_first),
    .b_last          (b_last),
    .b_blk           (b_blk),
    .candidate_valid (candidate_valid),
    .candidate_first (candidate_first),
    .candidate_last  (candidate_last),
    .candidate_mod   (candidate_mod),
    .candidate_blk   (candidate_blk),
    .take            (take),
    .order_error     (order_error),
    .tag_error       (tag_error),
    .join_valid      (join_valid),
    .join_first      (join_first),
    .join_last       (join_last),
    .join_mod        (join_mod),
    .join_a_data     (join_a_data),
    .join_b_data     (join_b_data)
  );

  gmme_sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (sequencer_rst_n),
    .candidate_valid (candidate_valid),
    .candidate_first (candidate_first),
    .candidate_last  (candidate_last),
    .candidate_mod   (candidate_mod),
    .candidate_blk   (candidate_blk),
    .tag_error       (tag_error),
    .take            (take),
    .order_error     (order_error),
    .record_push     (record_push),
    .record_mod      (record_mod),
    .record_blk      (record_blk),
    .record_drop     (record_drop),
    .record_done     (record_done),
    .busy            (sequencer_busy)
  );

  // Skew
  gmme_skew u_skew (
    .clk          (core_clk),
    .a_rst_n      (skew_a_rst_n),
    .b_rst_n      (skew_b_rst_n),
    .scan_en      (scan_en),
    .join_valid   (join_valid),
    .join_first   (join_first),
    .join_last    (join_last),
    .join_mod     (join_mod),
    .join_a_data  (join_a_data),
    .join_b_data  (join_b_data),
    .row_valid    (row_valid),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_mod      (row_mod),
    .row_data     (row_data),
    .column_valid (column_valid),
    .column_data  (column_data)
  );

  // Tile grid
  for (genvar row = 0; row < GRID; row++) begin : g_west
    assign a_lane_data[row][0] = row_data[row];
    assign a_lane_valid[row][0] = row_valid[row];
    assign a_lane_first[row][0] = row_first[row];
    assign a_lane_last[row][0] = row_last[row];
    assign a_lane_mod[row][0] = row_mod[row];
  end

  // Tile row 0 has no drain traffic from the north, and tile row 3 drains into the collector.
  for (genvar column = 0; column < GRID; column++) begin : g_north
    assign b_lane_data[0][column] = column_data[column];
    assign b_lane_valid[0][column] = column_valid[column];
    assign drain_data[0][column] = '0;
    assign drain_valid[0][column] = 1'b0;
    assign chain_valid[column] = drain_valid[GRID][column];
    assign chain_data[column] = drain_data[GRID][column];
    assign drain_ready[GRID][column] = chain_ready[column];
  end

  for (genvar row = 0; row < GRID; row++) begin : g_tile_row
    for (genvar column = 0; column < GRID; column++) begin : g_tile_column
      localparam int TILE = GRID * row + column;

      gmme_tile u_tile (
        .core_clk        (core_clk),
        .core_rst_n      (tile_rst_n[TILE]),
        .tile_row        (2'(row)),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TILE_SCAN_CHAINS*TILE +: TILE_SCAN_CHAINS]),
        .scan_out        (scan_out[TILE_SCAN_CHAINS*TILE +: TILE_SCAN_CHAINS]),
        .a_in_data       (a_lane_data[row][column]),
        .a_in_valid      (a_lane_valid[row][column]),
        .a_in_first      (a_lane_first[row][column]),
        .a_in_last       (a_lane_last[row][column]),
        .a_in_mod        (a_lane_mod[row][column]),
        .a_out_data      (a_lane_data[row][column+1]),
        .a_out_valid     (a_lane_valid[row][column+1]),
        .a_out_first     (a_lane_first[row][column+1]),
        .a_out_last      (a_lane_last[row][column+1]),
        .a_out_mod       (a_lane_mod[row][column+1]),
        .b_in_data       (b_lane_data[row][column]),
        .b_in_valid      (b_lane_valid[row][column]),
        .b_out_data      (b_lane_data[row+1][column]),
        .b_out_valid     (b_lane_valid[row+1][column]),
        .drain_in_data   (drain_data[row][column]),
        .drain_in_valid  (drain_valid[row][column]),
        .drain_in_ready  (drain_ready[row][column]),
        .drain_out_data  (drain_data[row+1][column]),
        .drain_out_valid (drain_valid[row+1][column]),
        .drain_out_ready (drain_ready[row+1][column])
      );
    end
  end

  // Top scan chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // Collector
  gmme_collector u_collector (
    .clk          (core_clk),
    .rst_n        (collector_rst_n),
    .ready_rst_n  (south_rst_n),
    .scan_en      (scan_en),
    .chain_valid  (chain_valid),
    .chain_data   (chain_data),
    .chain_ready  (chain_ready),
    .record_push  (record_push),
    .record_mod   (record_mod),
    .record_blk   (record_blk),
    .record_drop  (record_drop),
    .record_done  (record_done),
    .out_valid    (residue_valid),
    .out_ready    (residue_ready),
    .out_residue  (residue),
    .out_pass     (residue_pass),
    .out_index    (residue_index),
    .out_blk      (residue_blk),
    .busy         (collector_busy)
  );

  // Reconstruction and result port
  gmme_recon u_recon (
    .clk        (core_clk),
    .rst_n      (recon_rst_n),
    .scan_en    (scan_en),
    .in_valid   (residue_valid),
    .in_ready   (residue_ready),
    .in_residue (residue),
    .in_pass    (residue_pass),
    .in_index   (residue_index),
    .in_blk     (residue_blk),
    .res_valid  (recon_res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_blk    (res_blk),
    .block_done (block_done),
    .busy       (recon_busy)
  );

  // The result port has a copy of its own, equal to the reconstruction's, so that its gate
  // sits at the pin and not behind the reconstruction's reset buffers.
  assign res_valid = recon_res_valid & result_rst_n;

  // The reconstruction's busy is registered like the other two sources, so that all three
  // reach the core registers from a flop with the same lag and the handover from one unit
  // to the next leaves no gap.
  always_ff @(posedge core_clk) begin
    if (!recon_rst_n)
      recon_busy_q <= 1'b0;
    else
      recon_busy_q <= recon_busy;
  end

  // Registers
  gmme_core_regs u_core_regs (
    .clk          (core_clk),
    .rst_n        (core_regs_rst_n),
    .status_req   (status_req),
    .status_write (status_write),
    .status_clear (status_clear),
    .status_ack   (status_ack),
    .status_value (status_value),
    .core_active  (core_active),
    .unit_busy    ({sequencer_busy, collector_busy, recon_busy_q}),
    .tag_error    (tag_error),
    .order_error  (order_error),
    .block_done   (block_done)
  );

  gmme_regs u_regs (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_n_sync),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .status_req   (status_req),
    .status_write (status_write),
    .status_clear (status_clear),
    .status_ack   (status_ack),
    .status_value (status_value),
    .core_active  (core_active)
  );

endmodule
