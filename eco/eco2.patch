# ------------------------------------------------------------------------------
# eco2.patch
# ECO 2: occluded-vector count and last count registers
# ------------------------------------------------------------------------------

--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -38,7 +38,9 @@
     input  logic         core_take_toggle,
     input  logic         core_done_toggle,
     input  logic         core_parity_toggle,
-    input  logic         core_reset_active
+    input  logic         core_reset_active,
+    input  logic [15:0]  occluded_count,
+    input  logic [15:0]  occluded_last
 );
 
     // Word addresses
@@ -48,6 +50,10 @@
     localparam logic [9:0] THRESH_WORD = 10'h003;
     localparam logic [6:0] WEIGHT_PAGE = 7'h01;
 
+    // Occluded counts
+    localparam logic [9:0] OCC_COUNT_WORD = 10'h010;
+    localparam logic [9:0] OCC_LAST_WORD  = 10'h011;
+
     // Reset copies
     logic write_reset;
     logic read_reset;
@@ -287,6 +293,15 @@
                 read_value[7:0]   = reg_alpha;
                 read_value[31:16] = reg_beta;
             end
+            // The occluded counts are core registers read with no sampling
+            // stage. The clocks are related, so the path is timed as
+            // core_busy is into DONE.
+            OCC_COUNT_WORD: begin
+                read_value[15:0] = occluded_count;
+            end
+            OCC_LAST_WORD: begin
+                read_value[15:0] = occluded_last;
+            end
             default: begin
                 if (read_word[9:3] == WEIGHT_PAGE) begin
                     for (int slot = 0; slot < 4; slot++) begin
--- a/rtl/config_copy.sv
+++ b/rtl/config_copy.sv
@@ -21,9 +21,12 @@
     output logic         core_done_toggle,
     output logic         core_parity_toggle,
     output logic         core_reset_active,
+    output logic [15:0]  occluded_count,
+    output logic [15:0]  occluded_last,
 
     input  logic         parity_error,
     input  logic         vector_taken,
+    input  logic         vector_occluded,
 
     output logic [7:0]   cfg_width_m1,
     output logic [11:0]  cfg_height_m1,
@@ -141,6 +144,38 @@
             end
         end
     end
+
+    // ---------------------------------------------------------------- occluded count
+
+    // In mission mode the stripe clock has an edge only for a take, a reset
+    // or an accepted vector, so an edge without take or reset is an accepted
+    // vector. The count therefore reads no vector_taken, and no path runs
+    // from the out_ready port to these registers.
+    logic        occluded_full;
+    logic        occluded_step;
+    logic        stripe_end;
+    logic [15:0] occluded_increment;
+    logic [15:0] occluded_next;
+
+    assign occluded_full      = &occluded_count;
+    assign occluded_increment = occluded_count + 16'd1;
+    assign occluded_step      = vector_occluded & ~occluded_full;
+    assign occluded_next      = occluded_step ? occluded_increment : occluded_count;
+    assign stripe_end         = last_column & last_row;
+
+    always_ff @(posedge stripe_clk) begin
+        if (reset) begin
+            occluded_count <= 16'd0;
+            occluded_last  <= 16'd0;
+        end else if (take) begin
+            occluded_count <= 16'd0;
+        end else if (core_busy) begin
+            occluded_count <= occluded_next;
+            if (stripe_end) begin
+                occluded_last <= occluded_next;
+            end
+        end
+    end
 
     // ---------------------------------------------------------------- parity events
 
--- a/rtl/snare_ofr.sv
+++ b/rtl/snare_ofr.sv
@@ -97,6 +97,10 @@
     logic core_parity_toggle;
     logic core_reset_active;
 
+    // Occluded counts, core to register file
+    logic [15:0] occluded_count;
+    logic [15:0] occluded_last;
+
     // Stripe configuration copy
     logic [7:0]   cfg_width_m1;
     logic [11:0]  cfg_height_m1;
@@ -158,7 +162,9 @@
         .core_take_toggle  (core_take_toggle),
         .core_done_toggle  (core_done_toggle),
         .core_parity_toggle(core_parity_toggle),
-        .core_reset_active (core_reset_active)
+        .core_reset_active (core_reset_active),
+        .occluded_count    (occluded_count),
+        .occluded_last     (occluded_last)
     );
 
     config_copy u_config_copy (
@@ -177,8 +183,11 @@
         .core_done_toggle  (core_done_toggle),
         .core_parity_toggle(core_parity_toggle),
         .core_reset_active (core_reset_active),
+        .occluded_count    (occluded_count),
+        .occluded_last     (occluded_last),
         .parity_error      (parity_error),
         .vector_taken      (vector_taken),
+        .vector_occluded   (out_data[1]),
         .cfg_width_m1      (cfg_width_m1),
         .cfg_height_m1     (cfg_height_m1),
         .cfg_alpha         (cfg_alpha),
