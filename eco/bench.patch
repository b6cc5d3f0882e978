diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,6 +72,7 @@
       "+test=ring",
       "+test=handover",
       "+test=update_load",
+      "+test=err_log",
       "+test=random +seed=1",
       "+test=random +seed=2"
     ]
diff -ruN a/tb/tre_ref_pkg.sv b/tb/tre_ref_pkg.sv
--- a/tb/tre_ref_pkg.sv
+++ b/tb/tre_ref_pkg.sv
@@ -16,6 +16,12 @@
   // window that starts from a ring access is widened by this many cycles at its end.
   localparam int ACCESS_SLACK = 8;
 
+  // A ring access whose request reaches the core this close to a core clock edge is checked
+  // against the cycles on both sides of that edge. The bench's clocks are exact at its time
+  // precision, so only an edge at the same instant is left, where the request synchronizer
+  // samples as its input changes.
+  localparam longint EDGE_WINDOW_FS = 0;
+
   // REGISTER ADDRESSES
   localparam logic [5:0] REG_ACTIVE            = 6'h20;
   localparam logic [5:0] REG_COMMAND           = 6'h21;
@@ -29,6 +35,7 @@
   localparam logic [5:0] REG_CNT_UNCORRECTABLE = 6'h29;
   localparam logic [5:0] REG_CNT_CONTENTION    = 6'h2A;
   localparam logic [5:0] REG_CNT_DROPPED       = 6'h2B;
+  localparam logic [5:0] REG_ERR_LOG           = 6'h2C;
 
   // RING FIELDS
   localparam logic [1:0] OP_READ     = 2'd0;
@@ -214,6 +221,8 @@
     int              uncorrectable;
     int              alt_corrected;
     int              alt_uncorrectable;
+    logic [15:0]     bad_banks;
+    logic [15:0]     alt_bad_banks;
   } lookup_t;
 
   typedef struct packed {
@@ -223,6 +232,31 @@
     logic [15:0] data;
   } access_t;
 
