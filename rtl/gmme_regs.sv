// Register file and request port on cfg_clk.
// ID, CONFIG, SCRATCH and CORE_STATE answer in the cycle after the request starts. STATUS
// lives in the core domain and is reached by a four-phase handshake: status_req is raised
// and held, the core answers on status_ack, and the captured value is taken when the
// synchronized ack is seen. While the core is seen in reset, STATUS answers at once.
module gmme_regs
  import gmme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Core handshake
  output logic        status_req,
  output logic        status_write,
  output logic [1:0]  status_clear,
  input  logic        status_ack,
  input  logic [18:0] status_value,
  input  logic        core_active
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_SCRATCH = 10'h002;
  localparam logic [9:0] ADDR_CORE_STATE = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h040;

  localparam logic [31:0] ID_VALUE = 32'h474D_4D45;
  localparam logic [31:0] CONFIG_VALUE = {8'(TOP_SCAN_CHAINS), 8'(TILE_SCAN_CHAINS), 4'h0, 4'(SRAM_BANKS), 8'(MAC_COLS)};
  localparam logic [31:0] STATUS_IN_RESET = 32'h8000_0000;

  logic        ack_q;
  logic [31:0] rdata_q;
  logic        open;
  logic        pending;
  logic        start;
  logic        start_status;
  logic [31:0] scratch;
  logic [1:0]  refresh;
  logic        fresh;
  logic        core_running;
  logic        ack_seen;
  logic        core_wait;
  logic        write_now;
  logic        answer_reset;
  logic        answer_core;
  logic        raise;
  logic [31:0] read_value;
  logic [31:0] status_read;

  // Synchronizers
  // The copy of the core state resets to 'in reset', so a request after a cfg reset
  // never waits on a core that is held in reset.
  gmme_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_active_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_active),
    .sync_out (core_running)
  );

  gmme_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_ack),
    .sync_out (ack_seen)
  );

  // Both synchronizers hold real samples two edges after release, so the count of two
  // marks the third cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      refresh <= '0;
    else if (!fresh)
      refresh <= refresh + 2'd1;
  end

  assign fresh = (refresh == 2'd2);

  // Request start
  assign open = ack_q | pending;
  assign start = cfg_req & !open;
  assign start_status = start & (cfg_addr[11:2] == ADDR_STATUS);

  // Read mux
  always_comb begin
    case (cfg_addr[11:2])
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_CONFIG:     read_value = CONFIG_VALUE;
      ADDR_SCRATCH:    read_value = scratch;
      ADDR_CORE_STATE: read_value = {31'd0, !core_running};
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scratch <= '0;
    else if (start && cfg_we && cfg_addr[11:2] == ADDR_SCRATCH)
      scratch <= cfg_wdata;
  end

  // Core request
  // A request answers with the reset value when the core is seen in reset, unless the
  // core has already acknowledged it. A new handshake is raised only once the ack of
  // the last one has fallen.
  assign core_wait = start_status | pending;
  assign write_now = start_status ? cfg_we : status_write;
  assign answer_core = pending & status_req & ack_seen;
  assign answer_reset = core_wait & fresh & !core_running & !(status_req & ack_seen);
  assign raise = core_wait & fresh & core_running & !status_req & !ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      status_req <= 1'b0;
      status_write <= 1'b0;
      status_clear <= '0;
    end else begin
      if (start_status) begin
        status_write <= cfg_we;
        status_clear <= cfg_wdata[2:1];
      end
      if (answer_core || answer_reset)
        pending <= 1'b0;
      else if (start_status)
        pending <= 1'b1;

      if (answer_core || answer_reset)
        status_req <= 1'b0;
      else if (raise)
        status_req <= 1'b1;
    end
  end

  // Response
  assign status_read = {8'd0, status_value[18:3], 5'd0, status_value[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= (start & !start_status) | answer_core | answer_reset;
      if (start && !start_status)
        rdata_q <= cfg_we ? '0 : read_value;
      else if (answer_core)
        rdata_q <= status_write ? '0 : status_read;
      else if (answer_reset)
        rdata_q <= write_now ? '0 : STATUS_IN_RESET;
      else
        rdata_q <= '0;
    end
  end

  assign cfg_ack = ack_q & rst_n;
  assign cfg_rdata = rdata_q & {32{rst_n}};

endmodule
