// Four-phase register crossing between the ring node and the core register block.
module tre_handshake
  import tre_pkg::*;
(
  // ring side
  input  logic                  ring_clk,
  input  logic                  ring_reset_n,
  input  logic                  hs_start,
  input  logic                  hs_write,
  input  logic [ADDR_WIDTH-1:0] hs_addr,
  input  logic [REG_WIDTH-1:0]  hs_wdata,
  output logic                  hs_idle,
  output logic                  hs_done,
  output logic [REG_WIDTH-1:0]  hs_rdata,

  // core side
  input  logic                  clk,
  input  logic                  core_reset_n,
  output logic                  acc_valid,
  output logic                  acc_write,
  output logic [ADDR_WIDTH-1:0] acc_addr,
  output logic [REG_WIDTH-1:0]  acc_wdata,
  input  logic [REG_WIDTH-1:0]  acc_rdata
);

  logic request;           // ring_clk
  logic acknowledge;       // clk
  logic request_seen;      // request on clk
  logic acknowledge_seen;  // acknowledge on ring_clk
  logic [REG_WIDTH-1:0] read_data;  // held while the acknowledge is high

  // RING SIDE
  // Address, data and write flag are held while the request is high.
  tre_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
    end else if (hs_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hs_start) begin
      acc_write <= hs_write;
      acc_addr  <= hs_addr;
      acc_wdata <= hs_wdata;
    end
  end

  assign hs_idle  = ~request & ~acknowledge_seen;
  assign hs_done  = request & acknowledge_seen;
  assign hs_rdata = read_data;

  // CORE SIDE
  // The synchronizer has no reset, so a request still high when the core
  // leaves reset is executed once on the reset state.
  tre_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign acc_valid = core_reset_n & request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
    end else if (acc_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      read_data <= acc_rdata;
    end
  end

  // CHECKS
  start_when_idle: assert property (@(posedge ring_clk) disable iff (ring_reset_n !== 1'b1) !hs_start | hs_idle);

endmodule
