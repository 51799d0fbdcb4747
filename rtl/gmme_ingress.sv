// Operand ingress: skid buffers for A and B, realignment, tag check and the join register.
// After a core reset or a dropped block each stream discards beats on its own up to its
// next block start, and the two block starts are then matched by their block numbers:
// with d = (a_blk - b_blk) mod 4, d = 0 joins, d = 1 or 2 discards B to its next block
// start and d = 3 discards A. Once aligned, a beat joins only when both heads hold one,
// their tags agree and the sequencer takes it.
module gmme_ingress
  import gmme_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // Reset copies, each ready one register ahead of its buffer
  input  logic                rst_n,
  input  logic                a_rst_n,
  input  logic                a_ready_rst_n,
  input  logic                b_rst_n,
  input  logic                b_ready_rst_n,

  // Operand ports
  input  logic                a_valid,
  output logic                a_ready,
  input  logic [8*ROWS-1:0]   a_data,
  input  logic [3:0]          a_mod,
  input  logic                a_first,
  input  logic                a_last,
  input  logic [1:0]          a_blk,
  input  logic                b_valid,
  output logic                b_ready,
  input  logic [8*COLS-1:0]   b_data,
  input  logic [3:0]          b_mod,
  input  logic                b_first,
  input  logic                b_last,
  input  logic [1:0]          b_blk,

  // Sequencer
  output logic                candidate_valid,
  output logic                candidate_first,
  output logic                candidate_last,
  output logic [3:0]          candidate_mod,
  output logic [1:0]          candidate_blk,
  input  logic                take,
  input  logic                order_error,
  output logic                tag_error,

  // Joined beat
  output logic                join_valid,
  output logic                join_first,
  output logic                join_last,
  output logic [3:0]          join_mod,
  output logic [8*ROWS-1:0]   join_a_data,
  output logic [8*COLS-1:0]   join_b_data
);

  localparam int A_WIDTH = 8 * ROWS + 8;
  localparam int B_WIDTH = 8 * COLS + 8;

  logic                a_head_valid;
  logic [A_WIDTH-1:0]  a_head;
  logic                a_pop;
  logic                b_head_valid;
  logic [B_WIDTH-1:0]  b_head;
  logic                b_pop;

  logic [8*ROWS-1:0]   a_head_data;
  logic                a_head_first;
  logic                a_head_last;
  logic [3:0]          a_head_mod;
  logic [1:0]          a_head_blk;
  logic [8*COLS-1:0]   b_head_data;
  logic                b_head_first;
  logic                b_head_last;
  logic [3:0]          b_head_mod;
  logic [1:0]          b_head_blk;

  logic                align;
  logic                a_seek;
  logic                b_seek;
  logic                a_start;
  logic                b_start;
  logic                a_discard;
  logic                b_discard;
  logic                both_start;
  logic [1:0]          distance;
  logic                a_behind;
  logic                b_behind;
  logic                aligned;
  logic                both_valid;
  logic                tags_agree;
  logic                start_clash;
  logic                join_clk;

  // Skid buffers
  gmme_skid #(
    .WIDTH (A_WIDTH)
  ) u_a_skid (
    .clk         (clk),
    .rst_n       (a_rst_n),
    .ready_rst_n (a_ready_rst_n),
    .scan_en     (scan_en),
    .in_valid    (a_valid),
    .in_ready    (a_ready),
    .in_data     ({a_blk, a_mod, a_last, a_first, a_data}),
    .out_valid   (a_head_valid),
    .out_ready   (a_pop),
    .out_data    (a_head)
  );

  gmme_skid #(
    .WIDTH (B_WIDTH)
  ) u_b_skid (
    .clk         (clk),
    .rst_n       (b_rst_n),
    .ready_rst_n (b_ready_rst_n),
    .scan_en     (scan_en),
    .in_valid    (b_valid),
    .in_ready    (b_ready),
    .in_data     ({b_blk, b_mod, b_last, b_first, b_data}),
    .out_valid   (b_head_valid),
    .out_ready   (b_pop),
    .out_data    (b_head)
  );

  assign {a_head_blk, a_head_mod, a_head_last, a_head_first, a_head_data} = a_head;
  assign {b_head_blk, b_head_mod, b_head_last, b_head_first, b_head_data} = b_head;

  // Realignment
  assign a_start = a_head_valid & a_head_first & (a_head_mod == 4'd0);
  assign b_start = b_head_valid & b_head_first & (b_head_mod == 4'd0);
  assign a_discard = align & a_seek & a_head_valid & !a_start;
  assign b_discard = align & b_seek & b_head_valid & !b_start;

  // A stream that has stopped seeking holds a block start at its head.
  assign both_start = align & !a_seek & !b_seek & a_head_valid & b_head_valid;
  assign distance = a_head_blk - b_head_blk;
  assign aligned = both_start & (distance == 2'd0);
  assign b_behind = both_start & ((distance == 2'd1) | (distance == 2'd2));
  assign a_behind = both_start & (distance == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align <= 1'b1;
      a_seek <= 1'b1;
      b_seek <= 1'b1;
    end else if (tag_error || order_error) begin
      align <= 1'b1;
      a_seek <= 1'b1;
      b_seek <= 1'b1;
    end else begin
      if (aligned)
        align <= 1'b0;
      if (a_behind)
        a_seek <= 1'b1;
      else if (align && a_seek && a_start)
        a_seek <= 1'b0;
      if (b_behind)
        b_seek <= 1'b1;
      else if (align && b_seek && b_start)
        b_seek <= 1'b0;
    end
  end

  // Tag check
  assign both_valid = !align & a_head_valid & b_head_valid;
  assign tags_agree = (a_head_mod == b_head_mod)
                    & (a_head_first == b_head_first)
                    & (a_head_last == b_head_last)
                    & (a_head_blk == b_head_blk);
  assign tag_error = both_valid & !tags_agree;

  assign candidate_valid = both_valid & tags_agree;
  assign candidate_first = a_head_first;
  assign candidate_last = a_head_last;
  assign candidate_mod = a_head_mod;
  assign candidate_blk = a_head_blk;

  // Failing beats stay at the heads, so a block start among them is kept by the realignment.
  // Two block starts of the same blk that fail (they differ only in last) would be paired
  // again at once, so both are popped and each stream seeks its next block start.
  assign start_clash = tag_error & a_start & b_start & (a_head_blk == b_head_blk);
  assign a_pop = take | a_discard | a_behind | start_clash;
  assign b_pop = take | b_discard | b_behind | start_clash;

  // Join register
  gmme_clock_gate u_join_gate (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      join_valid <= 1'b0;
    else
      join_valid <= take;
  end

  always_ff @(posedge join_clk) begin
    if (!rst_n) begin
      join_first <= 1'b0;
      join_last <= 1'b0;
      join_mod <= '0;
      join_a_data <= '0;
      join_b_data <= '0;
    end else begin
      join_first <= a_head_first;
      join_last <= a_head_last;
      join_mod <= a_head_mod;
      join_a_data <= a_head_data;
      join_b_data <= b_head_data;
    end
  end

endmodule
