--- a/rtl/xpic_coeff_write.sv
+++ b/rtl/xpic_coeff_write.sv
@@ -7,9 +7,7 @@
 ) (
     input  logic                     clk,
     input  logic                     core_reset,
-    /* verilator lint_off UNUSEDSIGNAL */
     input  logic [2:0]               write_copy,
-    /* verilator lint_on UNUSEDSIGNAL */
     input  logic [31:0]              slot_tick,
     input  logic [23:0]              error_x,
     input  logic [23:0]              error_y,
@@ -19,8 +17,8 @@
     input  logic [9:0]               reg_addr,
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic [31:0]              reg_wdata,
-    input  logic                     reg_write,
     /* verilator lint_on UNUSEDSIGNAL */
+    input  logic                     reg_write,
     input  logic                     reg_read,
     output logic [31:0]              reg_rdata,
     output logic [23:0]              held_error_x,
@@ -35,8 +33,8 @@
 
     localparam int G = 12 / LANES;
 
-    localparam logic [9:0]  THRESHOLD_ADDR  = 10'h231;
-    localparam logic [31:0] THRESHOLD_VALUE = 32'd0;
+    localparam logic [9:0] THRESHOLD_ADDR  = 10'h231;
+    localparam logic [7:0] THRESHOLD_RESET = 8'hFF;
 
     // ------------------------------------------------------------------------
     // Error registers
@@ -57,6 +55,7 @@
 
     logic update_x;
     logic update_y;
+    logic skip;
 
     always_ff @(posedge clk) begin
         if (core_reset) begin
@@ -66,9 +65,40 @@
             if (slot_tick[G + 9]) begin
                 update_x <= sym_update & control_adapt;
             end
+            if (slot_tick[G + 11]) begin
+                update_x <= update_x & ~skip;
+            end
             if (slot_tick[2*G + 9]) begin
                 update_y <= sym_update & control_adapt;
             end
+            if (slot_tick[2*G + 11]) begin
+                update_y <= update_y & ~skip;
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Error threshold skip
+    // ------------------------------------------------------------------------
+
+    // One flag serves both branches. X is judged in T+G+10 and cleared from
+    // update_x in T+G+11, Y in T+2G+10 and T+2G+11. A magnitude above
+    // 16t + 15 is the same test as (|e.i| + |e.q|) >> 4 > t.
+    logic [7:0]         threshold;
+    logic [23:0]        judged_error;
+    logic signed [11:0] judged_i;
+    logic signed [11:0] judged_q;
+    logic [12:0]        magnitude;
+
+    assign judged_error = slot_tick[G + 10] ? held_error_x : held_error_y;
+    assign judged_i     = judged_error[23:12];
+    assign judged_q     = judged_error[11:0];
+    assign magnitude    = 13'(judged_i < 0 ? -13'(judged_i) : 13'(judged_i))
+                        + 13'(judged_q < 0 ? -13'(judged_q) : 13'(judged_q));
+
+    always_ff @(posedge clk) begin
+        if (slot_tick[G + 10] | slot_tick[2*G + 10]) begin
+            skip <= threshold != 8'hFF && magnitude > {1'b0, threshold, 4'hF};
         end
     end
 
@@ -141,15 +171,28 @@
     // ERROR_THRESHOLD register
     // ------------------------------------------------------------------------
 
-    // Reserved in the base revision, so it reads as zero, ignores writes and
-    // reports no upset.
-    assign upset = 1'b0;
+    logic threshold_selected;
+
+    assign threshold_selected = reg_addr == THRESHOLD_ADDR;
+
+    xpic_triple #(
+        .WIDTH  (8),
+        .RESET  (THRESHOLD_RESET)
+    ) u_threshold (
+        .clk    (clk),
+        .reset  (core_reset),
+        .enable (1'b1),
+        .load   ({3{reg_write & threshold_selected}} & write_copy),
+        .d      (reg_wdata[7:0]),
+        .q      (threshold),
+        .upset  (upset)
+    );
 
     always_ff @(posedge clk) begin
         if (core_reset) begin
             reg_rdata <= '0;
-        end else if (reg_read && reg_addr == THRESHOLD_ADDR) begin
-            reg_rdata <= THRESHOLD_VALUE;
+        end else if (reg_read && threshold_selected) begin
+            reg_rdata <= {24'd0, threshold};
         end else begin
             reg_rdata <= '0;
         end
