// Clear control: clean mask, release of banks that no version names, and clear start.
module tre_clear
  import tre_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset_n,

  // map and update path
  input  logic [BANKS-1:0]                   map_owned,
  input  logic [WINDOW_DEPTH-1:0]            win_valid,
  input  logic [WINDOW_DEPTH-1:0][BANKS-1:0] win_bank,
  input  logic [BANKS-1:0]                   wr_bank,

  // banks
  input  logic [BANKS-1:0]                   clr_done,
  output logic [BANKS-1:0]                   clr_start,
  output logic [BANKS-1:0]                   clean_mask
);

  // RELEASE
  // A bank whose owned bit falls at the edge ending cycle E is seen in E+1.
  // From E+2 on, its clear starts once neither the window nor the write bus
  // targets it. U1 reads the map live, so nothing new can target it after E,
  // and the last lookup of it has read it by E+2, before the first clear
  // write in E+4.
  logic [BANKS-1:0] owned_q;
  logic [BANKS-1:0] release_pending;
  logic [BANKS-1:0] targeted;
  logic [BANKS-1:0] start;

  always_comb begin
    targeted = wr_bank;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (win_valid[entry]) begin
        targeted = targeted | win_bank[entry];
      end
    end
  end

  assign start = release_pending & ~targeted;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      owned_q         <= '0;
      release_pending <= '0;
      clr_start       <= '0;
    end else begin
      owned_q         <= map_owned;
      release_pending <= (release_pending & ~start) | (owned_q & ~map_owned);
      clr_start       <= start;
    end
  end

  // CLEAN MASK
  // The banks clear themselves after core reset, so every bit comes up with its first clr_done.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clean_mask <= '0;
    end else begin
      clean_mask <= (clean_mask | clr_done) & ~map_owned;
    end
  end

  // CHECKS
  clear_unowned: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    (clr_start & map_owned) == '0);
  done_unowned: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    (clr_done & map_owned) == '0);

endmodule
