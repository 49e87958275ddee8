--- a/rtl/tpe.sv
+++ b/rtl/tpe.sv
@@ -156,6 +156,7 @@
     logic [31:0]                cfg_eps;
     logic                       cfg_busy;
     logic                       status_valid;
+    logic                       status_row_seen;
     logic [4:0]                 status_flags;
     logic [15:0]                status_rows;
 
@@ -352,7 +353,8 @@
         .cfg_busy     (cfg_busy),
         .status_valid (status_valid),
         .status_flags (status_flags),
-        .status_rows  (status_rows)
+        .status_rows  (status_rows),
+        .status_row_seen (status_row_seen)
     );
 
     tpe_cdc u_cdc (
@@ -366,6 +368,7 @@
         .status_valid    (status_valid),
         .status_flags    (status_flags),
         .status_rows     (status_rows),
+        .status_row_seen (status_row_seen),
         .clk             (clk),
         .rst             (rst),
         .rst_apb         (rst_apb),
--- a/rtl/tpe_apb.sv
+++ b/rtl/tpe_apb.sv
@@ -28,7 +28,8 @@
     input  logic        cfg_busy,
     input  logic        status_valid,
     input  logic [4:0]  status_flags,
-    input  logic [15:0] status_rows
+    input  logic [15:0] status_rows,
+    input  logic        status_row_seen
 );
 
     localparam int PASSES = (192 + NCOL - 1) / NCOL;
@@ -73,7 +74,7 @@
             ADDR_GEOMETRY:   read_value = GEOMETRY_VALUE;
             ADDR_SHIFT:      read_value = {27'd0, shift_q};
             ADDR_EPS:        read_value = eps_q;
-            ADDR_CFG_STATUS: read_value = {30'd0, prst_core, cfg_busy};
+            ADDR_CFG_STATUS: read_value = {29'd0, status_row_seen, prst_core, cfg_busy};
             ADDR_STATUS: begin
                 read_value = status_valid ? {27'd0, status_flags} : '0;
                 read_error = ~status_valid;
--- a/rtl/tpe_cdc.sv
+++ b/rtl/tpe_cdc.sv
@@ -15,6 +15,7 @@
     output logic        status_valid,
     output logic [4:0]  status_flags,
     output logic [15:0] status_rows,
+    output logic        status_row_seen,
 
     // Core side
     input  logic        clk,
@@ -166,6 +167,23 @@
     assign working_shift = working_shift_q;
     assign working_eps   = working_eps_q;
 
+    // Row seen since the core left reset, sticky
+    logic row_seen_q;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            row_seen_q <= 1'b0;
+        end else if (row_done) begin
+            row_seen_q <= 1'b1;
+        end
+    end
+
+    tpe_sync u_row_seen_sync (
+        .clk (pclk),
+        .d   (row_seen_q),
+        .q   (status_row_seen)
+    );
+
     // Core status
     always_ff @(posedge clk) begin
         if (rst) begin
