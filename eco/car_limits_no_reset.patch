deliberate test bug: the CAR_LIMITS flags of metal revision 1 lose their reset, so rst_n leaves them set.
It applies to the patched copy that make eco-src writes, and the bench must fail on it.

--- a/build/crx_eco1/src/rtl/crx_regs.sv
+++ b/build/crx_eco1/src/rtl/crx_regs.sv
@@ -227,12 +227,8 @@
   // excursion that meets the read still shows in the next one.
   assign car_limits_read = access_done & ~access_write & (offset == CAR_LIMITS);
 
-  always_ff @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
-      car_limits <= '0;
-    end else begin
-      car_limits <= {car_at_low, car_at_high} | (car_limits & ~{2{car_limits_read}});
-    end
+  always_ff @(posedge clk) begin
+    car_limits <= {car_at_low, car_at_high} | (car_limits & ~{2{car_limits_read}});
   end
 
   // control strobes
