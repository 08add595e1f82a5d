--- a/rtl/wve_encoder_word.v
+++ b/rtl/wve_encoder_word.v
@@ -123,11 +123,15 @@
     reg [32:0] target5, mask5;
 
     wire inv4 = cost1_4 < cost0_4;
+    wire eq4  = cost1_4 == cost0_4;
+
+    // Keep the old flip bit where the costs are equal
+    wire flip_bit4 = eq4 ? flip4 : inv4;
 
     always @(posedge gclk_s5) begin
-        eq5     <= cost1_4 == cost0_4;
-        target5 <= {inv4, inv4 ? ~new4 : new4};
-        mask5   <= {inv4 ^ flip4, inv4 ? ~diff4 : diff4};
+        eq5     <= eq4;
+        target5 <= {flip_bit4, flip_bit4 ? ~new4 : new4};
+        mask5   <= {flip_bit4 ^ flip4, flip_bit4 ? ~diff4 : diff4};
     end
 
     assign eq = eq5;
