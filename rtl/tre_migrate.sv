// Migration engine: command execution, wait, copy with its buffer and cancels, drain and flip.
module tre_migrate
  import tre_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      core_reset_n,
  input  logic                                                      scan_en,

  // checked commands
  input  logic                                                      cmd_migrate,
  input  logic                                                      cmd_flip,
  input  logic [TABLE_WIDTH-1:0]                                    cmd_table,
  input  logic [WAY_WIDTH-1:0]                                      cmd_way,
  input  logic [SLOT_WIDTH-1:0]                                     cmd_dst,

  // map
  input  logic [TABLES-1:0][VERSIONS-1:0][WAYS-1:0][SLOT_WIDTH-1:0] map_desc,
  input  logic [TABLES-1:0]                                         map_active,
  output logic                                                      mig_set_en,
  output logic [TABLE_WIDTH-1:0]                                    mig_set_table,
  output logic [WAY_WIDTH-1:0]                                      mig_set_way,
  output logic [SLOT_WIDTH-1:0]                                     mig_set_bank,
  output logic                                                      flip_en,
  output logic [TABLE_WIDTH-1:0]                                    flip_table,

  // update path
  output logic                                                      drain_valid,
  output logic [TABLE_WIDTH-1:0]                                    drain_table,
  input  logic [BANKS-1:0]                                          l1_bank_use,
  input  logic [WINDOW_DEPTH-1:0]                                   iss_entry,
  input  logic [WINDOW_DEPTH-1:0]                                   win_valid,
  input  logic [WINDOW_DEPTH-1:0][TABLE_WIDTH-1:0]                  win_table,
  input  logic [WINDOW_DEPTH-1:0]                                   win_double,
  input  logic [WINDOW_DEPTH-1:0][BANKS-1:0]                        win_bank,
  input  logic [BANKS-1:0]                                          wr_bank,
  input  logic [ROW_WIDTH-1:0]                                      wr_row,

  // copy
  output logic [BANKS-1:0]                                          cp_read_bank,
  output logic [ROW_WIDTH-1:0]                                      cp_read_row,
  input  logic                                                      cp_bus_valid,
  input  logic [CODE_WIDTH-1:0]                                     cp_bus_data,
  output logic [BANKS-1:0]                                          cp_write_bank,
  output logic [ROW_WIDTH-1:0]                                      cp_write_row,
  output logic [CODE_WIDTH-1:0]                                     cp_write_data,

  // status
  output logic                                                      mig_busy,
  output logic [STATE_WIDTH-1:0]                                    mig_state,
  output logic [POINTER_WIDTH-1:0]                                  mig_pointer,
  output logic [TABLE_WIDTH-1:0]                                    mig_table,
  output logic [WAY_WIDTH-1:0]                                      mig_way,
  output logic [SLOT_WIDTH-1:0]                                     mig_src,
  output logic [SLOT_WIDTH-1:0]                                     mig_dst
);

  localparam int DEPTH       = COPY_DEPTH;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // COMMANDS
  // An accepted MIGRATE names dst in the inactive slot at the end of its access cycle.
  logic [SLOT_WIDTH-1:0] command_src;

  assign mig_set_en    = cmd_migrate;
  assign mig_set_table = cmd_table;
  assign mig_set_way   = cmd_way;
  assign mig_set_bank  = cmd_dst;

  assign command_src = map_desc[cmd_table][map_active[cmd_table]][cmd_way];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mig_table <= '0;
      mig_way   <= '0;
      mig_src   <= NO_BANK;
      mig_dst   <= NO_BANK;
    end else if (cmd_migrate) begin
      mig_table <= cmd_table;
      mig_way   <= cmd_way;
      mig_src   <= command_src;
      mig_dst   <= cmd_dst;
    end
  end

  // The table served, by a MIGRATE or a FLIP
  always_ff @(posedge clk) begin
    if (cmd_migrate | cmd_flip) begin
      drain_table <= cmd_table;
    end
  end

  assign flip_table = drain_table;

  // SOURCE AND DESTINATION SLOTS
  // Idle of src in the next slot: no lookup and no update write. The late
  // issue choice meets the window's registered bank masks, which equal the
  // entries' targets while the copy runs, since nothing drains then.
  logic [BANKS-1:0]        src_bank;
  logic [BANKS-1:0]        dst_bank;
  logic [WINDOW_DEPTH-1:0] entry_src;
  logic [WINDOW_DEPTH-1:0] entry_dst;
  logic                    src_idle;
  logic                    dst_update;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign src_bank[bank] = (mig_src == SLOT_WIDTH'(bank));
    assign dst_bank[bank] = (mig_dst == SLOT_WIDTH'(bank));
  end

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_target
    assign entry_src[entry] = |(win_bank[entry] & src_bank);
    assign entry_dst[entry] = |(win_bank[entry] & dst_bank);
  end

  assign src_idle   = ~|(src_bank & l1_bank_use) & ~|(iss_entry & entry_src);
  assign dst_update = |(iss_entry & entry_dst);

  // STATE
  logic [WINDOW_DEPTH-1:0] note;  // window entries resolved before the inactive slot changed
  logic                    landed;
  logic                    no_double;

  assign drain_valid = (mig_state == STATE_DRAIN);
  assign mig_busy    = (mig_state != STATE_IDLE);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mig_state <= STATE_IDLE;
    end else begin
      case (mig_state)
        STATE_IDLE: begin
          if (cmd_migrate) begin
            mig_state <= STATE_WAIT;
          end else if (cmd_flip) begin
            mig_state <= STATE_DRAIN;
          end
        end
        STATE_WAIT: begin
          if (note == '0) begin
            mig_state <= STATE_COPY;
          end
        end
        STATE_COPY: begin
          if (landed) begin
            mig_state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (flip_en) begin
            mig_state <= STATE_IDLE;
          end
        end
        default: begin
          mig_state <= STATE_IDLE;
        end
      endcase
    end
  end

  // WAIT
  // The note starts full and, in the first wait cycle, keeps the entries of
  // the table that are not issued then. An entry leaves it when issued, so
  // the first copy read comes after every noted write.
  logic [WINDOW_DEPTH-1:0] table_entry;

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_window
    assign table_entry[entry] = win_valid[entry] & (win_table[entry] == drain_table);
  end

  always_ff @(posedge clk) begin
    if (cmd_migrate) begin
      note <= '1;
    end else begin
      note <= note & table_entry & ~iss_entry;
    end
  end

  // COPY READ
  // The pointer counts the reads of past slots, so the late idle test only
  // sets cp_read_bank and never reaches an adder. The next read takes the
  // row after a read that is in its slot now.
  logic                     copy_read;
  logic                     read_issued;
  logic [POINTER_WIDTH-1:0] read_pointer;

  assign read_issued  = |cp_read_bank;
  assign read_pointer = mig_pointer + POINTER_WIDTH'(read_issued);
  assign copy_read    = (mig_state == STATE_COPY) & ~read_pointer[ROW_WIDTH] & src_idle;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      mig_pointer  <= '0;
      cp_read_bank <= '0;
    end else begin
      if (cmd_migrate) begin
        mig_pointer <= '0;
      end else begin
        mig_pointer <= read_pointer;
      end
      cp_read_bank <= copy_read ? src_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    cp_read_row <= read_pointer[ROW_WIDTH-1:0];
  end

  // COPIES IN FLIGHT
  // A copy read in slot c is in the bank in c+1 and on the copy bus in c+2.
  // Cancels are taken from the write bus register rather than the issue
  // choice, to keep the row compares off the late path. No copy is read in
  // the slot of the cancelling write, since the double write takes src too.
  logic                 read_valid;  // copy read in slot c, seen in c+1
  logic [ROW_WIDTH-1:0] read_row;
  logic [ROW_WIDTH-1:0] bus_row;
  logic                 bus_cancel;
  logic                 dst_write;
  logic                 read_hit;
  logic                 bus_hit;

  assign dst_write = |(wr_bank & dst_bank);
  assign read_hit  = dst_write & (wr_row == read_row) & read_valid;
  assign bus_hit   = dst_write & (wr_row == bus_row) & cp_bus_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_row   <= cp_read_row;
    bus_row    <= read_row;
    bus_cancel <= read_hit;
  end

  // COPY BUFFER
  // Entries wait here for a slot of dst without an update write. The
  // candidate is the oldest entry not yet given a turn, or the arriving one.
  logic [DEPTH-1:0][CODE_WIDTH-1:0] copy_data;
  logic [DEPTH-1:0][ROW_WIDTH-1:0]  copy_row;
  logic [DEPTH-1:0]                 copy_cancel;
  logic [COUNT_WIDTH-1:0]           copy_count;  // entries waiting for a turn
  logic [INDEX_WIDTH-1:0]           push_index;
  logic [INDEX_WIDTH-1:0]           turn_index;
  logic [INDEX_WIDTH-1:0]           write_index;
  logic                             waiting;
  logic                             candidate;
  logic [ROW_WIDTH-1:0]             candidate_row;
  logic                             candidate_cancel;
  logic                             turn;
  logic [DEPTH-1:0]                 entry_hit;

  // A turn taken in the slot of a cancelling write sees the hit directly.
  assign waiting          = (copy_count != '0);
  assign candidate        = waiting | cp_bus_valid;
  assign candidate_row    = waiting ? copy_row[turn_index] : bus_row;
  assign candidate_cancel = waiting ? (copy_cancel[turn_index] | entry_hit[turn_index]) : (bus_cancel | bus_hit);
  assign turn             = candidate & ~dst_update;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_copy
    logic                  push;
    logic                  entry_clk;
    logic [CODE_WIDTH-1:0] data_q;
    logic [ROW_WIDTH-1:0]  row_q;
    logic                  cancel_q;

    assign push             = cp_bus_valid & (push_index == INDEX_WIDTH'(entry));
    assign entry_hit[entry] = dst_write & (wr_row == copy_row[entry]);

    tre_icg u_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= cp_bus_data;
      row_q  <= bus_row;
    end

    always_ff @(posedge clk) begin
      if (push) begin
        cancel_q <= bus_cancel | bus_hit;
      end else if (entry_hit[entry]) begin
        cancel_q <= 1'b1;
      end
    end

    assign copy_data[entry]   = data_q;
    assign copy_row[entry]    = row_q;
    assign copy_cancel[entry] = cancel_q;
  end

  // The count after the push is formed before the late turn picks one of two values.
  logic [COUNT_WIDTH-1:0] pushed_count;
  logic [COUNT_WIDTH-1:0] turned_count;
  logic [INDEX_WIDTH-1:0] turn_next;

  assign pushed_count = copy_count + COUNT_WIDTH'(cp_bus_valid);
  assign turned_count = pushed_count - 1'b1;
  assign turn_next    = turn_index + 1'b1;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      copy_count    <= '0;
      push_index    <= '0;
      turn_index    <= '0;
      cp_write_bank <= '0;
    end else begin
      copy_count    <= turn ? turned_count : pushed_count;
      push_index    <= push_index + INDEX_WIDTH'(cp_bus_valid);
      turn_index    <= turn ? turn_next : turn_index;
      cp_write_bank <= (turn & ~candidate_cancel) ? dst_bank : '0;
    end
  end

  // A cancelled copy takes its turn without a write.
  always_ff @(posedge clk) begin
    if (turn) begin
      write_index  <= turn_index;
      cp_write_row <= candidate_row;
    end
  end

  assign cp_write_data = copy_data[write_index];

  // DRAIN AND FLIP
  // The last copy has had its turn in the first cycle with the pointer at
  // 256 and nothing in flight. In drain, a flip is set up in the cycle after
  // the window holds no double write of the table, so the write bus holds
  // none in the flip cycle either.
  assign landed = mig_pointer[ROW_WIDTH] & ~read_issued & ~read_valid & ~cp_bus_valid & ~waiting;

  assign no_double = ~|(table_entry & win_double);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flip_en <= 1'b0;
    end else begin
      flip_en <= drain_valid & no_double & ~flip_en;
    end
  end

  // CHECKS
  command_when_idle: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    !(cmd_migrate | cmd_flip) || (mig_state == STATE_IDLE));
  copy_bus_in_step: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    cp_bus_valid == $past(read_valid));
  copy_buffer_room: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    !(cp_bus_valid & (copy_count == COUNT_WIDTH'(DEPTH)) & ~turn));
  copy_read_idle: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    (cp_read_bank & ($past(l1_bank_use) | wr_bank)) == '0);
  copy_write_free: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
    (cp_write_bank & wr_bank) == '0);
  flip_in_drain: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) !flip_en || drain_valid);

endmodule
