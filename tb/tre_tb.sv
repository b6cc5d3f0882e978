`timescale 1ns/100fs

module tre_tb;
  import tre_ref_pkg::*;

  // RUN SETTINGS
  string test_name      = "";
  int    seed           = 1;
  real   period_ns      = 1.0;
  real   ring_period_ns = 10.0;
  real   ring_phase_ns  = 3.37;
  real   watchdog_ns    = 400000.0;
  bit    finished       = 1'b0;

  // CLOCKS, RESETS AND TEST PINS
  logic       clk        = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       rst_n      = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       scan_en    = 1'b0;
  logic [7:0] scan_in    = 8'h00;
  logic [7:0] scan_out;

  // LOOKUP AND RESULT PINS
  logic        lookup0_valid = 1'b0;
  logic        lookup1_valid = 1'b0;
  logic [2:0]  lookup0_table = 3'd0;
  logic [2:0]  lookup1_table = 3'd0;
  logic [7:0]  lookup0_row   = 8'd0;
  logic [7:0]  lookup1_row   = 8'd0;
  logic [95:0] lookup0_key   = '0;
  logic [95:0] lookup1_key   = '0;
  logic        result0_valid;
  logic        result1_valid;
  logic        result0_hit;
  logic        result1_hit;
  logic [23:0] result0_action;
  logic [23:0] result1_action;

  // UPDATE PINS
  logic        update_valid  = 1'b0;
  logic [2:0]  update_table  = 3'd0;
  logic [2:0]  update_way    = 3'd0;
  logic [7:0]  update_row    = 8'd0;
  logic [95:0] update_key    = '0;
  logic [23:0] update_action = '0;
  logic        update_ready;

  // RING PINS
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [15:0] ring_in_data  = 16'h0000;
  logic        ring_out_valid;
  logic        ring_out_start;
  logic [15:0] ring_out_data;

  // HEADER PINS
  logic         header_in_valid = 1'b0;
  logic [511:0] header_in_data  = '0;
  logic         header_out_valid;
  logic [511:0] header_out_data;

  tre dut (
    .lookup0_valid   (lookup0_valid),
    .lookup1_valid   (lookup1_valid),
    .lookup0_table   (lookup0_table),
    .lookup1_table   (lookup1_table),
    .lookup0_row     (lookup0_row),
    .lookup1_row     (lookup1_row),
    .lookup0_key     (lookup0_key),
    .lookup1_key     (lookup1_key),
    .result0_valid   (result0_valid),
    .result1_valid   (result1_valid),
    .result0_hit     (result0_hit),
    .result1_hit     (result1_hit),
    .result0_action  (result0_action),
    .result1_action  (result1_action),
    .update_valid    (update_valid),
    .update_table    (update_table),
    .update_way      (update_way),
    .update_row      (update_row),
    .update_key      (update_key),
    .update_action   (update_action),
    .update_ready    (update_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_start   (ring_in_start),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_start  (ring_out_start),
    .ring_out_data   (ring_out_data),
    .header_in_valid (header_in_valid),
    .header_in_data  (header_in_data),
    .header_out_valid(header_out_valid),
    .header_out_data (header_out_data),
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The sign-off runs always take 8. BENCH_BANKS is set only by the short runs at 7 and 9
  // banks, which build the RTL with a package copy of the same bank count.
`ifdef BENCH_BANKS
  localparam int BANKS_IN_BENCH = `BENCH_BANKS;
`else
  localparam int BANKS_IN_BENCH = 8;
