diff -ruN a/tb/tre_ref_pkg.sv b/tb/tre_ref_pkg.sv
--- a/tb/tre_ref_pkg.sv
+++ b/tb/tre_ref_pkg.sv
@@ -1628,6 +1628,9 @@
       end
 
       // U1
+      // A full window takes the entry in a cycle in which it issues one, so updates waiting on
+      // busy banks hold back the others only once four wait (interface note, section Where
+      // requests meet).
       u1_leaving = 0;
       enter = 0;
       if (u1_valid && !(drain_now && int'(u1_entry.table_id) == drain_table)) begin
@@ -1637,7 +1640,7 @@
           add_due(n + 1, 0, 0, 0, 1);
           updates_dropped++;
           u1_leaving = 1;
-        end else if (win_count_start < WINDOW_DEPTH) begin
+        end else if (win_count_start < WINDOW_DEPTH || chosen >= 0) begin
           entering.table_id = u1_entry.table_id;
           entering.row = u1_entry.row;
           entering.code = encode(u1_entry.key, u1_entry.action);
diff -ruN a/tb/tre_tb_tests.svh b/tb/tre_tb_tests.svh
--- a/tb/tre_tb_tests.svh
+++ b/tb/tre_tb_tests.svh
@@ -2525,6 +2525,293 @@
     expect_log(1, LOGGED_BANK, LOGGED_ROW, "ERR_LOG after a lookup of row 90 moved to bank 5");
   endtask
 
+  // UPDATES BEHIND A BUSY TABLE
+  localparam int WAIT_OFFERS = 200;
+  localparam int STOP_CYCLES = 40;
+
+  // Update pins of every cycle, and port 0 results while table 0 is looked up in every cycle
+  int      offers;
+  int      refusals;
+  int      first_refusal;
+  int      last_transfer;
+  update_t transfers [$];
+  int      busy_until;
+  int      busy_results;
+  int      busy_hits;
+  bit      row_used [3][ROWS];
+
+  task automatic count_from_here();
+    offers = 0;
+    refusals = 0;
+    first_refusal = -1;
+    last_transfer = -1;
+    transfers.delete();
+  endtask
+
+  task automatic wait_step();
+    @(core_step_done);
+    if (core_cycle <= busy_until && result0_valid === 1'b1) begin
+      busy_results++;
+      if (result0_hit !== 1'b0) begin
+        busy_hits++;
+      end
+    end
+    if (update_valid !== 1'b1) begin
+      return;
+    end
+    offers++;
+    if (update_ready === 1'b1) begin
+      transfers.push_back('{table_id: update_table, way: update_way, row: update_row, key: update_key, action: update_action});
+      last_transfer = core_cycle;
+    end else begin
+      refusals++;
+      if (first_refusal < 0) begin
+        first_refusal = core_cycle;
+      end
+    end
+  endtask
+
+  // Rows are not reused, so every update stays visible until it is looked up
+  function automatic update_t fresh_update(int table_id);
+    update_t entry;
+    int      row;
+    do begin
+      row = random_range(0, ROWS - 1);
+    end while (row_used[table_id][row]);
+    row_used[table_id][row] = 1'b1;
+    entry.table_id = 3'(table_id);
+    entry.way = 3'd0;
+    entry.row = 8'(row);
+    entry.key = random_key();
+    entry.action = random_action();
+    return entry;
+  endfunction
+
+  // Keeps an update of table 1 or 2 offered in the next cycle
+  function automatic void offer_other();
+    while (update_queue.size() < 2) begin
+      update_queue.push_back(fresh_update(random_range(1, 2)));
+    end
+  endfunction
+
+  function automatic int waiting_in_window(int table_id);
+    int count;
+    count = 0;
+    foreach (model.window[i]) begin
+      if (int'(model.window[i].table_id) == table_id) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Looks the entries up on one port, one per cycle, and checks on the result pins that
+  // each one hits with its action
+  task automatic expect_written(int port, update_t entries [$], string what);
+    update_t     pending [$];
+    int          presented [$];
+    logic        hit;
+    logic [23:0] action;
+    int          missing;
+    string       first;
+    missing = 0;
+    for (int i = 0; i < entries.size() + LATENCY + 1; i++) begin
+      wait_step();
+      if (presented.size() > 0 && presented[0] + LATENCY == core_cycle) begin
+        hit = (port == 0) ? result0_hit : result1_hit;
+        action = (port == 0) ? result0_action : result1_action;
+        if (fails(hit !== 1'b1 || action !== pending[0].action)) begin
+          if (missing == 0) begin
+            first = $sformatf("table %0d row %0d presented in cycle %0d returned hit %b action %h, expected action %h",
+                              pending[0].table_id, pending[0].row, presented[0], hit, action, pending[0].action);
+          end
+          missing++;
+        end
+        void'(presented.pop_front());
+        void'(pending.pop_front());
+      end
+      if (i < entries.size()) begin
+        stage(port, int'(entries[i].table_id), int'(entries[i].row), entries[i].key);
+        presented.push_back(core_cycle + 1);
+        pending.push_back(entries[i]);
+      end
+    end
+    if (fails(missing > 0)) begin
+      fail($sformatf("%0d of %0d %s not found by a lookup, first %s (interface note, section Update visibility)",
+                     missing, entries.size(), what, first));
+    end
+  endtask
+
+  task automatic test_update_wait();
+    update_t waiting [$];
+    update_t others [$];
+    int      fourth;
+    int      release_cycle;
+    int      refused;
+    int      first_refused;
+    int      guard;
+
+    power_on();
+    traffic_off();
+    map_table(0, slots_of(0));
+    map_table(1, slots_of(1));
+    map_table(2, slots_of(2));
+    for (int t = 0; t < 3; t++) begin
+      for (int r = 0; r < ROWS; r++) begin
+        row_used[t][r] = 1'b0;
+      end
+    end
+    for (int i = 0; i < 4; i++) begin
+      waiting.push_back(fresh_update(0));
+    end
+
+    // TABLE 0 LOOKED UP IN EVERY CYCLE
+    // Port 0 alternates between the rows of the first two waiting updates and looks them up
+    // with their new keys. A write of either one would show as a hit.
+    frozen_fixed = 1'b1;
+    frozen_row = '{int'(waiting[0].row), int'(waiting[1].row)};
+    frozen_key = '{waiting[0].key, waiting[1].key};
+    frozen_table[0] = 0;
+    busy_until = 1 << 30;
+    busy_results = 0;
+    busy_hits = 0;
+    repeat (8) wait_step();
+
+    // THREE UPDATES OF TABLE 0
+    phase("three updates of table 0 wait");
+    count_from_here();
+    for (int i = 0; i < 3; i++) begin
+      update_queue.push_back(waiting[i]);
+    end
+    guard = 0;
+    while (update_queue.size() > 0 && guard < 20) begin
+      wait_step();
+      guard++;
+    end
+    if (fails(transfers.size() != 3 || refusals != 0)) begin
+      fail($sformatf("three updates of table 0 offered to an empty update path: %0d taken, %0d refused (interface note, section Update port)",
+                     transfers.size(), refusals));
+    end
+    repeat (4) wait_step();
+    if (fails(waiting_in_window(0) != 3)) begin
+      fail($sformatf("bench: %0d updates of table 0 in the issue window, expected 3", waiting_in_window(0)));
+    end
+
+    // AN UPDATE OF TABLE 1 OR 2 IN EVERY CYCLE
+    phase($sformatf("%0d cycles of updates of tables 1 and 2", WAIT_OFFERS));
+    count_from_here();
+    for (int i = 0; i < WAIT_OFFERS; i++) begin
+      offer_other();
+      wait_step();
+    end
+    if (fails(offers != WAIT_OFFERS)) begin
+      fail($sformatf("bench: %0d cycles with an update offered, expected %0d", offers, WAIT_OFFERS));
+    end
+    $display("tre_tb: %0d of %0d offers refused with three updates of table 0 waiting", refusals, offers);
+    if (fails(refusals > 0)) begin
+      fail($sformatf("%0d of %0d offers of tables 1 and 2 refused with three updates of table 0 waiting, the first in cycle %0d (interface note, section Where requests meet)",
+                     refusals, offers, first_refusal));
+    end
+    refused = refusals;
+    first_refused = first_refusal;
+    guard = 0;
+    while (update_queue.size() > 0 && guard < 20) begin
+      wait_step();
+      guard++;
+    end
+    others = transfers;
+    wait_table_out_of_path(1);
+    wait_table_out_of_path(2);
+    if (fails(waiting_in_window(0) != 3)) begin
+      fail($sformatf("bench: %0d updates of table 0 in the issue window, expected 3", waiting_in_window(0)));
+    end
+    expect_written(1, others, "updates of tables 1 and 2 taken with three of table 0 waiting");
+
+    // A FOURTH UPDATE OF TABLE 0 STOPS THE PORT
+    // Behind the four, U1 and the two registers of the skid buffer can still take an update
+    // each, and every offer after them must be refused.
+    phase("a fourth update of table 0 waits");
+    count_from_here();
+    update_queue.push_back(waiting[3]);
+    wait_step();
+    if (fails(transfers.size() != 1)) begin
+      fail("the fourth update of table 0 was refused with three waiting (interface note, section Update port)");
+    end
+    while (update_queue.size() > 0 && offers < 20) begin
+      wait_step();
+    end
+    fourth = last_transfer;
+    count_from_here();
+    for (int i = 0; i < STOP_CYCLES; i++) begin
+      offer_other();
+      wait_step();
+    end
+    if (fails(waiting_in_window(0) != 4)) begin
+      fail($sformatf("bench: %0d updates of table 0 in the issue window, expected 4", waiting_in_window(0)));
+    end
+    $display("tre_tb: %0d offers taken behind the fourth update of table 0, %0d refused", transfers.size(), refusals);
+    if (fails(transfers.size() > 3 || last_transfer > fourth + 3)) begin
+      fail($sformatf("with four updates of table 0 waiting, %0d of %0d offers of tables 1 and 2 were taken, the last in cycle %0d, expected at most three in cycles %0d to %0d (interface note, section Key generator obligation)",
+                     transfers.size(), offers, last_transfer, fourth + 1, fourth + 3));
+    end
+    others = transfers;
+
+    // BANK 0 RELEASED
+    phase("port 0 stops, the updates of table 0 are written");
+    frozen_table[0] = -1;
+    frozen_fixed = 1'b0;
+    busy_until = core_cycle + LATENCY;
+    release_cycle = core_cycle + 1;
+    count_from_here();
+    while (update_queue.size() > 0 && core_cycle < release_cycle + 16) begin
+      wait_step();
+    end
+    if (fails(update_queue.size() > 0 || transfers.size() == 0)) begin
+      fail($sformatf("update port still stopped %0d cycles after the last lookup of table 0 (interface note, section Key generator obligation)",
+                     core_cycle - release_cycle + 1));
+    end
+    foreach (transfers[i]) begin
+      others.push_back(transfers[i]);
+    end
+    drain_updates();
+    if (fails(busy_hits > 0)) begin
+      fail($sformatf("%0d of %0d lookups of table 0 hit an update that waited for its bank (interface note, section Update visibility)",
+                     busy_hits, busy_results));
+    end
+    if (fails(busy_results < WAIT_OFFERS)) begin
+      fail($sformatf("bench: %0d results of table 0 while it was looked up in every cycle", busy_results));
+    end
+    expect_written(0, waiting, "updates of table 0");
+
+    // THE PORT TAKES ONE UPDATE PER CYCLE AGAIN
+    phase("the port resumes");
+    count_from_here();
+    for (int i = 0; i < 16; i++) begin
+      update_queue.push_back(fresh_update(random_range(0, 2)));
+    end
+    while (update_queue.size() > 0 && offers < 32) begin
+      wait_step();
+    end
+    if (fails(transfers.size() != 16 || refusals > 0)) begin
+      fail($sformatf("after the release of bank 0, %0d of 16 updates taken and %0d offers refused with no lookups (interface note, section Update port)",
+                     transfers.size(), refusals));
+    end
+    foreach (transfers[i]) begin
+      others.push_back(transfers[i]);
+    end
+    drain_updates();
+    expect_written(1, others, "updates taken behind the fourth of table 0 and after the release");
+    traffic_off();
+    cycles(12);
+
+    // The sign-off simulator stops at an assertion error. The refusals are raised here,
+    // after every other check has run.
+    if (refused > 0) begin
+      $error("update_ready 0 on %0d of %0d offers of tables 1 and 2 with three updates of table 0 waiting, the first in cycle %0d",
+             refused, WAIT_OFFERS, first_refused);
+    end
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":     test_workload();
@@ -2535,7 +2822,13 @@
       "migrate_cmds": test_migrate_cmds();
       "ring":         test_ring();
       "handover":     test_handover();
-      "update_load":  test_update_load();
+      // Sign-off takes twelve runs at most, so update_wait also follows update_load in its
+      // run.
+      "update_load": begin
+        test_update_load();
+        set_core_reset(1'b0);
+        test_update_wait();
+      end
       "random":       test_random();
       // Sign-off takes twelve runs at most, so the release 2.1 cases follow those of release
       // 1.1 in the run of err_log and stand alone as err_log_more.
@@ -2545,6 +2838,7 @@
         test_err_log_more();
       end
       "err_log_more": test_err_log_more();
+      "update_wait":  test_update_wait();
       default: begin
         void'(fails(1'b1));
         fail($sformatf("unknown test %s", test_name));
