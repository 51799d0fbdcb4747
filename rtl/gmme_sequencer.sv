// Pass and block tracking at the join.
// A beat is taken only when it continues the block in order, and a beat tagged last waits
// at the join while the previous pass's record is open, because the shadow bank of every
// tile is then known to be free when that last beat reaches it. Each completed pass leaves a
// record (modulus index and block number), announced to the collector by record_push. The
// collector keeps its own copy and closes the record with a registered record_done one cycle
// after taking the pass's last residue. An error drops the block in flight and marks its
// record, so the collector discards that pass unless it has already started.
module gmme_sequencer
  import gmme_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Ingress
  input  logic       candidate_valid,
  input  logic       candidate_first,
  input  logic       candidate_last,
  input  logic [3:0] candidate_mod,
  input  logic [1:0] candidate_blk,
  input  logic       tag_error,
  output logic       take,
  output logic       order_error,

  // Pass record to the collector
  output logic       record_push,
  output logic [3:0] record_mod,
  output logic [1:0] record_blk,
  output logic       record_drop,
  input  logic       record_done,

  output logic       busy
);

  logic       block_open;
  logic       pass_open;
  logic [3:0] pass_mod;
  logic [1:0] block_blk;
  logic       block_start;
  logic       in_order;
  logic       hold;
  logic       drop;
  logic       record_open;
  logic       record_valid;

  // Order check
  assign block_start = candidate_first & (candidate_mod == 4'd0);

  always_comb begin
    if (!block_open)
      in_order = block_start;
    else if (!pass_open)
      in_order = candidate_first & (candidate_mod == pass_mod + 4'd1) & (candidate_blk == block_blk);
    else
      in_order = !candidate_first & (candidate_mod == pass_mod) & (candidate_blk == block_blk);
  end

  assign order_error = candidate_valid & !in_order;
  assign drop = tag_error | order_error;

  // Last-beat hold
  assign hold = candidate_last & record_valid;
  assign take = candidate_valid & in_order & !hold;

  // Pass and block state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      pass_open <= 1'b0;
      pass_mod <= '0;
      block_blk <= '0;
    end else if (drop) begin
      block_open <= 1'b0;
      pass_open <= 1'b0;
    end else if (take) begin
      pass_open <= !candidate_last;
      if (candidate_first)
        pass_mod <= candidate_mod;
      if (block_start)
        block_blk <= candidate_blk;
      if (candidate_last && candidate_mod == 4'(PASSES - 1))
        block_open <= 1'b0;
      else if (block_start)
        block_open <= 1'b1;
    end
  end

  // Pass record
  // record_open marks a record of the block in flight. Only such a record is dropped,
  // because the record of pass 15 belongs to a finished block and stays valid while the
  // next block starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_push <= 1'b0;
      record_mod <= '0;
      record_blk <= '0;
      record_drop <= 1'b0;
      record_open <= 1'b0;
    end else if (take && candidate_last) begin
      record_valid <= 1'b1;
      record_push <= 1'b1;
      record_mod <= candidate_mod;
      record_blk <= block_start ? candidate_blk : block_blk;
      record_drop <= 1'b0;
      record_open <= (candidate_mod != 4'(PASSES - 1));
    end else begin
      record_push <= 1'b0;
      if (record_done)
        record_valid <= 1'b0;
      if (drop && record_open)
        record_drop <= 1'b1;
      if (drop || (take && block_start))
        record_open <= 1'b0;
    end
  end

  // Busy leaves from a flop, so the path across the die to the core registers has no logic.
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= block_open | record_valid;
  end

endmodule
