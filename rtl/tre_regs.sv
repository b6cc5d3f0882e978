// Core register block: decode, descriptor and command checks, status and counters.
module tre_regs
  import tre_pkg::*;
(
  input  logic                       clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  // access from the crossing
  input  logic                       acc_valid,
  input  logic                       acc_write,
  input  logic [ADDR_WIDTH-1:0]      acc_addr,
  input  logic [REG_WIDTH-1:0]       acc_wdata,
  output logic [REG_WIDTH-1:0]       acc_rdata,

  // map
  input  logic [TABLES-1:0][VERSIONS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] map_desc,
  input  logic [TABLES-1:0]            map_active,
  input  logic [BANKS-1:0]           map_owned,
  output logic                       desc_write_en,
  output logic [TABLE_WIDTH-1:0]     desc_write_table,
  output logic                       desc_write_version,
  output logic                       desc_write_half,
  output logic [REG_WIDTH-1:0]       desc_write_data,

  // migration engine
  output logic                       cmd_migrate,
  output logic                       cmd_flip,
  output logic [TABLE_WIDTH-1:0]     cmd_table,
  output logic [WAY_WIDTH-1:0]       cmd_way,
  output logic [SLOT_WIDTH-1:0]      cmd_dst,
  input  logic                       mig_busy,
  input  logic [STATE_WIDTH-1:0]     mig_state,
  input  logic [POINTER_WIDTH-1:0]   mig_pointer,
  input  logic [TABLE_WIDTH-1:0]     mig_table,
  input  logic [WAY_WIDTH-1:0]       mig_way,
  input  logic [SLOT_WIDTH-1:0]      mig_src,
  input  logic [SLOT_WIDTH-1:0]      mig_dst,

  // clear engine
  input  logic [BANKS-1:0]           clean_mask,

  // counted events
  input  logic                       l1_contention,
  input  logic                       u1_drop,
  input  logic [BANKS-1:0]           l5_valid,
  input  logic [BANKS-1:0]           l5_corrected,
  input  logic [BANKS-1:0]           l5_uncorrectable
);

  localparam int COUNTER_WIDTH = 16;
  localparam int BANK_COUNT_WIDTH = 4;  // up to 15 banks report in one cycle

  // ACCESS DECODE
  logic                   desc_access;
  logic [TABLE_WIDTH-1:0] desc_table;
  logic                   desc_version;
  logic                   desc_half;
  logic                   write_desc;
  logic                   write_command;
  logic                   write_flags;
  logic                   write_corrected;
  logic                   write_uncorrectable;
  logic                   write_contention;
  logic                   write_dropped;

  assign desc_access  = (acc_addr[ADDR_WIDTH-1] == 1'b0);  // 0x00 to 0x1F
  assign desc_table   = acc_addr[4:2];
  assign desc_version = acc_addr[1];
  assign desc_half    = acc_addr[0];

  assign write_desc          = acc_valid & acc_write & desc_access;
  assign write_command       = acc_valid & acc_write & (acc_addr == ADDR_COMMAND);
  assign write_flags         = acc_valid & acc_write & (acc_addr == ADDR_FLAGS);
  assign write_corrected     = acc_valid & acc_write & (acc_addr == ADDR_CNT_CORRECTED);
  assign write_uncorrectable = acc_valid & acc_write & (acc_addr == ADDR_CNT_UNCORRECTABLE);
  assign write_contention    = acc_valid & acc_write & (acc_addr == ADDR_CNT_CONTENTION);
  assign write_dropped       = acc_valid & acc_write & (acc_addr == ADDR_CNT_DROPPED);

  // ENGINE TABLE
  // The table of the command that the engine serves, for the table busy and
  // engine busy checks. Only read while the engine is busy.
  logic [TABLE_WIDTH-1:0] engine_table;
  logic                   engine_on_desc_table;

  always_ff @(posedge clk) begin
    if (cmd_migrate | cmd_flip) begin
      engine_table <= cmd_table;
    end
  end

  assign engine_on_desc_table = mig_busy & (engine_table == desc_table);

  // TABLE UNDER CHECK
  // One table mux serves descriptor accesses and commands. Its select comes
  // from the held access fields, so it settles before the access cycle.
  logic [TABLE_WIDTH-1:0] check_table;

  assign check_table = desc_access ? desc_table : cmd_table;

  // DESCRIPTOR WRITE CHECKS
  logic [1:0][1:0][3:0][SLOT_WIDTH-1:0] table_desc;  // [version][half][slot]
  logic [3:0][SLOT_WIDTH-1:0]           new_slot;
  logic [3:0][SLOT_WIDTH-1:0]           kept_slot;
  logic [BANKS-1:0]                     named;
  logic [3:0][BANKS-1:0]                new_bank;
  logic [3:0]                           slot_used;
  logic [3:0]                           slot_bad;
  logic [3:0]                           slot_twice;
  logic [3:0]                           slot_moved;
  logic [3:0]                           slot_owned;
  logic [3:0]                           slot_not_clean;
  logic [RESULT_WIDTH-1:0]              desc_result;

  assign table_desc = map_desc[check_table];
  assign new_slot   = acc_wdata;
  assign kept_slot  = table_desc[desc_version][~desc_half];

  always_comb begin
    named = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int version = 0; version < 2; version++) begin
        for (int half = 0; half < 2; half++) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (table_desc[version][half][slot] == SLOT_WIDTH'(bank)) begin
              named[bank] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_used[slot]  = (new_slot[slot] != NO_BANK);
      slot_bad[slot]   = slot_used[slot] & (new_slot[slot] >= SLOT_WIDTH'(BANKS));
      slot_twice[slot] = 1'b0;
      slot_moved[slot] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        new_bank[slot][bank] = (new_slot[slot] == SLOT_WIDTH'(bank));
      end
      for (int other = 0; other < 4; other++) begin
        if (other != slot) begin
          if (new_slot[other] == new_slot[slot]) begin
            slot_twice[slot] = slot_used[slot];
          end
          for (int version = 0; version < 2; version++) begin
            if (table_desc[version][desc_half][other] == new_slot[slot]) begin
              slot_moved[slot] = slot_used[slot];
            end
          end
        end
        if (kept_slot[other] == new_slot[slot]) begin
          slot_twice[slot] = slot_used[slot];
        end
        for (int version = 0; version < 2; version++) begin
          if (table_desc[version][~desc_half][other] == new_slot[slot]) begin
            slot_moved[slot] = slot_used[slot];
          end
        end
      end
      slot_owned[slot]     = |(new_bank[slot] & map_owned & ~named);
      slot_not_clean[slot] = |(new_bank[slot] & ~clean_mask & ~named);
    end
  end

  always_comb begin
    if (desc_version == map_active[desc_table]) begin
      desc_result = RESULT_ACTIVE_VERSION;
    end else if (engine_on_desc_table) begin
      desc_result = RESULT_TABLE_BUSY;
    end else if (|slot_bad) begin
      desc_result = RESULT_BAD_BANK;
    end else if (|slot_twice) begin
      desc_result = RESULT_BANK_TWICE;
    end else if (|slot_moved) begin
      desc_result = RESULT_SLOT_MOVED;
    end else if (|slot_owned) begin
      desc_result = RESULT_BANK_OWNED;
    end else if (|slot_not_clean) begin
      desc_result = RESULT_BANK_NOT_CLEAN;
    end else begin
      desc_result = RESULT_DONE;
    end
  end

  assign desc_write_en      = write_desc & (desc_result == RESULT_DONE);
  assign desc_write_table   = desc_table;
  assign desc_write_version = desc_version;
  assign desc_write_half    = desc_half;
  assign desc_write_data    = acc_wdata;

  // COMMAND CHECKS
  logic [1:0]                                    command_code;
  logic [VERSIONS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] command_desc;
  logic [SLOT_WIDTH-1:0]                         command_src;
  logic [BANKS-1:0]                              dst_bank;
  logic [RESULT_WIDTH-1:0]                       migrate_result;
  logic [RESULT_WIDTH-1:0]                       flip_result;
  logic [RESULT_WIDTH-1:0]                       command_result;

  assign command_code = acc_wdata[15:14];
  assign cmd_dst      = acc_wdata[9:6];
  assign cmd_way      = acc_wdata[5:3];
  assign cmd_table    = acc_wdata[2:0];

  assign command_desc = table_desc;
  assign command_src  = command_desc[map_active[cmd_table]][cmd_way];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      dst_bank[bank] = (cmd_dst == SLOT_WIDTH'(bank));
    end
  end

  always_comb begin
    if (mig_busy) begin
      migrate_result = RESULT_ENGINE_BUSY;
    end else if (command_desc[0] != command_desc[1]) begin
      migrate_result = RESULT_VERSIONS_DIFFER;
    end else if (command_src == NO_BANK) begin
      migrate_result = RESULT_WAY_UNUSED;
    end else if (cmd_dst == NO_BANK) begin
      migrate_result = RESULT_NO_DST;
    end else if (cmd_dst >= SLOT_WIDTH'(BANKS)) begin
      migrate_result = RESULT_BAD_BANK;
    end else if (|(dst_bank & map_owned)) begin
      migrate_result = RESULT_BANK_OWNED;
    end else if (|(dst_bank & ~clean_mask)) begin
      migrate_result = RESULT_BANK_NOT_CLEAN;
    end else begin
      migrate_result = RESULT_DONE;
    end
  end

  always_comb begin
    if (mig_busy & (engine_table == cmd_table)) begin
      flip_result = RESULT_TABLE_BUSY;
    end else if (mig_busy) begin
      flip_result = RESULT_ENGINE_BUSY;
    end else begin
      flip_result = RESULT_DONE;
    end
  end

  always_comb begin
    case (command_code)
      CMD_MIGRATE: command_result = migrate_result;
      CMD_FLIP:    command_result = flip_result;
      default:     command_result = RESULT_BAD_COMMAND;
    endcase
  end

  assign cmd_migrate = write_command & (command_code == CMD_MIGRATE) & (migrate_result == RESULT_DONE);
  assign cmd_flip    = write_command & (command_code == CMD_FLIP) & (flip_result == RESULT_DONE);

  // COMMAND AND RESULT REGISTERS
  logic [REG_WIDTH-1:0]    command;
  logic [RESULT_WIDTH-1:0] result;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command <= '0;
    end else if (write_command) begin
      command <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result <= RESULT_DONE;
    end else if (write_desc) begin
      result <= desc_result;
    end else if (write_command) begin
      result <= command_result;
    end
  end

  // EVENT CAPTURE
  // The error flags arrive from the bank channels across the spine. They are
  // counted on arrival and the count is registered, so the add into the
  // counter has a cycle of its own.
  logic                        contention_event;
  logic                        drop_event;
  logic [BANKS-1:0]            corrected_flag;
  logic [BANKS-1:0]            uncorrectable_flag;
  logic [BANK_COUNT_WIDTH-1:0] corrected_sum;
  logic [BANK_COUNT_WIDTH-1:0] uncorrectable_sum;
  logic [BANK_COUNT_WIDTH-1:0] corrected_count;
  logic [BANK_COUNT_WIDTH-1:0] uncorrectable_count;

  assign corrected_flag     = l5_valid & l5_corrected;
  assign uncorrectable_flag = l5_valid & l5_uncorrectable;

  always_comb begin
    corrected_sum     = '0;
    uncorrectable_sum = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      corrected_sum     = corrected_sum + BANK_COUNT_WIDTH'(corrected_flag[bank]);
      uncorrectable_sum = uncorrectable_sum + BANK_COUNT_WIDTH'(uncorrectable_flag[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      contention_event    <= 1'b0;
      drop_event          <= 1'b0;
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else begin
      contention_event    <= l1_contention;
      drop_event          <= u1_drop;
      corrected_count     <= corrected_sum;
      uncorrectable_count <= uncorrectable_sum;
    end
  end

  // CONTENTION FLAG
  // A contention in the cycle of the clearing write sets the flag again.
  logic contention_flag;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      contention_flag <= 1'b0;
    end else if (contention_event) begin
      contention_flag <= 1'b1;
    end else if (write_flags & acc_wdata[0]) begin
      contention_flag <= 1'b0;
    end
  end

  // COUNTERS
  // Saturating at all ones, cleared by a write of any value. A clear wins
  // over an increment in the same cycle.
  localparam int CORRECTED     = 0;
  localparam int UNCORRECTABLE = 1;
  localparam int CONTENTION    = 2;
  localparam int DROPPED       = 3;
  localparam int COUNTERS      = 4;

  logic [COUNTERS-1:0]                        counter_clear;
  logic [COUNTERS-1:0]                        counter_event;
  logic [COUNTERS-1:0][BANK_COUNT_WIDTH-1:0]  counter_step;
  logic [COUNTERS-1:0][COUNTER_WIDTH-1:0]     counter;

  assign counter_clear[CORRECTED]     = write_corrected;
  assign counter_clear[UNCORRECTABLE] = write_uncorrectable;
  assign counter_clear[CONTENTION]    = write_contention;
  assign counter_clear[DROPPED]       = write_dropped;

  assign counter_event[CORRECTED]     = |corrected_count;
  assign counter_event[UNCORRECTABLE] = |uncorrectable_count;
  assign counter_event[CONTENTION]    = contention_event;
  assign counter_event[DROPPED]       = drop_event;

  assign counter_step[CORRECTED]     = corrected_count;
  assign counter_step[UNCORRECTABLE] = uncorrectable_count;
  assign counter_step[CONTENTION]    = BANK_COUNT_WIDTH'(contention_event);
  assign counter_step[DROPPED]       = BANK_COUNT_WIDTH'(drop_event);

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic                   enable;
    logic                   gated_clk;
    logic [COUNTER_WIDTH:0] sum;

    assign enable = ~core_reset_n | counter_clear[index] | counter_event[index];

    tre_icg u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    assign sum = {1'b0, counter[index]} + (COUNTER_WIDTH + 1)'(counter_step[index]);

    always_ff @(posedge gated_clk) begin
      if (!core_reset_n | counter_clear[index]) begin
        counter[index] <= '0;
      end else if (sum[COUNTER_WIDTH]) begin
        counter[index] <= '1;
      end else begin
        counter[index] <= sum[COUNTER_WIDTH-1:0];
      end
    end
  end

  // READ DATA
  always_comb begin
    acc_rdata = '0;
    if (desc_access) begin
      acc_rdata = table_desc[desc_version][desc_half];
    end else begin
      case (acc_addr)
        ADDR_ACTIVE:            acc_rdata = REG_WIDTH'(map_active);
        ADDR_COMMAND:           acc_rdata = command;
        ADDR_MIG_STATUS:        acc_rdata = {result, mig_state, mig_pointer};
        ADDR_MIG_TARGET:        acc_rdata = {2'b00, mig_dst, mig_src, mig_way, mig_table};
        ADDR_FLAGS:             acc_rdata = REG_WIDTH'(contention_flag);
        ADDR_CLEAN:             acc_rdata = REG_WIDTH'(clean_mask);
        ADDR_OWNED:             acc_rdata = REG_WIDTH'(map_owned);
        ADDR_CONFIG:            acc_rdata = REG_WIDTH'(BANKS);
        ADDR_CNT_CORRECTED:     acc_rdata = counter[CORRECTED];
        ADDR_CNT_UNCORRECTABLE: acc_rdata = counter[UNCORRECTABLE];
        ADDR_CNT_CONTENTION:    acc_rdata = counter[CONTENTION];
        ADDR_CNT_DROPPED:       acc_rdata = counter[DROPPED];
        default:                acc_rdata = '0;
      endcase
    end
  end

  // CHECKS
  one_change: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    !(desc_write_en & (cmd_migrate | cmd_flip)) & !(cmd_migrate & cmd_flip));

endmodule
