// Two-entry elastic buffer with registered ready and registered output
module gmme_tile_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             head_free;
  logic             spare_next;

  assign take = in_valid & in_ready;
  assign head_free = !out_valid | out_ready;
  assign spare_next = !head_free & (spare_valid | take);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      spare_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= !spare_next;
      spare_valid <= spare_next;
      if (head_free)
        out_valid <= spare_valid | take;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
      spare_data <= '0;
    end else begin
      if (head_free && spare_valid)
        out_data <= spare_data;
      else if (head_free && take)
        out_data <= in_data;
      if (!head_free && take)
        spare_data <= in_data;
    end
  end

endmodule
