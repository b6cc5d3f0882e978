diff -ruN a/rtl/tre_err_log.sv b/rtl/tre_err_log.sv
--- a/rtl/tre_err_log.sv
+++ b/rtl/tre_err_log.sv
@@ -53,6 +53,8 @@
 
   // LOG
   // An error in the cycle of a clearing write is the first after the clear.
+  // While valid is 1, an error sets more unless it is a single bank's error
+  // at the logged bank and row: the logged row read again (release 2.1).
   logic                        valid;
   logic                        more;
   logic [BANK_FIELD_WIDTH-1:0] bank_field;
@@ -77,7 +79,7 @@
       more       <= 1'b0;
       bank_field <= '0;
       row_field  <= '0;
-    end else if (error_seen) begin
+    end else if (error_seen && (several || first_bank != bank_field || first_row != row_field)) begin
       more       <= 1'b1;
     end
   end
diff -ruN a/rtl/tre_pkg.sv b/rtl/tre_pkg.sv
--- a/rtl/tre_pkg.sv
+++ b/rtl/tre_pkg.sv
@@ -6,6 +6,8 @@
 
   // SIZES
   parameter int BANKS  = 8;  // 7 to 9 must elaborate
+  // CONFIG 7:4: 0 in releases 1.0, 1.1 and 2.0, 1 in release 2.1
+  parameter logic [3:0] REVISION = 4'd1;
   parameter int TABLES = 8;
   parameter int WAYS   = 8;
   parameter int VERSIONS = 2;
diff -ruN a/rtl/tre_regs.sv b/rtl/tre_regs.sv
--- a/rtl/tre_regs.sv
+++ b/rtl/tre_regs.sv
@@ -405,7 +405,7 @@
         ADDR_FLAGS:             acc_rdata = REG_WIDTH'(contention_flag);
         ADDR_CLEAN:             acc_rdata = REG_WIDTH'(clean_mask);
         ADDR_OWNED:             acc_rdata = REG_WIDTH'(map_owned);
-        ADDR_CONFIG:            acc_rdata = REG_WIDTH'(BANKS);
+        ADDR_CONFIG:            acc_rdata = {8'h00, REVISION, 4'(BANKS)};
         ADDR_CNT_CORRECTED:     acc_rdata = counter[CORRECTED];
         ADDR_CNT_UNCORRECTABLE: acc_rdata = counter[UNCORRECTABLE];
         ADDR_CNT_CONTENTION:    acc_rdata = counter[CONTENTION];
