// Residue collector between the drain chains and the reconstruction.
// It takes C residues from chain 0, then C from chains 1, 2 and 3, which is one row of the
// block, and repeats for the 16 rows, so residues leave in row-major order and the output
// index simply counts up. A pass is started only when the pass record is present and its
// first residue is waiting on chain 0. Residues of a pass whose record was dropped before
// the pass started are taken off the chains and discarded. The record is copied here when
// the sequencer pushes it and closed by a registered record_done, so every signal of the
// handshake crosses the die from a flop to a flop.
module gmme_collector
  import gmme_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ready_rst_n,
  input  logic                         scan_en,

  // Drain chains, from the south edge of tile row 3
  input  logic [GRID-1:0]              chain_valid,
  input  logic [GRID-1:0][7:0]         chain_data,
  output logic [GRID-1:0]              chain_ready,

  // Pass record from the sequencer
  input  logic                         record_push,
  input  logic [3:0]                   record_mod,
  input  logic [1:0]                   record_blk,
  input  logic                         record_drop,
  output logic                         record_done,

  // Reconstruction input
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [7:0]                   out_residue,
  output logic [3:0]                   out_pass,
  output logic [$clog2(OUTPUTS)-1:0]   out_index,
  output logic [1:0]                   out_blk,

  output logic                         busy
);

  localparam int INDEX_BITS = $clog2(OUTPUTS);
  localparam int OFFSET_BITS = $clog2(MAC_COLS);
  localparam int OUT_WIDTH = 8 + 4 + INDEX_BITS + 2;

  logic [GRID-1:0]         head_valid;
  logic [GRID-1:0][7:0]    head_data;
  logic [GRID-1:0]         pop;
  logic [1:0]              chain;
  logic [OFFSET_BITS-1:0]  offset;
  logic [INDEX_BITS-1:0]   index;
  logic                    pass_discard;
  logic                    discard;
  logic                    send_ready;
  logic                    move;
  logic                    segment_end;
  logic                    pass_end;
  logic                    record_valid;
  logic [3:0]              pass_mod;
  logic [1:0]              pass_blk;
  logic                    pass_dropped;

  // Chain buffers
  for (genvar column = 0; column < GRID; column++) begin : g_chain
    gmme_skid #(
      .WIDTH (8)
    ) u_skid (
      .clk         (clk),
      .rst_n       (rst_n),
      .ready_rst_n (ready_rst_n),
      .scan_en     (scan_en),
      .in_valid    (chain_valid[column]),
      .in_ready    (chain_ready[column]),
      .in_data     (chain_data[column]),
      .out_valid   (head_valid[column]),
      .out_ready   (pop[column]),
      .out_data    (head_data[column])
    );

    assign pop[column] = move & (chain == 2'(column));
  end

  // Pass record
  // A drop reaches the copy one cycle after the sequencer, which only moves the point
  // before which a pass can still be discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      pass_mod <= '0;
      pass_blk <= '0;
      pass_dropped <= 1'b0;
    end else begin
      if (record_push) begin
        record_valid <= 1'b1;
        pass_mod <= record_mod;
        pass_blk <= record_blk;
      end else if (move && pass_end) begin
        record_valid <= 1'b0;
      end
      pass_dropped <= record_drop;
    end
  end

  // Segment select
  // The discard decision for a pass is taken with its first residue and held to its end.
  assign discard = (index == '0) ? pass_dropped : pass_discard;
  assign move = record_valid & head_valid[chain] & (discard | send_ready);
  assign segment_end = (offset == OFFSET_BITS'(MAC_COLS - 1));
  assign pass_end = (index == INDEX_BITS'(OUTPUTS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_done <= 1'b0;
    else
      record_done <= move & pass_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain <= '0;
      offset <= '0;
      index <= '0;
      pass_discard <= 1'b0;
    end else if (move) begin
      offset <= segment_end ? '0 : offset + 1'b1;
      if (segment_end)
        chain <= chain + 2'd1;
      index <= pass_end ? '0 : index + 1'b1;
      pass_discard <= discard;
    end
  end

  // Output buffer
  gmme_skid #(
    .WIDTH (OUT_WIDTH)
  ) u_out_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (ready_rst_n),
    .scan_en     (scan_en),
    .in_valid    (move & !discard),
    .in_ready    (send_ready),
    .in_data     ({head_data[chain], pass_mod, index, pass_blk}),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    ({out_residue, out_pass, out_index, out_blk})
  );

  // Busy
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= out_valid;
  end

  // Residues reach the chains only after the last beat of their pass has left a record.
  // The check waits for a reset, since before it the unit's registered reset copy can read
  // high over power-on state. Scan shift opens every clock gate and leaves arbitrary state,
  // so scan_en disarms the check until the next reset. reset_seen serves the assertion alone.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen && !scan_en)
      assert (!(|head_valid) || record_valid);
  end

endmodule
