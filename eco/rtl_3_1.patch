diff -ruN a/rtl/tre_update_window.sv b/rtl/tre_update_window.sv
--- a/rtl/tre_update_window.sv
+++ b/rtl/tre_update_window.sv
@@ -55,20 +55,28 @@
 
   // ALLOCATION
   // The lowest free entry takes the arriving update. Its registers load in
-  // every cycle that it is free, and only the valid bit follows u1_move, so
-  // the clock gates see an enable straight from the valid registers.
+  // every cycle that it is free, and only the valid bit follows u1_move. A
+  // full window takes the update into the entry that issues in the same
+  // cycle, so that three entries waiting on busy banks still let the port
+  // take one update per cycle. Only then does the issue choice reach the
+  // entries' clock gates.
+  logic [DEPTH-1:0] free_entry;
   logic [DEPTH-1:0] alloc;
+  logic [DEPTH-1:0] eligible;
+  logic             window_full;
 
   always_comb begin
-    alloc = '0;
+    free_entry = '0;
     for (int entry = DEPTH - 1; entry >= 0; entry--) begin
       if (!win_valid[entry]) begin
-        alloc = DEPTH'(1) << entry;
+        free_entry = DEPTH'(1) << entry;
       end
     end
   end
 
-  assign win_space = ~&win_valid;
+  assign window_full = &win_valid;
+  assign alloc       = free_entry | ({DEPTH{window_full}} & iss_entry);
+  assign win_space   = ~window_full | (|eligible);
 
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
     logic                   entry_clk;
@@ -148,8 +156,6 @@
   // Entries share a bank only within one way, where the older one's other
   // bank is inactive and never looked up, so the order per bank needs no
   // compare between entries. The bank_order assertion checks it.
-  logic [DEPTH-1:0] eligible;
-
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
     assign eligible[entry] = win_valid[entry] & ~|(target[entry] & l1_bank_use);
   end
@@ -225,5 +231,7 @@
   issue_free_slot: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
     (iss_bank & l1_bank_use) == '0);
   move_into_space: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1) !u1_move || win_space);
+  full_move_replaces_issue: assert property (@(posedge clk) disable iff (core_reset_n !== 1'b1)
+    !(u1_move & window_full) || ((alloc == iss_entry) && (iss_entry != '0)));
 
 endmodule
