// Update resolve stage (U1): encoder, map read of the way, hold for a flip and drop of unused ways.
module tre_update_resolve
  import tre_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               core_reset_n,
  input  logic                                               scan_en,

  // from U0
  input  logic                                               u0_valid,
  input  logic [TABLE_WIDTH-1:0]                             u0_table,
  input  logic [WAY_WIDTH-1:0]                               u0_way,
  input  logic [ROW_WIDTH-1:0]                               u0_row,
  input  logic [KEY_WIDTH-1:0]                               u0_key,
  input  logic [ACTION_WIDTH-1:0]                            u0_action,
  output logic                                               u0_ready,

  // map
  input  logic [TABLES-1:0][VERSIONS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] map_desc,
  input  logic [TABLES-1:0]                                  map_active,

  // window and engine
  input  logic                                               win_space,
  input  logic                                               drain_valid,
  input  logic [TABLE_WIDTH-1:0]                             drain_table,

  // to the window
  output logic                                               u1_move,
  output logic [TABLE_WIDTH-1:0]                             u1_table,
  output logic [ROW_WIDTH-1:0]                               u1_row,
  output logic [CODE_WIDTH-1:0]                              u1_code,
  output logic [SLOT_WIDTH-1:0]                              u1_active_bank,
  output logic [SLOT_WIDTH-1:0]                              u1_inactive_bank,
  output logic                                               u1_drop
);

  logic                  u1_valid;
  logic [TABLES-1:0]     u1_table_hot;
  logic [WAYS-1:0]       u1_way_hot;
  logic [CODE_WIDTH-1:0] code;
  logic                  u1_clk;

  // ENCODER
  tre_secded_enc u_encoder (
    .data ({u0_key, u0_action}),
    .code (code)
  );

  // U1 REGISTER
  // The data loads whenever U1 can take an entry. With U0 empty it takes
  // garbage, which the valid bit marks. Table and way are also kept one-hot,
  // because the map read runs to the far end of the spine and back.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      u1_valid <= 1'b0;
    end else if (u0_ready) begin
      u1_valid <= u0_valid;
    end
  end

  tre_icg u_gate (
    .clk         (clk),
    .enable      (u0_ready),
    .test_enable (scan_en),
    .gated_clk   (u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    u1_table <= u0_table;
    u1_row   <= u0_row;
    u1_code  <= code;
    for (int table_id = 0; table_id < TABLES; table_id++) begin
      u1_table_hot[table_id] <= (u0_table == TABLE_WIDTH'(table_id));
    end
    for (int way = 0; way < WAYS; way++) begin
      u1_way_hot[way] <= (u0_way == WAY_WIDTH'(way));
    end
  end

  // MAP READ
  // The map is read in every cycle, so an entry held for a flip takes the new version.
  logic [SLOT_WIDTH-1:0] active_slot;
  logic [SLOT_WIDTH-1:0] inactive_slot;

  always_comb begin
    active_slot   = '0;
    inactive_slot = '0;
    for (int table_id = 0; table_id < TABLES; table_id++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (u1_table_hot[table_id] & u1_way_hot[way]) begin
          active_slot   = active_slot | map_desc[table_id][map_active[table_id]][way];
          inactive_slot = inactive_slot | map_desc[table_id][~map_active[table_id]][way];
        end
      end
    end
  end

  assign u1_active_bank   = active_slot;
  assign u1_inactive_bank = (inactive_slot == active_slot) ? NO_BANK : inactive_slot;

  // LEAVE, DROP OR HOLD
  logic held;
  logic unused_way;

  assign held       = drain_valid & (drain_table == u1_table);
  assign unused_way = (active_slot == NO_BANK) & (inactive_slot == NO_BANK);

  assign u1_drop  = u1_valid & ~held & unused_way;
  assign u1_move  = u1_valid & ~held & ~unused_way & win_space;
  assign u0_ready = ~u1_valid | u1_drop | u1_move;

endmodule
