// Map read and bank select for both lookup ports (L1).
module tre_select
  import tre_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      core_reset_n,
  input  logic                                                      scan_en,

  input  logic [PORTS-1:0]                                          l0_valid,
  input  logic [PORTS-1:0][TABLE_WIDTH-1:0]                         l0_table,
  input  logic [PORTS-1:0][ROW_WIDTH-1:0]                           l0_row,
  input  logic [PORTS-1:0][KEY_WIDTH-1:0]                           l0_key,

  input  logic [TABLES-1:0][VERSIONS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] map_desc,
  input  logic [TABLES-1:0]                                         map_active,

  output logic [PORTS-1:0]                                          l1_valid,
  output logic [BANKS-1:0]                                          l1_bank_use,
  output logic [BANKS-1:0]                                          l1_bank_port,
  output logic [BANKS-1:0][WAY_WIDTH-1:0]                           l1_bank_way,
  output logic [PORTS-1:0][ROW_WIDTH-1:0]                           l1_row,
  output logic [PORTS-1:0][KEY_WIDTH-1:0]                           l1_key,
  output logic                                                      l1_contention
);

  // CONTENTION
  // Under contention port 0 keeps the table. Port 1 selects no bank and still gets its miss.
  logic             contention;
  logic [PORTS-1:0] served;

  assign contention = l0_valid[0] & l0_valid[1] & (l0_table[0] == l0_table[1]);
  assign served[0]  = l0_valid[0];
  assign served[1]  = l0_valid[1] & ~contention;

  // MAP READ AND BANK SELECT
  logic [PORTS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] descriptor;
  logic [PORTS-1:0][BANKS-1:0]                port_use;
  logic [PORTS-1:0][BANKS-1:0][WAY_WIDTH-1:0] port_way;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign descriptor[p] = map_desc[l0_table[p]][map_active[l0_table[p]]];

    // A bank sits in at most one slot of a version, so the slot numbers can be ORed.
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        port_use[p][b] = 1'b0;
        port_way[p][b] = '0;
        for (int k = 0; k < WAYS; k++) begin
          if (descriptor[p][k] == SLOT_WIDTH'(b)) begin
            port_use[p][b] = served[p];
            port_way[p][b] = port_way[p][b] | WAY_WIDTH'(k);
          end
        end
      end
    end
  end

  // L1 REGISTERS
  logic [BANKS-1:0]                l1_bank_use_next;
  logic [BANKS-1:0][WAY_WIDTH-1:0] l1_bank_way_next;

  assign l1_bank_use_next = port_use[0] | port_use[1];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_way
    assign l1_bank_way_next[b] = ({WAY_WIDTH{port_use[0][b]}} & port_way[0][b])
                               | ({WAY_WIDTH{port_use[1][b]}} & port_way[1][b]);
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      l1_valid      <= '0;
      l1_bank_use   <= '0;
      l1_contention <= 1'b0;
    end else begin
      l1_valid      <= l0_valid;
      l1_bank_use   <= l1_bank_use_next;
      l1_contention <= contention;
    end
  end

  // Port and way are 0 for a bank without a lookup.
  always_ff @(posedge clk) begin
    l1_bank_port <= port_use[1];
    l1_bank_way  <= l1_bank_way_next;
  end

  // ROW AND KEY
  for (genvar p = 0; p < PORTS; p++) begin : g_key
    logic                 key_clk;
    logic [ROW_WIDTH-1:0] row;
    logic [KEY_WIDTH-1:0] key;

    tre_icg u_key_gate (
      .clk         (clk),
      .enable      (l0_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      row <= l0_row[p];
      key <= l0_key[p];
    end

    assign l1_row[p] = row;
    assign l1_key[p] = key;
  end

  // OWNERSHIP CHECK
  // The map invariant keeps the two ports off each other's banks.
  port_banks_apart: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    (port_use[0] & port_use[1]) == '0);

endmodule