+  // Counter additions due at the end of one cycle
+  typedef struct packed {
+    int corrected;
+    int uncorrectable;
+    int contention;
+    int dropped;
+  } counts_t;
+
+  // One possible content of ERR_LOG and the flip cycles F that agree with it
+  typedef struct packed {
+    logic [15:0] value;
+    int          flip_from;
+    int          flip_to;
+    bit          clear_next;    // the clear may land one cycle later than the model's
+  } err_state_t;
+
+  // Uncorrectable errors of one event cycle, by port
+  typedef struct {
+    int          presented;
+    logic [7:0]  row [2];
+    logic [15:0] banks [2];
+    bit          split [2];     // dual lookup whose new version reports other banks
+    logic [15:0] alt_banks [2];
+  } err_event_t;
+
   typedef struct packed {
     int  first_lo;      // first clear write, earliest
     int  first_hi;      // first clear write, latest
@@ -307,6 +341,38 @@
     access_t     accesses [$];
     int          accesses_done;
     int          last_access_cycle;
+    longint      last_time_fs;
+
+    // COUNTER AND ERR_LOG TIMING
+    // Events of cycle n are added to the counters at the end of n+1 and logged in ERR_LOG at
+    // the end of n. A ring access whose request reaches the core within EDGE_WINDOW_FS of a
+    // clock edge may be executed a cycle later than the model assumes; the slack and the
+    // ERR_LOG candidates cover that case.
+    counts_t     additions [int];
+    int          slack_low [4];
+    int          slack_high [4];
+    bit          clear_late [4];
+    err_state_t  err_states [$];
+    err_event_t  last_event;
+    bit          err_clear_now;
+    bit          err_clear_late;
+    bit          err_clear_early;
+
+    // VALUES SEEN BY REGISTER READS
+    int          snapshot_counter [4];
+    logic [15:0] snapshot_err [$];
+    int          previous_counter [4];
+    logic [15:0] previous_err [$];
+    int          additions_applied [int];
+    int          reads_done;
+    int          last_read_cycle;
+    int          uncertain_accesses;
+    int          err_splits;
+    logic [5:0]  read_address;
+    logic [15:0] read_values [$];
+    int          read_low;
+    int          read_high;
+    bit          read_wants_next;
 
     // ENGINE
     int          engine_state;
@@ -382,6 +448,15 @@
       in_header_valid = 0;
       accesses_done = 0;
       last_access_cycle = 0;
+      last_time_fs = 0;
+      reads_done = 0;
+      last_read_cycle = 0;
+      uncertain_accesses = 0;
+      err_splits = 0;
+      read_address = '0;
+      read_low = 0;
+      read_high = 0;
+      read_wants_next = 0;
       clears_started = 0;
       flips = 0;
       reset_end_cycle = 0;
@@ -434,6 +509,18 @@
       cnt_uncorrectable = 0;
       cnt_contention = 0;
       cnt_dropped = 0;
+      additions.delete();
+      for (int i = 0; i < 4; i++) begin
+        slack_low[i] = 0;
+        slack_high[i] = 0;
+        clear_late[i] = 0;
+      end
+      err_states.delete();
+      err_states.push_back('{value: 16'h0000, flip_from: -(1 << 30), flip_to: 1 << 30, clear_next: 1'b0});
+      last_event = empty_event(0);
+      err_clear_now = 0;
+      err_clear_late = 0;
+      err_clear_early = 0;
       flag_contention = 0;
       result_code = 0;
       command_value = 16'h0000;
@@ -638,11 +725,243 @@
         REG_CNT_UNCORRECTABLE: value = 16'(cnt_uncorrectable);
         REG_CNT_CONTENTION: value = 16'(cnt_contention);
         REG_CNT_DROPPED: value = 16'(cnt_dropped);
+        REG_ERR_LOG: begin
+          value = err_states[0].value;
+          foreach (err_states[i]) begin
+            mask = mask & ~(value ^ err_states[i].value);
+          end
+        end
         default: value = '0;
       endcase
       return value;
     endfunction
 
+    function bit is_exact_register(logic [5:0] address);
+      return address >= REG_CNT_CORRECTED && address <= REG_ERR_LOG;
+    endfunction
+
+    // COUNTERS BY INDEX (address minus 0x28)
+    function int counter_value(int index);
+      case (index)
+        0: return cnt_corrected;
+        1: return cnt_uncorrectable;
+        2: return cnt_contention;
+        default: return cnt_dropped;
+      endcase
+    endfunction
+
+    function void set_counter(int index, int value);
+      case (index)
+        0: cnt_corrected = saturate(value);
+        1: cnt_uncorrectable = saturate(value);
+        2: cnt_contention = saturate(value);
+        default: cnt_dropped = saturate(value);
+      endcase
+    endfunction
+
+    function int due_count(counts_t due, int index);
+      case (index)
+        0: return due.corrected;
+        1: return due.uncorrectable;
+        2: return due.contention;
+        default: return due.dropped;
+      endcase
+    endfunction
+
+    function void add_due(int cycle_due, int corrected, int uncorrectable, int contention, int dropped);
+      counts_t due;
+      due = additions.exists(cycle_due) ? additions[cycle_due] : '0;
+      due.corrected += corrected;
+      due.uncorrectable += uncorrectable;
+      due.contention += contention;
+      due.dropped += dropped;
+      additions[cycle_due] = due;
+    endfunction
+
+    // ERR_LOG
+    function err_event_t empty_event(int presented);
+      err_event_t event_record;
+      event_record.presented = presented;
+      for (int p = 0; p < 2; p++) begin
+        event_record.row[p] = '0;
+        event_record.banks[p] = '0;
+        event_record.split[p] = 0;
+        event_record.alt_banks[p] = '0;
+      end
+      return event_record;
+    endfunction
+
+    // Loads the first error of a cycle, lowest bank first, or sets more
+    function logic [15:0] log_errors(logic [15:0] value, logic [15:0] banks0, logic [7:0] row0,
+                                     logic [15:0] banks1, logic [7:0] row1);
+      logic [15:0] all;
+      int          lowest;
+      all = banks0 | banks1;
+      if (all == '0) begin
+        return value;
+      end
+      if (value[15]) begin
+        value[14] = 1'b1;
+        return value;
+      end
+      lowest = 0;
+      while (!all[lowest]) begin
+        lowest++;
+      end
+      return {1'b1, $countones(all) > 1, 2'b00, 4'(lowest), banks0[lowest] ? row0 : row1};
+    endfunction
+
+    function void log_event(err_state_t state, err_event_t event_record, ref err_state_t result [$]);
+      err_state_t old_version;
+      err_state_t new_version;
+      if (!event_record.split[0] && !event_record.split[1]) begin
+        state.value = log_errors(state.value, event_record.banks[0], event_record.row[0],
+                                 event_record.banks[1], event_record.row[1]);
+        result.push_back(state);
+        return;
+      end
+      // Lookups presented from the flip cycle F on use the new version
+      err_splits++;
+      old_version = state;
+      new_version = state;
+      if (old_version.flip_from <= event_record.presented) begin
+        old_version.flip_from = event_record.presented + 1;
+      end
+      if (new_version.flip_to > event_record.presented) begin
+        new_version.flip_to = event_record.presented;
+      end
+      old_version.value = log_errors(state.value, event_record.banks[0], event_record.row[0],
+                                     event_record.banks[1], event_record.row[1]);
+      new_version.value = log_errors(state.value,
+                                     event_record.split[0] ? event_record.alt_banks[0] : event_record.banks[0], event_record.row[0],
+                                     event_record.split[1] ? event_record.alt_banks[1] : event_record.banks[1], event_record.row[1]);
+      if (old_version.flip_from <= old_version.flip_to) begin
+        result.push_back(old_version);
+      end
+      if (new_version.flip_from <= new_version.flip_to) begin
+        result.push_back(new_version);
+      end
+    endfunction
+
+    // Candidates of one value merge into one, over the hull of their flip ranges
+    function void merge_err_states();
+      err_state_t merged [$];
+      bit         found;
+      foreach (err_states[i]) begin
+        found = 0;
+        foreach (merged[k]) begin
+          if (!found && merged[k].value == err_states[i].value && merged[k].clear_next == err_states[i].clear_next) begin
+            if (err_states[i].flip_from < merged[k].flip_from) merged[k].flip_from = err_states[i].flip_from;
+            if (err_states[i].flip_to > merged[k].flip_to) merged[k].flip_to = err_states[i].flip_to;
+            found = 1;
+          end
+        end
+        if (!found) begin
+          merged.push_back(err_states[i]);
+        end
+      end
+      err_states = merged;
+    endfunction
+
+    // A new flip is being prepared: earlier flip ranges say nothing about it
+    function void open_flip_ranges();
+      foreach (err_states[i]) begin
+        err_states[i].flip_from = -(1 << 30);
+        err_states[i].flip_to = 1 << 30;
+      end
+      merge_err_states();
+    endfunction
+
+    // The scoreboard has bounded the flip cycle F from the results it saw
+    function void constrain_flip(int flip_from, int flip_to);
+      err_state_t kept [$];
+      foreach (err_states[i]) begin
+        if (err_states[i].flip_to >= flip_from && err_states[i].flip_from <= flip_to) begin
+          kept.push_back(err_states[i]);
+        end
+      end
+      if (kept.size() > 0) begin
+        err_states = kept;
+      end
+    endfunction
+
+    // Value of ERR_LOG when it is known exactly, else -1
+    function int err_log_value();
+      foreach (err_states[i]) begin
+        if (err_states[i].value != err_states[0].value) begin
+          return -1;
+        end
+      end
+      return int'(err_states[0].value);
+    endfunction
+
+    function void update_err_log(err_event_t event_record);
+      err_state_t states_before [$];
+      err_state_t state;
+      err_state_t early;
+      states_before = err_states;
+      err_states.delete();
+      foreach (states_before[i]) begin
+        state = states_before[i];
+        if (state.clear_next) begin
+          state.value = '0;
+          state.clear_next = 0;
+        end
+        if (err_clear_now && err_clear_late) begin
+          state.clear_next = 1;
+          log_event(state, event_record, err_states);
+          state.clear_next = 0;
+        end
+        if (err_clear_now) begin
+          state.value = '0;
+        end
+        log_event(state, event_record, err_states);
+      end
+      // The clear may have come a cycle earlier, keeping the previous cycle's error
+      if (err_clear_now && err_clear_early) begin
+        early = '{value: 16'h0000, flip_from: -(1 << 30), flip_to: 1 << 30, clear_next: 1'b0};
+        states_before.delete();
+        log_event(early, last_event, states_before);
+        foreach (states_before[i]) begin
+          log_event(states_before[i], event_record, err_states);
+        end
+      end
+      merge_err_states();
+      err_clear_now = 0;
+      err_clear_late = 0;
+      err_clear_early = 0;
+      last_event = event_record;
+    endfunction
+
+    // REGISTER VALUES OF THE CYCLE
+    function void take_snapshot();
+      for (int i = 0; i < 4; i++) begin
+        previous_counter[i] = snapshot_counter[i];
+        snapshot_counter[i] = counter_value(i);
+      end
+      previous_err = snapshot_err;
+      snapshot_err.delete();
+      foreach (err_states[i]) begin
+        snapshot_err.push_back(err_states[i].value);
+      end
+      if (read_wants_next) begin
+        add_read_values(read_address, 0);
+        read_wants_next = 0;
+      end
+    endfunction
+
+    function void add_read_values(logic [5:0] address, bit previous);
+      if (address == REG_ERR_LOG) begin
+        if (previous) begin
+          foreach (previous_err[i]) read_values.push_back(previous_err[i]);
+        end else begin
+          foreach (snapshot_err[i]) read_values.push_back(snapshot_err[i]);
+        end
+      end else begin
+        read_values.push_back(16'(previous ? previous_counter[address - REG_CNT_CORRECTED] : snapshot_counter[address - REG_CNT_CORRECTED]));
+      end
+    endfunction
+
     function bit is_counter(logic [5:0] address);
       return address >= REG_CNT_CORRECTED && address <= REG_CNT_DROPPED;
     endfunction
@@ -882,10 +1201,46 @@
       int          code;
       logic [1:0]  command;
       logic [3:0]  previous [WAYS];
+      bit          late;
+      bit          early;
+      int          index;
       accesses_done++;
       last_access_cycle = cycle;
+      late = (now_fs - a.ready_fs) <= EDGE_WINDOW_FS;
+      early = a.ready_fs > last_time_fs && (a.ready_fs - last_time_fs) <= EDGE_WINDOW_FS;
+      if (late || early) begin
+        uncertain_accesses++;
+      end
       if (trace) $display("model: cycle %0d register %s of %h, data %h", cycle, a.write ? "write" : "read", a.address, a.data);
       if (!a.write) begin
+        reads_done++;
+        last_read_cycle = cycle;
+        read_address = a.address;
+        read_values.delete();
+        read_wants_next = 0;
+        if (is_exact_register(a.address)) begin
+          add_read_values(a.address, 0);
+          if (early) add_read_values(a.address, 1);
+          read_wants_next = late;
+          index = int'(a.address - REG_CNT_CORRECTED);
+          read_low = (index < 4) ? slack_low[index] : 0;
+          read_high = (index < 4) ? slack_high[index] : 0;
+        end
+        return;
+      end
+      if (a.address == REG_ERR_LOG) begin
+        err_clear_now = 1;
+        err_clear_late = late;
+        err_clear_early = early;
+        return;
+      end
+      // A clear wins over the addition at the same edge (events of the cycle before)
+      if (is_counter(a.address)) begin
+        index = int'(a.address - REG_CNT_CORRECTED);
+        set_counter(index, 0);
+        slack_low[index] = 0;
+        slack_high[index] = early ? due_now(index) : 0;
+        clear_late[index] = late;
         return;
       end
       if (a.address < 6'h20) begin
@@ -949,6 +1304,7 @@
               flip_table = table_id;
               flip_lo = cycle + 1;
               flip_hi = cycle + 6 + ACCESS_SLACK;
+              open_flip_ranges();
             end
           end else begin
             result_code = CODE_BAD_COMMAND;
@@ -959,10 +1315,6 @@
             flag_contention = 0;
           end
         end
-        REG_CNT_CORRECTED: cnt_corrected = 0;
-        REG_CNT_UNCORRECTABLE: cnt_uncorrectable = 0;
-        REG_CNT_CONTENTION: cnt_contention = 0;
-        REG_CNT_DROPPED: cnt_dropped = 0;
         default: ;
       endcase
     endfunction
@@ -1016,6 +1368,8 @@
       entry.uncorrectable = 0;
       entry.alt_corrected = 0;
       entry.alt_uncorrectable = 0;
+      entry.bad_banks = '0;
+      entry.alt_bad_banks = '0;
       if (!entry.served) begin
         return;
       end
@@ -1025,6 +1379,7 @@
           d = decode(mem[bank][entry.row]);
           entry.corrected += d.corrected;
           entry.uncorrectable += d.uncorrectable;
+          entry.bad_banks[bank] = d.uncorrectable;
           if (!entry.hit && !d.uncorrectable && d.key == entry.key && d.action != 0) begin
             entry.hit = 1;
             entry.action = d.action;
@@ -1038,6 +1393,7 @@
             d = decode(mem[bank][entry.row]);
             entry.alt_corrected += d.corrected;
             entry.alt_uncorrectable += d.uncorrectable;
+            entry.alt_bad_banks[bank] = d.uncorrectable;
             if (!entry.alt_hit && !d.uncorrectable && d.key == entry.key && d.action != 0) begin
               entry.alt_hit = 1;
               entry.alt_action = d.action;
@@ -1045,8 +1401,6 @@
           end
         end
       end
-      cnt_corrected = saturate(cnt_corrected + entry.corrected);
-      cnt_uncorrectable = saturate(cnt_uncorrectable + entry.uncorrectable);
     endfunction
 
     // Per-way contents of a lookup's row, for error reports
@@ -1068,8 +1422,8 @@
 
     // The scoreboard saw a lookup that used the new version of a flipping table
     function void took_alternative(lookup_t entry);
-      cnt_corrected = saturate(cnt_corrected - entry.corrected + entry.alt_corrected);
-      cnt_uncorrectable = saturate(cnt_uncorrectable - entry.uncorrectable + entry.alt_uncorrectable);
+      add_due(entry.presented + LATENCY, entry.alt_corrected - entry.corrected,
+              entry.alt_uncorrectable - entry.uncorrectable, 0, 0);
     endfunction
 
     function lookup_t resolve_lookup(int presented, int table_id, int row, logic [95:0] key, bit served);
@@ -1147,10 +1501,16 @@
             clean_hi[b] = n + 1 + 256;
           end
         end
+        last_time_fs = time_fs;
         expect_outputs(reset_next);
         return;
       end
 
+      // COUNTER ADDITIONS OF THE EVENTS OF n-1
+      // A read executed in cycle n returns the values held in n, so they are taken first.
+      take_snapshot();
+      apply_additions(n);
+
       drain_now = (engine_state == ENGINE_DRAIN) && n >= drain_start;
       drain_table = flip_pending ? flip_table : mig_table;
 
@@ -1218,6 +1578,7 @@
           flip_table = mig_table;
           flip_lo = n + 1;
           flip_hi = n + 6;
+          open_flip_ranges();
         end
       end
 
@@ -1259,7 +1620,7 @@
         active_slot = desc[u1_entry.table_id][active[u1_entry.table_id]][u1_entry.way];
         inactive_slot = desc[u1_entry.table_id][!active[u1_entry.table_id]][u1_entry.way];
         if (active_slot == NO_BANK && inactive_slot == NO_BANK) begin
-          cnt_dropped = saturate(cnt_dropped + 1);
+          add_due(n + 1, 0, 0, 0, 1);
           updates_dropped++;
           u1_leaving = 1;
         end else if (win_count_start < WINDOW_DEPTH) begin
@@ -1326,7 +1687,7 @@
         end
       end
       if (contention) begin
-        cnt_contention = saturate(cnt_contention + 1);
+        add_due(n + 2, 0, 0, 1, 0);
         flag_contention = 1;
       end
       foreach (pipe0[i]) begin
@@ -1361,6 +1722,9 @@
         execute_access(accesses.pop_front());
       end
 
+      // EVENT CYCLE n OF THE LOOKUPS PRESENTED IN n-6
+      record_events(n);
+
       // FLIP
       if (flip_pending && n == flip_hi) begin
         do_flip(flip_table);
@@ -1392,9 +1756,60 @@
         h0_data = in_header_data;
       end
 
+      last_time_fs = time_fs;
       expect_outputs(reset_next);
     endfunction
 
+    function int due_now(int index);
+      return additions_applied.exists(index) ? additions_applied[index] : 0;
+    endfunction
+
+    function void apply_additions(int n);
+      counts_t due;
+      due = additions.exists(n) ? additions[n] : '0;
+      additions.delete(n);
+      additions_applied.delete();
+      for (int i = 0; i < 4; i++) begin
+        additions_applied[i] = due_count(due, i);
+        set_counter(i, counter_value(i) + due_count(due, i));
+        if (clear_late[i]) begin
+          slack_low[i] += due_count(due, i);
+          clear_late[i] = 0;
+        end
+      end
+    endfunction
+
+    function void record_events(int n);
+      err_event_t event_record;
+      int         corrected;
+      int         uncorrectable;
+      event_record = empty_event(n - 6);
+      corrected = 0;
+      uncorrectable = 0;
+      foreach (pipe0[i]) begin
+        if (pipe0[i].presented == n - 6) begin
+          event_record.row[0] = pipe0[i].row;
+          event_record.banks[0] = pipe0[i].bad_banks;
+          event_record.alt_banks[0] = pipe0[i].alt_bad_banks;
+          event_record.split[0] = pipe0[i].dual && pipe0[i].alt_bad_banks != pipe0[i].bad_banks;
+          corrected += pipe0[i].corrected;
+          uncorrectable += pipe0[i].uncorrectable;
+        end
+      end
+      foreach (pipe1[i]) begin
+        if (pipe1[i].presented == n - 6) begin
+          event_record.row[1] = pipe1[i].row;
+          event_record.banks[1] = pipe1[i].bad_banks;
+          event_record.alt_banks[1] = pipe1[i].alt_bad_banks;
+          event_record.split[1] = pipe1[i].dual && pipe1[i].alt_bad_banks != pipe1[i].bad_banks;
+          corrected += pipe1[i].corrected;
+          uncorrectable += pipe1[i].uncorrectable;
+        end
+      end
+      add_due(n + 1, corrected, uncorrectable, 0, 0);
+      update_err_log(event_record);
+    endfunction
+
     // EXPECTATIONS FOR THE NEXT CYCLE
     function void expect_outputs(bit reset_next);
       exp_in_reset = reset_next;
diff -ruN a/tb/tre_tb.sv b/tb/tre_tb.sv
--- a/tb/tre_tb.sv
+++ b/tb/tre_tb.sv
@@ -531,6 +531,7 @@
         fail($sformatf("table %0d: the lookup of cycle %0d used the old version after the lookup of cycle %0d used the new one (plan, section Migration engine: a flip applies at one edge)",
                        table_id, old_version_until[table_id], new_version_from[table_id]));
       end
+      model.constrain_flip(old_version_until[table_id] + 1, new_version_from[table_id]);
     end
   endtask
 
@@ -731,8 +732,10 @@
     logic [15:0]   high;
     logic [15:0]   high_mask;
     bit            requested;
+    int            reads_before;
     bit            fetched;
     value = '0;
+    reads_before = model.reads_done;
     fetched = 1'b0;
     for (int attempt = 0; attempt < 200 && !fetched; attempt++) begin
       requested = 0;
@@ -753,7 +756,9 @@
         if (result.complete && result.head[15] && result.status == STATUS_DONE) begin
           value = result.body;
           high = model.read_register(address, high_mask);
-          if (check) begin
+          if (check && model.is_exact_register(address) && model.reads_done > reads_before && model.read_address == address) begin
+            check_exact_read(address, value);
+          end else if (check) begin
             check_register(address, value, low, low_mask, high, high_mask);
           end
           fetched = 1'b1;
@@ -785,6 +790,34 @@
     end
   endfunction
 
+  // Counters and ERR_LOG are checked against the model's value in the cycle that executed the read
+  int exact_reads = 0;
+  int err_log_reads_valid = 0;
+
+  function automatic void check_exact_read(logic [5:0] address, logic [15:0] value);
+    bit    ok;
+    string expected;
+    exact_reads++;
+    if (address == REG_ERR_LOG && value[15]) begin
+      err_log_reads_valid++;
+    end
+    ok = 0;
+    expected = "";
+    foreach (model.read_values[i]) begin
+      if (int'(value) >= int'(model.read_values[i]) - model.read_low && int'(value) <= int'(model.read_values[i]) + model.read_high) begin
+        ok = 1;
+      end
+      expected = {expected, (i == 0) ? "" : " or ", $sformatf("%h", model.read_values[i])};
+    end
+    if (model.read_low != 0 || model.read_high != 0) begin
+      expected = {expected, $sformatf(" (-%0d/+%0d)", model.read_low, model.read_high)};
+    end
+    if (fails(!ok)) begin
+      fail($sformatf("register %h read in cycle %0d reads %h, expected %s (interface note, section Register map)",
+                     address, model.last_read_cycle, value, expected));
+    end
+  endfunction
+
   // CORE HELPERS
   task automatic cycles(int n);
     repeat (n) @(core_step_done);
@@ -1079,6 +1112,8 @@
              model.copy_reads, model.copy_writes, model.copy_cancels, model.flips, dual_resolved, model.clears_started, model.updates_dropped, model.released_entries);
     $display("tre_tb: ring node answered %0d requests: %0d busy, %0d not ready, %0d error; %0d data flits dropped",
              ring_model.responses, ring_model.busy_answers, ring_model.not_ready_answers, ring_model.error_answers, ring_model.dropped_data);
+    $display("tre_tb: %0d reads of counters and ERR_LOG checked against the cycle that executed them, %0d of ERR_LOG with an error logged, %0d accesses that reach the core at a clock edge, %0d lookup errors with two outcomes across a flip",
+             exact_reads, err_log_reads_valid, model.uncertain_accesses, model.err_splits);
     $display("tre_tb: %0d checks executed", checks_executed);
     if (errors == 0 && model.known && outputs_checked > 0) begin
       $display("BENCH PASS");
diff -ruN a/tb/tre_tb_tests.svh b/tb/tre_tb_tests.svh
--- a/tb/tre_tb_tests.svh
+++ b/tb/tre_tb_tests.svh
@@ -133,6 +133,7 @@
     ring_read(REG_CNT_CONTENTION, value);
     ring_read(REG_CNT_DROPPED, value);
     ring_read(REG_FLAGS, value);
+    ring_read(REG_ERR_LOG, value);
   endtask
 
   // WORKLOAD
@@ -1838,13 +1839,19 @@
           quiet();
           check_counters();
           if (chance(50)) begin
-            ring_write(6'(random_range(6'h28, 6'h2B)), 16'(random32()));
+            ring_write(6'(random_range(6'h28, 6'h2C)), 16'(random32()));
           end
           if (chance(50)) begin
             ring_write(REG_FLAGS, 16'h0001);
           end
         end
-        6: ring_read(6'(random_range(0, 63)), value);
+        6: begin
+          ring_read(6'(random_range(0, 63)), value);
+          if (chance(50)) begin
+            ring_write(6'(random_range(6'h28, 6'h2C)), 16'(random32()));
+            ring_read(REG_ERR_LOG, value);
+          end
+        end
         7: begin
           if (seed % 2 == 0 && chance(30)) begin
             core_reset(random_range(32, 60));
@@ -1864,11 +1871,353 @@
     end
     quiet();
     check_counters();
-    for (int address = 0; address < 6'h2C; address++) begin
+    for (int address = 0; address <= 6'h2C; address++) begin
       ring_read(6'(address), value);
     end
   endtask
 
+  // ERROR LOCATION REGISTER
+  typedef struct {
+    int cycle;
+    int port;
+    int table_id;
+    int row;
+  } planned_t;
+
+  planned_t    plan [$];
+  logic [15:0] timed_value;
+  bit          timed_done;
+
+  function automatic logic [15:0] err_entry(bit more, int bank, int row);
+    return {1'b1, more, 2'b00, 4'(bank), 8'(row)};
+  endfunction
+
+  // Each bank has a row of its own for the errors that name it
+  function automatic int bank_row(int bank);
+    return 15 + 33 * bank;
+  endfunction
+
+  function automatic logic [127:0] double_error(int first);
+    return code_bit(first % 128) | code_bit((first + 45) % 128);
+  endfunction
+
+  function automatic void plan_lookup(int cycle, int port, int table_id, int row);
+    plan.push_back('{cycle: cycle, port: port, table_id: table_id, row: row});
+  endfunction
+
+  // Presents the planned lookups in their cycles, with no other traffic running
+  task automatic present_plan();
+    int last;
+    last = 0;
+    foreach (plan[i]) begin
+      if (fails(plan[i].cycle <= core_cycle)) begin
+        fail($sformatf("bench: lookup planned for cycle %0d, already in cycle %0d", plan[i].cycle, core_cycle));
+      end
+      if (plan[i].cycle > last) begin
+        last = plan[i].cycle;
+      end
+    end
+    while (core_cycle < last) begin
+      foreach (plan[i]) begin
+        if (plan[i].cycle == core_cycle + 1) begin
+          stage(plan[i].port, plan[i].table_id, plan[i].row, random_key());
+        end
+      end
+      @(core_step_done);
+    end
+    plan.delete();
+  endtask
+
+  // Starts a register access right after a ring step, so that the core cycle that executes
+  // it is known in advance
+  task automatic timed_access(bit write, logic [5:0] address, logic [15:0] data, output int cycle);
+    while (ring_model.busy && ring_model.cycle < ring_model.idle_certain) begin
+      ring_cycles(1);
+    end
+    ring_cycles(1);
+    if (fails(ring_tx.size() != 0)) begin
+      fail("bench: ring frames still queued before a timed access");
+    end
+    cycle = access_cycle();
+    timed_done = 1'b0;
+    fork
+      begin
+        if (write) begin
+          ring_write(address, data);
+        end else begin
+          ring_read(address, timed_value);
+        end
+        timed_done = 1'b1;
+      end
+    join_none
+  endtask
+
+  task automatic finish_timed(bit write, int cycle);
+    wait (timed_done);
+    if (fails((write ? model.last_access_cycle : model.last_read_cycle) != cycle)) begin
+      fail($sformatf("bench: timed access executed in cycle %0d, planned for cycle %0d",
+                     write ? model.last_access_cycle : model.last_read_cycle, cycle));
+    end
+    cycles(10);
+  endtask
+
+  task automatic clear_err_log(logic [15:0] data);
+    ring_write(REG_ERR_LOG, data);
+    cycles(4);
+  endtask
+
+  // Fetches until the buffered read is there, for a read whose request was already taken
+  task automatic fetch_read(output logic [15:0] value);
+    frame_result_t result;
+    bit            fetched;
+    value = 'x;
+    fetched = 1'b0;
+    for (int attempt = 0; attempt < 200 && !fetched; attempt++) begin
+      ring_frame(ring_header(OP_FETCH, 0, 6'h00), 16'(random32()), result);
+      fetched = result.complete && result.head[15] && result.status == STATUS_DONE;
+      if (fetched) begin
+        value = result.body;
+      end else begin
+        ring_cycles(1);
+      end
+    end
+    if (fails(!fetched)) begin
+      fail("fetch of a read taken during a core reset did not complete");
+    end
+  endtask
+
+  task automatic test_err_log();
+    logic [15:0]   value;
+    int            when;
+    int            code;
+    int            head_tag;
+    int            data_tag;
+    frame_result_t result;
+
+    power_on();
+    expect_register(REG_ERR_LOG, 16'h0000, "ERR_LOG after reset");
+    // Both tables are written and flipped without status reads in between
+    traffic_off();
+    write_inactive(0, slots_of(0, 1, 2, 3), CODE_DONE, 1'b0);
+    write_inactive(1, slots_of(4, 5, 6), CODE_DONE, 1'b0);
+    for (int t = 0; t < 2; t++) begin
+      ring_write(REG_COMMAND, flip_command(t));
+      while (model.flip_pending || model.engine_state != ENGINE_IDLE) begin
+        cycles(1);
+      end
+    end
+    expect_code(CODE_DONE, "FLIP of table 1");
+
+    // Every bank but 7 gets an uncorrectable error in a row of its own. Rows 100, 120, 121
+    // and 200 to 206 get errors for the cases below. Rows 0 to 15 stay free of errors.
+    for (int b = 0; b < 7; b++) begin
+      inject(b, bank_row(b), double_error(b));
+    end
+    inject(2, 100, double_error(20));
+    inject(3, 100, double_error(21));
+    inject(1, 120, double_error(22));
+    inject(3, 121, double_error(23));
+    for (int i = 0; i < 7; i++) begin
+      inject(0, 200 + i, double_error(30 + i));
+    end
+    cycles(4);
+
+    // ONE ERROR, THEN A SECOND ONE IN A LOWER BANK ON PORT 1
+    phase("one error, then a second while valid");
+    @(core_step_done);
+    stage(0, 0, bank_row(2), random_key());
+    cycles(12);
+    expect_register(REG_ERR_LOG, err_entry(0, 2, bank_row(2)), "ERR_LOG after one error");
+    expect_register(REG_CNT_UNCORRECTABLE, 16'd1, "uncorrectable counter after one error");
+    @(core_step_done);
+    stage(1, 0, bank_row(0), random_key());
+    cycles(12);
+    expect_register(REG_ERR_LOG, err_entry(1, 2, bank_row(2)), "ERR_LOG after a second error while valid");
+    clear_err_log(16'hFFFF);
+    expect_register(REG_ERR_LOG, 16'h0000, "ERR_LOG after a write of FFFF");
+
+    // TWO BANKS IN ONE CYCLE
+    // Port 0 reads bank 6 and port 1 bank 1, so the row logged is that of port 1.
+    phase("errors in two banks in one cycle");
+    @(core_step_done);
+    stage(0, 1, bank_row(6), random_key());
+    stage(1, 0, bank_row(1), random_key());
+    cycles(12);
+    expect_register(REG_ERR_LOG, err_entry(1, 1, bank_row(1)), "ERR_LOG after errors in banks 1 and 6 in one cycle");
+    clear_err_log(16'h1234);
+    @(core_step_done);
+    stage(1, 0, 100, random_key());
+    cycles(12);
+    expect_register(REG_ERR_LOG, err_entry(1, 2, 100), "ERR_LOG after errors in banks 2 and 3 of one lookup");
+
+    // EVERY BANK FIRST, WITH A LOOKUP RIGHT BEHIND
+    phase("every bank, back-to-back lookups");
+    for (int b = 0; b < 7; b++) begin
+      clear_err_log(16'(b));
+      @(core_step_done);
+      stage(b % 2, (b < 4) ? 0 : 1, bank_row(b), random_key());
+      @(core_step_done);
+      stage((b / 2) % 2, (((b + 1) % 7) < 4) ? 0 : 1, bank_row((b + 1) % 7), random_key());
+      cycles(12);
+      expect_register(REG_ERR_LOG, err_entry(1, b, bank_row(b)), $sformatf("ERR_LOG after back-to-back errors in banks %0d and %0d", b, (b + 1) % 7));
+    end
+
+    // LOGGED AT THE END OF t+6, COUNTED AT THE END OF t+7
+    // A read executed in cycle r sees the error of the lookup of r-7 in ERR_LOG, not that of
+    // r-6, and in the counter the error of r-8, not that of r-7.
+    phase("read timing");
+    clear_err_log(16'h0000);
+    timed_access(0, REG_ERR_LOG, 16'h0000, when);
+    plan_lookup(when - 7, 0, 1, bank_row(5));
+    plan_lookup(when - 6, 1, 0, bank_row(0));
+    present_plan();
+    finish_timed(0, when);
+    if (fails(timed_value !== err_entry(0, 5, bank_row(5)))) begin
+      fail($sformatf("ERR_LOG read in cycle r reads %h, expected %h with the error of the lookup of r-7 only (interface note, section Error location register)",
+                     timed_value, err_entry(0, 5, bank_row(5))));
+    end
+    expect_register(REG_ERR_LOG, err_entry(1, 5, bank_row(5)), "ERR_LOG after the lookup of r-6");
+    ring_write(REG_CNT_UNCORRECTABLE, 16'h0000);
+    timed_access(0, REG_CNT_UNCORRECTABLE, 16'h0000, when);
+    plan_lookup(when - 8, 1, 1, bank_row(4));
+    plan_lookup(when - 7, 0, 0, bank_row(2));
+    present_plan();
+    finish_timed(0, when);
+    if (fails(timed_value !== 16'd1)) begin
+      fail($sformatf("CNT_UNCORRECTABLE read in cycle r reads %0d, expected 1, the error of the lookup of r-8 only (interface note, section Register map)", timed_value));
+    end
+    expect_register(REG_CNT_UNCORRECTABLE, 16'd2, "uncorrectable counter after the lookup of r-7");
+
+    // A CLEARING WRITE AND ERRORS AROUND IT
+    // Lookups of a-9 to a-3 each find one error, in rows 200 to 206. A write in cycle a keeps
+    // those of a-6 on, in ERR_LOG (row 203 first, more set) and in the counter (four).
+    phase("clearing writes against errors");
+    timed_access(1, REG_ERR_LOG, 16'h5A5A, when);
+    for (int i = 0; i < 7; i++) begin
+      plan_lookup(when - 9 + i, 0, 0, 200 + i);
+    end
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_ERR_LOG, err_entry(1, 0, 203), "ERR_LOG cleared in cycle a with errors of lookups from a-9 to a-3");
+    timed_access(1, REG_CNT_UNCORRECTABLE, 16'hFFFF, when);
+    for (int i = 0; i < 7; i++) begin
+      plan_lookup(when - 9 + i, i % 2, 0, 200 + i);
+    end
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_CNT_UNCORRECTABLE, 16'd4, "uncorrectable counter cleared in cycle a with errors of lookups from a-9 to a-3");
+    // Only a-7 and a-6: the error of a-6 is the first after the clear, with more 0
+    timed_access(1, REG_ERR_LOG, 16'h0001, when);
+    plan_lookup(when - 7, 0, 0, 120);
+    plan_lookup(when - 6, 1, 0, 121);
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_ERR_LOG, err_entry(0, 3, 121), "ERR_LOG cleared in cycle a with errors of lookups of a-7 and a-6");
+    timed_access(1, REG_CNT_UNCORRECTABLE, 16'h0000, when);
+    plan_lookup(when - 7, 0, 0, 120);
+    plan_lookup(when - 6, 1, 0, 121);
+    present_plan();
+    finish_timed(1, when);
+    expect_register(REG_CNT_UNCORRECTABLE, 16'd1, "uncorrectable counter cleared in cycle a with errors of lookups of a-7 and a-6");
+
+    // COPY READS ARE NOT LOGGED
+    // Way 2 of table 1 moves from bank 6 to bank 7 while port 0 looks up rows 0 to 7 of the
+    // table, which hold no error. The copy reads rows of bank 6 that do.
+    phase("migration over rows with errors");
+    inject(6, 30, double_error(60));
+    inject(6, 31, double_error(61));
+    ring_write(REG_CNT_UNCORRECTABLE, 16'h0000);
+    clear_err_log(16'hFFFF);
+    row_low = 0;
+    row_high = 7;
+    lookup_tables = 8'b0000_0001;
+    lookup_percent = 50;
+    frozen_table[0] = 1;
+    start_migration(1, 2, 7, code);
+    if (fails(code != CODE_DONE)) begin
+      fail($sformatf("MIGRATE of table 1 way 2 to bank 7: result code %0d", code));
+    end
+    finish_migration(ROWS);
+    frozen_table[0] = -1;
+    traffic_off();
+    cycles(12);
+    expect_register(REG_ERR_LOG, 16'h0000, "ERR_LOG after copy reads over rows with errors");
+    expect_register(REG_CNT_UNCORRECTABLE, 16'h0000, "uncorrectable counter after copy reads over rows with errors");
+    // The error came along with the row, and bank 7 now reports it
+    @(core_step_done);
+    stage(0, 1, bank_row(6), random_key());
+    cycles(12);
+    expect_register(REG_ERR_LOG, err_entry(0, 7, bank_row(6)), "ERR_LOG after a lookup of a row copied with its error");
+    inject(7, bank_row(7), double_error(7));
+    clear_err_log(16'h0007);
+    @(core_step_done);
+    stage(1, 1, bank_row(7), random_key());
+    cycles(12);
+    expect_register(REG_ERR_LOG, err_entry(0, 7, bank_row(7)), "ERR_LOG after an error in bank 7");
+
+    // RING RESET ALONE
+    // An error during the ring reset sets more, and the first access after it reads that.
+    phase("ring reset alone");
+    set_ring_reset(1'b1);
+    @(core_step_done);
+    stage(0, 0, bank_row(3), random_key());
+    ring_cycles(5);
+    set_ring_reset(1'b0);
+    ring_cycles(2);
+    ring_responses.delete();
+    expect_register(REG_ERR_LOG, err_entry(1, 7, bank_row(7)), "ERR_LOG in the first access after a ring reset");
+
+    // ERRORS IN MID-TRAFFIC, THEN A CORE RESET
+    phase("errors in mid-traffic and a core reset");
+    inject(0, 3, double_error(70));
+    inject(5, 7, double_error(71));
+    inject(2, 11, double_error(72));
+    row_low = 0;
+    row_high = 15;
+    lookup_percent = 90;
+    lookup_tables = 8'b0000_0011;
+    contention_percent = 10;
+    update_percent = 30;
+    update_tables = 8'b0000_0011;
+    hit_percent = 50;
+    cycles(20);
+    clear_err_log(16'hFFFF);
+    cycles(100);
+    ring_read(REG_ERR_LOG, value);
+    ring_read(REG_CNT_UNCORRECTABLE, value);
+    cycles(50);
+    if (fails(model.err_log_value() < 32'h8000)) begin
+      fail("bench: no error logged in traffic before the core reset");
+    end
+    @(core_step_done);
+    #(period_ns * 0.8);
+    rst_n = 1'b0;
+    // A read that reaches the node while the core is in reset is executed in cycle 1 after it
+    cycles(4);
+    ring_push(1'b1, ring_header(OP_READ, 0, REG_ERR_LOG), head_tag);
+    ring_push(1'b0, 16'h0000, data_tag);
+    ring_collect(head_tag, result);
+    if (fails(!(result.complete && result.status == STATUS_DONE))) begin
+      fail("a read request to an idle node while the core is in reset was not taken (interface note, section Register crossing)");
+    end
+    cycles(40);
+    traffic_off();
+    update_queue.delete();
+    @(core_step_done);
+    #(period_ns * 0.8);
+    rst_n = 1'b1;
+    fetch_read(value);
+    if (fails(value !== 16'h0000)) begin
+      fail($sformatf("ERR_LOG read in cycle 1 after a core reset reads %h, expected 0000 (interface note, section First cycle after each reset)", value));
+    end
+    if (fails(model.read_address != REG_ERR_LOG || model.last_read_cycle <= model.reset_end_cycle)) begin
+      fail("bench: the model did not execute the read pending across the core reset");
+    end else begin
+      check_exact_read(REG_ERR_LOG, value);
+    end
+    expect_register(REG_ERR_LOG, 16'h0000, "ERR_LOG after a core reset");
+    expect_register(REG_CNT_UNCORRECTABLE, 16'h0000, "uncorrectable counter after a core reset");
+  endtask
 
   task automatic run_test();
     case (test_name)
@@ -1882,6 +2231,7 @@
       "handover":     test_handover();
       "update_load":  test_update_load();
       "random":       test_random();
+      "err_log":      test_err_log();
       default: begin
         void'(fails(1'b1));
         fail($sformatf("unknown test %s", test_name));
