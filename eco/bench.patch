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
diff -ruN a/tb/atu_tb_tests.svh b/tb/atu_tb_tests.svh
--- a/tb/atu_tb_tests.svh
+++ b/tb/atu_tb_tests.svh
@@ -471,6 +471,7 @@
       int load_edge;
       int return_edge;
       int expected;
+      int meant;
 
       store = index < GAPS;
       writers = (index < 2 * GAPS) ? 1 : (index < 3 * GAPS) ? 2 : index - 3 * GAPS + 3;
@@ -501,9 +502,15 @@
         $display("load %0d cycles behind %0d %s beats: seen %0d cycles after the first, latency %0d",
                  load_edge - first_edge, writers, store ? "store" : "add", return_edge - first_edge,
                  return_edge - load_edge - 1);
-      if (load_edge - first_edge != writers + gap)
+      // Under the four-credit rule a chain of more than 31 beats leaves fewer
+      // than four entries free, and each later beat's first adds wait for a
+      // group to retire, three cycles apart.
+      meant = writers + gap;
+      if (credit_revision() && writers > 31)
+        meant += 2 * (writers - 31);
+      if (load_edge - first_edge != meant)
         fail($sformatf("writer beats and load beat accepted over %0d cycles, meant %0d",
-                       load_edge - first_edge, writers + gap));
+                       load_edge - first_edge, meant));
       else if (return_edge != expected)
         fail($sformatf("load beat %0d cycles behind %0d %s beats seen returning at %0d, not %0d",
                        load_edge - first_edge, writers, store ? "store" : "add",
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
