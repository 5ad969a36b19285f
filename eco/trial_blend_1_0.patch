Trial change for the functional ECO tools on the 2.0 layout: weight 255
acts as 255 again (the 1.0 blend). RTL only; not a release.

diff --git b/rtl/interp_channel.sv a/rtl/interp_channel.sv
index 2f90e90..121f0ff 100644
--- b/rtl/interp_channel.sv
+++ a/rtl/interp_channel.sv
@@ -143,18 +143,12 @@ module interp_channel #(
   end
 
   // Stage 9: blend product
-  // The product weighs value by w and raw by 255 - w, and the sum adds one
-  // more raw. At a weight of 255 that last term takes value instead, so the
-  // weight acts as 256 and the result is the table's value exactly.
   logic [BLEND_BITS-1:0] product_blend;
   logic [9:0]            raw_blend;
-  logic                  full_weight;
-
-  assign full_weight = &weight_clamp;
 
   always_ff @(posedge clk) begin
     product_blend <= blend_product(raw_clamp, value, weight_clamp);
-    raw_blend     <= full_weight ? value : raw_clamp;
+    raw_blend     <= raw_clamp;
   end
 
   // Stage 10: blend sum with rounding
