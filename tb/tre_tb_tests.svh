  // SHARED SEQUENCES
  task automatic phase(string name);
    $display("tre_tb: cycle %0d, %s", core_cycle, name);
  endtask

  // Takes the table frozen on port 0 off that port for exactly n cycles, so that its banks
  // have n cycles without a lookup. No other source may look the table up meanwhile.
  task automatic offer_idle(int n);
    int table_id;
    table_id = frozen_table[0];
    @(core_step_done);
    if (model.trace) $display("offer of %0d idle cycles from cycle %0d, model pointer %0d", n, core_cycle + 1, model.pointer);
    frozen_table[0] = -1;
    repeat (n) @(core_step_done);
    frozen_table[0] = table_id;
    repeat (4) @(core_step_done);
  endtask

  // Offers single idle cycles until no update of the frozen table is left to write
  task automatic flush_frozen_updates(int limit = 200);
    int  table_id;
    bit  queued;
    int  offered;
    table_id = frozen_table[0];
    offered = 0;
    do begin
      queued = model.table_in_update_path(table_id);
      foreach (update_queue[i]) begin
        if (int'(update_queue[i].table_id) == table_id) begin
          queued = 1;
        end
      end
      if (queued) begin
        offer_idle(1);
        offered++;
      end
    end while (queued && offered < limit);
    if (fails(queued)) begin
      fail($sformatf("updates of table %0d still pending after %0d idle cycles", table_id, offered));
    end
  endtask

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Starts a migration of a table that is frozen on port 0 and has no update in the path,
  // then reads the status until the copy runs with the pointer at 0 (plan, section
  // Migration figure). Returns the result code.
  task automatic start_migration(int table_id, int way, int dst, output int code);
    logic [15:0] value;
    ring_write(REG_COMMAND, migrate_command(table_id, way, dst));
    code = -1;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(REG_MIG_STATUS, value);
      code = int'(value[15:12]);
      if (code != CODE_DONE || value[11:9] == 3'(ENGINE_COPY)) begin
        break;
      end
    end
    if (code != CODE_DONE) begin
      return;
    end
    if (fails(value[11:9] != 3'(ENGINE_COPY) || value[8:0] != 9'd0)) begin
      fail($sformatf("MIGRATE of table %0d: status %h while the source is looked up in every cycle, expected the copy state with the pointer at 0 (plan, section Migration engine)",
                     table_id, value));
    end
    model.sync_copy(0);
  endtask

  // Reads the copy pointer, which must equal the model's, while the source is frozen
  task automatic check_pointer(int expected);
    logic [15:0] value;
    ring_read(REG_MIG_STATUS, value);
    if (fails(int'(value[8:0]) != expected)) begin
      fail($sformatf("copy pointer %0d after %0d idle cycles of the source, expected %0d (plan, section Migration figure)",
                     value[8:0], expected, expected));
    end
  endtask

  // Offers idle cycles in steps until the copy has passed row 255, then waits for the flip
  task automatic finish_migration(int step);
    while (model.engine_state == ENGINE_COPY && model.pointer < ROWS) begin
      offer_idle(min_of(step, ROWS - model.pointer));
      cycles(6);
    end
    wait_engine_idle();
  endtask

  function automatic int find_free_bank(int avoid = -1);
    for (int b = 0; b < BANKS_IN_BENCH; b++) begin
      if (b != avoid && !model.bank_named(b) && model.clean_state(b) == 1) begin
        return b;
      end
    end
    return -1;
  endfunction

  task automatic wait_bank_clean(int bank, int limit = 2000);
    int waited;
    waited = 0;
    while (model.clean_state(bank) != 1 && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // Waits until a bank other than avoid is free and clean, and returns it
  task automatic wait_free_bank(output int bank, input int avoid = -1, input int limit = 2000);
    int waited;
    waited = 0;
    bank = find_free_bank(avoid);
    while (bank < 0 && waited < limit) begin
      cycles(1);
      waited++;
      bank = find_free_bank(avoid);
    end
    if (fails(bank < 0)) begin
      fail($sformatf("no free clean bank after %0d cycles", limit));
    end
  endtask

  task automatic quiet(int settle = 12);
    traffic_off();
    drain_updates();
    cycles(settle);
  endtask

  task automatic check_counters();
    logic [15:0] value;
    ring_read(REG_CNT_CORRECTED, value);
    ring_read(REG_CNT_UNCORRECTABLE, value);
    ring_read(REG_CNT_CONTENTION, value);
    ring_read(REG_CNT_DROPPED, value);
    ring_read(REG_FLAGS, value);
  endtask

  // WORKLOAD
  // Two lookups in every cycle to different tables, one update per cycle to a table that is
  // not looked up, and a migration measured through the ring.
  task automatic test_workload();
    logic [15:0] value;
    int          code;
    int          offered;
    int          pointer;
    int          step;
    int          start_cycle;
    int          end_cycle;
    int          measured_cycles;
    int          per_kcycle;

    power_on();
    map_table(0, slots_of(0, 1));
    map_table(1, slots_of(2));
    map_table(2, slots_of(3));
    map_table(3, slots_of(4));
    map_table(4, slots_of(5));
    map_table(5, slots_of(7));
    expect_register(REG_OWNED, 16'h00BF, "banks owned after the map is written");
    fill_table(0, 0, 63);
    fill_table(1, 0, 63);
    fill_table(2, 0, 255);
    fill_table(3, 0, 63);
    fill_table(4, 0, 63);
    fill_table(5, 0, 63);
    drain_updates();

    // SUSTAINED LOOKUPS
    row_low = 0;
    row_high = 63;
    hit_percent = 70;
    lookup_percent = 100;
    lookup_tables = 8'b0001_1011;
    frozen_table[0] = 2;
    update_percent = 100;
    update_tables = 8'b0010_0000;
    @(core_step_done);
    start_cycle = core_cycle + 1;
    measure_from = start_cycle + LATENCY;
    measure_to = 1 << 30;
    measuring = 1'b1;
    cycles(20);

    // MIGRATION FIGURE
    start_migration(2, 0, 6, code);
    if (fails(code != CODE_DONE)) begin
      fail($sformatf("MIGRATE(2, 0, 6) rejected with code %0d", code));
    end
    offered = 0;
    pointer = 0;
    while (code == CODE_DONE && pointer < ROWS && offered < 2 * ROWS) begin
      step = min_of(64, ROWS - pointer);
      offer_idle(step);
      offered += step;
      cycles(6);
      ring_read(REG_MIG_STATUS, value);
      pointer = int'(value[8:0]);
      if (fails(pointer != offered)) begin
        fail($sformatf("copy pointer %0d after %0d idle cycles of the source (plan, section Migration figure: one copy read per idle cycle)",
                       pointer, offered));
      end
    end
    wait_engine_idle();
    expect_register(REG_MIG_TARGET, {2'b0, 4'd6, 4'd3, 3'd0, 3'd2}, "MIG_TARGET after the migration");
    expect_register(REG_ACTIVE, 16'h003B, "active versions after the flip of table 2");

    // LOOKUPS OF THE MIGRATED TABLE, EVERY ROW
    frozen_table[0] = -1;
    lookup_tables = 8'b0001_1111;
    update_tables = 8'b0011_1111;
    update_percent = 60;
    for (int r = 0; r < ROWS; r++) begin
      @(core_step_done);
      stage(0, 2, r, pick_key(2, r));
    end
    cycles(400);
    end_cycle = core_cycle;
    measure_to = end_cycle + LATENCY;
    traffic_off();
    cycles(LATENCY + 2);
    measuring = 1'b0;
    drain_updates();
    check_counters();

    measured_cycles = end_cycle - start_cycle + 1;
    per_kcycle = (measure_results * 1000) / measured_cycles;
    if (fails(measure_results != 2 * measured_cycles)) begin
      fail($sformatf("%0d results in %0d cycles of two lookups each", measure_results, measured_cycles));
    end
    $display("FIGURE lookups_per_kcycle %0d", per_kcycle);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    $display("FIGURE lookup_latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE migration_idle_cycles %0d", offered);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // CORE RESET ALONE
  localparam int CLEAN_READ_CYCLE = 252;

  task automatic test_reset_core();
    logic [15:0] value;
    logic [95:0] old_keys [32];
    logic [95:0] table1_keys [2][32];
    logic [95:0] table5_keys [5][ROWS];
    logic [23:0] action;
    int          code;
    int          head_tag;
    int          data_tag;
    int          steps;
    int          release_cycle;
    int          read_cycle;
    int          read_ring_cycle;
    frame_result_t result;

    power_on();
    map_table(0, slots_of(0));
    map_table(1, slots_of(1, 2));
    map_table(5, 32'hFFF7_6543);
    fill_table(0, 0, 31);
    fill_table(1, 0, 31);
    fill_table(5, 0, 15);
    fill_table(5, 248, 255);
    drain_updates();
    for (int r = 0; r < 32; r++) begin
      void'(model.stored_entry(0, 0, r, old_keys[r], action));
      void'(model.stored_entry(1, 0, r, table1_keys[0][r], action));
      void'(model.stored_entry(1, 1, r, table1_keys[1][r], action));
    end
    for (int w = 0; w < 5; w++) begin
      for (int r = 0; r < ROWS; r++) begin
        void'(model.stored_entry(5, w, r, table5_keys[w][r], action));
      end
    end

    // MID-TRAFFIC
    row_low = 0;
    row_high = 31;
    lookup_percent = 90;
    lookup_tables = 8'b0000_0111;
    contention_percent = 10;
    update_percent = 80;
    update_tables = 8'b0000_0011;
    unused_way_percent = 10;
    cycles(200);

    // Reset asserted in a cycle with update_valid and update_ready high and results due
    do begin
      @(core_step_done);
    end while (!(model.exp_ready && update_queue.size() > 0 && model.pipe0.size() > 0 && model.pipe1.size() > 0));
    #(period_ns * 0.8);
    rst_n = 1'b0;
    $display("tre_tb: core reset asserted in cycle %0d with an update offered and %0d lookups in flight",
             core_cycle + 1, model.pipe0.size() + model.pipe1.size());

    // A FLIP whose data flit reaches the node while the core is in reset
    cycles(4);
    ring_push(1'b1, ring_header(OP_WRITE, 0, REG_COMMAND), head_tag);
    ring_push(1'b0, flip_command(3), data_tag);
    ring_collect(head_tag, result);
    if (fails(!(result.complete && result.status == STATUS_DONE))) begin
      fail("a write to an idle node while the core is in reset was not taken (interface note, section Register crossing)");
    end
    // The ring goes on: a frame for another node passes, and this node answers busy
    ring_frame(ring_header(OP_WRITE, 5, REG_COMMAND), 16'hC000, result);
    ring_frame(ring_header(OP_READ, 0, REG_ACTIVE), 16'h0000, result);
    if (fails(!(result.complete && result.status == STATUS_BUSY))) begin
      fail($sformatf("request during core reset with an access pending answered %0d, expected busy (interface note, section Core reset alone)",
                     result.status));
    end
    cycles(40);
    traffic_off();
    update_queue.delete();
    header_percent = 70;

    // CYCLE 1 AFTER RESET: lookup, update and header vector
    @(core_step_done);
    #(period_ns * 0.8);
    rst_n = 1'b1;
    while (!(model.reset_end_cycle == core_cycle + 1 && !model.exp_in_reset)) begin
      @(core_step_done);
    end
    stage(0, 0, 5, old_keys[5]);
    push_update(0, 0, 7, random_key(), random_action());
    header_percent = 100;
    @(core_step_done);
    header_percent = 70;
    if (fails(!model.update_taken)) begin
      fail("update in cycle 1 after core reset not taken (interface note, section First cycle after each reset)");
    end
    cycles(20);
    expect_register(REG_CLEAN, 16'h0000, "clean mask during the clear after reset");
    write_expect(desc_address(2, 1, 0), 16'hFFF4, CODE_NOT_CLEAN, "descriptor write during the clear after reset");
    expect_register(REG_CNT_DROPPED, 16'h0001, "dropped counter after an update in cycle 1");
    expect_register(REG_ACTIVE, 16'h0008, "FLIP pending across the core reset, executed once");
    expect_register(REG_OWNED, 16'h0000, "owned mask after reset");
    expect_register(REG_MIG_TARGET, 16'h3FC0, "MIG_TARGET after reset");
    expect_register(REG_CNT_CONTENTION, 16'h0000, "contention counter after reset");
    expect_register(REG_FLAGS, 16'h0000, "flags after reset");
    for (int address = 0; address < 32; address++) begin
      ring_read(6'(address), value);
      if (fails(value != 16'hFFFF)) begin
        fail($sformatf("descriptor %h reads %h after reset, expected FFFF", address, value));
      end
    end
    while (core_cycle < model.reset_end_cycle + 262) begin
      cycles(1);
    end
    expect_register(REG_CLEAN, all_banks_mask(), "clean mask from cycle 257 after reset");

    // The same bank mapped again holds none of the old entries
    map_table(0, slots_of(0));
    for (int r = 0; r < 32; r++) begin
      @(core_step_done);
      stage(0, 0, r, old_keys[r]);
    end
    cycles(12);

    // So do the other seven banks, at the rows that held entries
    map_table(5, 32'hFFF7_6543);
    for (int w = 0; w < 5; w++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (r < 16 || r >= 248) begin
          @(core_step_done);
          stage(0, 5, r, table5_keys[w][r]);
        end
      end
    end
    cycles(12);
    write_inactive(5, 32'hFFFF_FFFF);
    flip(5);
    map_table(1, slots_of(1, 2));
    for (int w = 0; w < 2; w++) begin
      for (int r = 0; r < 32; r++) begin
        @(core_step_done);
        stage(0, 1, r, table1_keys[w][r]);
      end
    end
    cycles(12);

    // A core reset while a migration copies
    wait_bank_clean(5);
    fill_table(1, 0, 31);
    drain_updates();
    lookup_tables = 8'b0000_0001;
    lookup_percent = 80;
    frozen_table[0] = 1;
    start_migration(1, 1, 5, code);
    offer_idle(50);
    cycles(10);
    check_pointer(50);
    lookup_percent = 100;
    update_percent = 50;
    update_tables = 8'b0000_0001;
    // The reset of at least 36 cycles is released in the cycle that lets a read of CLEAN,
    // queued at a ring step, execute in cycle 252 after the reset. The mask is still 0 in
    // every bit there, five cycles before it turns to all ones. Cycle 1 after the reset is
    // three cycles after the release.
    @(ring_step_done);
    steps = 0;
    while (access_cycle(steps) - CLEAN_READ_CYCLE - 2 < core_cycle + 38) begin
      steps++;
    end
    read_cycle = access_cycle(steps);
    read_ring_cycle = ring_cycle + steps;
    release_cycle = read_cycle - CLEAN_READ_CYCLE - 2;
    set_core_reset(1'b0);
    while (core_cycle < release_cycle - 1) begin
      cycles(1);
    end
    set_core_reset(1'b1);
    cycles(3);
    traffic_off();
    update_queue.delete();
    if (fails(read_cycle != model.reset_end_cycle + CLEAN_READ_CYCLE - 1)) begin
      fail($sformatf("bench: CLEAN read planned for cycle %0d after the reset, expected %0d",
                     read_cycle - model.reset_end_cycle + 1, CLEAN_READ_CYCLE));
    end
    while (ring_cycle < read_ring_cycle) begin
      @(ring_step_done);
    end
    ring_read(REG_CLEAN, value);
    check_access_cycle(read_cycle);
    if (fails(value != 16'h0000)) begin
      fail($sformatf("CLEAN reads %h in cycle %0d after the reset, expected 0000 (interface note, section Core reset alone: all ones from cycle 257)",
                     value, CLEAN_READ_CYCLE));
    end
    expect_register(REG_MIG_STATUS, 16'h0000, "MIG_STATUS after a core reset in the middle of a copy");
    expect_register(REG_ACTIVE, 16'h0000, "active versions after the second reset");
    while (core_cycle < model.reset_end_cycle + 262) begin
      cycles(1);
    end
    map_table(1, slots_of(5));
    fill_table(1, 0, 15);
    drain_updates();
    sweep_rows(1, 0, 15);
    check_counters();

    // A core reset while copy reads of bank 5 are in flight, with the source free of lookups
    for (int r = 0; r < 16; r++) begin
      void'(model.stored_entry(1, 0, r, table1_keys[0][r], action));
    end
    frozen_table[0] = 1;
    cycles(4);
    start_migration(1, 0, 6, code);
    frozen_table[0] = -1;
    cycles(100);
    core_reset(36);
    cycles(10);
    expect_register(REG_MIG_STATUS, 16'h0000, "MIG_STATUS after a core reset with copy reads in flight");
    while (core_cycle < model.reset_end_cycle + 262) begin
      cycles(1);
    end
    expect_register(REG_CLEAN, all_banks_mask(), "clean mask after the third reset");
    map_table(2, slots_of(6));
    map_table(3, slots_of(5));
    for (int r = 0; r < 16; r++) begin
      @(core_step_done);
      stage(0, 2, r, table1_keys[0][r]);
      stage(1, 3, r, table1_keys[0][r]);
    end
    cycles(12);
    check_counters();
  endtask

  // RING RESET ALONE
  task automatic test_reset_ring();
    logic [15:0] value;
    logic [15:0] command_before;
    int          code;
    int          tag;
    frame_result_t result;

    power_on();
    map_table(0, slots_of(0));
    map_table(2, slots_of(3));
    fill_table(0, 0, 31);
    fill_table(2, 0, 255);
    drain_updates();

    // CORE TRAFFIC AND A MIGRATION THAT RUN ACROSS THE RING RESETS
    row_low = 0;
    row_high = 31;
    lookup_percent = 90;
    lookup_tables = 8'b0000_0001;
    frozen_table[0] = 2;
    update_percent = 50;
    update_tables = 8'b0000_0001;
    unused_way_percent = 20;
    start_migration(2, 0, 6, code);
    command_before = migrate_command(2, 0, 6);
    fork
      begin
        while (model.engine_state == ENGINE_COPY && model.pointer < ROWS) begin
          cycles(40);
          offer_idle(min_of(12, ROWS - model.pointer));
        end
      end
    join_none

    // RESET AT EVERY FLIT POSITION
    // Each read request carries a data word that reads as a write header to COMMAND, and each
    // frame for another node a header that reads as MIGRATE(2, 0, 6). A node that pairs
    // flits wrongly would change COMMAND or the result code.
    for (int assert_at = 0; assert_at < 4; assert_at++) begin
      for (int release_at = 0; release_at < 4; release_at++) begin
        for (int i = 0; i < 12; i++) begin
          ring_push(1'b1, ring_header(OP_READ, 0, REG_ACTIVE), tag);
          ring_push(1'b0, ring_header(OP_WRITE, 0, REG_COMMAND), tag);
          ring_push(1'b1, 16'h4182, tag);
          ring_push(1'b0, 16'(random32()), tag);
        end
        ring_cycles(6 + assert_at);
        ring_reset_request = 1'b1;
        ring_cycles(4 + release_at);
        ring_reset_request = 1'b0;
        while (ring_tx.size() > 0) begin
          ring_cycles(1);
        end
        ring_cycles(4);
        ring_responses.delete();
        expect_register(REG_COMMAND, command_before, $sformatf("COMMAND after a ring reset at positions %0d and %0d", assert_at, release_at));
      end
    end
    expect_code(CODE_DONE, "result code after the ring resets");

    // FETCH AFTER A RING RESET THAT LOST THE READ
    ring_frame(ring_header(OP_READ, 0, REG_CONFIG), 16'h0000, result);
    ring_cycles(1);
    set_ring_reset(1'b1);
    ring_cycles(5);
    set_ring_reset(1'b0);
    ring_cycles(2);
    ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'h0000, result);
    if (fails(!(result.complete && result.status == STATUS_ERROR))) begin
      fail($sformatf("fetch after a ring reset answered %0d, expected error (interface note, section First cycle after each reset)", result.status));
    end
    ring_frame(ring_header(OP_WRITE, 0, REG_FLAGS), 16'h0000, result);
    if (fails(!(result.complete && result.status == STATUS_DONE))) begin
      fail($sformatf("write after a ring reset answered %0d, expected done", result.status));
    end
    ring_read(REG_CONFIG, value);
    if (fails(value != 16'(BANKS_IN_BENCH))) begin
      fail($sformatf("CONFIG reads %h", value));
    end

    // A WRITE ALREADY HANDED TO THE CORE COMPLETES ACROSS A RING RESET
    update_tables = 8'b0000_0000;
    drain_updates();
    cycles(10);
    ring_read(REG_CNT_DROPPED, value);
    ring_push(1'b1, ring_header(OP_WRITE, 0, REG_CNT_DROPPED), tag);
    ring_push(1'b0, 16'h1234, tag);
    ring_cycles(2);
    set_ring_reset(1'b1);
    ring_cycles(5);
    set_ring_reset(1'b0);
    ring_cycles(3);
    ring_responses.delete();
    expect_register(REG_CNT_DROPPED, 16'h0000, "counter cleared by a write handed to the core before a ring reset");

    // The migration finishes on its own clock
    while (model.engine_state == ENGINE_COPY && model.pointer < ROWS) begin
      cycles(20);
    end
    wait_engine_idle();
    frozen_table[0] = -1;
    lookup_tables = 8'b0000_0101;
    cycles(300);
    quiet();
    sweep_rows(2, 0, 255);
    check_counters();
  endtask

  // CONTENTION
  task automatic test_contention();
    logic [15:0] value;

    power_on();
    map_table(0, slots_of(0, 1));
    map_table(1, slots_of(2));
    fill_table(0, 0, 31);
    fill_table(1, 0, 31);
    drain_updates();

    // MIXED TRAFFIC WITH CONTENTION
    row_low = 0;
    row_high = 31;
    lookup_percent = 95;
    lookup_tables = 8'b1000_0011;
    contention_percent = 40;
    update_percent = 40;
    update_tables = 8'b0000_0011;
    cycles(600);
    quiet();
    if (fails(model.cnt_contention == 0)) begin
      fail("no contention cycle was produced");
    end
    expect_register(REG_FLAGS, 16'h0001, "sticky contention flag");
    ring_read(REG_CNT_CONTENTION, value);

    // FLAG AND COUNTER CLEARING
    ring_write(REG_FLAGS, 16'h0000);
    expect_register(REG_FLAGS, 16'h0001, "contention flag after writing 0");
    ring_write(REG_FLAGS, 16'h0001);
    expect_register(REG_FLAGS, 16'h0000, "contention flag after writing 1");
    ring_write(REG_CNT_CONTENTION, 16'h5A5A);
    expect_register(REG_CNT_CONTENTION, 16'h0000, "contention counter after a write");

    // CONTENTION ON A TABLE WITHOUT BANKS, AND EXACT COUNTS
    for (int i = 0; i < 10; i++) begin
      @(core_step_done);
      stage(0, 7, i, random_key());
      stage(1, 7, i, random_key());
    end
    for (int i = 0; i < 5; i++) begin
      @(core_step_done);
      stage(0, 0, i, pick_key(0, i));
      stage(1, 0, i, pick_key(0, i));
    end
    cycles(12);
    expect_register(REG_CNT_CONTENTION, 16'd15, "contention counter after 15 cycles of contention");
    expect_register(REG_FLAGS, 16'h0001, "contention flag set again");

    // SATURATION
    lookup_tables = 8'b0000_0001;
    frozen_table[0] = 0;
    frozen_table[1] = 0;
    cycles(65540);
    frozen_table[0] = -1;
    frozen_table[1] = -1;
    cycles(12);
    expect_register(REG_CNT_CONTENTION, 16'hFFFF, "contention counter stops at FFFF");
    ring_write(REG_CNT_CONTENTION, 16'h0000);
    expect_register(REG_CNT_CONTENTION, 16'h0000, "contention counter cleared after saturation");
    for (int i = 0; i < 3; i++) begin
      @(core_step_done);
      stage(0, 1, i, pick_key(1, i));
      stage(1, 1, i, pick_key(1, i));
    end
    cycles(12);
    expect_register(REG_CNT_CONTENTION, 16'd3, "contention counter counts again after clearing");
    check_counters();
  endtask

  // ERROR CORRECTION
  function automatic logic [127:0] code_bit(int position);
    logic [127:0] mask;
    mask = '0;
    mask[position] = 1'b1;
    return mask;
  endfunction

  // Flips bits of the stored codeword of a row, in the macro and in the model alike
  // The macro applies the request at its next rising edge, and the model has already
  // stepped through the edge that follows a falling edge, so this waits for that edge.
  task automatic inject(int bank, int row, logic [127:0] mask);
    @(core_step_done);
    @(posedge clk);
    #(period_ns * 0.1);
    if (mask[63:0] != 0) begin
      tre_sram_fault_pkg::inject(bank, 1'b0, row, mask[63:0]);
    end
    if (mask[127:64] != 0) begin
      tre_sram_fault_pkg::inject(bank, 1'b1, row, mask[127:64]);
    end
    model.inject(bank, row, mask);
    if (model.trace) $display("bench: cycle %0d error injected in bank %0d row %0d, mask %h", core_cycle, bank, row, mask);
  endtask

  task automatic test_ecc();
    logic [95:0] key;
    logic [23:0] action;
    int          code;
    int          first;
    int          second;

    power_on();
    hit_percent = 100;
    map_table(0, slots_of(0, 1));
    map_table(1, slots_of(2));
    // Both ways of table 0 hold the same key in every row, with different actions
    for (int r = 0; r < ROWS; r++) begin
      key = random_key();
      push_update(0, 0, r, key, random_action());
      push_update(0, 1, r, key, random_action());
    end
    fill_table(1, 0, 63);
    drain_updates();

    // SINGLE ERRORS AT EVERY CODEWORD BIT
    // Row r of bank 0 gets an error in bit r, so every correction path is used once.
    for (int r = 0; r < 128; r++) begin
      inject(0, r, code_bit(r));
    end
    sweep_rows(0, 0, 127);
    sweep_rows(0, 0, 127, 1);
    quiet();
    check_counters();

    // DOUBLE ERRORS
    // Way 0 never hits on an uncorrectable row, so way 1 answers.
    for (int r = 128; r < 192; r++) begin
      first = random_range(0, 127);
      second = (first + random_range(1, 127)) % 128;
      inject(0, r, code_bit(first) | code_bit(second));
    end
    inject(0, 192, code_bit(3) | code_bit(17));
    inject(0, 193, code_bit(60) | code_bit(74));
    inject(0, 194, code_bit(5) | code_bit(127));
    inject(0, 195, code_bit(120) | code_bit(126));
    // Errors in both ways of one row are counted twice in one lookup
    inject(0, 196, code_bit(40));
    inject(1, 196, code_bit(90));
    inject(0, 197, code_bit(41) | code_bit(42));
    inject(1, 197, code_bit(100) | code_bit(101));
    inject(0, 198, code_bit(7));
    inject(1, 198, code_bit(8) | code_bit(9));
    sweep_rows(0, 128, 199);
    quiet();
    check_counters();
    ring_write(REG_CNT_CORRECTED, 16'h0000);
    ring_write(REG_CNT_UNCORRECTABLE, 16'hFFFF);
    check_counters();

    // An update rewrites the row and removes its error
    push_update(0, 0, 192, random_key(), random_action());
    push_update(0, 0, 10, random_key(), random_action());
    drain_updates();
    sweep_rows(0, 190, 194);
    sweep_rows(0, 8, 12);
    // An error in an empty row is still counted and never hits
    push_update(1, 0, 40, random_key(), 24'h000000);
    drain_updates();
    inject(2, 40, code_bit(50));
    sweep_rows(1, 38, 42);
    quiet();
    check_counters();

    // A ROW IS COPIED WITH ITS ERROR
    inject(2, 20, code_bit(33));
    inject(2, 21, code_bit(33) | code_bit(99));
    inject(2, 22, code_bit(127));
    lookup_tables = 8'b0000_0001;
    lookup_percent = 50;
    row_low = 0;
    row_high = 63;
    frozen_table[0] = 1;
    start_migration(1, 0, 6, code);
    finish_migration(64);
    frozen_table[0] = -1;
    quiet();
    ring_write(REG_CNT_CORRECTED, 16'h0000);
    ring_write(REG_CNT_UNCORRECTABLE, 16'h0000);
    sweep_rows(1, 18, 24);
    sweep_rows(1, 18, 24, 1);
    quiet();
    check_counters();

    // SINGLE ERRORS AT EVERY BIT OF EVERY BANK
    // Every way gets fresh entries with keys of its own, so that a lookup with the key of one
    // way is answered by that way alone. Row r of every bank then gets an error in bit r.
    wait_bank_clean(2);
    map_table(2, 32'hFFF7_5432);
    fill_table(0, 0, 127);
    fill_table(1, 0, 127);
    fill_table(2, 0, 127);
    drain_updates();
    for (int b = 0; b < BANKS_IN_BENCH; b++) begin
      for (int r = 0; r < 128; r++) begin
        inject(b, r, code_bit(r));
      end
    end
    for (int t = 0; t < 3; t++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (model.active_bank_of(t, w) != 15) begin
          for (int r = 0; r < 128; r++) begin
            void'(model.stored_entry(t, w, r, key, action));
            @(core_step_done);
            stage(0, t, r, key);
          end
        end
      end
    end
    cycles(12);
    quiet();
    check_counters();

    // SEVERAL BANKS REPORT IN ONE CYCLE
    // Table 0 reads banks 0 and 1, table 1 bank 6 and table 2 banks 2, 3, 4, 5 and 7. Row 220
    // holds a double error in every bank, row 221 in banks 2 to 5 with a single one in bank 7,
    // row 222 a single error in every bank, and row 223 single errors in banks 2 to 5 with a
    // double one in bank 7. Each cycle below adds between one and seven to a counter.
    ring_write(REG_CNT_CORRECTED, 16'h0000);
    ring_write(REG_CNT_UNCORRECTABLE, 16'h0000);
    for (int b = 0; b < BANKS_IN_BENCH; b++) begin
      inject(b, 220, code_bit(b) | code_bit(64 + b));
      inject(b, 222, code_bit(30 + b));
      if (b != 0 && b != 1 && b != 6) begin
        inject(b, 221, (b == 7) ? code_bit(100) : code_bit(b) | code_bit(90 + b));
        inject(b, 223, (b == 7) ? code_bit(11) | code_bit(12) : code_bit(40 + b));
      end
    end
    cycles(4);
    @(core_step_done);
    stage(0, 2, 220, random_key());
    @(core_step_done);
    stage(0, 2, 220, random_key());
    stage(1, 0, 220, random_key());
    @(core_step_done);
    stage(0, 2, 220, random_key());
    stage(1, 1, 220, random_key());
    @(core_step_done);
    stage(0, 2, 221, random_key());
    @(core_step_done);
    stage(0, 2, 222, random_key());
    stage(1, 0, 222, random_key());
    @(core_step_done);
    stage(0, 2, 222, random_key());
    stage(1, 1, 222, random_key());
    @(core_step_done);
    stage(0, 2, 223, random_key());
    @(core_step_done);
    stage(0, 2, 222, random_key());
    cycles(12);
    expect_register(REG_CNT_UNCORRECTABLE, 16'd23, "uncorrectable errors of up to seven banks in one cycle");
    expect_register(REG_CNT_CORRECTED, 16'd23, "corrected errors of up to seven banks in one cycle");
    check_counters();
  endtask

  // RESULT CODES AND THEIR ORDER
  task automatic test_migrate_cmds();
    logic [15:0] value;
    int          code;

    power_on();
    map_table(0, slots_of(0, 1));
    map_table(1, slots_of(2));
    map_table(2, slots_of(3));
    fill_table(0, 0, 15);
    fill_table(1, 0, 15);
    fill_table(2, 0, 127);
    drain_updates();

    // READ-ONLY AND UNLISTED REGISTERS
    expect_register(REG_CONFIG, 16'(BANKS_IN_BENCH), "CONFIG");
    expect_register(6'h30, 16'h0000, "unlisted address");
    ring_write(REG_ACTIVE, 16'h00FF);
    ring_write(REG_OWNED, 16'h0000);
    ring_write(6'h3F, 16'hFFFF);
    expect_register(REG_ACTIVE, {13'b0, model.active[2], model.active[1], model.active[0]}, "ACTIVE after a write to it");
    expect_register(REG_OWNED, 16'h000F, "OWNED after a write to it");
    expect_code(CODE_DONE, "result code after writes to read-only registers");

    // DESCRIPTOR WRITES, ONE CHECK AT A TIME
    write_expect(desc_address(3, 0, 0), 16'hFFF4, CODE_ACTIVE_VERSION, "write to the active version");
    for (int bank = BANKS_IN_BENCH; bank < 15; bank++) begin
      write_expect(desc_address(3, 1, 0), {12'hFFF, 4'(bank)}, CODE_BAD_BANK, $sformatf("bank %0d", bank));
    end
    write_expect(desc_address(3, 1, 0), 16'hFF44, CODE_BANK_TWICE, "one bank in two slots");
    write_expect(desc_address(3, 1, 0), 16'hFFF0, CODE_BANK_OWNED, "bank of another table");
    write_expect(desc_address(3, 1, 0), 16'hFFF4, CODE_DONE, "bank 4 into table 3");
    write_expect(desc_address(3, 1, 1), 16'hFFF4, CODE_BANK_TWICE, "bank 4 in both halves");
    write_expect(desc_address(3, 1, 0), 16'hFF4F, CODE_SLOT_MOVED, "bank 4 moved to slot 1");
    write_expect(desc_address(0, int'(!model.active[0]), 0), 16'hFF01, CODE_SLOT_MOVED, "two ways of table 0 swapped");
    ring_write(desc_address(3, 1, 0), 16'hFFFF);
    ring_read(REG_CLEAN, value);
    if (fails(value[4])) begin
      fail("bank 4 reads clean right after it was removed (plan, section Clean banks and the clear engine)");
    end
    write_expect(desc_address(3, 1, 0), 16'hFFF4, CODE_NOT_CLEAN, "bank 4 while it is cleared");
    expect_register(REG_OWNED, 16'h000F, "OWNED after bank 4 was removed");

    // CHECK ORDER
    write_expect(desc_address(3, 0, 0), {8'hFF, 4'(BANKS_IN_BENCH), 4'(BANKS_IN_BENCH)}, CODE_ACTIVE_VERSION, "active version before bad bank");
    write_expect(desc_address(3, 1, 0), {8'hF5, 4'h5, 4'(BANKS_IN_BENCH)}, CODE_BAD_BANK, "bad bank before bank twice");
    write_expect(desc_address(3, 1, 0), 16'hFF00, CODE_BANK_TWICE, "bank twice before bank owned");
    write_expect(desc_address(0, int'(!model.active[0]), 0), 16'hF201, CODE_SLOT_MOVED, "slot moved before bank owned");
    write_expect(desc_address(3, 1, 0), 16'hFF40, CODE_BANK_OWNED, "bank owned before bank not clean");

    // THE REMOVED BANK IS CLEAN AGAIN AFTER ITS CLEAR
    wait_bank_clean(4);
    cycles(4);
    ring_read(REG_CLEAN, value);
    if (fails(!value[4])) begin
      fail("bank 4 does not read clean after its clear (design review, S5)");
    end

    // COMMANDS
    write_expect(REG_COMMAND, 16'h0012, CODE_BAD_COMMAND, "command code 0");
    expect_register(REG_COMMAND, 16'h0012, "COMMAND reads the last value written");
    write_expect(REG_COMMAND, 16'hC012, CODE_BAD_COMMAND, "command code 3");
    write_expect(desc_address(3, 1, 0), 16'hFFF5, CODE_DONE, "table 3 prepared with bank 5");
    write_expect(REG_COMMAND, migrate_command(3, 0, 6), CODE_VERSIONS_DIFFER, "MIGRATE of a table whose versions differ");
    write_expect(REG_COMMAND, migrate_command(0, 5, 15), CODE_WAY_UNUSED, "MIGRATE of an unused way");
    write_expect(REG_COMMAND, migrate_command(0, 0, 15), CODE_NO_DST, "MIGRATE to bank 15");
    for (int bank = BANKS_IN_BENCH; bank < 15; bank++) begin
      write_expect(REG_COMMAND, migrate_command(0, 0, bank), CODE_BAD_BANK, $sformatf("MIGRATE to bank %0d", bank));
    end
    write_expect(REG_COMMAND, migrate_command(0, 0, 2), CODE_BANK_OWNED, "MIGRATE to a bank of another table");
    write_expect(REG_COMMAND, migrate_command(0, 0, 1), CODE_BANK_OWNED, "MIGRATE to a bank of the same table");
    write_expect(REG_COMMAND, migrate_command(0, 0, 5), CODE_BANK_OWNED, "MIGRATE to a bank in an inactive version");
    write_expect(desc_address(3, 1, 0), 16'hFFF6, CODE_DONE, "table 3 moves to bank 6");
    write_expect(REG_COMMAND, migrate_command(0, 0, 5), CODE_NOT_CLEAN, "MIGRATE to a bank that is being cleared");
    write_expect(desc_address(3, 1, 0), 16'hFFFF, CODE_DONE, "table 3 empty again");

    // A MIGRATION, AND EVERYTHING ELSE WHILE IT RUNS (R1 AT POINTER 100)
    wait_bank_clean(5);
    lookup_tables = 8'b0000_0011;
    lookup_percent = 60;
    row_low = 0;
    row_high = 127;
    frozen_table[0] = 2;
    start_migration(2, 0, 5, code);
    if (fails(code != CODE_DONE)) begin
      fail($sformatf("MIGRATE(2, 0, 5) rejected with %0d", code));
    end
    expect_register(REG_MIG_TARGET, {2'b0, 4'd5, 4'd3, 3'd0, 3'd2}, "MIG_TARGET of the accepted MIGRATE");
    expect_register(REG_OWNED, 16'h002F, "OWNED with the destination named");
    update_tables = 8'b0000_0100;
    update_percent = 30;
    offer_idle(60);
    update_tables = 8'b0000_0000;
    flush_frozen_updates();
    while (model.pointer < 100) begin
      offer_idle(100 - model.pointer);
      cycles(6);
    end
    check_pointer(100);
    write_expect(REG_COMMAND, flip_command(2), CODE_TABLE_BUSY, "FLIP of the migrating table");
    write_expect(desc_address(2, int'(!model.active[2]), 0), 16'hFFF3, CODE_TABLE_BUSY, "descriptor write to the migrating table");
    write_expect(desc_address(2, int'(model.active[2]), 0), 16'hFFF3, CODE_ACTIVE_VERSION, "write to the active version of the migrating table");
    write_expect(desc_address(2, int'(!model.active[2]), 0), {12'hFFF, 4'(BANKS_IN_BENCH)}, CODE_TABLE_BUSY, "table busy before bad bank");
    write_expect(REG_COMMAND, migrate_command(0, 0, 6), CODE_ENGINE_BUSY, "MIGRATE during a migration");
    write_expect(REG_COMMAND, migrate_command(2, 0, 6), CODE_ENGINE_BUSY, "engine busy before versions differ");
    write_expect(REG_COMMAND, flip_command(1), CODE_ENGINE_BUSY, "FLIP of another table during a migration");
    write_expect(desc_address(1, int'(!model.active[1]), 0), 16'hFF32, CODE_BANK_OWNED, "source bank named by another table");
    write_expect(desc_address(1, int'(!model.active[1]), 0), 16'hFF52, CODE_BANK_OWNED, "destination bank named by another table");
    check_pointer(100);
    update_tables = 8'b0000_0100;
    offer_idle(30);
    update_tables = 8'b0000_0000;
    flush_frozen_updates();
    finish_migration(64);
    frozen_table[0] = -1;
    expect_register(REG_OWNED, 16'h0027, "OWNED after the flip released the source");
    expect_register(desc_address(2, 0, 0), 16'hFFF5, "version 0 of the migrated table");
    expect_register(desc_address(2, 1, 0), 16'hFFF5, "version 1 of the migrated table");
    quiet();
    sweep_rows(2, 0, 127);
    write_expect(REG_COMMAND, migrate_command(2, 0, 5), CODE_BANK_OWNED, "the same MIGRATE repeated after it ended");

    // A FLIP between two equal versions changes nothing that a lookup sees
    flip(1);
    expect_register(REG_ACTIVE, {13'b0, model.active[2], model.active[1], model.active[0]}, "ACTIVE after FLIP of equal versions");
    sweep_rows(1, 0, 15);
    wait_bank_clean(3);
    expect_register(REG_CLEAN, all_banks_mask() & ~16'h0027, "CLEAN after the source was cleared");

    // Case 6 of the protocol models
    removed_bank_under_load(1, 3);
    check_counters();

    // EVERY TABLE MIGRATES ONCE
    // The status read lands one cycle before, in or after the cycle that follows each flip.
    quiet();
    for (int t = 0; t < TABLES; t++) begin
      migrate_table_once(t, t % 3 - 1);
    end
    if (fails(flip_reads_drain == 0 || flip_reads_idle == 0)) begin
      fail($sformatf("status reads around the flips found drain %0d times and idle %0d times; they did not meet the flips", flip_reads_drain, flip_reads_idle));
    end
    check_counters();
  endtask

  localparam int FLIP_CYCLES = 9;

  int flip_reads_drain = 0;
  int flip_reads_idle  = 0;

  // Migrates way 0 of a table that is frozen on port 0 and has no update in the path. The
  // last copy read is placed so that a read of MIG_STATUS reaches the core in the cycle
  // after the flip, moved by offset cycles. The read must find the engine in copy, drain or
  // idle, and nothing else.
  task automatic migrate_with_status_read(int table_id, int dst, int offset);
    logic [15:0] value;
    int          code;
    int          read_cycle;
    int          idle_cycle;
    start_migration(table_id, 0, dst, code);
    if (fails(code != CODE_DONE)) begin
      fail($sformatf("MIGRATE(%0d, 0, %0d) rejected with code %0d", table_id, dst, code));
      return;
    end
    while (model.pointer < ROWS - 1) begin
      offer_idle(min_of(64, ROWS - 1 - model.pointer));
      cycles(6);
    end
    check_pointer(ROWS - 1);
    ring_cycles(8);

    // A read request pushed right after a ring step is executed in the cycle that
    // access_cycle gives, and a single idle cycle of src presented in cycle p gives the flip
    // at the end of cycle p+FLIP_CYCLES-1.
    @(ring_step_done);
    read_cycle = access_cycle();
    idle_cycle = read_cycle - FLIP_CYCLES + offset;
    fork
      begin
        while (core_cycle < idle_cycle - 1) begin
          @(core_step_done);
        end
        frozen_table[0] = -1;
        @(core_step_done);
        frozen_table[0] = table_id;
      end
      ring_read(REG_MIG_STATUS, value, 1'b0);
    join
    check_access_cycle(read_cycle);
    if (model.trace) $display("bench: MIG_STATUS %h read around the flip of table %0d, offset %0d", value, table_id, offset);
    if (fails(!(value[11:9] inside {3'(ENGINE_COPY), 3'(ENGINE_DRAIN), 3'(ENGINE_IDLE)}) || value[8:0] < 9'(ROWS - 1))) begin
      fail($sformatf("MIG_STATUS %h read at the end of the migration of table %0d, expected state copy, drain or idle with the pointer at 255 or 256 (interface note, section Register map)",
                     value, table_id));
    end
    if (value[11:9] == 3'(ENGINE_DRAIN)) begin
      flip_reads_drain++;
    end
    if (value[11:9] == 3'(ENGINE_IDLE)) begin
      flip_reads_idle++;
    end
    wait_engine_idle();
  endtask

  // Migrates way 0 of a table, mapping it to a bank of its own first when it names none
  task automatic migrate_table_once(int table_id, int offset);
    int src;
    int dst;
    bit mapped_here;
    mapped_here = (model.active_bank_of(table_id, 0) == 15);
    if (mapped_here) begin
      wait_free_bank(src);
      map_table(table_id, slots_of(src));
      fill_table(table_id, 0, 15);
      drain_updates();
    end
    src = model.active_bank_of(table_id, 0);
    wait_free_bank(dst, src);
    frozen_table[0] = table_id;
    cycles(4);
    migrate_with_status_read(table_id, dst, offset);
    frozen_table[0] = -1;
    for (int version = 0; version < 2; version++) begin
      expect_register(desc_address(table_id, version, 0), {model.desc[table_id][version][3], model.desc[table_id][version][2],
                      model.desc[table_id][version][1], 4'(dst)}, $sformatf("version %0d of table %0d after its migration", version, table_id));
    end
    expect_register(REG_OWNED, owned_mask(), $sformatf("OWNED after the migration of table %0d", table_id));
    sweep_rows(table_id, 0, 15);
    if (mapped_here) begin
      write_inactive(table_id, 32'hFFFF_FFFF);
      flip(table_id);
    end
  endtask

  // RING PROTOCOL
  task automatic test_ring();
    logic [15:0]   value;
    frame_result_t result;
    frame_result_t second;
    int            tag;
    int            head_tag;

    power_on(1'b0);
    cycles(300);
    map_table(0, slots_of(0));
    lookup_percent = 50;
    lookup_tables = 8'b0000_0001;
    update_percent = 20;
    update_tables = 8'b0000_0001;

    // HEADER LAYOUT AND EVERY REGISTER
    for (int address = 0; address < 64; address++) begin
      ring_read(6'(address), value);
    end

    // HOP COUNTS: requests for other nodes pass with the count decremented and act nowhere
    for (int k = 0; k < 7; k++) begin
      int hops;
      hops = (k < 6) ? (1 << k) : 127;
      ring_frame(ring_header(OP_WRITE, hops, REG_COMMAND), 16'h4182, result);
      if (fails(!(result.complete && result.head[15] == 1'b0 && int'(result.head[12:6]) == hops - 1 && result.body == 16'h4182))) begin
        fail($sformatf("request with hop count %0d came back as %h %h", hops, result.head, result.body));
      end
    end
    expect_register(REG_COMMAND, flip_command(0), "COMMAND after writes addressed to other nodes");
    expect_code(CODE_DONE, "result code after writes addressed to other nodes");

    // RESPONSES OF OTHER NODES PASS UNCHANGED
    for (int i = 0; i < 16; i++) begin
      ring_frame(16'h8000 | 16'(random32()), 16'(random32()), result);
    end

    // BACK-TO-BACK FRAMES
    ring_push(1'b1, ring_header(OP_WRITE, 0, REG_FLAGS), head_tag);
    ring_push(1'b0, 16'h0001, tag);
    ring_push(1'b1, ring_header(OP_WRITE, 0, REG_CNT_DROPPED), tag);
    ring_push(1'b0, 16'h0000, tag);
    ring_collect(head_tag, result);
    ring_collect(head_tag + 2, second);
    if (fails(second.status != STATUS_BUSY)) begin
      fail($sformatf("second of two back-to-back writes answered %0d, expected busy (design review, R4)", second.status));
    end
    ring_cycles(16);
    ring_push(1'b1, ring_header(OP_READ, 0, REG_CONFIG), head_tag);
    ring_push(1'b0, 16'h0000, tag);
    ring_push(1'b1, ring_header(OP_FETCH, 0, 6'h00), tag);
    ring_push(1'b0, 16'h0000, tag);
    ring_collect(head_tag, result);
    ring_collect(head_tag + 2, second);
    if (fails(second.status != STATUS_NOT_READY)) begin
      fail($sformatf("fetch right behind its read request answered %0d, expected not ready", second.status));
    end
    ring_cycles(16);
    ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'h0000, result);
    if (fails(!(result.complete && result.status == STATUS_DONE && result.body == 16'(BANKS_IN_BENCH) && result.head[5:0] == REG_CONFIG))) begin
      fail($sformatf("fetch answered %h %h, expected done with CONFIG", result.head, result.body));
    end
    ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'h0000, result);
    if (fails(result.status != STATUS_ERROR)) begin
      fail($sformatf("second fetch of one read answered %0d, expected error", result.status));
    end

    // A READ REQUEST DISCARDS UNFETCHED DATA
    ring_frame(ring_header(OP_READ, 0, REG_CONFIG), 16'h0000, result);
    ring_cycles(16);
    ring_frame(ring_header(OP_READ, 0, REG_MIG_TARGET), 16'h0000, result);
    ring_cycles(16);
    ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'h0000, result);
    if (fails(!(result.status == STATUS_DONE && result.head[5:0] == REG_MIG_TARGET && result.body == 16'h3FC0))) begin
      fail($sformatf("fetch after two read requests answered %h %h, expected MIG_TARGET", result.head, result.body));
    end

    // RESERVED OPCODE
    ring_frame(ring_header(OP_RESERVED, 0, REG_COMMAND), 16'h4182, result);
    if (fails(result.status != STATUS_ERROR)) begin
      fail($sformatf("reserved opcode answered %0d, expected error", result.status));
    end
    ring_cycles(16);
    expect_register(REG_COMMAND, flip_command(0), "COMMAND after a reserved opcode");

    // A DATA FLIT WITHOUT ITS HEADER, A HEADER WITHOUT ITS DATA FLIT
    ring_push(1'b0, ring_header(OP_WRITE, 0, REG_COMMAND), tag);
    ring_gap();
    ring_push(1'b1, ring_header(OP_WRITE, 0, REG_COMMAND), tag);
    ring_gap();
    ring_push(1'b1, ring_header(OP_WRITE, 0, REG_COMMAND), tag);
    ring_push(1'b1, ring_header(OP_READ, 0, REG_CONFIG), head_tag);
    ring_push(1'b0, 16'h4182, tag);
    ring_collect(head_tag, result);
    if (fails(!(result.complete && result.status == STATUS_DONE))) begin
      fail("request after headers without data flits was not answered done: they started an access");
    end
    ring_cycles(16);
    ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'h0000, result);
    expect_register(REG_COMMAND, flip_command(0), "COMMAND after headers without data flits");

    // REPEATED WRITES
    write_expect(desc_address(1, 1, 0), 16'hFFF2, CODE_DONE, "descriptor write");
    write_expect(desc_address(1, 1, 0), 16'hFFF2, CODE_DONE, "the same descriptor write repeated");
    write_expect(REG_COMMAND, flip_command(1), CODE_DONE, "FLIP");
    wait_engine_idle();
    write_expect(REG_COMMAND, flip_command(1), CODE_DONE, "FLIP repeated");
    wait_engine_idle();
    ring_write(REG_CNT_DROPPED, 16'h0000);
    ring_write(REG_CNT_DROPPED, 16'hFFFF);

    // RING TRAFFIC WITHOUT GAPS
    for (int i = 0; i < 40; i++) begin
      case (random_range(0, 4))
        0: ring_push(1'b1, ring_header(OP_READ, 0, 6'(random_range(0, 43))), tag);
        1: ring_push(1'b1, ring_header(OP_FETCH, 0, 6'h00), tag);
        2: ring_push(1'b1, ring_header(OP_READ, random_range(1, 127), 6'(random32())), tag);
        3: ring_push(1'b1, 16'h8000 | 16'(random32()), tag);
        default: ring_push(1'b1, ring_header(OP_WRITE, random_range(1, 3), REG_COMMAND), tag);
      endcase
      ring_push(1'b0, 16'(random32()), tag);
    end
    while (ring_tx.size() > 0) begin
      ring_cycles(1);
    end
    ring_cycles(20);
    ring_responses.delete();
    expect_register(REG_COMMAND, flip_command(1), "COMMAND after gapless traffic");
    quiet();
    check_counters();
  endtask


  // The old bank of a busy table is released by a FLIP while four updates still wait for
  // it. The bank must be cleared all the same, and another table must find none of them.
  task automatic write_against_clear(int table_id, int next_table);
    logic [15:0] value;
    logic [95:0] keys [4];
    int          old_bank;
    int          new_bank;
    old_bank = model.active_bank_of(table_id, 0);
    new_bank = find_free_bank();
    frozen_table[0] = table_id;
    cycles(4);
    for (int i = 0; i < 4; i++) begin
      keys[i] = random_key();
      push_update(table_id, 0, 30 + i, keys[i], random_action());
    end
    while (update_queue.size() > 0) begin
      cycles(1);
    end
    cycles(6);
    write_inactive(table_id, slots_of(new_bank));
    write_expect(REG_COMMAND, flip_command(table_id), CODE_DONE, "FLIP of the busy table");
    wait_engine_idle();
    cycles(40);
    frozen_table[0] = -1;
    wait_bank_clean(old_bank);
    cycles(10);
    ring_read(REG_CLEAN, value);
    if (fails(!value[old_bank])) begin
      fail($sformatf("bank %0d not clean after the FLIP that released it (design review, S4)", old_bank));
    end
    map_table(next_table, slots_of(old_bank));
    for (int i = 0; i < 4; i++) begin
      @(core_step_done);
      stage(0, next_table, 30 + i, keys[i]);
      stage(1, table_id, 30 + i, keys[i]);
    end
    cycles(12);
  endtask

  // A bank replaces the bank of way 0 in the inactive version of a busy table, an update of
  // that way waits as a double write, and the bank is removed again. The removed bank must
  // become clean while the table stays busy, and the update lands in the active bank.
  task automatic removed_bank_under_load(int table_id, int next_table);
    logic [15:0] value;
    logic [95:0] key;
    int          active_bank;
    int          bank;
    active_bank = model.active_bank_of(table_id, 0);
    bank = find_free_bank();
    update_tables[table_id] = 1'b0;
    lookup_tables[table_id] = 1'b0;
    wait_table_out_of_path(table_id);
    write_inactive(table_id, slots_of(bank));
    frozen_table[0] = table_id;
    cycles(4);
    key = random_key();
    push_update(table_id, 0, 0, key, random_action());
    while (update_queue.size() > 0) begin
      cycles(1);
    end
    cycles(6);
    write_inactive(table_id, slots_of(active_bank));
    cycles(300);
    ring_read(REG_CLEAN, value);
    if (fails(!value[bank])) begin
      fail($sformatf("bank %0d removed from an inactive version is not clean while its double write waits (design review, M1)", bank));
    end
    frozen_table[0] = -1;
    cycles(10);
    @(core_step_done);
    stage(0, table_id, 0, key);
    cycles(12);
    map_table(next_table, slots_of(bank));
    @(core_step_done);
    stage(0, next_table, 0, key);
    cycles(12);
  endtask

  // Updates of rows 40 to 43 of way 0 wait in the issue window while the table is looked up in
  // every cycle, and the table is flipped between two equal versions meanwhile.
  task automatic flip_with_writes_waiting(int table_id);
    logic [95:0] keys [4];
    frozen_table[0] = table_id;
    cycles(4);
    for (int i = 0; i < 4; i++) begin
      keys[i] = random_key();
      push_update(table_id, 0, 40 + i, keys[i], random_action());
    end
    while (update_queue.size() > 0) begin
      cycles(1);
    end
    cycles(6);
    if (fails(!model.table_in_update_path(table_id))) begin
      fail("the updates of the busy table did not wait in the issue window; the case was not produced");
    end
    write_expect(REG_COMMAND, flip_command(table_id), CODE_DONE, "FLIP with single writes of the table waiting");
    wait_engine_idle();
    cycles(20);
    frozen_table[0] = -1;
    cycles(10);
    for (int i = 0; i < 4; i++) begin
      @(core_step_done);
      stage(0, table_id, 40 + i, keys[i]);
    end
    cycles(12);
  endtask

  // HANDOVER, UPDATES AROUND A MIGRATION, DRAIN AND CLEAR
  task automatic test_handover();
    logic [15:0] value;
    logic [95:0] old_keys [64];
    logic [95:0] key;
    logic [23:0] action;
    int          code;
    int          last_read;
    int          held_before;

    power_on();
    map_table(0, slots_of(0));
    map_table(1, slots_of(3));
    map_table(5, slots_of(5));
    fill_table(0, 0, 63);
    fill_table(1, 0, 63);
    fill_table(5, 0, 63);
    drain_updates();
    for (int r = 0; r < 64; r++) begin
      void'(model.stored_entry(1, 0, r, old_keys[r], action));
    end

    // R6: TABLE 1 GIVES UP BANK 3, TABLE 4 TAKES IT
    phase("R6");
    write_inactive(1, 32'hFFFF_FFFF);
    write_expect(REG_COMMAND, flip_command(1), CODE_DONE, "FLIP of table 1");
    write_expect(desc_address(4, 1, 0), 16'hFFF3, CODE_NOT_CLEAN, "bank 3 named during its clear");
    expect_register(REG_OWNED, 16'h0021, "OWNED after table 1 gave up bank 3");
    wait_bank_clean(3);
    map_table(4, slots_of(3));
    for (int r = 0; r < 64; r++) begin
      @(core_step_done);
      stage(0, 4, r, old_keys[r]);
      stage(1, 1, r, old_keys[r]);
    end
    cycles(12);

    // S1: AN UPDATE ACCEPTED JUST BEFORE MIGRATE, WRITTEN LATE
    phase("S1");
    // Three older updates of another frozen table fill the write bus while the source is
    // idle, so an engine without the wait state would copy row 0 before the update lands.
    map_table(2, slots_of(4));
    fill_table(2, 0, 63);
    drain_updates();
    frozen_table[0] = 2;
    frozen_table[1] = 5;
    cycles(4);
    push_update(5, 0, 1, random_key(), random_action());
    push_update(5, 0, 2, random_key(), random_action());
    push_update(5, 0, 3, random_key(), random_action());
    key = random_key();
    push_update(2, 0, 0, key, random_action());
    while (update_queue.size() > 0) begin
      cycles(1);
    end
    cycles(4);
    ring_write(REG_COMMAND, migrate_command(2, 0, 6));
    ring_read(REG_MIG_STATUS, value);
    if (fails(value[15:12] != 4'(CODE_DONE) || value[11:9] != 3'(ENGINE_WAIT) || value[8:0] != 9'd0)) begin
      fail($sformatf("MIGRATE with an older update of the table pending: status %h, expected the wait state (design review, S1)", value));
    end
    @(core_step_done);
    frozen_table[0] = -1;
    frozen_table[1] = -1;
    cycles(8);
    frozen_table[0] = 2;
    frozen_table[1] = -1;
    cycles(12);
    ring_read(REG_MIG_STATUS, value);
    if (fails(value[11:9] != 3'(ENGINE_COPY) || value[8:0] > 9'd5)) begin
      fail($sformatf("status %h after eight free cycles, expected the copy state", value));
    end
    model.sync_copy(int'(value[8:0]));

    // R10 AND THE CANCEL: an update of row p lands between the copy read of row p and its write
    phase("R10 AND THE CANCEL");
    lookup_tables = 8'b0000_0001;
    lookup_percent = 50;
    row_low = 0;
    row_high = 63;
    for (int i = 0; i < 3; i++) begin
      last_read = model.pointer;
      @(core_step_done);
      frozen_table[0] = -1;
      push_update(2, 0, last_read, random_key(), random_action());
      @(core_step_done);
      @(core_step_done);
      frozen_table[0] = 2;
      cycles(10);
      if (fails(model.copy_cancels == 0)) begin
        fail("the update did not meet a copy in flight; the cancel case was not produced");
      end
    end

    // CANCEL OF A COPY HELD IN THE BUFFER
    // The source is idle for lead + 6 cycles. Four double writes of the rows read just before
    // them are accepted so that the first lands about lead slots into the idle run. The first
    // takes the write slot of the oldest copy in the buffer, and the other three then meet
    // copies that were read four slots earlier and are still waiting.
    held_before = model.copy_held_cancels;
    for (int lead = 3; lead <= 6; lead++) begin
      last_read = model.pointer;
      @(core_step_done);
      frozen_table[0] = -1;
      for (int step = 0; step < lead + 6; step++) begin
        if (step == lead - 1) begin
          for (int r = lead - 4; r < lead; r++) begin
            push_update(2, 0, last_read + r, random_key(), random_action());
          end
        end
        @(core_step_done);
      end
      frozen_table[0] = 2;
      cycles(10);
    end
    if (fails(model.copy_held_cancels == held_before)) begin
      fail("no double write met a copy waiting in the copy buffer; the cancel after the push was not produced");
    end
    // Double writes to the migrating way take idle cycles of the source. Four of them fill
    // the issue window while the source is looked up in every cycle.
    for (int r = 20; r < 24; r++) begin
      push_update(2, 0, r, random_key(), random_action());
    end
    while (update_queue.size() > 0) begin
      cycles(1);
    end
    offer_idle(20);
    cycles(6);
    check_pointer(model.pointer);
    // Case 8 of the protocol models: the same rows in every cycle across the flip, all hits
    flush_frozen_updates();
    for (int i = 0; i < 2; i++) begin
      frozen_row[i] = 5 + i;
      void'(model.stored_entry(2, 0, 5 + i, frozen_key[i], action));
    end
    frozen_fixed = 1'b1;
    cycles(8);
    watch_table = 2;
    watch_results = 0;
    watch_misses = 0;
    finish_migration(50);
    cycles(20);
    watch_table = -1;
    frozen_fixed = 1'b0;
    if (fails(watch_results < 20 || watch_misses != 0)) begin
      fail($sformatf("%0d of %0d lookups of two filled rows missed across the flip (protocol models, case 8)", watch_misses, watch_results));
    end
    frozen_table[0] = -1;
    quiet();
    sweep_rows(2, 0, 63);
    @(core_step_done);
    stage(0, 2, 0, key);
    cycles(12);

    // S2: THE DRAIN UNDER A LOOKUP IN EVERY CYCLE, SEEN THROUGH AN ERROR IN THE SOURCE
    phase("S2");
    wait_bank_clean(4);
    frozen_table[0] = 2;
    start_migration(2, 0, 4, code);
    while (model.pointer < ROWS - 1) begin
      offer_idle(min_of(64, ROWS - 1 - model.pointer));
      cycles(6);
    end
    check_pointer(ROWS - 1);
    void'(model.stored_entry(2, 0, 10, frozen_key[0], action));
    frozen_row[0] = 10;
    frozen_row[1] = 50;
    frozen_key[1] = random_key();
    frozen_fixed = 1'b1;
    inject(6, 10, code_bit(0) | code_bit(1));
    cycles(4);
    // One idle cycle for the last copy read, then three updates accepted right behind it.
    // Port 0 alternates the row with the error in src and the row of the first update.
    @(core_step_done);
    frozen_table[0] = -1;
    push_update(2, 0, 50, frozen_key[1], random_action());
    push_update(2, 0, 51, random_key(), random_action());
    push_update(2, 0, 52, random_key(), random_action());
    last_read = core_cycle + 1 + 3;
    @(core_step_done);
    frozen_table[0] = 2;
    cycles(5);
    push_update(2, 0, 53, random_key(), random_action());
    cycles(40);
    if (fails(first_new_lookup == 0 || first_new_lookup > last_read + 9)) begin
      fail($sformatf("lookups of the migrated table used the new version from cycle %0d, after the last copy read in %0d; the bound is %0d (plan, section Migration engine)",
                     first_new_lookup, last_read, last_read + 9));
    end else begin
      $display("tre_tb: last copy read in cycle %0d, first lookup on the new version presented in cycle %0d", last_read, first_new_lookup);
    end
    frozen_table[0] = -1;
    frozen_fixed = 1'b0;
    quiet();
    sweep_rows(2, 48, 56);
    check_counters();

    // S4: WRITES PENDING FOR THE OLD BANK OF A FLIPPED TABLE, AGAINST ITS CLEAR
    // Case 3 of the protocol models. Four updates of a busy table wait for its bank, the
    // inactive version replaces the bank by a clean one, and FLIP releases the old bank.
    phase("S4");
    write_against_clear(0, 6);

    // M1: A BANK REMOVED WHILE ITS DOUBLE WRITE WAITS
    phase("M1");
    removed_bank_under_load(5, 3);
    check_counters();

    // A FLIP WHILE SINGLE WRITES OF THE TABLE WAIT
    // Four updates of a table looked up in every cycle fill the issue window, and a FLIP
    // between two equal versions drains the table. None of them is a double write, so each
    // must still reach its bank once the table leaves a cycle free.
    phase("FLIP WITH WAITING WRITES");
    flip_with_writes_waiting(0);
    check_counters();
  endtask

  // UPDATE PORT UNDER LOAD
  task automatic test_update_load();
    logic [95:0] key;
    logic [23:0] action;
    logic [95:0] keys [8];
    int          accepted_before;
    int          offered_before;

    power_on();
    map_table(0, slots_of(0));
    map_table(1, slots_of(1));
    map_table(2, slots_of(2));
    map_table(3, slots_of(3));
    map_table(4, slots_of(4, 5));
    fill_table(0, 0, 15);
    fill_table(1, 0, 15);
    drain_updates();
    row_low = 0;
    row_high = 15;

    // R9: TWO TABLES LOOKED UP IN EVERY CYCLE, UPDATES TO OTHERS ACCEPTED IN EVERY CYCLE
    frozen_table[0] = 0;
    frozen_table[1] = 1;
    cycles(4);
    push_update(0, 0, 1, random_key(), random_action());
    push_update(1, 0, 3, random_key(), random_action());
    cycles(8);
    accepted_before = updates_accepted;
    offered_before = updates_offered;
    update_tables = 8'b0001_1100;
    update_percent = 100;
    cycles(300);
    update_tables = 8'b0000_0000;
    if (fails(updates_accepted - accepted_before != updates_offered - offered_before)) begin
      fail($sformatf("%0d of %0d offered updates accepted while two tables are looked up in every cycle (design review, R9)",
                     updates_accepted - accepted_before, updates_offered - offered_before));
    end

    // R12: A FULL WINDOW STALLS U1, THE SKID BUFFER FILLS AND update_ready FALLS
    push_update(0, 0, 2, random_key(), random_action());
    push_update(1, 0, 4, random_key(), random_action());
    for (int i = 0; i < 12; i++) begin
      push_update(2 + (i % 3), 0, 8 + i % 4, random_key(), random_action());
    end
    cycles(40);
    if (fails(model.ready)) begin
      fail("update_ready still high with the issue window full; the stall case was not produced");
    end
    frozen_table[0] = -1;
    frozen_table[1] = -1;
    drain_updates();
    sweep_rows(0, 0, 15);
    sweep_rows(1, 0, 15);
    sweep_rows(2, 0, 15);
    sweep_rows(3, 0, 15);
    sweep_rows(4, 0, 15);

    // UPDATE VISIBILITY
    // Lookups of the updated row in several patterns around the update: every cycle, every
    // other cycle (case 7 of the protocol models), every third cycle and a short burst.
    for (int variant = 0; variant < 5; variant++) begin
      key = random_key();
      for (int t = -3; t < 14; t++) begin
        @(core_step_done);
        if (t == 0) begin
          push_update(2, 0, 9, key, random_action());
        end
        if (variant == 0 || (variant == 1 && t % 2 == 0) || (variant == 2 && t % 2 != 0) ||
            (variant == 3 && t % 3 == 0) || (variant == 4 && t >= 1 && t <= 3)) begin
          stage(0, 2, 9, key);
        end
      end
      cycles(12);
    end

    // TWO UPDATES OF ONE ROW, BACK TO BACK, AND AN EMPTYING UPDATE
    for (int i = 0; i < 8; i++) begin
      keys[i] = random_key();
      push_update(3, 0, 5, keys[i], (i == 7) ? 24'h0 : random_action());
    end
    for (int t = 0; t < 20; t++) begin
      @(core_step_done);
      stage(0, 3, 5, keys[(t / 2) % 8]);
      stage(1, 2, 5, keys[7]);
    end
    cycles(12);

    // DOUBLE WRITES FILL A WAY THAT THE INACTIVE VERSION ADDS
    write_inactive(4, slots_of(4, 5, 6));
    update_tables = 8'b0001_0000;
    update_percent = 100;
    unused_way_percent = 10;
    lookup_tables = 8'b0001_0000;
    lookup_percent = 60;
    cycles(400);
    lookup_tables = 8'b0000_0000;
    update_tables = 8'b0000_0000;
    quiet();
    flip(4);
    sweep_rows(4, 0, 15);
    quiet();
    check_counters();

    // EVERY WAY OF EVERY TABLE IN A LOW AND IN A HIGH BANK
    // One table at a time names all eight banks, way w in bank w and then in bank w+4 modulo
    // 8. The ways in banks 4 to 7 are written first, so that a write to bank b below 4 that
    // also reached bank b+4 would overwrite an entry that is looked up afterwards.
    for (int t = 0; t < TABLES; t++) begin
      bit named;
      named = 1'b0;
      for (int b = 0; b < BANKS_IN_BENCH; b++) begin
        named |= model.table_names(t, b);
      end
      if (named) begin
        write_inactive(t, 32'hFFFF_FFFF);
        flip(t);
      end
    end
    for (int t = 0; t < TABLES; t++) begin
      for (int shift = 0; shift < 8; shift += 4) begin
        logic [31:0] slots;
        for (int w = 0; w < WAYS; w++) begin
          slots[4 * w +: 4] = 4'((w + shift) % BANKS_IN_BENCH);
        end
        for (int b = 0; b < BANKS_IN_BENCH; b++) begin
          wait_bank_clean(b);
        end
        map_table(t, slots);
        for (int high = 1; high >= 0; high--) begin
          for (int w = 0; w < WAYS; w++) begin
            if ((model.active_bank_of(t, w) >= 4) == bit'(high)) begin
              push_update(t, w, 7, random_key(), random_action());
              push_update(t, w, 200, random_key(), random_action());
            end
          end
        end
        drain_updates();
        for (int w = 0; w < WAYS; w++) begin
          void'(model.stored_entry(t, w, 7, key, action));
          @(core_step_done);
          stage(0, t, 7, key);
          void'(model.stored_entry(t, w, 200, key, action));
          @(core_step_done);
          stage(0, t, 200, key);
        end
        cycles(12);
        write_inactive(t, 32'hFFFF_FFFF);
        flip(t);
      end
    end
    quiet();
    check_counters();
  endtask

  // RANDOM
  task automatic random_traffic(int length);
    bit [7:0] mapped;
    mapped = 8'h00;
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (model.desc[t][0][w] != 15 || model.desc[t][1][w] != 15) begin
          mapped[t] = 1'b1;
        end
      end
    end
    lookup_tables = mapped | 8'(1 << random_range(0, 7));
    update_tables = mapped;
    lookup_percent = random_range(40, 100);
    update_percent = random_range(20, 100);
    contention_percent = random_range(0, 30);
    unused_way_percent = random_range(0, 10);
    hit_percent = random_range(40, 90);
    row_low = 0;
    row_high = random_range(3, 40);
    header_percent = random_range(0, 100);
    cycles(length);
  endtask

  task automatic random_desc_write();
    int          table_id;
    int          half;
    logic [15:0] data;
    logic [3:0]  bank;
    int          version;
    logic [15:0] value;
    table_id = random_range(0, 7);
    if (model.table_busy(table_id)) begin
      return;
    end
    half = chance(80) ? 0 : 1;
    version = int'(!model.active[table_id]);
    for (int s = 0; s < 4; s++) begin
      bank = model.desc[table_id][version][4 * half + s];
      case (random_range(0, 9))
        0, 1: bank = 4'hF;
        2, 3: bank = 4'(random_range(0, BANKS_IN_BENCH - 1));
        4: bank = 4'(random_range(0, 15));
        5, 6: begin
          if (find_free_bank() >= 0) begin
            bank = 4'(find_free_bank());
          end
        end
        default: ;
      endcase
      data[4 * s +: 4] = bank;
    end
    update_tables[table_id] = 1'b0;
    wait_table_out_of_path(table_id);
    ring_write(desc_address(table_id, chance(90) ? version : 1 - version, half), data);
    ring_read(REG_MIG_STATUS, value);

    // A bank at the end of its clear when the core executes the write gives code 0 or 6
    if (model.choice_pending) begin
      $display("tre_tb: descriptor write executed in cycle %0d names a bank that may end its clear there, result code %0d",
               model.choice_cycle, value[15:12]);
    end
    if (fails(!model.settle_choice(int'(value[15:12])))) begin
      fail($sformatf("random descriptor write: result code %0d, expected 0 or 6 (interface note, section Where requests meet)", value[15:12]));
    end
  endtask

  task automatic random_flip();
    int table_id;
    table_id = random_range(0, 7);
    lookup_tables[table_id] = 1'b0;
    update_tables[table_id] = 1'b0;
    wait_table_out_of_path(table_id);
    cycles(10);
    ring_write(REG_COMMAND, flip_command(table_id));
    expect_code(-1, "random FLIP");
    wait_engine_idle();
  endtask

  task automatic random_migration();
    int table_id;
    int way;
    int dst;
    int code;
    int ways [$];
    table_id = random_range(0, 7);
    for (int w = 0; w < WAYS; w++) begin
      if (model.desc[table_id][model.active[table_id]][w] != 15) begin
        ways.push_back(w);
      end
    end
    if (ways.size() == 0 || model.engine_state != ENGINE_IDLE) begin
      return;
    end
    way = ways[random_range(0, ways.size() - 1)];
    dst = chance(85) ? find_free_bank() : random_range(0, 15);
    if (dst < 0 || (dst < BANKS_IN_BENCH && model.clean_state(dst) < 0)) begin
      return;
    end
    lookup_tables[table_id] = 1'b0;
    update_tables[table_id] = 1'b0;
    wait_table_out_of_path(table_id);
    frozen_table[0] = table_id;
    frozen_table[1] = -1;
    cycles(4);
    start_migration(table_id, way, dst, code);
    if (code == CODE_DONE) begin
      // Updates of the table stop before the copy can end, so that none is held in the drain
      while (model.pointer < 240) begin
        update_tables[table_id] = chance(50);
        offer_idle(min_of(random_range(1, 40), 240 - model.pointer));
        cycles(random_range(2, 30));
      end
      update_tables[table_id] = 1'b0;
      flush_frozen_updates();
      finish_migration(random_range(1, 20));
    end
    frozen_table[0] = -1;
  endtask

  task automatic random_errors();
    int bank;
    int row;
    int first;
    for (int i = 0; i < random_range(1, 6); i++) begin
      bank = random_range(0, BANKS_IN_BENCH - 1);
      if (!model.bank_named(bank) || (model.engine_state != ENGINE_IDLE && (bank == model.mig_src || bank == model.mig_dst))) begin
        continue;
      end
      row = random_range(0, 40);
      first = random_range(0, 127);
      if (chance(75)) begin
        inject(bank, row, code_bit(first));
      end else begin
        inject(bank, row, code_bit(first) | code_bit((first + random_range(1, 127)) % 128));
      end
    end
  endtask

  task automatic test_random();
    logic [15:0] value;
    int          episode;
    int          kind;
    power_on();
    map_table(0, slots_of(0, 1));
    map_table(1, slots_of(2));
    map_table(2, slots_of(3, 4));
    map_table(3, slots_of(5));
    for (int t = 0; t < 4; t++) begin
      fill_table(t, 0, 40);
    end
    drain_updates();
    for (episode = 0; episode < 48; episode++) begin
      random_traffic(random_range(50, 300));
      kind = random_range(0, 11);
      if (model.trace) begin
        phase($sformatf("episode %0d of kind %0d", episode, kind));
      end
      case (kind)
        0, 1, 8: random_desc_write();
        2, 9: random_flip();
        3, 10: random_migration();
        4, 11: random_errors();
        5: begin
          quiet();
          check_counters();
          if (chance(50)) begin
            ring_write(6'(random_range(6'h28, 6'h2B)), 16'(random32()));
          end
          if (chance(50)) begin
            ring_write(REG_FLAGS, 16'h0001);
          end
        end
        6: ring_read(6'(random_range(0, 63)), value);
        7: begin
          if (seed % 2 == 0 && chance(30)) begin
            core_reset(random_range(32, 60));
            traffic_off();
            update_queue.delete();
            while (core_cycle < model.reset_end_cycle + 262) begin
              cycles(1);
            end
            map_table(0, slots_of(0, 1));
            map_table(1, slots_of(2));
            map_table(2, slots_of(3, 4));
            map_table(3, slots_of(5));
          end
        end
        default: random_traffic(100);
      endcase
    end
    quiet();
    check_counters();
    for (int address = 0; address < 6'h2C; address++) begin
      ring_read(6'(address), value);
    end
  endtask


  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "contention":   test_contention();
      "ecc":          test_ecc();
      "migrate_cmds": test_migrate_cmds();
      "ring":         test_ring();
      "handover":     test_handover();
      "update_load":  test_update_load();
      "random":       test_random();
      default: begin
        void'(fails(1'b1));
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask
