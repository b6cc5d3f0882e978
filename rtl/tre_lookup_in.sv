// Input registers of both lookup ports (L0).
module tre_lookup_in
  import tre_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset_n,
  input  logic                              scan_en,

  input  logic                              lookup0_valid,
  input  logic [TABLE_WIDTH-1:0]            lookup0_table,
  input  logic [ROW_WIDTH-1:0]              lookup0_row,
  input  logic [KEY_WIDTH-1:0]              lookup0_key,
  input  logic                              lookup1_valid,
  input  logic [TABLE_WIDTH-1:0]            lookup1_table,
  input  logic [ROW_WIDTH-1:0]              lookup1_row,
  input  logic [KEY_WIDTH-1:0]              lookup1_key,

  output logic [PORTS-1:0]                  l0_valid,
  output logic [PORTS-1:0][TABLE_WIDTH-1:0] l0_table,
  output logic [PORTS-1:0][ROW_WIDTH-1:0]   l0_row,
  output logic [PORTS-1:0][KEY_WIDTH-1:0]   l0_key
);

  logic [PORTS-1:0]                  pin_valid;
  logic [PORTS-1:0][TABLE_WIDTH-1:0] pin_table;
  logic [PORTS-1:0][ROW_WIDTH-1:0]   pin_row;
  logic [PORTS-1:0][KEY_WIDTH-1:0]   pin_key;

  assign pin_valid = {lookup1_valid, lookup0_valid};
  assign pin_table = {lookup1_table, lookup0_table};
  assign pin_row   = {lookup1_row, lookup0_row};
  assign pin_key   = {lookup1_key, lookup0_key};

  // VALID
  // Requests presented during core reset are dropped here.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      l0_valid <= '0;
    end else begin
      l0_valid <= pin_valid;
    end
  end

  // TABLE, ROW AND KEY
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic                   port_clk;
    logic [TABLE_WIDTH-1:0] table_id;
    logic [ROW_WIDTH-1:0]   row;
    logic [KEY_WIDTH-1:0]   key;

    tre_icg u_port_gate (
      .clk         (clk),
      .enable      (pin_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      table_id <= pin_table[p];
      row      <= pin_row[p];
      key      <= pin_key[p];
    end

    assign l0_table[p] = table_id;
    assign l0_row[p]   = row;
    assign l0_key[p]   = key;
  end

endmodule
