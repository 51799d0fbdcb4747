// Two-entry skid buffer with a registered ready and the head held in a register
module gmme_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             spare_valid;
  logic             spare_next;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             advance;
  logic             head_clk;
  logic             spare_clk;

  assign in_ready = ready_q;
  assign push = in_valid & in_ready;
  assign advance = !out_valid | out_ready;
  assign spare_next = !advance & (spare_valid | push);

  // Ready
  // ready_rst_n is the copy of the reset that feeds rst_n one register later. Reset by it,
  // in_ready leaves a flop and is still low in every cycle that ends with the buffer cleared.
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= !spare_next;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      spare_valid <= spare_next;
      if (advance)
        out_valid <= spare_valid | push;
    end
  end

  // Data clock gates
  gmme_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance & (spare_valid | push) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  gmme_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!advance & push | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // Head and spare
  always_ff @(posedge head_clk) begin
    if (!rst_n)
      out_data <= '0;
    else
      out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    if (!rst_n)
      spare_data <= '0;
    else
      spare_data <= in_data;
  end

endmodule
