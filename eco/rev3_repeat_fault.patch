Deliberate test bug: revision 3's correlator also tests lane 0 of a repeat cycle, so a repeated last marker symbol is reported twice.
It applies to the patched copy that make rev3-src writes, and the bench must fail on it.

--- a/build/crx_rev3/src/rtl/crx_marker.sv
+++ b/build/crx_rev3/src/rtl/crx_marker.sv
@@ -228,7 +228,7 @@
     assign normal = 7'(low_count[a]) + 7'(high_count[a]);
     assign opposite = 7'd64 - 7'(erasures[a]) - 7'(low_count[a]) - 7'(high_count[a]);
     assign half = (7'd64 - 7'(erasures[a])) >> 1;
-    assign allowed = (a != 0) || !repeat_7;
+    assign allowed = 1'b1;
     assign inverted[a] = (normal > half);
     assign near[a] = inverted[a] ? opposite[5:0] : normal[5:0];
     assign hit[a] = allowed && (inverted[a] ? (opposite <= limit) : (normal <= limit));
