// Skew registers: A for tile row r waits 2r cycles and B for tile column c waits 2c cycles
module gmme_skew
  import gmme_pkg::*;
(
  input  logic                       clk,
  input  logic                       a_rst_n,
  input  logic                       b_rst_n,
  input  logic                       scan_en,

  // Joined beat
  input  logic                       join_valid,
  input  logic                       join_first,
  input  logic                       join_last,
  input  logic [3:0]                 join_mod,
  input  logic [8*ROWS-1:0]          join_a_data,
  input  logic [8*COLS-1:0]          join_b_data,

  // West edge of tile column 0, one lane per tile row
  output logic [GRID-1:0]            row_valid,
  output logic [GRID-1:0]            row_first,
  output logic [GRID-1:0]            row_last,
  output logic [GRID-1:0][3:0]       row_mod,
  output logic [GRID-1:0][8*MAC_ROWS-1:0] row_data,

  // North edge of tile row 0, one lane per tile column
  output logic [GRID-1:0]            column_valid,
  output logic [GRID-1:0][8*MAC_COLS-1:0] column_data
);

  localparam int A_WIDTH = 8 * MAC_ROWS + 6;
  localparam int B_WIDTH = 8 * MAC_COLS;

  // A lanes
  for (genvar row = 0; row < GRID; row++) begin : g_row
    logic               valid [2*row+1];
    logic [A_WIDTH-1:0] lane [2*row+1];

    assign valid[0] = join_valid;
    assign lane[0] = {join_first, join_last, join_mod, join_a_data[8*MAC_ROWS*row +: 8*MAC_ROWS]};

    for (genvar stage = 1; stage <= 2 * row; stage++) begin : g_stage
      gmme_skew_stage #(
        .WIDTH (A_WIDTH)
      ) u_stage (
        .clk       (clk),
        .rst_n     (a_rst_n),
        .scan_en   (scan_en),
        .in_valid  (valid[stage-1]),
        .in_data   (lane[stage-1]),
        .out_valid (valid[stage]),
        .out_data  (lane[stage])
      );
    end

    assign row_valid[row] = valid[2*row];
    assign {row_first[row], row_last[row], row_mod[row], row_data[row]} = lane[2*row];
  end

  // B lanes
  for (genvar column = 0; column < GRID; column++) begin : g_column
    logic               valid [2*column+1];
    logic [B_WIDTH-1:0] lane [2*column+1];

    assign valid[0] = join_valid;
    assign lane[0] = join_b_data[8*MAC_COLS*column +: 8*MAC_COLS];

    for (genvar stage = 1; stage <= 2 * column; stage++) begin : g_stage
      gmme_skew_stage #(
        .WIDTH (B_WIDTH)
      ) u_stage (
        .clk       (clk),
        .rst_n     (b_rst_n),
        .scan_en   (scan_en),
        .in_valid  (valid[stage-1]),
        .in_data   (lane[stage-1]),
        .out_valid (valid[stage]),
        .out_data  (lane[stage])
      );
    end

    assign column_valid[column] = valid[2*column];
    assign column_data[column] = lane[2*column];
  end

endmodule
