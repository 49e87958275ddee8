--- a/rtl/tpe.sv
+++ b/rtl/tpe.sv
@@ -120,6 +120,7 @@
     logic                       drain_area;
     logic [NCOL*32-1:0]         drain_data;
     logic                       drain_sat;
+    logic                       drain_under;
 
     // Positional and norm words
     logic                       pos_valid;
@@ -156,7 +157,7 @@
     logic [31:0]                cfg_eps;
     logic                       cfg_busy;
     logic                       status_valid;
-    logic [4:0]                 status_flags;
+    logic [5:0]                 status_flags;
     logic [15:0]                status_rows;
 
     tpe_pixel_in u_pixel_in (
@@ -286,6 +287,7 @@
         .drain_area    (drain_area),
         .drain_data    (drain_data),
         .drain_sat     (drain_sat),
+        .drain_under   (drain_under),
         .pos_valid     (pos_valid),
         .pos_ready     (pos_ready),
         .pos_data      (pos_data),
@@ -375,6 +377,7 @@
         .err_prm_kind    (err_prm_kind),
         .err_prm_framing (err_prm_framing),
         .drain_sat       (drain_sat),
+        .drain_under     (drain_under),
         .row_done        (row_done),
         .cfg_valid       (cfg_valid),
         .working_shift   (working_shift),
--- a/rtl/tpe_apb.sv
+++ b/rtl/tpe_apb.sv
@@ -27,7 +27,7 @@
     output logic [31:0] cfg_eps,
     input  logic        cfg_busy,
     input  logic        status_valid,
-    input  logic [4:0]  status_flags,
+    input  logic [5:0]  status_flags,
     input  logic [15:0] status_rows
 );
 
@@ -75,7 +75,7 @@
             ADDR_EPS:        read_value = eps_q;
             ADDR_CFG_STATUS: read_value = {30'd0, prst_core, cfg_busy};
             ADDR_STATUS: begin
-                read_value = status_valid ? {27'd0, status_flags} : '0;
+                read_value = status_valid ? {26'd0, status_flags} : '0;
                 read_error = ~status_valid;
             end
             ADDR_ROWS: begin
--- a/rtl/tpe_cdc.sv
+++ b/rtl/tpe_cdc.sv
@@ -13,7 +13,7 @@
     input  logic [31:0] cfg_eps,
     output logic        cfg_busy,
     output logic        status_valid,
-    output logic [4:0]  status_flags,
+    output logic [5:0]  status_flags,
     output logic [15:0] status_rows,
 
     // Core side
@@ -26,6 +26,7 @@
     input  logic        err_prm_kind,
     input  logic        err_prm_framing,
     input  logic        drain_sat,
+    input  logic        drain_under,
     input  logic        row_done,
     output logic        cfg_valid,
     output logic [4:0]  working_shift,
@@ -42,7 +43,7 @@
     logic [31:0] cfg_hold_eps_q;
     logic        status_request_q;
     logic        status_valid_q;
-    logic [4:0]  status_flags_q;
+    logic [5:0]  status_flags_q;
     logic [15:0] status_rows_q;
 
     // Core side registers
@@ -53,9 +54,9 @@
     logic [4:0]  working_shift_q;
     logic [31:0] working_eps_q;
     logic        status_acknowledge_q;
-    logic [4:0]  status_hold_flags_q;
+    logic [5:0]  status_hold_flags_q;
     logic [15:0] status_hold_rows_q;
-    logic [4:0]  flags_q;
+    logic [5:0]  flags_q;
     logic [15:0] rows_q;
 
     // Synchronised handshake levels
@@ -172,7 +173,8 @@
             flags_q <= '0;
             rows_q  <= '0;
         end else begin
-            flags_q <= flags_q | {drain_sat, err_prm_framing, err_prm_kind, err_pix_order, err_pix_framing};
+            flags_q <= flags_q | {drain_under, drain_sat, err_prm_framing, err_prm_kind, err_pix_order,
+                                  err_pix_framing};
             if (row_done) begin
                 rows_q <= rows_q + 16'd1;
             end
--- a/rtl/tpe_drain.sv
+++ b/rtl/tpe_drain.sv
@@ -6,6 +6,8 @@
 // p mod 2, and its positional words are read from the other SRAM just before
 // the tokens that need them. A value that saturation clipped raises drain_sat
 // for a cycle, one cycle after the round stage or the positional add that clipped it.
+// A nonzero value that the shift and rounding leave as zero raises drain_under in the
+// same way, one cycle after the round stage.
 module tpe_drain #(
     parameter int NCOL = 4
 ) (
@@ -28,6 +30,7 @@
     input  logic                drain_area,
     input  logic [NCOL*32-1:0]  drain_data,
     output logic                drain_sat,
+    output logic                drain_under,
 
     // Positional and norm words
     input  logic                pos_valid,
@@ -133,6 +136,8 @@
     logic [NCOL-1:0]              round_clip;
     logic [NCOL-1:0]              add_clip;
     logic [NCOL-1:0]              round_clip_q;
+    logic [NCOL-1:0]              round_under;
+    logic [NCOL-1:0]              round_under_q;
     logic [NCOL-1:0]              add_clip_q;
     logic [15:0][15:0]            aligned;
 
@@ -383,6 +388,29 @@
 
     assign drain_sat = |{round_clip_q, add_clip_q};
 
+    // Underflow status, from the shift registers alone. In range, bit 15 of the
+    // low half is the sign, so its other 15 bits decide. A positive value
+    // underflows where they are zero and exactly one of guard and sticky is set,
+    // so that it rounds down to zero; a negative one where they are all ones and
+    // the guard bit rounds it up from -1 to zero.
+    always_comb begin
+        for (int k = 0; k < NCOL; k++) begin
+            if (shift_positive_q[k]) begin
+                round_under[k] = (shift_low_q[k][14:0] == 15'h0000) & (shift_guard_q[k] ^ shift_sticky_q[k]);
+            end else if (shift_negative_q[k]) begin
+                round_under[k] = (shift_low_q[k][14:0] == 15'h7FFF) & shift_guard_q[k];
+            end else begin
+                round_under[k] = 1'b0;
+            end
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        round_under_q <= {NCOL{shift_valid_q}} & live & round_under;
+    end
+
+    assign drain_under = |round_under_q;
+
     // Positional add with saturation. Columns past channel 191 in the last
     // pass are written as zero, which also keeps them out of the statistics.
     always_ff @(posedge clk) begin
