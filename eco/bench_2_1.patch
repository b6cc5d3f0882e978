diff -ruN a/tb/tre_ref_pkg.sv b/tb/tre_ref_pkg.sv
--- a/tb/tre_ref_pkg.sv
+++ b/tb/tre_ref_pkg.sv
@@ -37,6 +37,13 @@
   localparam logic [5:0] REG_CNT_DROPPED       = 6'h2B;
   localparam logic [5:0] REG_ERR_LOG           = 6'h2C;
 
+  // CONFIG bits 7:4 read revision 1 from release 2.1 on
+  localparam logic [15:0] CONFIG_REVISION = 16'h0010;
+
+  function automatic logic [15:0] config_value(int banks);
+    return 16'(banks) | CONFIG_REVISION;
+  endfunction
+
   // RING FIELDS
   localparam logic [1:0] OP_READ     = 2'd0;
   localparam logic [1:0] OP_WRITE    = 2'd1;
@@ -720,7 +727,7 @@
             value[b] = bank_named(b);
           end
         end
-        REG_CONFIG: value = 16'(banks);
+        REG_CONFIG: value = config_value(banks);
         REG_CNT_CORRECTED: value = 16'(cnt_corrected);
         REG_CNT_UNCORRECTABLE: value = 16'(cnt_uncorrectable);
         REG_CNT_CONTENTION: value = 16'(cnt_contention);
@@ -792,23 +799,30 @@
     endfunction
 
     // Loads the first error of a cycle, lowest bank first, or sets more
+    // A single bank's error at the logged bank and row leaves more as it is (release 2.1).
     function logic [15:0] log_errors(logic [15:0] value, logic [15:0] banks0, logic [7:0] row0,
                                      logic [15:0] banks1, logic [7:0] row1);
       logic [15:0] all;
       int          lowest;
