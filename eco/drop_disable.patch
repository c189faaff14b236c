diff --git a/rtl/rxa_admission.sv b/rtl/rxa_admission.sv
index d9f90d2..f63e2ad 100644
--- a/rtl/rxa_admission.sv
+++ b/rtl/rxa_admission.sv
@@ -88,6 +88,8 @@ module rxa_admission #(
   localparam logic [2:0] REASON_FULL   = 3'd3;
 
   localparam int COUNTERS = 11;
+  // index of the settings read back: drop margin and drop disable
+  localparam logic [3:0] SETTINGS_INDEX = 4'd11;
 
   // operation pipeline, H2 to H5
   logic [2:0]  op_type     [2:5];
@@ -208,10 +210,12 @@ module rxa_admission #(
 
   assign until_wide = prefix_add(40'(h3_deadline), ~40'(local_time), 1'b1);
 
-  // drop margin
-  // A threshold packet sets the margin at its H5 edge, so every later operation
-  // finds it in the register when it reaches H5.
+  // drop margin and drop disable
+  // A threshold packet sets both at its H5 edge, so every later operation finds
+  // them in the registers when it reaches H5. Drop disable is descriptor bit 235,
+  // the payload bit below the margin.
   logic [15:0] margin;
+  logic        drop_disable;
   logic [15:0] threshold;
 
   assign threshold = {op_message[5], op_fragment[5], op_trimmed[5], op_payload[5][45]};
@@ -226,10 +230,13 @@ module rxa_admission #(
   );
 
   always_ff @(posedge margin_clk) begin
-    if (rst)
+    if (rst) begin
       margin <= 16'd0;
-    else
+      drop_disable <= 1'b0;
+    end else begin
       margin <= threshold;
+      drop_disable <= op_payload[5][44];
+    end
   end
 
 
@@ -370,7 +377,8 @@ module rxa_admission #(
                        | (~40'(margin) & ~40'(h5_product))) << 1;
   assign margin_left = prefix_add(margin_sum, margin_carry | 40'd1, 1'b1);
   assign below_margin = margin_left[33] || (!slack_wide[32] && slack_wide[31]);
-  assign may_drop = h5_time_ok && below_margin;
+  // while drop disable is set, slack below the margin is taken as slack above it
+  assign may_drop = h5_time_ok && below_margin && !drop_disable;
   assign horizon_left = prefix_add(40'({h5_horizon_gap, h5_deadline[19:0]}), ~40'(h5_product), 1'b1);
   assign clamp = !horizon_left[31] && ({h5_horizon_gap, h5_deadline[19:0]} != 32'(h5_product));
   assign latest_start = prefix_add(40'(h5_deadline), ~40'(h5_product), 1'b1);
@@ -689,6 +697,8 @@ module rxa_admission #(
       if (counter_index == 4'(i))
         counter_read_value = counter_value[i];
     end
+    if (counter_index == SETTINGS_INDEX)
+      counter_read_value = {15'd0, drop_disable, margin};
   end
 
   // output word
