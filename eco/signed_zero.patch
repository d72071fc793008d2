diff -ruN a/rtl/slice/atu_quad_tree.sv b/rtl/slice/atu_quad_tree.sv
--- a/rtl/slice/atu_quad_tree.sv
+++ b/rtl/slice/atu_quad_tree.sv
@@ -10,11 +10,14 @@
   logic [1:0][31:0] pair_sum;
 
   // Absent leaves
-  // An absent leaf enters as +0. Its operand register was not loaded at issue,
-  // so the zero must be forced here.
+  // An absent leaf enters as -0, so an adder with one leaf passes the other
+  // through and a pair without leaves leaves the quad sum to the other pair.
+  // x + -0 is x for every x but a NaN or a denormal, which the accumulate
+  // adder makes canonical or flushes all the same. Its operand register was
+  // not loaded at issue, so the zero must be forced here.
   always_comb begin
     for (int k = 0; k < 4; k++) begin
-      operand[k] = present[k] ? leaf_data[k] : 32'h0000_0000;
+      operand[k] = present[k] ? leaf_data[k] : 32'h8000_0000;
     end
   end
 