+      bit          several;
+      logic [7:0]  row;
       all = banks0 | banks1;
       if (all == '0) begin
         return value;
       end
-      if (value[15]) begin
-        value[14] = 1'b1;
-        return value;
-      end
       lowest = 0;
       while (!all[lowest]) begin
         lowest++;
       end
-      return {1'b1, $countones(all) > 1, 2'b00, 4'(lowest), banks0[lowest] ? row0 : row1};
+      several = $countones(all) > 1;
+      row = banks0[lowest] ? row0 : row1;
+      if (value[15]) begin
+        if (several || value[11:8] != 4'(lowest) || value[7:0] != row) begin
+          value[14] = 1'b1;
+        end
+        return value;
+      end
+      return {1'b1, several, 2'b00, 4'(lowest), row};
     endfunction
 
     function void log_event(err_state_t state, err_event_t event_record, ref err_state_t result [$]);
diff -ruN a/tb/tre_tb_tests.svh b/tb/tre_tb_tests.svh
--- a/tb/tre_tb_tests.svh
+++ b/tb/tre_tb_tests.svh
@@ -540,8 +540,8 @@
       fail($sformatf("write after a ring reset answered %0d, expected done", result.status));
     end
     ring_read(REG_CONFIG, value);
-    if (fails(value != 16'(BANKS_IN_BENCH))) begin
-      fail($sformatf("CONFIG reads %h", value));
+    if (fails(value != config_value(BANKS_IN_BENCH))) begin
+      fail($sformatf("CONFIG reads %h, expected %h", value, config_value(BANKS_IN_BENCH)));
     end
 
     // A WRITE ALREADY HANDED TO THE CORE COMPLETES ACROSS A RING RESET
@@ -843,7 +843,7 @@
     drain_updates();
 
     // READ-ONLY AND UNLISTED REGISTERS
-    expect_register(REG_CONFIG, 16'(BANKS_IN_BENCH), "CONFIG");
+    expect_register(REG_CONFIG, config_value(BANKS_IN_BENCH), "CONFIG");
     expect_register(6'h30, 16'h0000, "unlisted address");
     ring_write(REG_ACTIVE, 16'h00FF);
     ring_write(REG_OWNED, 16'h0000);
@@ -1121,7 +1121,7 @@
     end
     ring_cycles(16);
     ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'h0000, result);
-    if (fails(!(result.complete && result.status == STATUS_DONE && result.body == 16'(BANKS_IN_BENCH) && result.head[5:0] == REG_CONFIG))) begin
+    if (fails(!(result.complete && result.status == STATUS_DONE && result.body == config_value(BANKS_IN_BENCH) && result.head[5:0] == REG_CONFIG))) begin
       fail($sformatf("fetch answered %h %h, expected done with CONFIG", result.head, result.body));
     end
     ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'h0000, result);
@@ -2219,6 +2219,312 @@
     expect_register(REG_CNT_UNCORRECTABLE, 16'h0000, "uncorrectable counter after a core reset");
   endtask
 
+  // ERR_LOG MORE RULE
+  // Tables 0 to 7 name banks 0 to 7, and table 7 also names bank 8 as its way 1, so that a
+  // lookup reads only one bank with an error. L is bank 2, row 90.
+  localparam int LOGGED_BANK = 2;
+  localparam int LOGGED_ROW  = 90;
+
+  function automatic int table_of_bank(int bank);
+    return (bank < TABLES) ? bank : TABLES - 1;
+  endfunction
+
+  task automatic lookup_bank(int port, int bank, int row);
+    @(core_step_done);
+    stage(port, table_of_bank(bank), row, random_key());
+  endtask
+
+  task automatic lookup_pair(int bank0, int row0, int bank1, int row1);
+    @(core_step_done);
+    stage(0, table_of_bank(bank0), row0, random_key());
+    stage(1, table_of_bank(bank1), row1, random_key());
+  endtask
+
+  task automatic expect_log(bit more, int bank, int row, string what);
+    cycles(12);
+    expect_register(REG_ERR_LOG, err_entry(more, bank, row), what);
+  endtask
+
+  // Clears the register and logs one error as the first after the clear
+  task automatic log_first(int bank, int row, bit check = 1'b0);
+    clear_err_log(16'hFFFF);
+    lookup_bank(0, bank, row);
+    if (check) begin
+      expect_log(0, bank, row, $sformatf("ERR_LOG after a first error at bank %0d row %0d", bank, row));
+    end
+  endtask
+
+  task automatic check_timed_log(logic [15:0] expected, string what);
+    if (fails(timed_value !== expected)) begin
+      fail($sformatf("%s: ERR_LOG reads %h, expected %h (interface note, section Release 2.1: more names another location)",
+                     what, timed_value, expected));
+    end
+  endtask
+
+  // Asserts the core reset with the traffic running, has a read request taken by the node
+  // while the core is in reset, and fetches the value after the reset
+  task automatic read_across_core_reset(logic [5:0] address, output logic [15:0] value);
+    int            head_tag;
+    int            data_tag;
+    int            executed;
+    frame_result_t result;
+    @(core_step_done);
+    #(period_ns * 0.8);
+    rst_n = 1'b0;
+    cycles(4);
+    ring_push(1'b1, ring_header(OP_READ, 0, address), head_tag);
+    ring_push(1'b0, 16'h0000, data_tag);
+    ring_collect(head_tag, result);
+    if (fails(!(result.complete && result.status == STATUS_DONE))) begin
+      fail($sformatf("read request of %h to an idle node while the core is in reset was not taken (interface note, section Register crossing)", address));
+    end
+    cycles(40);
+    traffic_off();
+    update_queue.delete();
+    @(core_step_done);
+    #(period_ns * 0.8);
+    rst_n = 1'b1;
+    fetch_read(value);
+    executed = model.last_read_cycle - model.reset_end_cycle + 1;
+    phase($sformatf("read of %h pending across the core reset executed in cycle %0d after it", address, executed));
+    // No lookup presented after the reset reaches its event cycle before cycle 7
+    if (fails(model.read_address != address || executed < 1 || executed > 6)) begin
+      fail($sformatf("bench: the read of %h pending across the core reset was executed in cycle %0d after it, expected 1 to 6",
+                     address, executed));
+    end else if (model.is_exact_register(address)) begin
+      check_exact_read(address, value);
+    end
+  endtask
+
+  task automatic test_err_log_more();
+    logic [15:0] value;
+    logic [7:0]  tables;
+    int          when;
+    int          logged;
+    int          other;
+    int          code;
+
+    power_on();
+    expect_register(REG_ERR_LOG, 16'h0000, "ERR_LOG after reset");
+    expect_register(REG_CONFIG, config_value(BANKS_IN_BENCH), "CONFIG with revision 1");
+    tables = '0;
+    for (int t = 0; t < TABLES && t < BANKS_IN_BENCH; t++) begin
+      map_table(t, (t == TABLES - 1 && BANKS_IN_BENCH > TABLES) ? slots_of(t, TABLES) : slots_of(t));
+      tables[t] = 1'b1;
+    end
+
+    // ERRORS
+    // Row 90 of banks 0, 2, 3, 6 and 8, the eight rows of bank 2 one bit away from row 90,
+    // row 60 of bank 4 and row 17 of bank 5
+    for (int b = 0; b < BANKS_IN_BENCH; b++) begin
+      if (b == 0 || b == LOGGED_BANK || b == 3 || b == 6 || b == 8) begin
+        inject(b, LOGGED_ROW, double_error(b));
+      end
+    end
+    for (int k = 0; k < 8; k++) begin
+      inject(LOGGED_BANK, LOGGED_ROW ^ (1 << k), double_error(10 + k));
+    end
+    inject(4, 60, double_error(20));
+    inject(5, 17, double_error(21));
+    cycles(4);
+
+    // L READ AGAIN
+    phase("logged row read again");
+    ring_write(REG_CNT_UNCORRECTABLE, 16'h0000);
+    log_first(LOGGED_BANK, LOGGED_ROW, 1'b1);
+    lookup_bank(1, LOGGED_BANK, LOGGED_ROW);
+    expect_log(0, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after L read again on port 1");
+    lookup_bank(0, LOGGED_BANK, LOGGED_ROW);
+    lookup_bank(1, LOGGED_BANK, LOGGED_ROW);
+    lookup_bank(0, LOGGED_BANK, LOGGED_ROW);
+    expect_log(0, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after L read again in three cycles in a row");
+    expect_register(REG_CNT_UNCORRECTABLE, 16'd5, "uncorrectable counter after five errors at L");
+
+    // ANOTHER ROW OF THE LOGGED BANK
+    // Each row differs from row 90 in one bit, after a gap of 0 to 2 cycles
+    phase("logged bank, another row");
+    for (int k = 0; k < 8; k++) begin
+      log_first(LOGGED_BANK, LOGGED_ROW);
+      repeat (k % 3) @(core_step_done);
+      lookup_bank(k % 2, LOGGED_BANK, LOGGED_ROW ^ (1 << k));
+      expect_log(1, LOGGED_BANK, LOGGED_ROW, $sformatf("ERR_LOG after an error at row %0d of the logged bank", LOGGED_ROW ^ (1 << k)));
+    end
+
+    // ANOTHER BANK AT THE LOGGED ROW
+    // Each bank differs from the logged one in one bit. Bit 3 needs bank 8, logged after bank 0.
+    phase("another bank, logged row");
+    for (int k = 0; k < 4; k++) begin
+      logged = (k == 3) ? 0 : LOGGED_BANK;
+      other = logged ^ (1 << k);
+      if (other >= BANKS_IN_BENCH) begin
+        continue;
+      end
+      log_first(logged, LOGGED_ROW);
+      lookup_bank(1, other, LOGGED_ROW);
+      expect_log(1, logged, LOGGED_ROW, $sformatf("ERR_LOG after an error at row %0d of bank %0d, logged in bank %0d", LOGGED_ROW, other, logged));
+    end
+
+    phase("another bank, another row");
+    log_first(LOGGED_BANK, LOGGED_ROW);
+    lookup_bank(0, 5, 17);
+    expect_log(1, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after an error at row 17 of bank 5");
+
+    // SEVERAL BANKS IN ONE CYCLE
+    // L is the lowest bank in error in the first two cycles, so only the count sets more.
+    phase("several banks in one cycle");
+    log_first(LOGGED_BANK, LOGGED_ROW, 1'b1);
+    lookup_pair(LOGGED_BANK, LOGGED_ROW, 4, 60);
+    expect_log(1, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after L on port 0 and bank 4 on port 1 in one cycle");
+    log_first(LOGGED_BANK, LOGGED_ROW, 1'b1);
+    lookup_pair(4, 60, LOGGED_BANK, LOGGED_ROW);
+    expect_log(1, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after bank 4 on port 0 and L on port 1 in one cycle");
+    log_first(LOGGED_BANK, LOGGED_ROW, 1'b1);
+    lookup_pair(4, 60, 5, 17);
+    expect_log(1, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after banks 4 and 5, none at L, in one cycle");
+
+    // MORE READS CHANGED FROM t+7
+    // Repeats of L in r-8 and r-7 leave more 0 in a read executed in r, and an error at another
+    // row in r-6 is not yet seen. An error at another row in r-7 is.
+    phase("read timing of more");
+    log_first(LOGGED_BANK, LOGGED_ROW);
+    cycles(12);
+    timed_access(0, REG_ERR_LOG, 16'h0000, when);
+    plan_lookup(when - 8, 0, LOGGED_BANK, LOGGED_ROW);
+    plan_lookup(when - 7, 1, LOGGED_BANK, LOGGED_ROW);
+    plan_lookup(when - 6, 0, LOGGED_BANK, LOGGED_ROW + 1);
+    present_plan();
+    finish_timed(0, when);
+    check_timed_log(err_entry(0, LOGGED_BANK, LOGGED_ROW), "read in cycle r after L in r-8 and r-7 and row 91 in r-6");
+    expect_register(REG_ERR_LOG, err_entry(1, LOGGED_BANK, LOGGED_ROW), "ERR_LOG after the error at row 91 of r-6");
+    log_first(LOGGED_BANK, LOGGED_ROW);
+    cycles(12);
+    timed_access(0, REG_ERR_LOG, 16'h0000, when);
+    plan_lookup(when - 8, 0, LOGGED_BANK, LOGGED_ROW);
+    plan_lookup(when - 7, 1, LOGGED_BANK, LOGGED_ROW + 1);
+    present_plan();
+    finish_timed(0, when);
+    check_timed_log(err_entry(1, LOGGED_BANK, LOGGED_ROW), "read in cycle r after L in r-8 and row 91 in r-7");
+
+    // CLEARING WRITE IN THE CYCLE OF A REPEAT
+    // ERR_LOG holds L with more set. The error at row 91 of a-1 goes with the clear, and L
+    // read again in a is the first after it.
+    phase("clearing write in the cycle of a repeat");
+    timed_access(1, REG_ERR_LOG, 16'hA5A5, when);
+    plan_lookup(when - 7, 1, LOGGED_BANK, LOGGED_ROW + 1);
+    plan_lookup(when - 6, 0, LOGGED_BANK, LOGGED_ROW);
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_ERR_LOG, err_entry(0, LOGGED_BANK, LOGGED_ROW), "ERR_LOG cleared in cycle a with L read again in a");
+    timed_access(1, REG_ERR_LOG, 16'h0000, when);
+    plan_lookup(when - 6, 0, LOGGED_BANK, LOGGED_ROW);
+    plan_lookup(when - 6, 1, 4, 60);
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_ERR_LOG, err_entry(1, LOGGED_BANK, LOGGED_ROW), "ERR_LOG cleared in cycle a with L and bank 4 in a");
+
+    // L READ AGAIN IN THE FIRST CYCLE AFTER A CLEAR
+    // The write of cycle a leaves valid 0 from a+1, so L in a+1 is a first error. After L was
+    // kept in a, L in a+1 is a repeat and row 91 in a+1 is not.
+    phase("L read again in the first cycle after a clear");
+    timed_access(1, REG_ERR_LOG, 16'h0000, when);
+    plan_lookup(when - 5, 0, LOGGED_BANK, LOGGED_ROW);
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_ERR_LOG, err_entry(0, LOGGED_BANK, LOGGED_ROW), "ERR_LOG after a clear in cycle a and L in a+1");
+    lookup_bank(1, LOGGED_BANK, LOGGED_ROW + 1);
+    expect_log(1, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after an error at row 91");
+    timed_access(1, REG_ERR_LOG, 16'h0000, when);
+    plan_lookup(when - 6, 1, LOGGED_BANK, LOGGED_ROW);
+    plan_lookup(when - 5, 0, LOGGED_BANK, LOGGED_ROW);
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_ERR_LOG, err_entry(0, LOGGED_BANK, LOGGED_ROW), "ERR_LOG after a clear in cycle a and L in a and a+1");
+    timed_access(1, REG_ERR_LOG, 16'h0000, when);
+    plan_lookup(when - 6, 1, LOGGED_BANK, LOGGED_ROW);
+    plan_lookup(when - 5, 0, LOGGED_BANK, LOGGED_ROW + 1);
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_ERR_LOG, err_entry(1, LOGGED_BANK, LOGGED_ROW), "ERR_LOG after a clear in cycle a, L in a and row 91 in a+1");
+
+    // RING RESET ALONE
+    // The first access after each ring reset reads the value kept, with more set only by an
+    // error at another location during the reset.
+    phase("ring reset alone");
+    ring_write(REG_CNT_UNCORRECTABLE, 16'h0000);
+    log_first(LOGGED_BANK, LOGGED_ROW, 1'b1);
+    set_ring_reset(1'b1);
+    lookup_bank(0, LOGGED_BANK, LOGGED_ROW);
+    ring_cycles(5);
+    set_ring_reset(1'b0);
+    expect_register(REG_ERR_LOG, err_entry(0, LOGGED_BANK, LOGGED_ROW), "ERR_LOG in the first access after a ring reset with L read again during it");
+    expect_register(REG_CNT_UNCORRECTABLE, 16'd2, "uncorrectable counter after L read during a ring reset");
+    set_ring_reset(1'b1);
+    lookup_bank(1, 3, LOGGED_ROW);
+    ring_cycles(5);
+    set_ring_reset(1'b0);
+    expect_register(REG_ERR_LOG, err_entry(1, LOGGED_BANK, LOGGED_ROW), "ERR_LOG in the first access after a ring reset with bank 3 read during it");
+
+    // ERRORS IN MID-TRAFFIC, THEN A CORE RESET
+    phase("errors in mid-traffic and a core reset");
+    clear_err_log(16'hFFFF);
+    row_low = LOGGED_ROW - 5;
+    row_high = LOGGED_ROW + 5;
+    lookup_percent = 90;
+    lookup_tables = tables;
+    contention_percent = 10;
+    update_percent = 20;
+    update_tables = tables;
+    hit_percent = 50;
+    cycles(150);
+    ring_read(REG_ERR_LOG, value);
+    cycles(50);
+    if (fails(model.err_log_value() < 32'h8000)) begin
+      fail("bench: no error logged in traffic before the core reset");
+    end
+    read_across_core_reset(REG_ERR_LOG, value);
+    if (fails(value !== 16'h0000)) begin
+      fail($sformatf("ERR_LOG read pending across a core reset reads %h, expected 0000 (interface note, section First cycle after each reset)", value));
+    end
+    expect_register(REG_ERR_LOG, 16'h0000, "ERR_LOG after a core reset");
+
+    phase("CONFIG read across a core reset");
+    read_across_core_reset(REG_CONFIG, value);
+    if (fails(value !== config_value(BANKS_IN_BENCH))) begin
+      fail($sformatf("CONFIG read pending across a core reset reads %h, expected %h (interface note, section Release 2.1: more names another location)",
+                     value, config_value(BANKS_IN_BENCH)));
+    end
+
+    // FIRST ERROR AFTER THE CORE RESET, THEN THE LOGGED ROW MOVED BY A MIGRATION
+    // The banks were cleared, so L gets its error again. The copy to bank 5 takes the error
+    // along, and the next lookup of row 90 reads it there.
+    phase("first error after a core reset and a migration of the logged row");
+    while (core_cycle < model.reset_end_cycle + 262) begin
+      cycles(1);
+    end
+    map_table(LOGGED_BANK, slots_of(LOGGED_BANK));
+    inject(LOGGED_BANK, LOGGED_ROW, double_error(40));
+    cycles(4);
+    lookup_bank(1, LOGGED_BANK, LOGGED_ROW);
+    expect_log(0, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after the first error after a core reset");
+    lookup_bank(0, LOGGED_BANK, LOGGED_ROW);
+    expect_log(0, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after L read again after a core reset");
+    row_low = 0;
+    row_high = 7;
+    frozen_table[0] = LOGGED_BANK;
+    start_migration(LOGGED_BANK, 0, 5, code);
+    if (fails(code != CODE_DONE)) begin
+      fail($sformatf("MIGRATE of table %0d way 0 to bank 5: result code %0d", LOGGED_BANK, code));
+    end
+    finish_migration(ROWS);
+    frozen_table[0] = -1;
+    traffic_off();
+    cycles(12);
+    expect_register(REG_ERR_LOG, err_entry(0, LOGGED_BANK, LOGGED_ROW), "ERR_LOG after copy reads of the logged row");
+    @(core_step_done);
+    stage(0, LOGGED_BANK, LOGGED_ROW, random_key());
+    expect_log(1, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after a lookup of row 90 moved to bank 5");
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":     test_workload();
@@ -2231,7 +2537,14 @@
       "handover":     test_handover();
       "update_load":  test_update_load();
       "random":       test_random();
-      "err_log":      test_err_log();
+      // Sign-off takes twelve runs at most, so the release 2.1 cases follow those of release
+      // 1.1 in the run of err_log and stand alone as err_log_more.
+      "err_log": begin
+        test_err_log();
+        set_core_reset(1'b0);
+        test_err_log_more();
+      end
+      "err_log_more": test_err_log_more();
       default: begin
         void'(fails(1'b1));
         fail($sformatf("unknown test %s", test_name));
