// Prints each error that ERR_LOG takes and each read of it, from inside the register block.
module tre_err_log_probe
  import tre_pkg::*;
(
  input logic                  clk,
  input logic                  acc_valid,
  input logic                  acc_write,
  input logic [ADDR_WIDTH-1:0] acc_addr,
  input logic [REG_WIDTH-1:0]  err_log
);

  logic [REG_WIDTH-1:0] previous;

  always @(posedge clk) begin
    if (err_log[15] === 1'b1 && err_log !== previous) begin
      $display("err_log probe: at %0.3f ns, ERR_LOG holds %h (bank %0d, row %0d)", $realtime, err_log, err_log[11:8], err_log[7:0]);
    end
    if (acc_valid === 1'b1 && acc_write === 1'b0 && acc_addr === ADDR_ERR_LOG && err_log[15] === 1'b1) begin
      $display("err_log probe: at %0.3f ns, a read of ERR_LOG returns %h (bank %0d, row %0d)", $realtime, err_log, err_log[11:8], err_log[7:0]);
    end
    previous <= err_log;
  end

endmodule

bind tre_regs tre_err_log_probe u_err_log_probe (
  .clk       (clk),
  .acc_valid (acc_valid),
  .acc_write (acc_write),
  .acc_addr  (acc_addr),
  .err_log   (err_log)
);
