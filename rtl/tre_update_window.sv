// Four-entry update issue window (U2) and the write bus register.
module tre_update_window
  import tre_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     core_reset_n,
  input  logic                                     scan_en,

  // from U1
  input  logic                                     u1_move,
  input  logic [TABLE_WIDTH-1:0]                   u1_table,
  input  logic [ROW_WIDTH-1:0]                     u1_row,
  input  logic [CODE_WIDTH-1:0]                    u1_code,
  input  logic [SLOT_WIDTH-1:0]                    u1_active_bank,
  input  logic [SLOT_WIDTH-1:0]                    u1_inactive_bank,
  output logic                                     win_space,

  // lookups in the next slot, owned banks, and the drain
  input  logic [BANKS-1:0]                         l1_bank_use,
  input  logic [BANKS-1:0]                         map_owned,
  input  logic                                     drain_valid,
  input  logic [TABLE_WIDTH-1:0]                   drain_table,

  // issue, for the write in the next slot
  output logic [WINDOW_DEPTH-1:0]                  iss_entry,

  // write bus
  output logic [BANKS-1:0]                         wr_bank,
  output logic [ROW_WIDTH-1:0]                     wr_row,
  output logic [CODE_WIDTH-1:0]                    wr_data,

  // window contents
  output logic [WINDOW_DEPTH-1:0]                  win_valid,
  output logic [WINDOW_DEPTH-1:0][TABLE_WIDTH-1:0] win_table,
  output logic [WINDOW_DEPTH-1:0]                  win_double,
  output logic [WINDOW_DEPTH-1:0][BANKS-1:0]       win_bank
);

  localparam int DEPTH = WINDOW_DEPTH;

  // ENTRIES
  logic [DEPTH-1:0][ROW_WIDTH-1:0]  entry_row;
  logic [DEPTH-1:0][CODE_WIDTH-1:0] entry_code;
  logic [DEPTH-1:0][BANKS-1:0]      entry_active;    // bank masks
  logic [DEPTH-1:0][BANKS-1:0]      entry_inactive;
  logic [DEPTH-1:0][DEPTH-1:0]      older;           // older[i][j]: entry j came before entry i

  logic [BANKS-1:0] arrive_active;
  logic [BANKS-1:0] arrive_inactive;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arrive
    assign arrive_active[bank]   = (u1_active_bank == SLOT_WIDTH'(bank));
    assign arrive_inactive[bank] = (u1_inactive_bank == SLOT_WIDTH'(bank));
  end

  // ALLOCATION
  // The lowest free entry takes the arriving update. Its registers load in
  // every cycle that it is free, and only the valid bit follows u1_move, so
  // the clock gates see an enable straight from the valid registers.
  logic [DEPTH-1:0] alloc;

  always_comb begin
    alloc = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!win_valid[entry]) begin
        alloc = DEPTH'(1) << entry;
      end
    end
  end

  assign win_space = ~&win_valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [TABLE_WIDTH-1:0] table_q;
    logic [ROW_WIDTH-1:0]   row_q;
    logic [CODE_WIDTH-1:0]  code_q;
    logic [BANKS-1:0]       active_q;
    logic [BANKS-1:0]       inactive_q;

    tre_icg u_gate (
      .clk         (clk),
      .enable      (alloc[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      table_q    <= u1_table;
      row_q      <= u1_row;
      code_q     <= u1_code;
      active_q   <= arrive_active;
      inactive_q <= arrive_inactive;
    end

    assign win_table[entry]      = table_q;
    assign entry_row[entry]      = row_q;
    assign entry_code[entry]     = code_q;
    assign entry_active[entry]   = active_q;
    assign entry_inactive[entry] = inactive_q;

    // A new entry is younger than every other.
    for (genvar other = 0; other < DEPTH; other++) begin : g_age
      if (other == entry) begin : g_self
        assign older[entry][other] = 1'b0;
      end else begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (alloc[entry]) begin
            older_q <= 1'b1;
          end else if (alloc[other]) begin
            older_q <= 1'b0;
          end
        end

        assign older[entry][other] = older_q;
      end
    end
  end

  // RELEASED BANKS
  // A bank that a descriptor write releases leaves the inactive target of every entry from the
  // second cycle after the release, so a double write waiting on a busy table does not hold
  // the bank's clear. The active target is never released while the entry waits.
  logic [BANKS-1:0] owned_q;

  always_ff @(posedge clk) begin
    owned_q <= map_owned;
  end

  // TARGETS
  // While its table drains, a double write goes to the inactive bank only.
  logic [DEPTH-1:0]            drained;
  logic [DEPTH-1:0][BANKS-1:0] live_inactive;
  logic [DEPTH-1:0][BANKS-1:0] target;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_target
    assign live_inactive[entry] = entry_inactive[entry] & owned_q;
    assign win_double[entry] = |live_inactive[entry];
    assign win_bank[entry]   = entry_active[entry] | live_inactive[entry];
    assign drained[entry]    = drain_valid & (win_table[entry] == drain_table) & win_double[entry];
    assign target[entry]     = drained[entry] ? live_inactive[entry] : win_bank[entry];
  end

  // ISSUE
  // The oldest entry whose banks have no lookup in the next slot goes.
  // Entries share a bank only within one way, where the older one's other
  // bank is inactive and never looked up, so the order per bank needs no
  // compare between entries. The bank_order assertion checks it.
  logic [DEPTH-1:0] eligible;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
    assign eligible[entry] = win_valid[entry] & ~|(target[entry] & l1_bank_use);
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      iss_entry[entry] = eligible[entry] & ~|(eligible & older[entry]);
    end
  end

  logic [BANKS-1:0]      iss_bank;
  logic [ROW_WIDTH-1:0]  iss_row;
  logic [CODE_WIDTH-1:0] iss_code;

  always_comb begin
    iss_bank = '0;
    iss_row  = '0;
    iss_code = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (iss_entry[entry]) begin
        iss_bank = iss_bank | target[entry];
        iss_row  = iss_row | entry_row[entry];
        iss_code = iss_code | entry_code[entry];
      end
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      win_valid <= '0;
    end else begin
      win_valid <= (win_valid & ~iss_entry) | (alloc & {DEPTH{u1_move}});
    end
  end

  // WRITE BUS
  // Row and data load while the window holds anything. wr_bank alone marks a write.
  logic bus_clk;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      wr_bank <= '0;
    end else begin
      wr_bank <= iss_bank;
    end
  end

  tre_icg u_bus_gate (
    .clk         (clk),
    .enable      (|win_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wr_row  <= iss_row;
    wr_data <= iss_code;
  end

  // CHECKS
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_order
    for (genvar other = 0; other < DEPTH; other++) begin : g_older
      if (other != entry) begin : g_pair
        bank_order: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
          !(iss_entry[entry] & win_valid[other] & older[entry][other] & |(target[entry] & target[other])));
      end
    end
  end

  one_issue: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    (iss_entry & (iss_entry - 1'b1)) == '0);
  issue_free_slot: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    (iss_bank & l1_bank_use) == '0);
  move_into_space: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) !u1_move || win_space);

endmodule
