// Exact-match memory slice: two lookups per cycle over paired-macro SRAM banks, with live way migration.
module tre
  import tre_pkg::*;
(
  // lookup and result, west
  input  logic                    lookup0_valid,
  input  logic                    lookup1_valid,
  input  logic [TABLE_WIDTH-1:0]  lookup0_table,
  input  logic [TABLE_WIDTH-1:0]  lookup1_table,
  input  logic [ROW_WIDTH-1:0]    lookup0_row,
  input  logic [ROW_WIDTH-1:0]    lookup1_row,
  input  logic [KEY_WIDTH-1:0]    lookup0_key,
  input  logic [KEY_WIDTH-1:0]    lookup1_key,
  output logic                    result0_valid,
  output logic                    result1_valid,
  output logic                    result0_hit,
  output logic                    result1_hit,
  output logic [ACTION_WIDTH-1:0] result0_action,
  output logic [ACTION_WIDTH-1:0] result1_action,

  // update, east
  input  logic                    update_valid,
  input  logic [TABLE_WIDTH-1:0]  update_table,
  input  logic [WAY_WIDTH-1:0]    update_way,
  input  logic [ROW_WIDTH-1:0]    update_row,
  input  logic [KEY_WIDTH-1:0]    update_key,
  input  logic [ACTION_WIDTH-1:0] update_action,
  output logic                    update_ready,

  // register ring, east
  input  logic                    ring_in_valid,
  input  logic                    ring_in_start,
  input  logic [FLIT_WIDTH-1:0]   ring_in_data,
  output logic                    ring_out_valid,
  output logic                    ring_out_start,
  output logic [FLIT_WIDTH-1:0]   ring_out_data,

  // header vectors, south to north
  input  logic                    header_in_valid,
  input  logic [HEADER_WIDTH-1:0] header_in_data,
  output logic                    header_out_valid,
  output logic [HEADER_WIDTH-1:0] header_out_data,

  // clocks, resets and scan, east
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]              scan_in,  // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]              scan_out
);

  // RESETS
  logic core_reset_n;
  logic ring_reset_n;

  tre_reset_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (core_reset_n)
  );

  tre_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .reset_n (ring_reset_n)
  );

  // LOOKUP FRONT END
  logic [PORTS-1:0]                                          l0_valid;
  logic [PORTS-1:0][TABLE_WIDTH-1:0]                         l0_table;
  logic [PORTS-1:0][ROW_WIDTH-1:0]                           l0_row;
  logic [PORTS-1:0][KEY_WIDTH-1:0]                           l0_key;
  logic [TABLES-1:0][VERSIONS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] map_desc;
  logic [TABLES-1:0]                                         map_active;
  logic [BANKS-1:0]                                          map_owned;
  logic [PORTS-1:0]                                          l1_valid;
  logic [BANKS-1:0]                                          l1_bank_use;
  logic [BANKS-1:0]                                          l1_bank_port;
  logic [BANKS-1:0][WAY_WIDTH-1:0]                           l1_bank_way;
  logic [PORTS-1:0][ROW_WIDTH-1:0]                           l1_row;
  logic [PORTS-1:0][KEY_WIDTH-1:0]                           l1_key;
  logic                                                      l1_contention;
  logic [BANKS-1:0]                                          l2_bank_use;
  logic [BANKS-1:0]                                          l2_bank_port;
  logic [BANKS-1:0][WAY_WIDTH-1:0]                           l2_bank_way;
  logic [PORTS-1:0][ROW_WIDTH-1:0]                           l2_row;
  logic [PORTS-1:0][KEY_WIDTH-1:0]                           l2_key;

  // map writes
  logic                    desc_write_en;
  logic [TABLE_WIDTH-1:0]  desc_write_table;
  logic                    desc_write_version;
  logic                    desc_write_half;
  logic [REG_WIDTH-1:0]    desc_write_data;
  logic                    mig_set_en;
  logic [TABLE_WIDTH-1:0]  mig_set_table;
  logic [WAY_WIDTH-1:0]    mig_set_way;
  logic [SLOT_WIDTH-1:0]   mig_set_bank;
  logic                    flip_en;
  logic [TABLE_WIDTH-1:0]  flip_table;

  tre_lookup_in u_lookup_in (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .lookup0_valid (lookup0_valid),
    .lookup0_table (lookup0_table),
    .lookup0_row   (lookup0_row),
    .lookup0_key   (lookup0_key),
    .lookup1_valid (lookup1_valid),
    .lookup1_table (lookup1_table),
    .lookup1_row   (lookup1_row),
    .lookup1_key   (lookup1_key),
    .l0_valid      (l0_valid),
    .l0_table      (l0_table),
    .l0_row        (l0_row),
    .l0_key        (l0_key)
  );

  tre_map u_map (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .desc_write_en      (desc_write_en),
    .desc_write_table   (desc_write_table),
    .desc_write_version (desc_write_version),
    .desc_write_half    (desc_write_half),
    .desc_write_data    (desc_write_data),
    .mig_set_en         (mig_set_en),
    .mig_set_table      (mig_set_table),
    .mig_set_way        (mig_set_way),
    .mig_set_bank       (mig_set_bank),
    .flip_en            (flip_en),
    .flip_table         (flip_table),
    .map_desc           (map_desc),
    .map_active         (map_active),
    .map_owned          (map_owned)
  );

  tre_select u_select (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .l0_valid      (l0_valid),
    .l0_table      (l0_table),
    .l0_row        (l0_row),
    .l0_key        (l0_key),
    .map_desc      (map_desc),
    .map_active    (map_active),
    .l1_valid      (l1_valid),
    .l1_bank_use   (l1_bank_use),
    .l1_bank_port  (l1_bank_port),
    .l1_bank_way   (l1_bank_way),
    .l1_row        (l1_row),
    .l1_key        (l1_key),
    .l1_contention (l1_contention)
  );

  tre_bcast u_bcast (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .l1_bank_use  (l1_bank_use),
    .l1_bank_port (l1_bank_port),
    .l1_bank_way  (l1_bank_way),
    .l1_row       (l1_row),
    .l1_key       (l1_key),
    .l2_bank_use  (l2_bank_use),
    .l2_bank_port (l2_bank_port),
    .l2_bank_way  (l2_bank_way),
    .l2_row       (l2_row),
    .l2_key       (l2_key)
  );

  // UPDATE PATH
  logic                                    update_ready_q;
  logic                                    u0_valid;
  logic [TABLE_WIDTH-1:0]                  u0_table;
  logic [WAY_WIDTH-1:0]                    u0_way;
  logic [ROW_WIDTH-1:0]                    u0_row;
  logic [KEY_WIDTH-1:0]                    u0_key;
  logic [ACTION_WIDTH-1:0]                 u0_action;
  logic                                    u0_ready;
  logic                                    u1_move;
  logic [TABLE_WIDTH-1:0]                  u1_table;
  logic [ROW_WIDTH-1:0]                    u1_row;
  logic [CODE_WIDTH-1:0]                   u1_code;
  logic [SLOT_WIDTH-1:0]                   u1_active_bank;
  logic [SLOT_WIDTH-1:0]                   u1_inactive_bank;
  logic                                    u1_drop;
  logic                                    win_space;
  logic [WINDOW_DEPTH-1:0]                 iss_entry;
  logic [BANKS-1:0]                        wr_bank;
  logic [ROW_WIDTH-1:0]                    wr_row;
  logic [CODE_WIDTH-1:0]                   wr_data;
  logic [WINDOW_DEPTH-1:0]                 win_valid;
  logic [WINDOW_DEPTH-1:0][TABLE_WIDTH-1:0] win_table;
  logic [WINDOW_DEPTH-1:0]                 win_double;
  logic [WINDOW_DEPTH-1:0][BANKS-1:0]      win_bank;
  logic                                    drain_valid;
  logic [TABLE_WIDTH-1:0]                  drain_table;

  tre_update_skid u_update_skid (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_table   (update_table),
    .update_way     (update_way),
    .update_row     (update_row),
    .update_key     (update_key),
    .update_action  (update_action),
    .update_ready_q (update_ready_q),
    .u0_valid       (u0_valid),
    .u0_table       (u0_table),
    .u0_way         (u0_way),
    .u0_row         (u0_row),
    .u0_key         (u0_key),
    .u0_action      (u0_action),
    .u0_ready       (u0_ready)
  );

  tre_update_resolve u_update_resolve (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .u0_valid         (u0_valid),
    .u0_table         (u0_table),
    .u0_way           (u0_way),
    .u0_row           (u0_row),
    .u0_key           (u0_key),
    .u0_action        (u0_action),
    .u0_ready         (u0_ready),
    .map_desc         (map_desc),
    .map_active       (map_active),
    .win_space        (win_space),
    .drain_valid      (drain_valid),
    .drain_table      (drain_table),
    .u1_move          (u1_move),
    .u1_table         (u1_table),
    .u1_row           (u1_row),
    .u1_code          (u1_code),
    .u1_active_bank   (u1_active_bank),
    .u1_inactive_bank (u1_inactive_bank),
    .u1_drop          (u1_drop)
  );

  tre_update_window u_update_window (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .u1_move          (u1_move),
    .u1_table         (u1_table),
    .u1_row           (u1_row),
    .u1_code          (u1_code),
    .u1_active_bank   (u1_active_bank),
    .u1_inactive_bank (u1_inactive_bank),
    .win_space        (win_space),
    .l1_bank_use      (l1_bank_use),
    .map_owned        (map_owned),
    .drain_valid      (drain_valid),
    .drain_table      (drain_table),
    .iss_entry        (iss_entry),
    .wr_bank          (wr_bank),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .win_valid        (win_valid),
    .win_table        (win_table),
    .win_double       (win_double),
    .win_bank         (win_bank)
  );

  // MIGRATION AND CLEAR
  logic                      cmd_migrate;
  logic                      cmd_flip;
  logic [TABLE_WIDTH-1:0]    cmd_table;
  logic [WAY_WIDTH-1:0]      cmd_way;
  logic [SLOT_WIDTH-1:0]     cmd_dst;
  logic [BANKS-1:0]          cp_read_bank;
  logic [ROW_WIDTH-1:0]      cp_read_row;
  logic                      cp_bus_valid;
  logic [CODE_WIDTH-1:0]     cp_bus_data;
  logic [BANKS-1:0]          cp_write_bank;
  logic [ROW_WIDTH-1:0]      cp_write_row;
  logic [CODE_WIDTH-1:0]     cp_write_data;
  logic                      mig_busy;
  logic [STATE_WIDTH-1:0]    mig_state;
  logic [POINTER_WIDTH-1:0]  mig_pointer;
  logic [TABLE_WIDTH-1:0]    mig_table;
  logic [WAY_WIDTH-1:0]      mig_way;
  logic [SLOT_WIDTH-1:0]     mig_src;
  logic [SLOT_WIDTH-1:0]     mig_dst;
  logic [BANKS-1:0]          clr_start;
  logic [BANKS-1:0]          clr_done;
  logic [BANKS-1:0]          clean_mask;

  tre_migrate u_migrate (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .cmd_migrate   (cmd_migrate),
    .cmd_flip      (cmd_flip),
    .cmd_table     (cmd_table),
    .cmd_way       (cmd_way),
    .cmd_dst       (cmd_dst),
    .map_desc      (map_desc),
    .map_active    (map_active),
    .mig_set_en    (mig_set_en),
    .mig_set_table (mig_set_table),
    .mig_set_way   (mig_set_way),
    .mig_set_bank  (mig_set_bank),
    .flip_en       (flip_en),
    .flip_table    (flip_table),
    .drain_valid   (drain_valid),
    .drain_table   (drain_table),
    .l1_bank_use   (l1_bank_use),
    .iss_entry     (iss_entry),
    .win_valid     (win_valid),
    .win_table     (win_table),
    .win_double    (win_double),
    .win_bank      (win_bank),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .cp_read_bank  (cp_read_bank),
    .cp_read_row   (cp_read_row),
    .cp_bus_valid  (cp_bus_valid),
    .cp_bus_data   (cp_bus_data),
    .cp_write_bank (cp_write_bank),
    .cp_write_row  (cp_write_row),
    .cp_write_data (cp_write_data),
    .mig_busy      (mig_busy),
    .mig_state     (mig_state),
    .mig_pointer   (mig_pointer),
    .mig_table     (mig_table),
    .mig_way       (mig_way),
    .mig_src       (mig_src),
    .mig_dst       (mig_dst)
  );

  tre_clear u_clear (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .map_owned        (map_owned),
    .win_valid    (win_valid),
    .win_bank     (win_bank),
    .wr_bank      (wr_bank),
    .clr_done     (clr_done),
    .clr_start    (clr_start),
    .clean_mask   (clean_mask)
  );

  // BANKS
  logic [BANKS-1:0]                   cp_rd_valid;
  logic [BANKS-1:0][CODE_WIDTH-1:0]   cp_rd_data;
  logic [BANKS-1:0]                   l5_valid;
  logic [BANKS-1:0]                   l5_port;
  logic [BANKS-1:0][WAY_WIDTH-1:0]    l5_way;
  logic [BANKS-1:0]                   l5_hit;
  logic [BANKS-1:0][ACTION_WIDTH-1:0] l5_action;
  logic [BANKS-1:0]                   l5_corrected;
  logic [BANKS-1:0]                   l5_uncorrectable;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tre_bank #(
      .BANK (bank)
    ) u_bank (
      .clk              (clk),
      .core_reset_n     (core_reset_n),
      .scan_en          (scan_en),
      .l2_bank_use      (l2_bank_use),
      .l2_bank_port     (l2_bank_port),
      .l2_bank_way      (l2_bank_way),
      .wr_bank          (wr_bank),
      .cp_read_bank     (cp_read_bank),
      .cp_write_bank    (cp_write_bank),
      .clr_start        (clr_start),
      .l2_row           (l2_row),
      .l2_key           (l2_key),
      .wr_row           (wr_row),
      .wr_data          (wr_data),
      .cp_read_row      (cp_read_row),
      .cp_write_row     (cp_write_row),
      .cp_write_data    (cp_write_data),
      .cp_rd_valid      (cp_rd_valid[bank]),
      .cp_rd_data       (cp_rd_data[bank]),
      .clr_done         (clr_done[bank]),
      .l5_valid         (l5_valid[bank]),
      .l5_port          (l5_port[bank]),
      .l5_way           (l5_way[bank]),
      .l5_hit           (l5_hit[bank]),
      .l5_action        (l5_action[bank]),
      .l5_corrected     (l5_corrected[bank]),
      .l5_uncorrectable (l5_uncorrectable[bank])
    );
  end

  // COPY BUS
  // Only the src bank drives its copy data, and every other bank holds 0.
  always_comb begin
    cp_bus_valid = 1'b0;
    cp_bus_data  = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      cp_bus_valid = cp_bus_valid | cp_rd_valid[bank];
      cp_bus_data  = cp_bus_data | cp_rd_data[bank];
    end
  end

  // RESULT MERGE
  logic [PORTS-1:0]                   result_valid_q;
  logic [PORTS-1:0]                   result_hit_q;
  logic [PORTS-1:0][ACTION_WIDTH-1:0] result_action_q;

  tre_merge u_merge (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .l1_valid        (l1_valid),
    .l5_valid        (l5_valid),
    .l5_port         (l5_port),
    .l5_way          (l5_way),
    .l5_hit          (l5_hit),
    .l5_action       (l5_action),
    .result_valid_q  (result_valid_q),
    .result_hit_q    (result_hit_q),
    .result_action_q (result_action_q)
  );

  // REGISTER RING AND CROSSING
  logic                  ring_out_valid_q;
  logic                  ring_out_start_q;
  logic [FLIT_WIDTH-1:0] ring_out_data_q;
  logic                  hs_start;
  logic                  hs_write;
  logic [ADDR_WIDTH-1:0] hs_addr;
  logic [REG_WIDTH-1:0]  hs_wdata;
  logic                  hs_idle;
  logic                  hs_done;
  logic [REG_WIDTH-1:0]  hs_rdata;
  logic                  acc_valid;
  logic                  acc_write;
  logic [ADDR_WIDTH-1:0] acc_addr;
  logic [REG_WIDTH-1:0]  acc_wdata;
  logic [REG_WIDTH-1:0]  acc_rdata;

  tre_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset_n     (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_start    (ring_in_start),
    .ring_in_data     (ring_in_data),
    .ring_out_valid_q (ring_out_valid_q),
    .ring_out_start_q (ring_out_start_q),
    .ring_out_data_q  (ring_out_data_q),
    .hs_start         (hs_start),
    .hs_write         (hs_write),
    .hs_addr          (hs_addr),
    .hs_wdata         (hs_wdata),
    .hs_idle          (hs_idle),
    .hs_done          (hs_done),
    .hs_rdata         (hs_rdata)
  );

  tre_handshake u_handshake (
    .ring_clk     (ring_clk),
    .ring_reset_n (ring_reset_n),
    .hs_start     (hs_start),
    .hs_write     (hs_write),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_idle      (hs_idle),
    .hs_done      (hs_done),
    .hs_rdata     (hs_rdata),
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata)
  );

  tre_regs u_regs (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_rdata          (acc_rdata),
    .map_desc           (map_desc),
    .map_active         (map_active),
    .map_owned          (map_owned),
    .desc_write_en      (desc_write_en),
    .desc_write_table   (desc_write_table),
    .desc_write_version (desc_write_version),
    .desc_write_half    (desc_write_half),
    .desc_write_data    (desc_write_data),
    .cmd_migrate        (cmd_migrate),
    .cmd_flip           (cmd_flip),
    .cmd_table          (cmd_table),
    .cmd_way            (cmd_way),
    .cmd_dst            (cmd_dst),
    .mig_busy           (mig_busy),
    .mig_state          (mig_state),
    .mig_pointer        (mig_pointer),
    .mig_table          (mig_table),
    .mig_way            (mig_way),
    .mig_src            (mig_src),
    .mig_dst            (mig_dst),
    .clean_mask         (clean_mask),
    .l1_contention      (l1_contention),
    .u1_drop            (u1_drop),
    .l5_valid           (l5_valid),
    .l5_corrected       (l5_corrected),
    .l5_uncorrectable   (l5_uncorrectable)
  );

  // HEADER BUS
  logic header_out_valid_q;

  tre_header u_header (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .header_in_valid    (header_in_valid),
    .header_in_data     (header_in_data),
    .header_out_valid_q (header_out_valid_q),
    .header_out_data_q  (header_out_data)
  );

  // OUTPUT GATES
  // Valids, ready, result fields and ring flits read 0 while their domain is in reset.
  assign result0_valid    = result_valid_q[0] & core_reset_n;
  assign result1_valid    = result_valid_q[1] & core_reset_n;
  assign result0_hit      = result_hit_q[0] & core_reset_n;
  assign result1_hit      = result_hit_q[1] & core_reset_n;
  assign result0_action   = result_action_q[0] & {ACTION_WIDTH{core_reset_n}};
  assign result1_action   = result_action_q[1] & {ACTION_WIDTH{core_reset_n}};
  assign update_ready     = update_ready_q & core_reset_n;
  assign header_out_valid = header_out_valid_q & core_reset_n;
  assign ring_out_valid   = ring_out_valid_q & ring_reset_n;
  assign ring_out_start   = ring_out_start_q & ring_reset_n;
  assign ring_out_data    = ring_out_data_q & {FLIT_WIDTH{ring_reset_n}};
  assign scan_out         = '0;

endmodule
