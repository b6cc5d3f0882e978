package tre_ref_pkg;

  // SIZES
  localparam int TABLES       = 8;
  localparam int WAYS         = 8;
  localparam int ROWS         = 256;
  localparam int MAX_BANKS    = 16;
  localparam int LATENCY      = 7;
  localparam int WINDOW_DEPTH = 4;
  localparam int COPY_DEPTH   = 4;
  localparam logic [3:0] NO_BANK = 4'hF;

  // A ring access is queued for the core two core periods after the ring edge that takes its
  // data flit, which is the earliest cycle in which the core side can act on it (two
  // synchronizer stages). The core may act up to a cycle and a fraction later, so every
  // window that starts from a ring access is widened by this many cycles at its end.
  localparam int ACCESS_SLACK = 8;

  // REGISTER ADDRESSES
  localparam logic [5:0] REG_ACTIVE            = 6'h20;
  localparam logic [5:0] REG_COMMAND           = 6'h21;
  localparam logic [5:0] REG_MIG_STATUS        = 6'h22;
  localparam logic [5:0] REG_MIG_TARGET        = 6'h23;
  localparam logic [5:0] REG_FLAGS             = 6'h24;
  localparam logic [5:0] REG_CLEAN             = 6'h25;
  localparam logic [5:0] REG_OWNED             = 6'h26;
  localparam logic [5:0] REG_CONFIG            = 6'h27;
  localparam logic [5:0] REG_CNT_CORRECTED     = 6'h28;
  localparam logic [5:0] REG_CNT_UNCORRECTABLE = 6'h29;
  localparam logic [5:0] REG_CNT_CONTENTION    = 6'h2A;
  localparam logic [5:0] REG_CNT_DROPPED       = 6'h2B;

  // RING FIELDS
  localparam logic [1:0] OP_READ     = 2'd0;
  localparam logic [1:0] OP_WRITE    = 2'd1;
  localparam logic [1:0] OP_FETCH    = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_BUSY      = 2'd1;
  localparam logic [1:0] STATUS_NOT_READY = 2'd2;
  localparam logic [1:0] STATUS_ERROR     = 2'd3;

  // RESULT CODES
  localparam int CODE_DONE            = 0;
  localparam int CODE_ACTIVE_VERSION  = 1;
  localparam int CODE_TABLE_BUSY      = 2;
  localparam int CODE_BAD_BANK        = 3;
  localparam int CODE_BANK_TWICE      = 4;
  localparam int CODE_BANK_OWNED      = 5;
  localparam int CODE_NOT_CLEAN       = 6;
  localparam int CODE_SLOT_MOVED      = 7;
  localparam int CODE_WAY_UNUSED      = 8;
  localparam int CODE_NO_DST          = 9;
  localparam int CODE_VERSIONS_DIFFER = 10;
  localparam int CODE_ENGINE_BUSY     = 11;
  localparam int CODE_BAD_COMMAND     = 12;

  // ENGINE STATES
  localparam int ENGINE_IDLE  = 0;
  localparam int ENGINE_WAIT  = 1;
  localparam int ENGINE_COPY  = 2;
  localparam int ENGINE_DRAIN = 3;

  // COMMANDS
  localparam logic [1:0] COMMAND_MIGRATE = 2'd1;
  localparam logic [1:0] COMMAND_FLIP    = 2'd2;

  function automatic logic [15:0] ring_header(logic [1:0] opcode, int hops, logic [5:0] address);
    return {1'b0, opcode, 7'(hops), address};
  endfunction

  function automatic logic [5:0] desc_address(int table_id, int version, int half);
    return 6'({table_id[2:0], version[0], half[0]});
  endfunction

  function automatic logic [15:0] migrate_command(int table_id, int way, int dst);
    return {COMMAND_MIGRATE, 4'b0, 4'(dst), 3'(way), 3'(table_id)};
  endfunction

  function automatic logic [15:0] flip_command(int table_id);
    return {COMMAND_FLIP, 11'b0, 3'(table_id)};
  endfunction

  // SEC-DED
  // Data bit i has the i-th 7-bit column of weight two or more, check bit j the column 2^j.
  function automatic logic [6:0][119:0] make_check_masks();
    logic [6:0][119:0] masks;
    int index;
    masks = '0;
    index = 0;
    for (int value = 3; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        for (int j = 0; j < 7; j++) begin
          if (((value >> j) & 1) == 1) begin
            masks[j][index] = 1'b1;
          end
        end
        index++;
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][119:0] CHECK_MASKS = make_check_masks();

  function automatic logic [6:0] data_column(int i);
    int index;
    index = 0;
    for (int value = 3; value < 128; value++) begin
      if ((value & (value - 1)) != 0) begin
        if (index == i) begin
          return 7'(value);
        end
        index++;
      end
    end
    return 7'd0;
  endfunction

  function automatic logic [127:0] encode(logic [95:0] key, logic [23:0] action);
    logic [119:0] data;
    logic [6:0]   check;
    data = {key, action};
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & CHECK_MASKS[j]);
    end
    return {^{check, data}, check, data};
  endfunction

  function automatic logic [7:0] syndrome(logic [127:0] code);
    logic [6:0] s;
    for (int j = 0; j < 7; j++) begin
      s[j] = (^(code[119:0] & CHECK_MASKS[j])) ^ code[120 + j];
    end
    return {^code, s};
  endfunction

  typedef struct packed {
    logic [95:0] key;
    logic [23:0] action;
    bit          corrected;
    bit          uncorrectable;
  } decoded_t;

  function automatic decoded_t decode(logic [127:0] code);
    decoded_t     result;
    logic [7:0]   syn;
    logic [119:0] data;
    int           s;
    int           powers;
    syn  = syndrome(code);
    data = code[119:0];
    s    = int'(syn[6:0]);
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    if (syn[7]) begin
      result.corrected = 1'b1;
      if (s != 0 && (s & (s - 1)) != 0) begin
        powers = 0;
        for (int j = 0; j < 7; j++) begin
          if ((1 << j) < s) begin
            powers++;
          end
        end
        data[s - 1 - powers] = ~data[s - 1 - powers];
      end
    end else if (s != 0) begin
      result.uncorrectable = 1'b1;
    end
    result.key    = data[119:24];
    result.action = data[23:0];
    return result;
  endfunction

  // ENTRIES
  typedef struct packed {
    logic [2:0]  table_id;
    logic [2:0]  way;
    logic [7:0]  row;
    logic [95:0] key;
    logic [23:0] action;
  } update_t;

  typedef struct packed {
    logic [2:0]   table_id;
    logic [7:0]   row;
    logic [127:0] code;
    logic [3:0]   active_bank;
    logic [3:0]   inactive_bank;
    int           serial;
  } window_entry_t;

  typedef struct packed {
    logic [7:0]   row;
    logic [127:0] code;
    int           read_slot;
    bit           cancelled;
  } copy_entry_t;

  typedef struct packed {
    int              presented;
    logic [2:0]      table_id;
    logic [7:0]      row;
    logic [95:0]     key;
    bit              served;
    logic [7:0][3:0] ways;
    bit              dual;
    logic [7:0][3:0] alt_ways;
    bit              hit;
    logic [23:0]     action;
    bit              alt_hit;
    logic [23:0]     alt_action;
    int              corrected;
    int              uncorrectable;
    int              alt_corrected;
    int              alt_uncorrectable;
  } lookup_t;

  typedef struct packed {
    longint      ready_fs;
    bit          write;
    logic [5:0]  address;
    logic [15:0] data;
  } access_t;

  typedef struct packed {
    int  first_lo;      // first clear write, earliest
    int  first_hi;      // first clear write, latest
    bit  waiting;       // released, clear not yet started
    int  release_cycle;
    int  slack;
  } clear_t;

  // REFERENCE MODEL OF THE CORE DOMAIN
  // Stepped once per clk edge with the inputs of the cycle that edge ends. It predicts the
  // outputs of the next cycle, the bank contents and every register.
  class tre_model;

    int banks;
    bit trace;

    // INPUTS OF THE CYCLE
    bit          in_rst_n;
    bit          in_lookup_valid [2];
    logic [2:0]  in_lookup_table [2];
    logic [7:0]  in_lookup_row [2];
    logic [95:0] in_lookup_key [2];
    bit          in_update_valid;
    update_t     in_update;
    bit          in_header_valid;
    logic [511:0] in_header_data;

    // EXPECTED OUTPUTS OF THE NEXT CYCLE
    bit           known;
    bit           exp_in_reset;
    bit           exp_result_valid [2];
    lookup_t      exp_result [2];
    bit           exp_ready;
    bit           exp_header_valid;
    logic [511:0] exp_header_data_a;
    logic [511:0] exp_header_data_b;
    bit           header_data_known;
    bit           update_taken;

    // TIME AND RESET
    int     cycle;
    longint now_fs;
    bit     rst_history [3];
    int     samples;
    bit     reset_seen;
    int     reset_end_cycle;
    int     resets;

    // MAP
    logic [3:0] desc [TABLES][2][WAYS];
    bit         active [TABLES];

    // BANKS
    logic [127:0] mem [MAX_BANKS][ROWS];
    int           clean_lo [MAX_BANKS];
    int           clean_hi [MAX_BANKS];
    clear_t       clears [MAX_BANKS];
    int           clears_started;

    // DESCRIPTOR WRITE WAITING FOR ITS RESULT CODE
    // A write that newly names a bank whose clear may or may not have ended is taken as
    // accepted, with the state before it kept, until the bench reads the code back.
    bit           choice_pending;
    int           choice_cycle;
    int           choice_table;
    int           choice_version;
    logic [3:0]   choice_desc [WAYS];
    int           choice_clean_lo [MAX_BANKS];
    int           choice_clean_hi [MAX_BANKS];
    clear_t       choice_clears [MAX_BANKS];
    logic [127:0] choice_mem [MAX_BANKS][ROWS];

    // REGISTERS
    int          cnt_corrected;
    int          cnt_uncorrectable;
    int          cnt_contention;
    int          cnt_dropped;
    bit          flag_contention;
    int          result_code;
    logic [15:0] command_value;
    logic [15:0] mig_target;
    access_t     accesses [$];
    int          accesses_done;
    int          last_access_cycle;

    // ENGINE
    int          engine_state;
    bit          engine_synced;
    int          mig_table;
    int          mig_way;
    int          mig_src;
    int          mig_dst;
    int          pointer;
    copy_entry_t copies [$];
    int          copy_reads;
    int          copy_writes;
    int          copy_cancels;
    int          copy_held_cancels;  // cancels after the copy's first write slot
    bit          flip_pending;
    int          flip_table;
    int          flip_lo;
    int          flip_hi;
    int          drain_start;
    int          flips;


    // UPDATE PATH
    bit            ready;
    bit            main_valid;
    bit            skid_valid;
    update_t       main_entry;
    update_t       skid_entry;
    bit            u1_valid;
    update_t       u1_entry;
    window_entry_t window [$];
    bit            bus_valid;
    window_entry_t bus_entry;
    int            serial;
    int            updates_written;
    int            released_entries;
    int            updates_dropped;

    // LOOKUPS
    lookup_t pipe0 [$];
    lookup_t pipe1 [$];

    // HEADER STAGES
    bit           h0_valid;
    logic [511:0] h0_data;
    bit           h1_valid;
    logic [511:0] h1_data_a;
    logic [511:0] h1_data_b;

    function new(int bank_count = 8);
      banks = bank_count;
      trace = 0;
      cycle = 0;
      samples = 0;
      known = 0;
      reset_seen = 0;
      resets = 0;
      header_data_known = 0;
      h0_valid = 0;
      h1_valid = 0;
      h0_data = '0;
      h1_data_a = '0;
      h1_data_b = '0;
      for (int i = 0; i < 3; i++) begin
        rst_history[i] = 1'b1;
      end
      for (int p = 0; p < 2; p++) begin
        in_lookup_valid[p] = 0;
        exp_result_valid[p] = 0;
        exp_result[p] = '0;
      end
      in_update_valid = 0;
      in_header_valid = 0;
      accesses_done = 0;
      last_access_cycle = 0;
      clears_started = 0;
      flips = 0;
      reset_end_cycle = 0;
      copy_reads = 0;
      copy_writes = 0;
      copy_cancels = 0;
      copy_held_cancels = 0;
      serial = 0;
      updates_written = 0;
      updates_dropped = 0;
      released_entries = 0;
      now_fs = 0;
      exp_in_reset = 0;
      exp_ready = 0;
      exp_header_valid = 0;
      exp_header_data_a = '0;
      exp_header_data_b = '0;
      update_taken = 0;
      in_rst_n = 0;
      in_update = '0;
      in_header_data = '0;
      for (int p = 0; p < 2; p++) begin
        in_lookup_table[p] = '0;
        in_lookup_row[p] = '0;
        in_lookup_key[p] = '0;
      end
      reset_state();
    endfunction

    // RESET STATE
    function void reset_state();
      for (int t = 0; t < TABLES; t++) begin
        active[t] = 1'b0;
        for (int v = 0; v < 2; v++) begin
          for (int w = 0; w < WAYS; w++) begin
            desc[t][v][w] = NO_BANK;
          end
        end
      end
      for (int b = 0; b < MAX_BANKS; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          mem[b][r] = '0;
        end
        clean_lo[b] = 1 << 30;
        clean_hi[b] = 1 << 30;
        clears[b] = '0;
      end
      choice_pending = 0;
      cnt_corrected = 0;
      cnt_uncorrectable = 0;
      cnt_contention = 0;
      cnt_dropped = 0;
      flag_contention = 0;
      result_code = 0;
      command_value = 16'h0000;
      mig_target = 16'h3FC0;
      engine_state = ENGINE_IDLE;
      engine_synced = 1;
      mig_table = 0;
      mig_way = 0;
      mig_src = NO_BANK;
      mig_dst = NO_BANK;
      pointer = 0;
      copies.delete();
      flip_pending = 0;
      flip_table = 0;
      flip_lo = 0;
      flip_hi = 0;
      drain_start = 0;
      ready = 1;
      main_valid = 0;
      skid_valid = 0;
      main_entry = '0;
      skid_entry = '0;
      u1_valid = 0;
      u1_entry = '0;
      window.delete();
      bus_valid = 0;
      bus_entry = '0;
      pipe0.delete();
      pipe1.delete();
    endfunction

    // QUERIES
    function bit in_reset_now();
      return samples >= 3 && !rst_history[2];
    endfunction

    function bit bank_named(int bank);
      for (int t = 0; t < TABLES; t++) begin
        for (int v = 0; v < 2; v++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (desc[t][v][w] == 4'(bank)) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function bit table_names(int table_id, int bank);
      for (int v = 0; v < 2; v++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (desc[table_id][v][w] == 4'(bank)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // Clean state of a bank in this cycle: 1 clean, 0 not clean, -1 not known exactly
    function int clean_state(int bank);
      if (bank_named(bank) || clears[bank].waiting) begin
        return 0;
      end
      if (cycle >= clean_hi[bank]) begin
        return 1;
      end
      if (cycle < clean_lo[bank]) begin
        return 0;
      end
      return -1;
    endfunction

    function bit table_in_update_path(int table_id);
      if (main_valid && main_entry.table_id == 3'(table_id)) return 1;
      if (skid_valid && skid_entry.table_id == 3'(table_id)) return 1;
      if (u1_valid && u1_entry.table_id == 3'(table_id)) return 1;
      if (bus_valid && bus_entry.table_id == 3'(table_id)) return 1;
      foreach (window[i]) begin
        if (window[i].table_id == 3'(table_id)) return 1;
      end
      return 0;
    endfunction

    function bit update_path_empty();
      return !main_valid && !skid_valid && !u1_valid && !bus_valid && window.size() == 0;
    endfunction

    function bit entry_targets(window_entry_t entry, int bank);
      return (entry.active_bank == 4'(bank)) || (entry.inactive_bank == 4'(bank));
    endfunction

    function bit bank_targeted(int bank);
      if (bus_valid && entry_targets(bus_entry, bank)) return 1;
      foreach (window[i]) begin
        if (entry_targets(window[i], bank)) return 1;
      end
      return 0;
    endfunction

    // Bank use of the lookups whose L3 slot is the given cycle
    function bit bank_used_in_slot(int bank, int slot);
      foreach (pipe0[i]) begin
        if (pipe0[i].presented == slot - 3 && pipe0[i].served) begin
          for (int w = 0; w < WAYS; w++) begin
            if (pipe0[i].ways[w] == 4'(bank)) return 1;
          end
        end
      end
      foreach (pipe1[i]) begin
        if (pipe1[i].presented == slot - 3 && pipe1[i].served) begin
          for (int w = 0; w < WAYS; w++) begin
            if (pipe1[i].ways[w] == 4'(bank)) return 1;
          end
        end
      end
      return 0;
    endfunction

    // Key and action stored in a way of a table, through its active version
    function bit stored_entry(int table_id, int way, int row, output logic [95:0] key, output logic [23:0] action);
      logic [3:0] bank;
      decoded_t   d;
      bank = desc[table_id][active[table_id]][way];
      key = '0;
      action = '0;
      if (bank == NO_BANK) begin
        return 0;
      end
      d = decode(mem[bank][row]);
      key = d.key;
      action = d.action;
      return !d.uncorrectable && d.action != 0;
    endfunction

    function int active_bank_of(int table_id, int way);
      return int'(desc[table_id][active[table_id]][way]);
    endfunction

    function void inject(int bank, int row, logic [127:0] mask);
      mem[bank][row] = mem[bank][row] ^ mask;
    endfunction

    // REGISTER READS
    // Returns the value in this cycle and, in mask, the bits that are known exactly.
    function logic [15:0] read_register(logic [5:0] address, output logic [15:0] mask);
      logic [15:0] value;
      int          state;
      value = '0;
      mask = 16'hFFFF;
      if (address < 6'h20) begin
        for (int s = 0; s < 4; s++) begin
          value[4 * s +: 4] = desc[address[4:2]][address[1]][4 * address[0] + s];
        end
        if (flip_pending && flip_table == int'(address[4:2])) begin
          mask = '0;
        end
        return value;
      end
      case (address)
        REG_ACTIVE: begin
          for (int t = 0; t < TABLES; t++) begin
            value[t] = active[t];
          end
          if (flip_pending) begin
            mask[flip_table] = 1'b0;
          end
        end
        REG_COMMAND: value = command_value;
        REG_MIG_STATUS: begin
          state = engine_state;
          value = {4'(result_code), 3'(state), 9'(pointer)};
          if (!engine_synced) begin
            mask[11:0] = '0;
          end
          if (flip_pending) begin
            mask[11:9] = '0;
          end
          if (choice_pending) begin
            mask[15:12] = ~(4'(CODE_DONE) ^ 4'(CODE_NOT_CLEAN));
          end
        end
        REG_MIG_TARGET: value = mig_target;
        REG_FLAGS: value = {15'b0, flag_contention};
        REG_CLEAN: begin
          for (int b = 0; b < banks; b++) begin
            case (clean_state(b))
              1: value[b] = 1'b1;
              0: value[b] = 1'b0;
              default: mask[b] = 1'b0;
            endcase
          end
        end
        REG_OWNED: begin
          for (int b = 0; b < banks; b++) begin
            value[b] = bank_named(b);
          end
        end
        REG_CONFIG: value = 16'(banks);
        REG_CNT_CORRECTED: value = 16'(cnt_corrected);
        REG_CNT_UNCORRECTABLE: value = 16'(cnt_uncorrectable);
        REG_CNT_CONTENTION: value = 16'(cnt_contention);
        REG_CNT_DROPPED: value = 16'(cnt_dropped);
        default: value = '0;
      endcase
      return value;
    endfunction

    function bit is_counter(logic [5:0] address);
      return address >= REG_CNT_CORRECTED && address <= REG_CNT_DROPPED;
    endfunction

    function int saturate(int value);
      return (value > 16'hFFFF) ? 16'hFFFF : value;
    endfunction

    // RING ACCESSES
    function void queue_access(longint ready_fs, bit write, logic [5:0] address, logic [15:0] data);
      access_t a;
      a.ready_fs = ready_fs;
      a.write = write;
      a.address = address;
      a.data = data;
      accesses.push_back(a);
    endfunction

    function void release_bank(int bank, int slack);
      if (bank < 0 || bank >= banks) begin
        return;
      end
      if (bank_named(bank)) begin
        return;
      end
      clears[bank].waiting = 1;
      clears[bank].release_cycle = cycle;
      clears[bank].slack = slack;
      // Window entries lose the released bank as a target, and one left with no target is
      // dropped without a count. The write bus keeps its entry, which lands before the clear.
      for (int i = window.size() - 1; i >= 0; i--) begin
        if (window[i].active_bank == 4'(bank)) begin
          window[i].active_bank = NO_BANK;
        end
        if (window[i].inactive_bank == 4'(bank)) begin
          window[i].inactive_bank = NO_BANK;
        end
        if (window[i].active_bank == NO_BANK && window[i].inactive_bank == NO_BANK) begin
          if (trace) $display("model: cycle %0d window entry of table %0d row %0d left with no target", cycle, window[i].table_id, window[i].row);
          window.delete(i);
          released_entries++;
        end
      end
    endfunction

    function void release_unnamed(int slack);
      for (int b = 0; b < banks; b++) begin
        if (!bank_named(b) && !clears[b].waiting && clean_hi[b] >= (1 << 30)) begin
          release_bank(b, slack);
        end
      end
    endfunction

    function void name_bank(int bank);
      clean_lo[bank] = 1 << 30;
      clean_hi[bank] = 1 << 30;
      clears[bank].waiting = 0;
    endfunction

    // Keeps the state that a descriptor write with an open clean guard changes
    function void keep_choice(int table_id, int version);
      choice_pending = 1;
      choice_cycle = cycle;
      choice_table = table_id;
      choice_version = version;
      for (int w = 0; w < WAYS; w++) begin
        choice_desc[w] = desc[table_id][version][w];
      end
      for (int b = 0; b < MAX_BANKS; b++) begin
        choice_clean_lo[b] = clean_lo[b];
        choice_clean_hi[b] = clean_hi[b];
        choice_clears[b] = clears[b];
        choice_mem[b] = mem[b];
      end
    endfunction

    // Takes the result code that the design reported for that write. Code 6 undoes the
    // write on the banks it named or released; any code but 0 or 6 is refused.
    function bit settle_choice(int code);
      logic [3:0] bank;
      if (!choice_pending) begin
        return 1;
      end
      choice_pending = 0;
      if (trace) $display("model: cycle %0d descriptor write of cycle %0d settled with code %0d", cycle, choice_cycle, code);
      if (code == CODE_DONE) begin
        return 1;
      end
      if (code != CODE_NOT_CLEAN) begin
        return 0;
      end
      for (int w = 0; w < WAYS; w++) begin
        for (int v = 0; v < 2; v++) begin
          bank = (v == 0) ? choice_desc[w] : desc[choice_table][choice_version][w];
          if (bank == NO_BANK || int'(bank) >= banks) begin
            continue;
          end
          if (!bank_named(int'(bank)) && !clears[bank].waiting && clean_lo[bank] < (1 << 30)) begin
            clears_started--;
          end
          if (!bank_named(int'(bank))) begin
            mem[bank] = choice_mem[bank];
          end
          clean_lo[bank] = choice_clean_lo[bank];
          clean_hi[bank] = choice_clean_hi[bank];
          clears[bank] = choice_clears[bank];
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        desc[choice_table][choice_version][w] = choice_desc[w];
      end
      result_code = CODE_NOT_CLEAN;
      return 1;
    endfunction

    function bit table_busy(int table_id);
      return (engine_state != ENGINE_IDLE && mig_table == table_id) || (flip_pending && flip_table == table_id);
    endfunction

    // Descriptor write checks in the order of the interface note. Where the write passes
    // every check but a newly named bank is in the window in which its clear ends, the
    // code is 0 or 6, and open_guard is set.
    function int check_desc_write(int table_id, int version, int half, logic [15:0] data, output bit open_guard);
      logic [3:0] after [WAYS];
      logic [3:0] bank;
      int         count;
      bit         named_before;
      open_guard = 0;
      if (version == int'(active[table_id])) begin
        return CODE_ACTIVE_VERSION;
      end
      if (table_busy(table_id)) begin
        return CODE_TABLE_BUSY;
      end
      for (int s = 0; s < 4; s++) begin
        bank = data[4 * s +: 4];
        if (bank != NO_BANK && int'(bank) >= banks) begin
          return CODE_BAD_BANK;
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        after[w] = desc[table_id][version][w];
      end
      for (int s = 0; s < 4; s++) begin
        after[4 * half + s] = data[4 * s +: 4];
      end
      for (int w = 0; w < WAYS; w++) begin
        count = 0;
        for (int k = 0; k < WAYS; k++) begin
          if (after[w] != NO_BANK && after[k] == after[w]) begin
            count++;
          end
        end
        if (count > 1) begin
          return CODE_BANK_TWICE;
        end
      end
      for (int s = 0; s < 4; s++) begin
        bank = data[4 * s +: 4];
        if (bank != NO_BANK) begin
          for (int v = 0; v < 2; v++) begin
            for (int k = 0; k < WAYS; k++) begin
              if (k != 4 * half + s && desc[table_id][v][k] == bank) begin
                return CODE_SLOT_MOVED;
              end
            end
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        bank = data[4 * s +: 4];
        if (bank != NO_BANK) begin
          for (int t = 0; t < TABLES; t++) begin
            if (t != table_id && table_names(t, int'(bank))) begin
              return CODE_BANK_OWNED;
            end
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        bank = data[4 * s +: 4];
        if (bank != NO_BANK) begin
          named_before = table_names(table_id, int'(bank));
          if (!named_before && clean_state(int'(bank)) == 0) begin
            return CODE_NOT_CLEAN;
          end
          if (!named_before && clean_state(int'(bank)) < 0) begin
            open_guard = 1;
          end
        end
      end
      return CODE_DONE;
    endfunction

    function int check_migrate(int table_id, int way, int dst);
      if (engine_state != ENGINE_IDLE || flip_pending) begin
        return CODE_ENGINE_BUSY;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (desc[table_id][0][w] != desc[table_id][1][w]) begin
          return CODE_VERSIONS_DIFFER;
        end
      end
      if (desc[table_id][active[table_id]][way] == NO_BANK) begin
        return CODE_WAY_UNUSED;
      end
      if (dst == 15) begin
        return CODE_NO_DST;
      end
      if (dst >= banks) begin
        return CODE_BAD_BANK;
      end
      if (bank_named(dst)) begin
        return CODE_BANK_OWNED;
      end
      if (clean_state(dst) != 1) begin
        return CODE_NOT_CLEAN;
      end
      return CODE_DONE;
    endfunction

    function int check_flip(int table_id);
      if (table_busy(table_id)) begin
        return CODE_TABLE_BUSY;
      end
      if (engine_state != ENGINE_IDLE || flip_pending) begin
        return CODE_ENGINE_BUSY;
      end
      return CODE_DONE;
    endfunction

    function void execute_access(access_t a);
      int          table_id;
      int          version;
      int          half;
      bit          open_guard;
      int          code;
      logic [1:0]  command;
      logic [3:0]  previous [WAYS];
      accesses_done++;
      last_access_cycle = cycle;
      if (trace) $display("model: cycle %0d register %s of %h, data %h", cycle, a.write ? "write" : "read", a.address, a.data);
      if (!a.write) begin
        return;
      end
      if (a.address < 6'h20) begin
        table_id = int'(a.address[4:2]);
        version = int'(a.address[1]);
        half = int'(a.address[0]);
        code = check_desc_write(table_id, version, half, a.data, open_guard);
        result_code = code;
        choice_pending = 0;
        if (code == CODE_DONE && open_guard) begin
          keep_choice(table_id, version);
        end
        if (code == CODE_DONE) begin
          for (int w = 0; w < WAYS; w++) begin
            previous[w] = desc[table_id][version][w];
          end
          for (int s = 0; s < 4; s++) begin
            desc[table_id][version][4 * half + s] = a.data[4 * s +: 4];
            if (a.data[4 * s +: 4] != NO_BANK) begin
              name_bank(int'(a.data[4 * s +: 4]));
            end
          end
          for (int w = 0; w < WAYS; w++) begin
            if (previous[w] != NO_BANK) begin
              release_bank(int'(previous[w]), ACCESS_SLACK);
            end
          end
        end
        return;
      end
      case (a.address)
        REG_COMMAND: begin
          choice_pending = 0;
          command_value = a.data;
          command = a.data[15:14];
          table_id = int'(a.data[2:0]);
          if (command == COMMAND_MIGRATE) begin
            code = check_migrate(table_id, int'(a.data[5:3]), int'(a.data[9:6]));
            result_code = code;
            if (code == CODE_DONE) begin
              mig_table = table_id;
              mig_way = int'(a.data[5:3]);
              mig_dst = int'(a.data[9:6]);
              mig_src = int'(desc[table_id][active[table_id]][mig_way]);
              desc[table_id][!active[table_id]][mig_way] = 4'(mig_dst);
              name_bank(mig_dst);
              mig_target = {2'b0, 4'(mig_dst), 4'(mig_src), 3'(mig_way), 3'(mig_table)};
              pointer = 0;
              engine_state = ENGINE_WAIT;
              engine_synced = 0;
              copies.delete();
            end
          end else if (command == COMMAND_FLIP) begin
            code = check_flip(table_id);
            result_code = code;
            if (code == CODE_DONE) begin
              engine_state = ENGINE_DRAIN;
              mig_table = table_id;
              drain_start = cycle + 1;
              flip_pending = 1;
              flip_table = table_id;
              flip_lo = cycle + 1;
              flip_hi = cycle + 6 + ACCESS_SLACK;
            end
          end else begin
            result_code = CODE_BAD_COMMAND;
          end
        end
        REG_FLAGS: begin
          if (a.data[0]) begin
            flag_contention = 0;
          end
        end
        REG_CNT_CORRECTED: cnt_corrected = 0;
        REG_CNT_UNCORRECTABLE: cnt_uncorrectable = 0;
        REG_CNT_CONTENTION: cnt_contention = 0;
        REG_CNT_DROPPED: cnt_dropped = 0;
        default: ;
      endcase
    endfunction

    // The bench has read the engine in the copy state with this pointer, while src had no
    // idle cycle since; rows below the pointer are copied from src as it stands.
    function void sync_copy(int read_pointer);
      for (int r = pointer; r < read_pointer; r++) begin
        mem[mig_dst][r] = mem[mig_src][r];
      end
      pointer = read_pointer;
      engine_state = ENGINE_COPY;
      engine_synced = 1;
      copies.delete();
    endfunction

    function void do_flip(int table_id);
      logic [3:0] old_banks [2][WAYS];
      if (trace) $display("model: cycle %0d flip of table %0d", cycle, table_id);
      for (int v = 0; v < 2; v++) begin
        for (int w = 0; w < WAYS; w++) begin
          old_banks[v][w] = desc[table_id][v][w];
        end
      end
      active[table_id] = !active[table_id];
      for (int w = 0; w < WAYS; w++) begin
        desc[table_id][!active[table_id]][w] = desc[table_id][active[table_id]][w];
      end
      flip_pending = 0;
      engine_state = ENGINE_IDLE;
      engine_synced = 1;
      flips++;
      for (int v = 0; v < 2; v++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (old_banks[v][w] != NO_BANK) begin
            release_bank(int'(old_banks[v][w]), flip_hi - flip_lo);
          end
        end
      end
    endfunction

    // LOOKUP EVALUATION
    function void evaluate(inout lookup_t entry);
      decoded_t d;
      logic [3:0] bank;
      entry.hit = 0;
      entry.action = '0;
      entry.alt_hit = 0;
      entry.alt_action = '0;
      entry.corrected = 0;
      entry.uncorrectable = 0;
      entry.alt_corrected = 0;
      entry.alt_uncorrectable = 0;
      if (!entry.served) begin
        return;
      end
      for (int w = 0; w < WAYS; w++) begin
        bank = entry.ways[w];
        if (bank != NO_BANK) begin
          d = decode(mem[bank][entry.row]);
          entry.corrected += d.corrected;
          entry.uncorrectable += d.uncorrectable;
          if (!entry.hit && !d.uncorrectable && d.key == entry.key && d.action != 0) begin
            entry.hit = 1;
            entry.action = d.action;
          end
        end
      end
      if (entry.dual) begin
        for (int w = 0; w < WAYS; w++) begin
          bank = entry.alt_ways[w];
          if (bank != NO_BANK) begin
            d = decode(mem[bank][entry.row]);
            entry.alt_corrected += d.corrected;
            entry.alt_uncorrectable += d.uncorrectable;
            if (!entry.alt_hit && !d.uncorrectable && d.key == entry.key && d.action != 0) begin
              entry.alt_hit = 1;
              entry.alt_action = d.action;
            end
          end
        end
      end
      cnt_corrected = saturate(cnt_corrected + entry.corrected);
      cnt_uncorrectable = saturate(cnt_uncorrectable + entry.uncorrectable);
    endfunction

    // Per-way contents of a lookup's row, for error reports
    function string describe(lookup_t entry);
      string text;
      decoded_t d;
      text = "";
      for (int w = 0; w < WAYS; w++) begin
        if (entry.ways[w] != NO_BANK) begin
          d = decode(mem[entry.ways[w]][entry.row]);
          text = {text, $sformatf(" [way %0d bank %0d syndrome %h key %s action %h%s]", w, entry.ways[w],
                                  syndrome(mem[entry.ways[w]][entry.row]),
                                  (d.key == entry.key) ? "matches" : "differs", d.action,
                                  d.uncorrectable ? " uncorrectable" : d.corrected ? " corrected" : "")};
        end
      end
      return text;
    endfunction

    // The scoreboard saw a lookup that used the new version of a flipping table
    function void took_alternative(lookup_t entry);
      cnt_corrected = saturate(cnt_corrected - entry.corrected + entry.alt_corrected);
      cnt_uncorrectable = saturate(cnt_uncorrectable - entry.uncorrectable + entry.alt_uncorrectable);
    endfunction

    function lookup_t resolve_lookup(int presented, int table_id, int row, logic [95:0] key, bit served);
      lookup_t entry;
      entry = '0;
      entry.presented = presented;
      entry.table_id = 3'(table_id);
      entry.row = 8'(row);
      entry.key = key;
      entry.served = served;
      for (int w = 0; w < WAYS; w++) begin
        entry.ways[w] = served ? desc[table_id][active[table_id]][w] : NO_BANK;
        entry.alt_ways[w] = served ? desc[table_id][!active[table_id]][w] : NO_BANK;
      end
      entry.dual = served && flip_pending && flip_table == table_id &&
                   presented >= flip_lo && presented < flip_hi;
      return entry;
    endfunction

    // STEP
    function void step(int n, longint time_fs);
      bit            reset_now;
      bit            reset_next;
      bit            drain_now;
      int            drain_table;
      int            win_count_start;
      int            chosen;
      window_entry_t candidate;
      window_entry_t next_bus;
      bit            next_bus_valid;
      bit            eligible;
      bit            u1_leaving;
      bit            enter;
      window_entry_t entering;
      bit            main_moves;
      bit            transfer;
      logic [3:0]    active_slot;
      logic [3:0]    inactive_slot;
      bit            contention;
      lookup_t       entry;
      bit            src_busy;
      bit            dst_written;

      cycle = n;
      now_fs = time_fs;
      rst_history[2] = rst_history[1];
      rst_history[1] = rst_history[0];
      rst_history[0] = in_rst_n;
      samples++;
      update_taken = 0;
      if (samples < 3) begin
        known = 0;
        return;
      end
      reset_now = !rst_history[2];
      reset_next = !rst_history[1];
      if (reset_now) begin
        reset_seen = 1;
      end
      known = reset_seen;

      // CORE RESET
      if (reset_now) begin
        if (h0_valid) begin
          h1_data_a = h0_data;
        end
        h0_valid = 0;
        h1_valid = 0;
        reset_state();
        if (!reset_next) begin
          resets++;
          reset_end_cycle = n + 1;
          for (int b = 0; b < MAX_BANKS; b++) begin
            clean_lo[b] = n + 1 + 256;
            clean_hi[b] = n + 1 + 256;
          end
        end
        expect_outputs(reset_next);
        return;
      end

      drain_now = (engine_state == ENGINE_DRAIN) && n >= drain_start;
      drain_table = flip_pending ? flip_table : mig_table;

      // SLOT n: LOOKUP READS
      foreach (pipe0[i]) begin
        if (pipe0[i].presented == n - 3) begin
          entry = pipe0[i];
          evaluate(entry);
          pipe0[i] = entry;
        end
      end
      foreach (pipe1[i]) begin
        if (pipe1[i].presented == n - 3) begin
          entry = pipe1[i];
          evaluate(entry);
          pipe1[i] = entry;
        end
      end

      // SLOT n: COPY READ
      src_busy = bank_used_in_slot(mig_src, n) || (bus_valid && entry_targets(bus_entry, mig_src));
      if (engine_state == ENGINE_COPY && engine_synced && pointer < ROWS && copies.size() < COPY_DEPTH && !src_busy) begin
        copies.push_back('{row: 8'(pointer), code: mem[mig_src][pointer], read_slot: n, cancelled: 1'b0});
        if (trace) $display("model: slot %0d copy read of row %0d from bank %0d", n, pointer, mig_src);
        pointer++;
        copy_reads++;
      end

      // SLOT n: UPDATE WRITE
      dst_written = 0;
      if (bus_valid) begin
        if (bus_entry.active_bank != NO_BANK) begin
          mem[bus_entry.active_bank][bus_entry.row] = bus_entry.code;
        end
        if (bus_entry.inactive_bank != NO_BANK) begin
          mem[bus_entry.inactive_bank][bus_entry.row] = bus_entry.code;
        end
        updates_written++;
        if (trace) $display("model: slot %0d update write of table %0d row %0d to banks %0d and %0d", n, bus_entry.table_id, bus_entry.row, bus_entry.active_bank, bus_entry.inactive_bank);
        if (engine_state == ENGINE_COPY && entry_targets(bus_entry, mig_dst)) begin
          dst_written = 1;
          foreach (copies[i]) begin
            if (copies[i].row == bus_entry.row && copies[i].read_slot < n && !copies[i].cancelled) begin
              copies[i].cancelled = 1;
              copy_cancels++;
              if (n > copies[i].read_slot + 3) begin
                copy_held_cancels++;
              end
            end
          end
        end
      end

      // SLOT n: COPY WRITE TURN
      if (engine_state == ENGINE_COPY && copies.size() > 0 && n >= copies[0].read_slot + 3 && !dst_written) begin
        if (!copies[0].cancelled) begin
          mem[mig_dst][copies[0].row] = copies[0].code;
          copy_writes++;
        end
        void'(copies.pop_front());
        if (pointer == ROWS && copies.size() == 0) begin
          engine_state = ENGINE_DRAIN;
          drain_start = n + 1;
          flip_pending = 1;
          flip_table = mig_table;
          flip_lo = n + 1;
          flip_hi = n + 6;
        end
      end

      // WINDOW CHOICE FOR SLOT n+1
      win_count_start = window.size();
      chosen = -1;
      for (int i = 0; i < window.size() && chosen < 0; i++) begin
        candidate = window[i];
        if (drain_now && int'(candidate.table_id) == drain_table && candidate.inactive_bank != NO_BANK) begin
          candidate.active_bank = NO_BANK;
        end
        eligible = 1;
        if (candidate.active_bank != NO_BANK && bank_used_in_slot(int'(candidate.active_bank), n + 1)) begin
          eligible = 0;
        end
        if (candidate.inactive_bank != NO_BANK && bank_used_in_slot(int'(candidate.inactive_bank), n + 1)) begin
          eligible = 0;
        end
        for (int j = 0; j < i; j++) begin
          if ((candidate.active_bank != NO_BANK && entry_targets(window[j], int'(candidate.active_bank))) ||
              (candidate.inactive_bank != NO_BANK && entry_targets(window[j], int'(candidate.inactive_bank)))) begin
            eligible = 0;
          end
        end
        if (eligible) begin
          chosen = i;
          next_bus = candidate;
        end
      end
      next_bus_valid = (chosen >= 0);
      if (chosen >= 0) begin
        window.delete(chosen);
      end

      // U1
      u1_leaving = 0;
      enter = 0;
      if (u1_valid && !(drain_now && int'(u1_entry.table_id) == drain_table)) begin
        active_slot = desc[u1_entry.table_id][active[u1_entry.table_id]][u1_entry.way];
        inactive_slot = desc[u1_entry.table_id][!active[u1_entry.table_id]][u1_entry.way];
        if (active_slot == NO_BANK && inactive_slot == NO_BANK) begin
          cnt_dropped = saturate(cnt_dropped + 1);
          updates_dropped++;
          u1_leaving = 1;
        end else if (win_count_start < WINDOW_DEPTH) begin
          entering.table_id = u1_entry.table_id;
          entering.row = u1_entry.row;
          entering.code = encode(u1_entry.key, u1_entry.action);
          entering.active_bank = active_slot;
          entering.inactive_bank = (inactive_slot != active_slot) ? inactive_slot : NO_BANK;
          entering.serial = serial++;
          if (trace) $display("model: cycle %0d update of table %0d row %0d resolved to banks %0d and %0d", n, u1_entry.table_id, u1_entry.row, active_slot, entering.inactive_bank);
          u1_leaving = 1;
          enter = 1;
        end
      end
      if (enter) begin
        window.push_back(entering);
      end
      bus_valid = next_bus_valid;
      bus_entry = next_bus;

      if (trace) begin
        $write("model: cycle %0d window", n);
        foreach (window[i]) $write(" %0d:%0d/%0d", window[i].table_id, window[i].active_bank, window[i].inactive_bank);
        $display(" | u1 %0d%s main %0d skid %0d ready %0d | bus %0d", u1_valid, (u1_valid ? $sformatf("(t%0d)", u1_entry.table_id) : ""), main_valid, skid_valid, ready, next_bus_valid);
      end

      // U0 SKID BUFFER
      transfer = in_update_valid && ready;
      update_taken = transfer;
      main_moves = main_valid && (!u1_valid || u1_leaving);
      if (main_moves) begin
        u1_entry = main_entry;
        u1_valid = 1;
      end else if (u1_leaving) begin
        u1_valid = 0;
      end
      if (skid_valid) begin
        if (main_moves) begin
          main_entry = skid_entry;
          skid_valid = 0;
        end
      end else if (transfer) begin
        if (!main_valid || main_moves) begin
          main_entry = in_update;
          main_valid = 1;
        end else begin
          skid_entry = in_update;
          skid_valid = 1;
        end
      end else if (main_moves) begin
        main_valid = 0;
      end
      ready = !skid_valid;

      // L1 OF THE LOOKUPS PRESENTED IN n-1
      contention = 0;
      foreach (pipe0[i]) begin
        if (pipe0[i].presented == n - 1) begin
          foreach (pipe1[k]) begin
            if (pipe1[k].presented == n - 1 && pipe1[k].table_id == pipe0[i].table_id) begin
              contention = 1;
            end
          end
        end
      end
      if (contention) begin
        cnt_contention = saturate(cnt_contention + 1);
        flag_contention = 1;
      end
      foreach (pipe0[i]) begin
        if (pipe0[i].presented == n - 1) begin
          pipe0[i] = resolve_lookup(n - 1, pipe0[i].table_id, pipe0[i].row, pipe0[i].key, 1);
        end
      end
      foreach (pipe1[i]) begin
        if (pipe1[i].presented == n - 1) begin
          pipe1[i] = resolve_lookup(n - 1, pipe1[i].table_id, pipe1[i].row, pipe1[i].key, !contention);
        end
      end

      // LOOKUPS PRESENTED IN n
      for (int p = 0; p < 2; p++) begin
        if (in_lookup_valid[p]) begin
          entry = '0;
          entry.presented = n;
          entry.table_id = in_lookup_table[p];
          entry.row = in_lookup_row[p];
          entry.key = in_lookup_key[p];
          if (p == 0) begin
            pipe0.push_back(entry);
          end else begin
            pipe1.push_back(entry);
          end
        end
      end

      // REGISTER ACCESSES
      while (accesses.size() > 0 && accesses[0].ready_fs <= time_fs && n >= reset_end_cycle + 3) begin
        execute_access(accesses.pop_front());
      end

      // FLIP
      if (flip_pending && n == flip_hi) begin
        do_flip(flip_table);
      end

      // CLEARS OF RELEASED BANKS
      for (int b = 0; b < banks; b++) begin
        if (clears[b].waiting && n >= clears[b].release_cycle + 3 && !bank_targeted(b)) begin
          clears[b].waiting = 0;
          clears[b].first_lo = (clears[b].release_cycle + 4 > n + 1) ? clears[b].release_cycle + 4 : n + 1;
          clears[b].first_hi = ((clears[b].release_cycle + 6 > n + 3) ? clears[b].release_cycle + 6 : n + 3) + clears[b].slack;
          clean_lo[b] = clears[b].first_lo + 256 - clears[b].slack;
          clean_hi[b] = clears[b].first_hi + 257;
          clears_started++;
          for (int r = 0; r < ROWS; r++) begin
            mem[b][r] = '0;
          end
        end
      end

      // HEADER STAGES
      if (h0_valid) begin
        h1_data_a = h0_data;
        h1_data_b = h0_data;
      end
      h1_valid = h0_valid;
      h0_valid = in_header_valid;
      if (in_header_valid) begin
        h0_data = in_header_data;
      end

      expect_outputs(reset_next);
    endfunction

    // EXPECTATIONS FOR THE NEXT CYCLE
    function void expect_outputs(bit reset_next);
      exp_in_reset = reset_next;
      exp_ready = !reset_next && ready;
      exp_header_valid = !reset_next && h1_valid;
      exp_header_data_a = h1_data_a;
      exp_header_data_b = h1_data_b;
      exp_result_valid[0] = 0;
      exp_result_valid[1] = 0;
      while (pipe0.size() > 0 && pipe0[0].presented + LATENCY <= cycle + 1) begin
        if (pipe0[0].presented + LATENCY == cycle + 1 && !reset_next) begin
          exp_result_valid[0] = 1;
          exp_result[0] = pipe0[0];
        end
        void'(pipe0.pop_front());
      end
      while (pipe1.size() > 0 && pipe1[0].presented + LATENCY <= cycle + 1) begin
        if (pipe1[0].presented + LATENCY == cycle + 1 && !reset_next) begin
          exp_result_valid[1] = 1;
          exp_result[1] = pipe1[0];
        end
        void'(pipe1.pop_front());
      end
    endfunction

  endclass

  // RING NODE
  typedef struct packed {
    bit          valid;
    bit          start;
    logic [15:0] data;
    int          tag;
  } flit_t;

  // Crossing and read buffer bounds, in ring cycles after the data flit that starts an access.
  // The crossing stays busy at least two cycles (two synchronizer stages on the acknowledge)
  // and is idle again after twelve at most unless the core is in reset.
  localparam int CROSS_BUSY_MIN = 2;
  localparam int CROSS_IDLE_MAX = 12;

  localparam int BUFFER_EMPTY       = 0;
  localparam int BUFFER_OUTSTANDING = 1;
  localparam int BUFFER_DATA        = 2;

  // REFERENCE MODEL OF THE RING NODE
  // Stepped once per ring cycle c with the flit that arrived in c-1 and the output of c.
  class tre_ring_model;

    int cycle;
    bit samples [3];
    int sample_count;
    bit known;

    bit         previous_header;
    bit         pending_valid;
    logic [1:0] pending_opcode;
    logic [5:0] pending_address;
    logic [1:0] pending_status;

    bit         busy;
    int         busy_from;
    int         idle_certain;
    int         buffer_state;
    logic [5:0] buffer_address;
    int         buffer_from;

    // EVENTS OF THE LAST STEP
    bit          access_started;
    bit          access_write;
    logic [5:0]  access_address;
    logic [15:0] access_data;
    bit          response_valid;
    flit_t       response;
    int          responses;
    int          busy_answers;
    int          not_ready_answers;
    int          error_answers;
    int          dropped_data;

    function new();
      cycle = 0;
      sample_count = 0;
      known = 0;
      for (int i = 0; i < 3; i++) begin
        samples[i] = 1'b1;
      end
      responses = 0;
      busy_answers = 0;
      not_ready_answers = 0;
      error_answers = 0;
      dropped_data = 0;
      access_started = 0;
      access_write = 0;
      access_address = '0;
      access_data = '0;
      response_valid = 0;
      response = '0;
      reset_node();
    endfunction

    function void reset_node();
      previous_header = 0;
      pending_valid = 0;
      pending_opcode = '0;
      pending_address = '0;
      pending_status = '0;
      busy = 0;
      busy_from = 0;
      idle_certain = 0;
      buffer_state = BUFFER_EMPTY;
      buffer_address = '0;
      buffer_from = 0;
    endfunction

    function bit in_reset_now();
      return sample_count >= 3 && !samples[1];
    endfunction

    // Called after the step of ring cycle c with the flit driven in c: whether that flit
    // starts an access at the edge that ends c. It reads the state that the step of c+1
    // reads, so it agrees with access_started of that step.
    function bit will_start(flit_t flit);
      return known && sample_count >= 2 && samples[1] === 1'b1 && flit.valid && !flit.start &&
             previous_header && pending_valid && pending_status == STATUS_DONE &&
             (pending_opcode == OP_WRITE || pending_opcode == OP_READ);
    endfunction

    function bit will_write();
      return pending_opcode == OP_WRITE;
    endfunction

    function logic [5:0] will_address();
      return pending_address;
    endfunction

    // The core is in reset: an access in the crossing cannot complete before it ends.
    function void hold_for_core();
      if (busy) begin
        idle_certain = cycle + CROSS_IDLE_MAX;
      end
    endfunction

    function string expect_flit(bit want_valid, bit want_start, logic [15:0] want_data,
                                bit out_valid, bit out_start, logic [15:0] out_data);
      if (out_valid !== want_valid || out_start !== want_start || out_data !== want_data) begin
        return $sformatf("ring output valid %b start %b data %h, expected valid %b start %b data %h",
                         out_valid, out_start, out_data, want_valid, want_start, want_data);
      end
      return "";
    endfunction

    function string step(flit_t flit, bit rst_sample, bit out_valid, bit out_start, logic [15:0] out_data);
      bit          reset_previous;
      bit          reset_current;
      string       message;
      logic [15:0] header;
      logic [1:0]  opcode;
      logic [1:0]  status;
      bit          may_done;
      bit          may_other;
      logic [1:0]  other;
      int          arrival;

      cycle++;
      samples[2] = samples[1];
      samples[1] = samples[0];
      samples[0] = rst_sample;
      sample_count++;
      access_started = 0;
      response_valid = 0;
      message = "";
      if (sample_count < 3) begin
        return "";
      end
      reset_previous = !samples[2];
      reset_current = !samples[1];
      if (reset_previous) begin
        known = 1;
      end
      if (!known) begin
        return "";
      end
      arrival = cycle - 1;

      if (reset_previous) begin
        reset_node();
        return expect_flit(0, 0, '0, out_valid, out_start, out_data);
      end

      response_valid = flit.valid;
      response.valid = out_valid;
      response.start = out_start;
      response.data = out_data;
      response.tag = flit.tag;

      if (!flit.valid) begin
        previous_header = 0;
        pending_valid = 0;
        message = expect_flit(0, 0, '0, out_valid, out_start, out_data);
      end else if (flit.start) begin
        header = flit.data;
        previous_header = 1;
        pending_valid = 0;
        if (header[15]) begin
          message = expect_flit(1, 1, header, out_valid, out_start, out_data);
        end else if (header[12:6] != 0) begin
          message = expect_flit(1, 1, {header[15:13], header[12:6] - 7'd1, header[5:0]}, out_valid, out_start, out_data);
        end else if (reset_current) begin
          pending_valid = 0;
        end else begin
          opcode = header[14:13];
          may_other = 0;
          may_done = 0;
          other = STATUS_ERROR;
          if (opcode == OP_WRITE || opcode == OP_READ) begin
            other = STATUS_BUSY;
            if (!busy) begin
              may_done = 1;
            end else if (arrival <= busy_from + CROSS_BUSY_MIN - 1) begin
              may_other = 1;
            end else if (arrival >= idle_certain) begin
              may_done = 1;
            end else begin
              may_done = 1;
              may_other = 1;
            end
          end else if (opcode == OP_FETCH) begin
            other = (buffer_state == BUFFER_EMPTY) ? STATUS_ERROR : STATUS_NOT_READY;
            if (buffer_state == BUFFER_DATA) begin
              may_done = 1;
            end else if (buffer_state == BUFFER_EMPTY) begin
              may_other = 1;
            end else if (arrival <= buffer_from + CROSS_BUSY_MIN - 1) begin
              may_other = 1;
            end else if (arrival >= idle_certain) begin
              may_done = 1;
            end else begin
              may_done = 1;
              may_other = 1;
            end
          end else begin
            may_other = 1;
          end
          status = out_data[14:13];
          if (out_valid !== 1'b1 || out_start !== 1'b1 || out_data[15] !== 1'b1 || out_data[12:6] !== 7'd0 ||
              !((may_done && status === STATUS_DONE) || (may_other && status === other))) begin
            message = $sformatf("ring response to header %h: valid %b start %b flit %h, expected a response with status %s",
                                header, out_valid, out_start, out_data,
                                (may_done && may_other) ? $sformatf("done or %0d", other) :
                                may_done ? "done" : $sformatf("%0d", other));
          end else if (opcode == OP_FETCH && status == STATUS_DONE && out_data[5:0] !== buffer_address) begin
            message = $sformatf("fetch response address %h, expected the buffered read's address %h",
                                out_data[5:0], buffer_address);
          end else if (!(opcode == OP_FETCH && status == STATUS_DONE) && out_data[5:0] !== header[5:0]) begin
            message = $sformatf("response address %h, expected %h", out_data[5:0], header[5:0]);
          end
          if (message == "") begin
            responses++;
            case (status)
              STATUS_BUSY: busy_answers++;
              STATUS_NOT_READY: not_ready_answers++;
              STATUS_ERROR: error_answers++;
              default: ;
            endcase
            if (status == STATUS_DONE && (opcode == OP_WRITE || opcode == OP_READ)) begin
              busy = 0;
            end
            if (status == STATUS_DONE && opcode == OP_FETCH) begin
              buffer_state = BUFFER_DATA;
            end
            pending_valid = 1;
            pending_opcode = opcode;
            pending_address = header[5:0];
            pending_status = status;
          end
        end
      end else begin
        if (previous_header) begin
          if (pending_valid && pending_status == STATUS_DONE && pending_opcode == OP_FETCH) begin
            if (out_valid !== 1'b1 || out_start !== 1'b0 || $isunknown(out_data)) begin
              message = $sformatf("fetch data flit: valid %b start %b data %h", out_valid, out_start, out_data);
            end
            buffer_state = BUFFER_EMPTY;
          end else begin
            message = expect_flit(1, 0, flit.data, out_valid, out_start, out_data);
          end
          if (pending_valid && pending_status == STATUS_DONE && (pending_opcode == OP_WRITE || pending_opcode == OP_READ)) begin
            access_started = 1;
            access_write = (pending_opcode == OP_WRITE);
            access_address = pending_address;
            access_data = flit.data;
            busy = 1;
            busy_from = cycle;
            idle_certain = cycle + CROSS_IDLE_MAX;
            if (pending_opcode == OP_READ) begin
              buffer_state = BUFFER_OUTSTANDING;
              buffer_address = pending_address;
              buffer_from = cycle;
            end
          end
        end else begin
          dropped_data++;
          message = expect_flit(0, 0, '0, out_valid, out_start, out_data);
        end
        previous_header = 0;
        pending_valid = 0;
      end

      if (reset_current) begin
        message = expect_flit(0, 0, '0, out_valid, out_start, out_data);
      end
      return message;
    endfunction

  endclass

endpackage
