// Drain hop of one tile on the residue chain.
// Residues carry no address, so the order on the chain is set by counting:
// in every pass tile row r first forwards exactly 4C x r residues from the
// north, then sends its own 4C, then returns to forwarding. Both the north
// input and the south output sit behind two-entry buffers, so ready, valid
// and data at the tile edge all come from flops.
module gmme_drain
  import gmme_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] tile_row,
  input  logic       own_valid,
  input  logic [7:0] own_residue,
  output logic       own_ready,
  input  logic       north_valid,
  input  logic [7:0] north_residue,
  output logic       north_ready,
  output logic       south_valid,
  output logic [7:0] south_residue,
  input  logic       south_ready
);

  localparam int SEGMENT = 4 * MAC_COLS;
  localparam int COUNT_BITS = $clog2(3 * SEGMENT);

  logic                  held_valid;
  logic [7:0]            held_residue;
  logic                  held_ready;
  logic                  pick_valid;
  logic [7:0]            pick_residue;
  logic                  pick_ready;
  logic                  step;
  logic                  send_own;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_last;
  logic [COUNT_BITS-1:0] forward_last;

  // North buffer
  gmme_tile_skid #(
    .WIDTH (8)
  ) u_north (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (north_valid),
    .in_data   (north_residue),
    .in_ready  (north_ready),
    .out_valid (held_valid),
    .out_data  (held_residue),
    .out_ready (held_ready)
  );

  // Source select
  assign pick_valid = send_own ? own_valid : held_valid;
  assign pick_residue = send_own ? own_residue : held_residue;
  assign own_ready = send_own & pick_ready;
  assign held_ready = !send_own & pick_ready;
  assign step = pick_valid & pick_ready;

  // Segment count
  assign forward_last = COUNT_BITS'(tile_row) * COUNT_BITS'(SEGMENT) - 1'b1;
  assign count_last = send_own ? COUNT_BITS'(SEGMENT - 1) : forward_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_own <= (tile_row == 2'd0);
      count <= '0;
    end else if (step) begin
      if (count == count_last) begin
        send_own <= !send_own || (tile_row == 2'd0);
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // South buffer
  gmme_tile_skid #(
    .WIDTH (8)
  ) u_south (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pick_valid),
    .in_data   (pick_residue),
    .in_ready  (pick_ready),
    .out_valid (south_valid),
    .out_data  (south_residue),
    .out_ready (south_ready)
  );

endmodule
