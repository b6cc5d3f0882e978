// Logical-to-physical map with two descriptor versions for each table.
module tre_map
  import tre_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      core_reset_n,
  input  logic                                                      scan_en,

  input  logic                                                      desc_write_en,
  input  logic [TABLE_WIDTH-1:0]                                    desc_write_table,
  input  logic                                                      desc_write_version,
  input  logic                                                      desc_write_half,
  input  logic [REG_WIDTH-1:0]                                      desc_write_data,

  input  logic                                                      mig_set_en,
  input  logic [TABLE_WIDTH-1:0]                                    mig_set_table,
  input  logic [WAY_WIDTH-1:0]                                      mig_set_way,
  input  logic [SLOT_WIDTH-1:0]                                     mig_set_bank,

  input  logic                                                      flip_en,
  input  logic [TABLE_WIDTH-1:0]                                    flip_table,

  output logic [TABLES-1:0][VERSIONS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] map_desc,
  output logic [TABLES-1:0]                                         map_active,
  output logic [BANKS-1:0]                                          map_owned
);

  localparam int HALF_SLOTS = WAYS / 2;

  // ACTIVE BITS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      map_active <= '0;
    end else if (flip_en) begin
      map_active[flip_table] <= ~map_active[flip_table];
    end
  end

  // DESCRIPTORS
  // A flip copies the new active version into the old one, which ends the double writes.
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic table_clk;

    // The gate opens for any change of the table, so its enable does not wait for the active bit.
    tre_icg u_table_gate (
      .clk         (clk),
      .enable      ((flip_en & (flip_table == TABLE_WIDTH'(t)))
                    | (desc_write_en & (desc_write_table == TABLE_WIDTH'(t)))
                    | (mig_set_en & (mig_set_table == TABLE_WIDTH'(t)))
                    | ~core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    for (genvar v = 0; v < VERSIONS; v++) begin : g_version
      logic                            flip_here;
      logic                            write_here;
      logic                            set_here;
      logic [WAYS-1:0]                 write_slot;
      logic [WAYS-1:0]                 set_slot;
      logic [WAYS-1:0][SLOT_WIDTH-1:0] desc_next;
      logic [WAYS-1:0][SLOT_WIDTH-1:0] desc;

      assign flip_here  = flip_en & (flip_table == TABLE_WIDTH'(t)) & (map_active[t] == 1'(v));
      assign write_here = desc_write_en & (desc_write_table == TABLE_WIDTH'(t)) & (desc_write_version == 1'(v));
      assign set_here   = mig_set_en & (mig_set_table == TABLE_WIDTH'(t)) & (map_active[t] != 1'(v));

      // Flip, write and set never meet on one table, so the sources are ORed.
      always_comb begin
        for (int k = 0; k < WAYS; k++) begin
          write_slot[k] = write_here & (desc_write_half == 1'(k / HALF_SLOTS));
          set_slot[k]   = set_here & (mig_set_way == WAY_WIDTH'(k));
          desc_next[k]  = ({SLOT_WIDTH{flip_here}} & map_desc[t][1 - v][k])
                        | ({SLOT_WIDTH{write_slot[k]}} & desc_write_data[(k % HALF_SLOTS) * SLOT_WIDTH +: SLOT_WIDTH])
                        | ({SLOT_WIDTH{set_slot[k]}} & mig_set_bank)
                        | ({SLOT_WIDTH{~(flip_here | write_slot[k] | set_slot[k])}} & desc[k]);
        end
      end

      always_ff @(posedge table_clk) begin
        if (!core_reset_n) begin
          desc <= {WAYS{NO_BANK}};
        end else begin
          desc <= desc_next;
        end
      end

      assign map_desc[t][v] = desc;
    end
  end

  // OWNED MASK
  always_comb begin
    map_owned = '0;
    for (int t = 0; t < TABLES; t++) begin
      for (int v = 0; v < VERSIONS; v++) begin
        for (int k = 0; k < WAYS; k++) begin
          for (int b = 0; b < BANKS; b++) begin
            if (map_desc[t][v][k] == SLOT_WIDTH'(b)) begin
              map_owned[b] = 1'b1;
            end
          end
        end
      end
    end
  end

  // OWNERSHIP INVARIANT
  // One table per bank, one slot per bank and version, the same slot in both versions, no slot from BANKS to 14.
  function automatic logic invariant_holds(input logic [TABLES-1:0][VERSIONS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] map);
    int owners;
    int count;
    int slot;
    logic named;
    invariant_holds = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      owners = 0;
      for (int t = 0; t < TABLES; t++) begin
        named = 1'b0;
        slot  = -1;
        for (int v = 0; v < VERSIONS; v++) begin
          count = 0;
          for (int k = 0; k < WAYS; k++) begin
            if (map[t][v][k] == SLOT_WIDTH'(b)) begin
              count++;
              if (slot >= 0 && slot != k) begin
                invariant_holds = 1'b0;
              end
              slot  = k;
              named = 1'b1;
            end
          end
          if (count > 1) begin
            invariant_holds = 1'b0;
          end
        end
        owners += int'(named);
      end
      if (owners > 1) begin
        invariant_holds = 1'b0;
      end
    end
    for (int t = 0; t < TABLES; t++) begin
      for (int v = 0; v < VERSIONS; v++) begin
        for (int k = 0; k < WAYS; k++) begin
          if (map[t][v][k] >= SLOT_WIDTH'(BANKS) && map[t][v][k] != NO_BANK) begin
            invariant_holds = 1'b0;
          end
        end
      end
    end
  endfunction

  ownership: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    invariant_holds(map_desc));

  // One change per table and cycle
  one_change: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    !(flip_en && desc_write_en && flip_table == desc_write_table) &&
    !(flip_en && mig_set_en && flip_table == mig_set_table) &&
    !(desc_write_en && mig_set_en));

endmodule
