// Reset synchronizer. The first two flops are cleared asynchronously and
// released on a clock edge. Two plain flops follow, so that assertion also
// reaches the logic on an edge and never lands inside a running register's
// setup window. test_mode bypasses all four for capture.
module gmme_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_stage;
  logic [1:0] assert_stage;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  always_ff @(posedge clk) begin
    assert_stage <= {assert_stage[0], release_stage[1]};
  end

  assign rst_n = test_mode ? rst_n_async : assert_stage[1];

endmodule
