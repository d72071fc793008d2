diff -ruN a/tb/atu_tb.sv b/tb/atu_tb.sv
--- a/tb/atu_tb.sv
+++ b/tb/atu_tb.sv
@@ -644,7 +644,8 @@
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    signed_zero = $test$plusargs("revision=signed_zero");
+    // The ECO revision unless the base is asked for
+    signed_zero = !$test$plusargs("revision=base");
     verbose = $test$plusargs("verbose");
 
     rng = new(seed);
diff -ruN a/tb/atu_tb_eco_tests.svh b/tb/atu_tb_eco_tests.svh
--- a/tb/atu_tb_eco_tests.svh
+++ b/tb/atu_tb_eco_tests.svh
@@ -16,7 +16,7 @@
 
   // Revision of the credit rule, as the model's --credit-eco
   function automatic bit credit_revision();
-    return $test$plusargs("credit_eco");
+    return !$test$plusargs("revision=base");
   endfunction
 
   // Partial quads of -0 on words that hold -0 or +0, one group for each
diff -ruN a/tb/unit/atu_quad_tree_unit_tb.sv b/tb/unit/atu_quad_tree_unit_tb.sv
--- a/tb/unit/atu_quad_tree_unit_tb.sv
+++ b/tb/unit/atu_quad_tree_unit_tb.sv
@@ -115,7 +115,7 @@
     logic [31:0] leaves [4];
     int seed;
 
-    signed_zero = $test$plusargs("revision=signed_zero");
+    signed_zero = !$test$plusargs("revision=base");
     revision = signed_zero ? "signed-zero" : "base";
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
