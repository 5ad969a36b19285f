diff --git a/rtl/interp_channel.sv b/rtl/interp_channel.sv
index 121f0ff..2f90e90 100644
--- a/rtl/interp_channel.sv
+++ b/rtl/interp_channel.sv
@@ -143,12 +143,18 @@ module interp_channel #(
   end
 
   // Stage 9: blend product
+  // The product weighs value by w and raw by 255 - w, and the sum adds one
+  // more raw. At a weight of 255 that last term takes value instead, so the
+  // weight acts as 256 and the result is the table's value exactly.
   logic [BLEND_BITS-1:0] product_blend;
   logic [9:0]            raw_blend;
+  logic                  full_weight;
+
+  assign full_weight = &weight_clamp;
 
   always_ff @(posedge clk) begin
     product_blend <= blend_product(raw_clamp, value, weight_clamp);
-    raw_blend     <= raw_clamp;
+    raw_blend     <= full_weight ? value : raw_clamp;
   end
 
   // Stage 10: blend sum with rounding
