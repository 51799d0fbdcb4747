// Clock-gated pipeline register with synchronous reset
module gmme_recon_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // Reset opens the gate so that a held register still clears
  gmme_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      q <= '0;
    else
      q <= d;
  end

endmodule
