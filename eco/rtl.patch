diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/tre_migrate.sv",
     "rtl/tre_clear.sv",
     "rtl/tre_regs.sv",
+    "rtl/tre_err_log.sv",
     "rtl/tre_handshake.sv",
     "rtl/tre_ring_node.sv",
     "rtl/tre_header.sv",
diff -ruN a/rtl/tre.sv b/rtl/tre.sv
--- a/rtl/tre.sv
+++ b/rtl/tre.sv
@@ -482,6 +482,9 @@
     .acc_rdata    (acc_rdata)
   );
 
+  logic                 err_log_clear;
+  logic [REG_WIDTH-1:0] err_log;
+
   tre_regs u_regs (
     .clk                (clk),
     .core_reset_n       (core_reset_n),
@@ -516,7 +519,21 @@
     .u1_drop            (u1_drop),
     .l5_valid           (l5_valid),
     .l5_corrected       (l5_corrected),
-    .l5_uncorrectable   (l5_uncorrectable)
+    .l5_uncorrectable   (l5_uncorrectable),
+    .err_log_clear      (err_log_clear),
+    .err_log            (err_log)
+  );
+
+  // ERROR LOCATION
+  tre_err_log u_err_log (
+    .clk              (clk),
+    .core_reset_n     (core_reset_n),
+    .l2_row           (l2_row),
+    .l5_valid         (l5_valid),
+    .l5_port          (l5_port),
+    .l5_uncorrectable (l5_uncorrectable),
+    .clear            (err_log_clear),
+    .err_log          (err_log)
   );
 
   // HEADER BUS
diff -ruN a/rtl/tre_err_log.sv b/rtl/tre_err_log.sv
--- a/rtl/tre_err_log.sv
+++ b/rtl/tre_err_log.sv
@@ -0,0 +1,87 @@
+// Error location register: bank and row of the first uncorrectable lookup error.
+module tre_err_log
+  import tre_pkg::*;
+(
+  input  logic                            clk,
+  input  logic                            core_reset_n,
+
+  input  logic [PORTS-1:0][ROW_WIDTH-1:0] l2_row,
+  input  logic [BANKS-1:0]                l5_valid,
+  input  logic [BANKS-1:0]                l5_port,
+  input  logic [BANKS-1:0]                l5_uncorrectable,
+
+  input  logic                            clear,
+  output logic [REG_WIDTH-1:0]            err_log
+);
+
+  localparam int BANK_FIELD_WIDTH = 4;
+
+  // ROW PIPELINE
+  // A bank reads the row of its lookup port in L3, so the rows follow the
+  // lookup to L5 beside the banks' result registers.
+  logic [PORTS-1:0][ROW_WIDTH-1:0] l3_row;
+  logic [PORTS-1:0][ROW_WIDTH-1:0] l4_row;
+  logic [PORTS-1:0][ROW_WIDTH-1:0] l5_row;
+
+  always_ff @(posedge clk) begin
+    l3_row <= l2_row;
+    l4_row <= l3_row;
+    l5_row <= l4_row;
+  end
+
+  // FIRST BANK IN ERROR
+  logic [BANKS-1:0]            error;
+  logic                        error_seen;
+  logic                        several;
+  logic [BANK_FIELD_WIDTH-1:0] first_bank;
+  logic [ROW_WIDTH-1:0]        first_row;
+
+  assign error      = l5_valid & l5_uncorrectable;
+  assign error_seen = |error;
+  assign several    = (error & (error - 1'b1)) != '0;
+
+  always_comb begin
+    first_bank = '0;
+    first_row  = '0;
+    for (int bank = BANKS - 1; bank >= 0; bank--) begin
+      if (error[bank]) begin
+        first_bank = BANK_FIELD_WIDTH'(bank);
+        first_row  = l5_row[l5_port[bank]];
+      end
+    end
+  end
+
+  // LOG
+  // An error in the cycle of a clearing write is the first after the clear.
+  logic                        valid;
+  logic                        more;
+  logic [BANK_FIELD_WIDTH-1:0] bank_field;
+  logic [ROW_WIDTH-1:0]        row_field;
+  logic                        take;
+
+  assign take = error_seen & (clear | ~valid);
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      valid      <= 1'b0;
+      more       <= 1'b0;
+      bank_field <= '0;
+      row_field  <= '0;
+    end else if (take) begin
+      valid      <= 1'b1;
+      more       <= several;
+      bank_field <= first_bank;
+      row_field  <= first_row;
+    end else if (clear) begin
+      valid      <= 1'b0;
+      more       <= 1'b0;
+      bank_field <= '0;
+      row_field  <= '0;
+    end else if (error_seen) begin
+      more       <= 1'b1;
+    end
+  end
+
+  assign err_log = {valid, more, 2'b00, bank_field, row_field};
+
+endmodule
diff -ruN a/rtl/tre_pkg.sv b/rtl/tre_pkg.sv
--- a/rtl/tre_pkg.sv
+++ b/rtl/tre_pkg.sv
@@ -69,6 +69,7 @@
   parameter logic [ADDR_WIDTH-1:0] ADDR_CNT_UNCORRECTABLE = 6'h29;
   parameter logic [ADDR_WIDTH-1:0] ADDR_CNT_CONTENTION    = 6'h2A;
   parameter logic [ADDR_WIDTH-1:0] ADDR_CNT_DROPPED       = 6'h2B;
+  parameter logic [ADDR_WIDTH-1:0] ADDR_ERR_LOG           = 6'h2C;
 
   // register reset values
   parameter logic [REG_WIDTH-1:0] DESC_RESET       = 16'hFFFF;
diff -ruN a/rtl/tre_regs.sv b/rtl/tre_regs.sv
--- a/rtl/tre_regs.sv
+++ b/rtl/tre_regs.sv
@@ -45,7 +45,11 @@
   input  logic                       u1_drop,
   input  logic [BANKS-1:0]           l5_valid,
   input  logic [BANKS-1:0]           l5_corrected,
-  input  logic [BANKS-1:0]           l5_uncorrectable
+  input  logic [BANKS-1:0]           l5_uncorrectable,
+
+  // error location register
+  output logic                       err_log_clear,
+  input  logic [REG_WIDTH-1:0]       err_log
 );
 
   localparam int COUNTER_WIDTH = 16;
@@ -76,6 +80,7 @@
   assign write_uncorrectable = acc_valid & acc_write & (acc_addr == ADDR_CNT_UNCORRECTABLE);
   assign write_contention    = acc_valid & acc_write & (acc_addr == ADDR_CNT_CONTENTION);
   assign write_dropped       = acc_valid & acc_write & (acc_addr == ADDR_CNT_DROPPED);
+  assign err_log_clear       = acc_valid & acc_write & (acc_addr == ADDR_ERR_LOG);
 
   // ENGINE TABLE
   // The table of the command that the engine serves, for the table busy and
@@ -405,6 +410,7 @@
         ADDR_CNT_UNCORRECTABLE: acc_rdata = counter[UNCORRECTABLE];
         ADDR_CNT_CONTENTION:    acc_rdata = counter[CONTENTION];
         ADDR_CNT_DROPPED:       acc_rdata = counter[DROPPED];
+        ADDR_ERR_LOG:           acc_rdata = err_log;
         default:                acc_rdata = '0;
       endcase
     end
