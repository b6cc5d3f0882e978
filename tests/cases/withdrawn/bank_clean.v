module bank (clk, addr, we, wd, rd);
  input clk;
  input [7:0] addr;
  input we;
  input [127:0] wd;
  output [127:0] rd;

  // fakeram_256x128 is named only in this comment
  fakeram_256x64 u_lo (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd[63:0]),
    .rd_out(rd[63:0])
  );
  fakeram_256x64 u_hi (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd[127:64]),
    .rd_out(rd[127:64])
  );
endmodule