`endif

  // MODELS
  tre_model      model;
  tre_ring_model ring_model;

  event core_step_done;
  event ring_step_done;

  int core_cycle = 0;
  int ring_cycle = 0;

  // CLOCK EDGES
  // The model and the planned register accesses take their times in femtoseconds from the
  // rising edges seen here, so they follow the clocks as simulated.
  longint clk_rise_fs    = 0;
  longint clk_period_fs  = 0;
  int     clk_rise_cycle = 0;     // the cycle that the last rising edge of clk ended
  longint ring_rise_fs   = 0;
  longint ring_period_fs = 0;

  // The time is copied into a variable before it is scaled, because the sign-off simulator
  // (Verilator 5.046) truncates $realtime to whole nanoseconds inside a product.
  function automatic longint now_fs();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1.0e6);
  endfunction

  function automatic void note_rise(ref longint rise_fs, ref longint period_fs);
    if (rise_fs > 0) begin
      period_fs = now_fs() - rise_fs;
    end
    rise_fs = now_fs();
  endfunction

  always @(posedge clk) begin
    note_rise(clk_rise_fs, clk_period_fs);
    clk_rise_cycle = core_cycle;
  end

  always @(posedge ring_clk) begin
    note_rise(ring_rise_fs, ring_period_fs);
  end

  // ERRORS
  int    errors = 0;
  string first_error = "";
  int    outputs_checked = 0;      // core cycles whose outputs were compared
  int    checks_executed = 0;

  // Every check passes its failing condition through here, so that it is counted
  function automatic bit fails(bit condition);
    checks_executed++;
    return condition;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  // RANDOM NUMBERS
  // A bench-owned generator keeps the stimulus the same in every simulator.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [95:0] random_key();
    logic [95:0] key;
    for (int i = 0; i < 3; i++) begin
      key[32 * i +: 32] = random32();
    end
    return key;
  endfunction

  function automatic logic [23:0] random_action();
    logic [23:0] action;
    action = 24'(random32());
    if (action == 0) begin
      action = 24'h000001;
    end
    return action;
  endfunction

  // TRAFFIC POLICY
  // The core process draws the lookups, updates and header vectors of every cycle from these.
  int       lookup_percent     = 0;
  bit [7:0] lookup_tables      = 8'h00;
  int       frozen_table [2]   = '{-1, -1};
  int       hit_percent        = 60;
  int       contention_percent = 0;
  int       update_percent     = 0;
  bit [7:0] update_tables      = 8'h00;
  int       unused_way_percent = 0;
  int       empty_action_percent = 3;
  int       row_low            = 0;
  int       row_high           = 255;
  int       header_percent     = 70;
  bit          frozen_fixed = 1'b0;     // port 0 looks up fixed rows with fixed keys while frozen
  int          frozen_row [2] = '{0, 0};
  logic [95:0] frozen_key [2] = '{96'd0, 96'd0};
  int          watch_table   = -1;      // results of port 0 for this table are counted
  int          watch_results = 0;
  int          watch_misses  = 0;
  bit       update_hold        = 1'b0;

  // Lookups staged by a test for the next cycle; they take the place of the traffic
  bit          stage_valid [2] = '{1'b0, 1'b0};
  bit          stage_lookup [2] = '{1'b0, 1'b0};
  logic [2:0]  stage_table [2] = '{3'd0, 3'd0};
  logic [7:0]  stage_row [2] = '{8'd0, 8'd0};
  logic [95:0] stage_key [2] = '{96'd0, 96'd0};

  update_t update_queue [$];
  int      updates_offered  = 0;
  int      updates_accepted = 0;

  // SCOREBOARD STATE
  int lookups_issued   = 0;
  int results_checked  = 0;
  int hits_seen        = 0;
  int dual_resolved    = 0;
  int issued [2][$];
  int latency_min      = 1 << 30;
  int latency_max      = 0;
  bit measuring        = 1'b0;
  int measure_from     = 0;
  int measure_to       = 0;
  int measure_results  = 0;
  int new_version_from [TABLES];
  int old_version_until [TABLES];
  int flip_epoch [TABLES];
  int first_new_lookup = 0;

  // HEADER STIMULUS AND ITS LAST CHECKED OUTPUT
  int header_vectors = 0;

  // CORE CYCLE
  // At the falling edge of clk in cycle n: check the outputs of n, drive the inputs of n,
  // and step the model through the rising edge that ends n.
  always @(negedge clk) begin
    core_cycle = core_cycle + 1;
    if (model != null) begin
      check_core();
      drive_core();
      step_core();
    end
    ->core_step_done;
  end

  function automatic logic [95:0] pick_key(int table_id, int row);
    logic [95:0] key;
    logic [23:0] action;
    int          ways [$];
    int          way;
    if (chance(hit_percent)) begin
      for (int w = 0; w < WAYS; w++) begin
        if (model.active_bank_of(table_id, w) != 15) begin
          ways.push_back(w);
        end
      end
      if (ways.size() > 0) begin
        way = ways[random_range(0, ways.size() - 1)];
        if (model.stored_entry(table_id, way, row, key, action)) begin
          return key;
        end
      end
    end
    return random_key();
  endfunction

  function automatic int pick_table(bit [7:0] tables, int avoid);
    int candidates [$];
    for (int t = 0; t < TABLES; t++) begin
      if (tables[t] && t != avoid) begin
        candidates.push_back(t);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  function automatic void draw_update();
    update_t entry;
    int      table_id;
    int      ways [$];
    table_id = pick_table(update_tables, -1);
    if (table_id < 0) begin
      return;
    end
    for (int w = 0; w < WAYS; w++) begin
      if (model.desc[table_id][0][w] != 15 || model.desc[table_id][1][w] != 15) begin
        ways.push_back(w);
      end
    end
    entry.table_id = 3'(table_id);
    if (ways.size() == 0 || chance(unused_way_percent)) begin
      entry.way = 3'(random_range(0, WAYS - 1));
    end else begin
      entry.way = 3'(ways[random_range(0, ways.size() - 1)]);
    end
    entry.row = 8'(random_range(row_low, row_high));
    entry.key = random_key();
    entry.action = chance(empty_action_percent) ? 24'h000000 : random_action();
    update_queue.push_back(entry);
  endfunction

  task automatic drive_core();
    bit          valid [2];
    logic [2:0]  table_id [2];
    logic [7:0]  row [2];
    logic [95:0] key [2];
    int          pick;
    int          other;

    // LOOKUPS
    for (int p = 0; p < 2; p++) begin
      bit staged;
      staged = stage_lookup[p] && stage_valid[p];
      valid[p] = 1'b0;
      table_id[p] = 3'(random32());
      row[p] = 8'(random32());
      key[p] = random_key();
      other = (p == 1 && valid[0]) ? int'(table_id[0]) : -1;
      if (stage_lookup[p]) begin
        valid[p] = stage_valid[p];
        table_id[p] = stage_table[p];
        row[p] = stage_row[p];
        key[p] = stage_key[p];
        stage_lookup[p] = 1'b0;
        stage_valid[p] = 1'b0;
      end else if (frozen_table[p] >= 0) begin
        valid[p] = 1'b1;
        table_id[p] = 3'(frozen_table[p]);
      end else if (lookup_tables != 0 && chance(lookup_percent)) begin
        if (other >= 0 && chance(contention_percent) && lookup_tables[other]) begin
          pick = other;
        end else begin
          pick = pick_table(lookup_tables & ~(8'(frozen_table[0] >= 0 ? (1 << frozen_table[0]) : 0)), other);
        end
        if (pick >= 0) begin
          valid[p] = 1'b1;
          table_id[p] = 3'(pick);
        end
      end
      if (valid[p] && !staged) begin
        row[p] = 8'(random_range(row_low, row_high));
        key[p] = pick_key(int'(table_id[p]), int'(row[p]));
        if (p == 0 && frozen_fixed && frozen_table[0] >= 0) begin
          row[p] = 8'(frozen_row[core_cycle % 2]);
          key[p] = frozen_key[core_cycle % 2];
        end
      end
    end
    lookup0_valid = valid[0];
    lookup0_table = table_id[0];
    lookup0_row = row[0];
    lookup0_key = key[0];
    lookup1_valid = valid[1];
    lookup1_table = table_id[1];
    lookup1_row = row[1];
    lookup1_key = key[1];

    // UPDATES
    if (update_queue.size() < 2 && chance(update_percent)) begin
      draw_update();
    end
    if (update_queue.size() > 0 && !update_hold) begin
      update_valid = 1'b1;
      update_table = update_queue[0].table_id;
      update_way = update_queue[0].way;
      update_row = update_queue[0].row;
      update_key = update_queue[0].key;
      update_action = update_queue[0].action;
    end else begin
      update_valid = 1'b0;
      update_table = 3'(random32());
      update_way = 3'(random32());
      update_row = 8'(random32());
      update_key = random_key();
      update_action = 24'(random32());
    end

    // HEADER VECTORS
    header_in_valid = chance(header_percent);
    if (header_percent > 0) begin
      for (int i = 0; i < 16; i++) begin
        header_in_data[32 * i +: 32] = random32();
      end
    end
  endtask

  task automatic step_core();
    model.in_rst_n = rst_n;
    model.in_lookup_valid[0] = lookup0_valid;
    model.in_lookup_table[0] = lookup0_table;
    model.in_lookup_row[0] = lookup0_row;
    model.in_lookup_key[0] = lookup0_key;
    model.in_lookup_valid[1] = lookup1_valid;
    model.in_lookup_table[1] = lookup1_table;
    model.in_lookup_row[1] = lookup1_row;
    model.in_lookup_key[1] = lookup1_key;
    model.in_update_valid = update_valid;
    model.in_update = '{table_id: update_table, way: update_way, row: update_row, key: update_key, action: update_action};
    model.in_header_valid = header_in_valid;
    model.in_header_data = header_in_data;
    model.step(core_cycle, clk_rise_fs + clk_period_fs);
    if (update_valid) begin
      updates_offered++;
    end
    if (model.update_taken) begin
      updates_accepted++;
      void'(update_queue.pop_front());
    end
    if (model.in_reset_now()) begin
      issued[0].delete();
      issued[1].delete();
    end else begin
      if (lookup0_valid) begin
        issued[0].push_back(core_cycle);
        lookups_issued++;
      end
      if (lookup1_valid) begin
        issued[1].push_back(core_cycle);
        lookups_issued++;
      end
    end
    if (header_in_valid) begin
      header_vectors++;
    end
  endtask

  // CORE OUTPUT CHECKS
  task automatic check_result(int port, logic valid, logic hit, logic [23:0] action);
    lookup_t e;
    bit      want;
    bit      primary;
    bit      alternative;
    int      table_id;
    int      latency;
    want = model.exp_result_valid[port];
    e = model.exp_result[port];
    if (fails(valid !== want)) begin
      fail($sformatf("result%0d_valid %b, expected %b (interface note, section Lookup and result: one result per lookup, seven cycles after it)",
                     port, valid, want));
      return;
    end
    if (valid !== 1'b1) begin
      if (fails(hit !== 1'b0 || action !== 24'h0)) begin
        fail($sformatf("result%0d hit %b action %h while valid is 0, expected 0 (interface note, section Ports)", port, hit, action));
      end
      return;
    end
    results_checked++;
    if (issued[port].size() > 0) begin
      latency = core_cycle - issued[port].pop_front();
      if (measuring && core_cycle >= measure_from && core_cycle <= measure_to) begin
        measure_results++;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
    primary = (hit === e.hit) && (action === e.action);
    alternative = e.dual && (hit === e.alt_hit) && (action === e.alt_action);
    if (fails(!primary && !alternative)) begin
      fail($sformatf("result%0d of the lookup of table %0d row %0d key %h presented in cycle %0d: hit %b action %h, expected hit %b action %h%s (interface note, section Lookup and result)",
                     port, e.table_id, e.row, e.key, e.presented, hit, action, e.hit, e.action,
                     e.dual ? $sformatf(" or, after the flip, hit %b action %h", e.alt_hit, e.alt_action) : ""));
      if (errors <= 5) begin
        $display("  ways of the row now:%s", model.describe(e));
      end
      return;
    end
    if (hit === 1'b1) begin
      hits_seen++;
    end
    if (port == 0 && int'(e.table_id) == watch_table) begin
      watch_results++;
      if (hit !== 1'b1) begin
        watch_misses++;
      end
    end
    if (e.dual && primary != alternative) begin
      table_id = int'(e.table_id);
      if (flip_epoch[table_id] != model.flip_lo) begin
        flip_epoch[table_id] = model.flip_lo;
        new_version_from[table_id] = 1 << 30;
        old_version_until[table_id] = -1;
      end
      if (alternative) begin
        dual_resolved++;
        model.took_alternative(e);
        if (e.presented < new_version_from[table_id]) begin
          new_version_from[table_id] = e.presented;
          first_new_lookup = e.presented;
        end
      end else if (e.presented > old_version_until[table_id]) begin
        old_version_until[table_id] = e.presented;
      end
      if (fails(old_version_until[table_id] > new_version_from[table_id])) begin
        fail($sformatf("table %0d: the lookup of cycle %0d used the old version after the lookup of cycle %0d used the new one (plan, section Migration engine: a flip applies at one edge)",
                       table_id, old_version_until[table_id], new_version_from[table_id]));
      end
    end
  endtask

  task automatic check_core();
    if (!model.known) begin
      return;
    end
    outputs_checked++;
    if (fails($isunknown({result0_valid, result1_valid, update_ready, header_out_valid}))) begin
      fail($sformatf("control output unknown after reset: result valids %b%b update_ready %b header_out_valid %b",
                     result0_valid, result1_valid, update_ready, header_out_valid));
    end
    check_result(0, result0_valid, result0_hit, result0_action);
    check_result(1, result1_valid, result1_hit, result1_action);
    if (fails(update_ready !== model.exp_ready)) begin
      fail($sformatf("update_ready %b, expected %b (plan, section Update path: two-entry skid buffer with a registered ready; interface note, section Resets)",
                     update_ready, model.exp_ready));
    end
    if (fails(header_out_valid !== model.exp_header_valid)) begin
      fail($sformatf("header_out_valid %b, expected %b (interface note, section Header bus)", header_out_valid, model.exp_header_valid));
    end
    if (!model.header_data_known) begin
      model.h1_data_a = header_out_data;
      model.h1_data_b = header_out_data;
      model.exp_header_data_a = header_out_data;
      model.exp_header_data_b = header_out_data;
      model.header_data_known = 1'b1;
    end else if (fails(header_out_data !== model.exp_header_data_a && header_out_data !== model.exp_header_data_b)) begin
      fail($sformatf("header_out_data %h..., expected %h... (interface note, section Header bus: two cycles, data held while valid is 0)",
                     header_out_data[511:448], model.exp_header_data_a[511:448]));
    end else if (header_out_data !== model.exp_header_data_a) begin
      model.h1_data_a = model.h1_data_b;
    end else begin
      model.h1_data_b = model.h1_data_a;
    end
    // scan_out is not judged: it is 0 in the RTL only, and the stitched netlist drives it from
    // the last flop of each chain (plan, section Scan and clock gating)
  endtask

  // RING CYCLE
  // At the falling edge of ring_clk in ring cycle c: check the output of c against the flit
  // driven in c-1, then drive the flit of c.
  flit_t ring_tx [$];
  flit_t ring_previous = '{valid: 1'b0, start: 1'b0, data: 16'h0000, tag: -1};
  flit_t ring_responses [int];
  int    ring_tag = 0;
  bit    ring_reset_request = 1'b0;
  int    ring_flits_sent = 0;
  int    accesses_started = 0;
  bit    access_predicted = 1'b0;

  always @(negedge ring_clk) begin
    string  message;
    flit_t  flit;
    ring_cycle = ring_cycle + 1;
    if (ring_model != null) begin
      message = ring_model.step(ring_previous, ring_rst_n, ring_out_valid, ring_out_start, ring_out_data);
      if (fails(message != "")) begin
        fail($sformatf("ring cycle %0d: %s (interface note, section Register ring)", ring_cycle, message));
      end
      if (ring_model.known && fails($isunknown({ring_out_valid, ring_out_start}))) begin
        fail($sformatf("ring control output unknown after reset: valid %b start %b", ring_out_valid, ring_out_start));
      end
      if (ring_previous.valid && ring_previous.tag >= 0) begin
        ring_responses[ring_previous.tag] = ring_model.response;
      end
      // The access was queued in the previous ring cycle, when its data flit was driven
      if (ring_model.access_started) begin
        accesses_started++;
      end
      if (fails(ring_model.access_started != access_predicted)) begin
        fail($sformatf("ring cycle %0d: the bench predicted %s access and the ring model saw %s",
                       ring_cycle, access_predicted ? "an" : "no", ring_model.access_started ? "one" : "none"));
      end
      access_predicted = 1'b0;
      if (rst_n !== 1'b1 || model.in_reset_now() || core_cycle < model.reset_end_cycle + 8) begin
        ring_model.hold_for_core();
      end
      ring_rst_n = !ring_reset_request;
      if (ring_tx.size() > 0) begin
        flit = ring_tx.pop_front();
      end else begin
        flit = '{valid: 1'b0, start: 1'b0, data: 16'h0000, tag: -1};
      end
      ring_in_valid = flit.valid;
      ring_in_start = flit.valid ? flit.start : 1'(random32());
      ring_in_data = flit.valid ? flit.data : 16'(random32());
      if (flit.valid) begin
        ring_flits_sent++;
      end
      // A data flit that starts an access is taken at the rising edge that ends this ring
      // cycle, and the core side sees the request two core periods after that edge at the
      // earliest. Queue it now, so that the model acts on it in that cycle and not half a
      // ring period later.
      if (ring_model.will_start(flit)) begin
        access_predicted = 1'b1;
        model.queue_access(ring_rise_fs + ring_period_fs + 2 * clk_period_fs, ring_model.will_write(),
                           ring_model.will_address(), flit.data);
      end
      ring_previous = flit;
    end
    ->ring_step_done;
  end

  // RING MASTER
  typedef struct packed {
    bit          complete;
    logic [1:0]  status;
    logic [15:0] head;
    logic [15:0] body;
  } frame_result_t;

  task automatic ring_cycles(int n);
    repeat (n) @(ring_step_done);
  endtask

  // Cycle in which the model executes a register access whose frame is queued right after
  // the ring step that comes steps ring cycles after the present one, with the node idle.
  // The data flit is driven two ring cycles after the frame is queued and taken at the
  // rising edge that ends its cycle, and the access is executed in the first core cycle
  // that ends two core periods or more after that edge.
  function automatic int access_cycle(int steps = 0);
    longint ready_fs;
    ready_fs = ring_rise_fs + longint'(steps + 3) * ring_period_fs + 2 * clk_period_fs;
    return clk_rise_cycle + int'((ready_fs - clk_rise_fs + clk_period_fs - 1) / clk_period_fs);
  endfunction

  // Checks that the last register access was executed in the cycle it was planned for
  function automatic void check_access_cycle(int planned);
    if (fails(model.last_access_cycle != planned)) begin
      fail($sformatf("bench: ring access executed in cycle %0d, planned for cycle %0d", model.last_access_cycle, planned));
    end
  endfunction

  task automatic ring_push(bit start, logic [15:0] data, output int tag);
    tag = ring_tag;
    ring_tag++;
    ring_tx.push_back('{valid: 1'b1, start: start, data: data, tag: tag});
  endtask

  task automatic ring_gap();
    ring_tx.push_back('{valid: 1'b0, start: 1'b0, data: 16'h0000, tag: -1});
  endtask

  task automatic ring_collect(int head_tag, output frame_result_t result);
    flit_t head;
    flit_t body;
    int    waited;
    waited = 0;
    while (!ring_responses.exists(head_tag + 1) && waited < 40) begin
      @(ring_step_done);
      waited++;
    end
    result = '0;
    if (!ring_responses.exists(head_tag) || !ring_responses.exists(head_tag + 1)) begin
      return;
    end
    head = ring_responses[head_tag];
    body = ring_responses[head_tag + 1];
    ring_responses.delete(head_tag);
    ring_responses.delete(head_tag + 1);
    result.head = head.data;
    result.body = body.data;
    result.status = head.data[14:13];
    result.complete = head.valid && head.start && body.valid && !body.start;
  endtask

  task automatic ring_frame(logic [15:0] header, logic [15:0] data, output frame_result_t result);
    int head_tag;
    int body_tag;
    ring_push(1'b1, header, head_tag);
    ring_push(1'b0, data, body_tag);
    ring_collect(head_tag, result);
  endtask

  task automatic ring_write(logic [5:0] address, logic [15:0] data);
    frame_result_t result;
    bit            taken;
    taken = 1'b0;
    for (int attempt = 0; attempt < 200 && !taken; attempt++) begin
      ring_frame(ring_header(OP_WRITE, 0, address), data, result);
      taken = result.complete && result.head[15] && result.status == STATUS_DONE;
      if (!taken) begin
        ring_cycles(1);
      end
    end
    if (fails(!taken)) begin
      fail($sformatf("ring write to %h not taken after 200 attempts", address));
    end
  endtask

  // A read is a read request and then fetches. The value is checked against the model at
  // the request and at the fetch, since the core access falls between the two.
  task automatic ring_read(logic [5:0] address, output logic [15:0] value, input bit check = 1'b1);
    frame_result_t result;
    logic [15:0]   low;
    logic [15:0]   low_mask;
    logic [15:0]   high;
    logic [15:0]   high_mask;
    bit            requested;
    bit            fetched;
    value = '0;
    fetched = 1'b0;
    for (int attempt = 0; attempt < 200 && !fetched; attempt++) begin
      requested = 0;
      for (int request = 0; request < 200 && !requested; request++) begin
        low = model.read_register(address, low_mask);
        ring_frame(ring_header(OP_READ, 0, address), 16'(random32()), result);
        if (result.complete && result.head[15] && result.status == STATUS_DONE) begin
          requested = 1;
        end else begin
          ring_cycles(1);
        end
      end
      if (!requested) begin
        break;
      end
      for (int fetch = 0; fetch < 200 && !fetched; fetch++) begin
        ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'(random32()), result);
        if (result.complete && result.head[15] && result.status == STATUS_DONE) begin
          value = result.body;
          high = model.read_register(address, high_mask);
          if (check) begin
            check_register(address, value, low, low_mask, high, high_mask);
          end
          fetched = 1'b1;
        end else if (result.complete && result.status == STATUS_ERROR) begin
          break;
        end else begin
          ring_cycles(1);
        end
      end
    end
    if (fails(!fetched)) begin
      fail($sformatf("ring read of %h did not complete", address));
    end
  endtask

  function automatic void check_register(logic [5:0] address, logic [15:0] value, logic [15:0] low, logic [15:0] low_mask,
                                         logic [15:0] high, logic [15:0] high_mask);
    bit ok;
    if (model.is_counter(address)) begin
      ok = (value >= low && value <= high) || value == high;
    end else begin
      ok = ((value & low_mask) == (low & low_mask)) || ((value & high_mask) == (high & high_mask));
    end
    if (fails(!ok)) begin
      fail($sformatf("register %h reads %h, expected %h (interface note, section Register map)", address, value, high));
    end
    if (address == REG_MIG_STATUS && fails(value[11:9] > 3'(ENGINE_DRAIN))) begin
      fail($sformatf("MIG_STATUS reads %h, engine state %0d is none of the listed codes (interface note, section Register map)", value, value[11:9]));
    end
  endfunction

  // CORE HELPERS
  task automatic cycles(int n);
    repeat (n) @(core_step_done);
  endtask

  // Drives rst_n a third of a period after a rising edge, so that the edge ending the next
  // cycle samples the new level.
  task automatic set_core_reset(bit level);
    @(core_step_done);
    #(period_ns * 0.8);
    rst_n = level;
  endtask

  task automatic core_reset(int length);
    set_core_reset(1'b0);
    cycles(length);
    set_core_reset(1'b1);
    cycles(3);
  endtask

  task automatic set_ring_reset(bit asserted);
    ring_reset_request = asserted;
    @(ring_step_done);
  endtask

  task automatic stage(int port, int table_id, int row, logic [95:0] key);
    stage_lookup[port] = 1'b1;
    stage_valid[port] = 1'b1;
    stage_table[port] = 3'(table_id);
    stage_row[port] = 8'(row);
    stage_key[port] = key;
  endtask

  task automatic stage_idle(int port);
    stage_lookup[port] = 1'b1;
    stage_valid[port] = 1'b0;
  endtask

  task automatic traffic_off();
    lookup_percent = 0;
    lookup_tables = 8'h00;
    frozen_table[0] = -1;
    frozen_table[1] = -1;
    update_percent = 0;
    update_tables = 8'h00;
    contention_percent = 0;
    unused_way_percent = 0;
  endtask

  // Waits until the bench has nothing left to offer and the update path is empty
  task automatic drain_updates(int limit = 5000);
    int waited;
    waited = 0;
    while ((update_queue.size() > 0 || !model.update_path_empty()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (fails(waited >= limit)) begin
      fail("update path did not drain");
    end
    cycles(2);
  endtask

  task automatic wait_table_out_of_path(int table_id, int limit = 5000);
    int waited;
    bit queued;
    waited = 0;
    do begin
      queued = 0;
      foreach (update_queue[i]) begin
        if (int'(update_queue[i].table_id) == table_id) begin
          queued = 1;
        end
      end
      if (queued || model.table_in_update_path(table_id)) begin
        cycles(1);
        waited++;
      end
    end while ((queued || model.table_in_update_path(table_id)) && waited < limit);
    if (fails(waited >= limit)) begin
      fail($sformatf("updates of table %0d did not leave the update path", table_id));
    end
  endtask

  task automatic push_update(int table_id, int way, int row, logic [95:0] key, logic [23:0] action);
    update_queue.push_back('{table_id: 3'(table_id), way: 3'(way), row: 8'(row), key: key, action: action});
  endtask

  // REGISTER HELPERS
  // A code of -1 leaves the expectation to the model alone
  task automatic expect_code(int code, string what);
    logic [15:0] value;
    ring_read(REG_MIG_STATUS, value);
    if (code >= 0 && fails(int'(value[15:12]) != code)) begin
      fail($sformatf("%s: result code %0d, expected %0d (interface note, section Result codes)", what, value[15:12], code));
    end
  endtask

  task automatic write_expect(logic [5:0] address, logic [15:0] data, int code, string what);
    ring_write(address, data);
    expect_code(code, what);
  endtask

  task automatic expect_register(logic [5:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(address, value);
    if (fails(value !== expected)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (interface note, section Register map)", what, address, value, expected));
    end
  endtask

  function automatic logic [15:0] half_of(logic [31:0] slots, int half);
    return slots[16 * half +: 16];
  endfunction

  // Writes both halves of the inactive version of a table
  task automatic write_inactive(int table_id, logic [31:0] slots, int code = 0, bit check = 1'b1);
    int version;
    version = int'(!model.active[table_id]);
    for (int half = 0; half < 2; half++) begin
      if (check) begin
        write_expect(desc_address(table_id, version, half), half_of(slots, half), code,
                     $sformatf("descriptor write of table %0d half %0d", table_id, half));
      end else begin
        ring_write(desc_address(table_id, version, half), half_of(slots, half));
      end
    end
  endtask

  // Waits until a flip that the model has started is over, with the engine idle
  task automatic wait_engine_idle(int limit = 4000);
    logic [15:0] value;
    int          waited;
    waited = 0;
    while ((model.flip_pending || model.engine_state != ENGINE_IDLE) && waited < limit) begin
      cycles(1);
      waited++;
    end
    ring_read(REG_MIG_STATUS, value);
    if (fails(value[11:9] != 3'(ENGINE_IDLE))) begin
      fail($sformatf("engine state %0d after the flip bound, expected idle (plan, section Migration engine)", value[11:9]));
    end
  endtask

  task automatic flip(int table_id, int code = 0);
    write_expect(REG_COMMAND, flip_command(table_id), code, $sformatf("FLIP of table %0d", table_id));
    if (code == CODE_DONE) begin
      wait_engine_idle();
    end
  endtask

  // Names the banks of a table through its inactive version and flips it. The table must
  // have no lookups and no updates meanwhile.
  task automatic map_table(int table_id, logic [31:0] slots);
    bit [7:0] saved_lookups;
    bit [7:0] saved_updates;
    saved_lookups = lookup_tables;
    saved_updates = update_tables;
    lookup_tables[table_id] = 1'b0;
    update_tables[table_id] = 1'b0;
    wait_table_out_of_path(table_id);
    write_inactive(table_id, slots);
    flip(table_id);
    lookup_tables = saved_lookups;
    update_tables = saved_updates;
  endtask

  function automatic logic [15:0] owned_mask();
    logic [15:0] mask;
    mask = '0;
    for (int b = 0; b < BANKS_IN_BENCH; b++) begin
      mask[b] = model.bank_named(b);
    end
    return mask;
  endfunction

  function automatic logic [15:0] all_banks_mask();
    return 16'((1 << BANKS_IN_BENCH) - 1);
  endfunction

  function automatic logic [31:0] slots_of(int way0, int way1 = 15, int way2 = 15, int way3 = 15);
    return {16'hFFFF, 4'(way3), 4'(way2), 4'(way1), 4'(way0)};
  endfunction

  // Fills rows of every mapped way of a table through the update port
  task automatic fill_table(int table_id, int first_row, int last_row);
    for (int w = 0; w < WAYS; w++) begin
      if (model.active_bank_of(table_id, w) != 15) begin
        for (int r = first_row; r <= last_row; r++) begin
          push_update(table_id, w, r, random_key(), random_action());
        end
      end
    end
  endtask

  // Waits until both clocks have run through a full reset and the banks are clean
  task automatic power_on(bit wait_clean = 1'b1);
    rst_n = 1'b0;
    ring_reset_request = 1'b1;
    cycles(40);
    set_core_reset(1'b1);
    set_ring_reset(1'b0);
    cycles(4);
    if (wait_clean) begin
      while (core_cycle < model.reset_end_cycle + 260) begin
        cycles(1);
      end
    end
  endtask

  // Looks up every row of a table on port 0, one row per cycle
  task automatic sweep_rows(int table_id, int first_row, int last_row, int port = 0);
    logic [95:0] key;
    for (int r = first_row; r <= last_row; r++) begin
      @(core_step_done);
      stage(port, table_id, r, pick_key(table_id, r));
    end
    cycles(10);
  endtask

  `include "tre_tb_tests.svh"

  // RUN
  initial begin
    model = new(BANKS_IN_BENCH);
    ring_model = new();
    for (int t = 0; t < TABLES; t++) begin
      new_version_from[t] = 1 << 30;
      old_version_until[t] = -1;
      flip_epoch[t] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    // Some runs give ring_clk a period a little off 10 ns, so that its phase against clk
    // sweeps through every value during the run.
    case (test_name)
      "reset_ring": ring_period_ns = 10.013;
      "handover":   ring_period_ns = 9.991;
      "random":     ring_period_ns = (seed % 2 == 1) ? 10.037 : 9.961;
      default:      ring_period_ns = 10.0;
    endcase
    ring_phase_ns = 1.0 + 0.37 * (seed % 7);
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    clk_period_fs = longint'(period_ns * 1.0e6);
    ring_period_fs = longint'(ring_period_ns * 1.0e6);
    model.trace = $test$plusargs("trace");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    $display("tre_tb: test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(ring_period_ns / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        #(watchdog_ns);
        if (fails(!finished)) begin
          fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
          finish_run();
        end
      end
      begin
        run_test();
        finish_run();
      end
    join_none
  end

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("tre_tb: %0d core cycles, %0d lookups, %0d results checked, %0d hits, %0d updates accepted, %0d header vectors, %0d ring flits, %0d register accesses",
             core_cycle, lookups_issued, results_checked, hits_seen, updates_accepted, header_vectors, ring_flits_sent, accesses_started);
    $display("tre_tb: model saw %0d copy reads, %0d copy writes, %0d cancels, %0d flips, %0d dual results taken as the new version, %0d clears, %0d updates dropped, %0d window entries left with no target",
             model.copy_reads, model.copy_writes, model.copy_cancels, model.flips, dual_resolved, model.clears_started, model.updates_dropped, model.released_entries);
    $display("tre_tb: ring node answered %0d requests: %0d busy, %0d not ready, %0d error; %0d data flits dropped",
             ring_model.responses, ring_model.busy_answers, ring_model.not_ready_answers, ring_model.error_answers, ring_model.dropped_data);
    $display("tre_tb: %0d checks executed", checks_executed);
    if (errors == 0 && model.known && outputs_checked > 0) begin
      $display("BENCH PASS");
    end else if (errors == 0) begin
      $display("BENCH FAIL no output was checked");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    end
    $finish(0);
  endtask

  always @(core_step_done) begin
    if (errors >= 50) begin
      finish_run();
    end
  end

endmodule
