// STATUS and the core half of the register handshake
module gmme_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Handshake from the cfg domain
  input  logic        status_req,
  input  logic        status_write,
  input  logic [1:0]  status_clear,
  output logic        status_ack,
  output logic [18:0] status_value,
  output logic        core_active,

  // Events
  // unit_busy holds the registered busy of the sequencer, the collector and the
  // reconstruction, each one cycle behind its unit.
  input  logic [2:0]  unit_busy,
  input  logic        tag_error,
  input  logic        order_error,
  input  logic        block_done
);

  logic        request_seen;
  logic        serve;
  logic        busy_q;
  logic        tag_mismatch;
  logic        order_mismatch;
  logic [15:0] blocks_done;
  logic        clear_tag;
  logic        clear_order;

  // Core state for the cfg domain
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_active <= 1'b0;
    else
      core_active <= 1'b1;
  end

  // Request synchronizer
  gmme_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_req),
    .sync_out (request_seen)
  );

  // Handshake
  // status_write and status_clear load at the cfg_clk edge that may also raise status_req.
  // They are read only once request_seen is high, two core_clk edges after the first
  // synchronizer stage took the request, and the SDC bounds their path to one cycle.
  assign serve = request_seen & !status_ack;
  assign clear_tag = serve & status_write & status_clear[0];
  assign clear_order = serve & status_write & status_clear[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_ack <= 1'b0;
    else if (serve)
      status_ack <= 1'b1;
    else if (!request_seen)
      status_ack <= 1'b0;
  end

  // STATUS
  // A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      tag_mismatch <= 1'b0;
      order_mismatch <= 1'b0;
      blocks_done <= '0;
    end else begin
      busy_q <= |unit_busy;
      tag_mismatch <= (tag_mismatch & !clear_tag) | tag_error;
      order_mismatch <= (order_mismatch & !clear_order) | order_error;
      if (block_done)
        blocks_done <= blocks_done + 16'd1;
    end
  end

  // Value held for the cfg domain
  always_ff @(posedge clk) begin
    if (!rst_n)
      status_value <= '0;
    else if (serve)
      status_value <= {blocks_done, order_mismatch, tag_mismatch, busy_q};
  end

endmodule
