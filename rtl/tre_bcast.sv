// Key and row broadcast register in the middle of the spine (L2).
module tre_bcast
  import tre_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_reset_n,
  input  logic                            scan_en,

  input  logic [BANKS-1:0]                l1_bank_use,
  input  logic [BANKS-1:0]                l1_bank_port,
  input  logic [BANKS-1:0][WAY_WIDTH-1:0] l1_bank_way,
  input  logic [PORTS-1:0][ROW_WIDTH-1:0] l1_row,
  input  logic [PORTS-1:0][KEY_WIDTH-1:0] l1_key,

  output logic [BANKS-1:0]                l2_bank_use,
  output logic [BANKS-1:0]                l2_bank_port,
  output logic [BANKS-1:0][WAY_WIDTH-1:0] l2_bank_way,
  output logic [PORTS-1:0][ROW_WIDTH-1:0] l2_row,
  output logic [PORTS-1:0][KEY_WIDTH-1:0] l2_key
);

  // BANK SELECT
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      l2_bank_use <= '0;
    end else begin
      l2_bank_use <= l1_bank_use;
    end
  end

  always_ff @(posedge clk) begin
    l2_bank_port <= l1_bank_port;
    l2_bank_way  <= l1_bank_way;
  end

  // ROW AND KEY
  // A port's key is loaded only when some bank takes it, which also skips misses on empty tables.
  logic [PORTS-1:0] port_taken;

  assign port_taken[0] = |(l1_bank_use & ~l1_bank_port);
  assign port_taken[1] = |(l1_bank_use & l1_bank_port);

  for (genvar p = 0; p < PORTS; p++) begin : g_key
    logic                 key_clk;
    logic [ROW_WIDTH-1:0] row;
    logic [KEY_WIDTH-1:0] key;

    tre_icg u_key_gate (
      .clk         (clk),
      .enable      (port_taken[p]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      row <= l1_row[p];
      key <= l1_key[p];
    end

    assign l2_row[p] = row;
    assign l2_key[p] = key;
  end

endmodule
