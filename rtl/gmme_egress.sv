// Result FIFO in front of the result port. Every slot, the output register included, is
// covered by one credit, and the issue stage spends a credit on each pass-15 residue, so the
// converter can always write and never has to stall. A credit comes back when its result
// leaves the port.
module gmme_egress #(
  parameter int CAPACITY = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // from the converter
  input  logic        push,
  input  logic [63:0] push_result,
  input  logic        push_first,
  input  logic        push_last,
  input  logic [1:0]  push_blk,
  // credits to the issue stage
  input  logic        take,
  output logic        credit_available,
  // result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_first,
  output logic [1:0]  res_blk,
  output logic        block_done,
  output logic        busy
);

  localparam int SLOTS = CAPACITY - 1;
  localparam int ENTRY = 68;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int CREDIT_BITS = $clog2(CAPACITY + 1);

  logic [SLOTS-1:0]            write_slot;
  logic [SLOTS-1:0]            read_slot;
  logic [COUNT_BITS-1:0]       count;
  logic [CREDIT_BITS-1:0]      credits;
  logic [SLOTS-1:0][ENTRY-1:0] slot;
  logic [ENTRY-1:0]            head;
  logic                        res_last;
  logic                        load;
  logic                        pop;
  logic                        filled;

  assign filled = count != '0;
  assign load = (!res_valid || res_ready) && filled;
  assign pop = res_valid && res_ready;

  // Storage slots
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    gmme_recon_stage #(
      .WIDTH (ENTRY)
    ) u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (push && write_slot[i]),
      .d       ({push_last, push_first, push_blk, push_result}),
      .q       (slot[i])
    );
  end

  // Head select on the one-hot read pointer
  always_comb begin
    head = '0;
    for (int i = 0; i < SLOTS; i++)
      head = head | (slot[i] & {ENTRY{read_slot[i]}});
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      count <= '0;
    end else begin
      if (push)
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      if (load)
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      case ({push, load})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else if (!res_valid || res_ready)
      res_valid <= filled;
  end

  gmme_recon_stage #(
    .WIDTH (ENTRY)
  ) u_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (load),
    .d       (head),
    .q       ({res_last, res_first, res_blk, res_data})
  );

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_BITS'(CAPACITY);
    else
      case ({take, pop})
        2'b10:   credits <= credits - 1'b1;
        2'b01:   credits <= credits + 1'b1;
        default: credits <= credits;
      endcase
  end

  assign credit_available = credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_done <= 1'b0;
    else
      block_done <= pop && res_last;
  end

  assign busy = res_valid || filled;

  // Credits bound the occupancy, so a push always finds a free slot. The checks wait for
  // a reset and are disarmed by scan shift until the next one, as in the collector.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      reset_seen <= 1'b0;
    else if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen && !scan_en) begin
      assert (!push || count != COUNT_BITS'(SLOTS) || load);
      assert (!take || credit_available);
    end
  end

endmodule
