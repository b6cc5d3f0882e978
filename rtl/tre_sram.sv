// The two 256x64 macros of one bank, sharing address and enables.
module tre_sram
  import tre_pkg::*;
(
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [ROW_WIDTH-1:0]  addr,
  input  logic [CODE_WIDTH-1:0] wdata,
  output logic [CODE_WIDTH-1:0] rdata
);

  // LOW HALF
  fakeram_256x64 u_lo (
    .rd_out  (rdata[MACRO_WIDTH-1:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[MACRO_WIDTH-1:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  // HIGH HALF
  fakeram_256x64 u_hi (
    .rd_out  (rdata[CODE_WIDTH-1:MACRO_WIDTH]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[CODE_WIDTH-1:MACRO_WIDTH]),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
