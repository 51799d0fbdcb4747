// Two-entry skid buffer with a registered ready and the head held in a register
module gmme_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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

  // Ready falls with the synchronized reset, one edge before the register clears.
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;
  assign advance = !out_valid | out_ready;
  assign spare_next = !advance & (spare_valid | push);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      spare_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      ready_q <= !spare_next;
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
