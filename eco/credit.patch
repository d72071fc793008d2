diff -ruN a/rtl/top/atu_arbiter.sv b/rtl/top/atu_arbiter.sv
--- a/rtl/top/atu_arbiter.sv
+++ b/rtl/top/atu_arbiter.sv
@@ -2,7 +2,8 @@
 // Each slice is sent the pending entry of the older beat first, and within a
 // beat the lowest lane slot, so every slice sees its requests in (age, lane)
 // order whatever the bank conflicts. A send needs a credit, which counts a
-// free sort-window entry at the slice.
+// free sort-window entry at the slice, and the first add of an instruction to
+// the slice needs four.
 module atu_arbiter
   import atu_pkg::*;
 (
@@ -14,6 +15,7 @@
   input  logic [1:0][LANE_SLOTS-1:0]            pending,
   input  logic [1:0]                            held_next,
   input  logic [1:0][LANE_SLOTS-1:0][2:0]       entry_bank,
+  input  logic [1:0][LANE_SLOTS-1:0]            entry_first,
 
   // Grants
   output logic [SLICES-1:0][1:0][LANE_SLOTS-1:0] grant,
@@ -26,10 +28,12 @@
 );
 
   localparam int CREDIT_BITS = $clog2(WINDOW_DEPTH + 1);
+  localparam int FIRST_ADD_CREDITS = 4;
 
   logic                                    older;
   logic [SLICES-1:0][CREDIT_BITS-1:0]      credits;
-  logic [SLICES-1:0]                       credit_ok;
+  logic [SLICES-1:0][1:0]                  marked;
+  logic [SLICES-1:0][1:0]                  credit_ok;
   logic [SLICES-1:0][1:0][LANE_SLOTS-1:0]  wanted;
   logic [SLICES-1:0][1:0][LANE_SLOTS-1:0]  lowest;
   logic [SLICES-1:0][1:0]                  asks;
@@ -47,16 +51,7 @@
     end
   end
 
-  // Credit rule
-  // A send takes one credit. The credit ECO asks for four here when the
-  // entry is the first add of its instruction to the bank.
-  always_comb begin
-    for (int s = 0; s < SLICES; s++) begin
-      credit_ok[s] = credits[s] != '0;
-    end
-  end
-
-  // Grant per slice
+  // Lowest pending entry per slice
   // The lowest pending entry of both beats is found in parallel, and the
   // younger beat's is taken only when the older beat has none for the slice.
   always_comb begin
@@ -70,8 +65,27 @@
       end
       beat_turn[s][0] = older ? ~asks[s][1] : 1'b1;
       beat_turn[s][1] = older ? 1'b1 : ~asks[s][0];
+    end
+  end
+
+  // Credit rule
+  // A send takes one credit, and a marked entry, the first add of its
+  // instruction to the bank, waits for four.
+  always_comb begin
+    for (int s = 0; s < SLICES; s++) begin
+      for (int b = 0; b < 2; b++) begin
+        marked[s][b]    = |(lowest[s][b] & entry_first[b]);
+        credit_ok[s][b] = marked[s][b] ? credits[s] >= CREDIT_BITS'(FIRST_ADD_CREDITS)
+                                       : credits[s] != '0;
+      end
+    end
+  end
+
+  // Grant per slice
+  always_comb begin
+    for (int s = 0; s < SLICES; s++) begin
       for (int b = 0; b < 2; b++) begin
-        grant[s][b] = lowest[s][b] & {LANE_SLOTS{beat_turn[s][b] & credit_ok[s]}};
+        grant[s][b] = lowest[s][b] & {LANE_SLOTS{beat_turn[s][b] & credit_ok[s][b]}};
       end
       send[s] = |grant[s];
     end
@@ -95,7 +109,7 @@
       for (int s = 0; s < SLICES; s++) begin
         beat_done[b] = beat_done[b]
                        & ~|(wanted[s][b] & ~lowest[s][b])
-                       & (~asks[s][b] | (beat_turn[s][b] & credit_ok[s]));
+                       & (~asks[s][b] | (beat_turn[s][b] & credit_ok[s][b]));
       end
     end
   end
@@ -129,6 +143,8 @@
 
   for (genvar s = 0; s < SLICES; s++) begin : g_credit_check
     credit_bound : assert property (@(posedge clk) disable iff (!rst_q || !rst_n) credits[s] <= CREDIT_BITS'(WINDOW_DEPTH));
+    first_add_credits : assert property (@(posedge clk) disable iff (!rst_q || !rst_n)
+      |(grant[s] & entry_first) |-> credits[s] >= CREDIT_BITS'(FIRST_ADD_CREDITS));
   end
 
 endmodule
diff -ruN a/rtl/top/atu_req_port.sv b/rtl/top/atu_req_port.sv
--- a/rtl/top/atu_req_port.sv
+++ b/rtl/top/atu_req_port.sv
@@ -2,11 +2,12 @@
 // An accepted beat is written whole into a free beat slot and stays there
 // until the arbiter has sent every legal entry, so each lane slot holds up to
 // two entries. The quad tagger reads the stored beat and marks each add with
-// the leaves of its group, on the way to the crossbar. The eight req_ready
-// flops all load one condition, which is that after the coming edge at most
-// one beat is held and the collector still has a free slot for the next beat.
-// The port also counts accepted requests by op and reports illegal ops and
-// mixed ages to the ring.
+// the leaves of its group, on the way to the crossbar. The first add of an
+// instruction to each bank is marked at acceptance for the arbiter's credit
+// rule. The eight req_ready flops all load one condition, which is that after
+// the coming edge at most one beat is held and the collector still has a free
+// slot for the next beat. The port also counts accepted requests by op and
+// reports illegal ops and mixed ages to the ring.
 module atu_req_port
   import atu_pkg::*;
 (
@@ -37,6 +38,7 @@
   output logic [1:0][LANE_SLOTS-1:0][31:0]         entry_data,
   output logic [1:0][LANE_SLOTS-1:0][1:0]          entry_leaf,
   output logic [1:0][LANE_SLOTS-1:0]               entry_last,
+  output logic [1:0][LANE_SLOTS-1:0]               entry_first,
   output logic [1:0][2:0]                          beat_collector,
 
   // Return collector
@@ -65,6 +67,13 @@
   logic                  accept;
   logic                  accepted_legal;
   logic                  age_mismatch;
+  logic [5:0]            age_ones;
+
+  logic                  new_age;
+  logic [SLICES-1:0]     banks_added;
+  logic [SLICES-1:0]     add_banks;
+  logic [5:0]            last_age;
+  logic [LANE_SLOTS-1:0] first_add;
 
   logic [BEATS-1:0]                 free;
   logic [BEATS-1:0]                 write_slot;
@@ -99,18 +108,48 @@
   assign accept   = |accepted;
 
   // Age check over the accepted slots
+  // age_ones is also the age of a beat whose slots agree.
   always_comb begin
     age_mismatch = 1'b0;
     for (int bit_index = 0; bit_index < 6; bit_index++) begin
-      logic some_one;
       logic some_zero;
-      some_one  = 1'b0;
+      age_ones[bit_index] = 1'b0;
       some_zero = 1'b0;
       for (int i = 0; i < LANE_SLOTS; i++) begin
-        some_one  = some_one | (accepted[i] & req_age[i][bit_index]);
+        age_ones[bit_index] = age_ones[bit_index] | (accepted[i] & req_age[i][bit_index]);
         some_zero = some_zero | (accepted[i] & ~req_age[i][bit_index]);
       end
-      age_mismatch = age_mismatch | (some_one & some_zero);
+      age_mismatch = age_mismatch | (age_ones[bit_index] & some_zero);
+    end
+  end
+
+  // First adds of an instruction
+  // add_banks holds one flag per bank for the adds of the current instruction,
+  // and a beat with a new age clears them. The marks are worked out every
+  // cycle and kept by the beat slot that takes the beat. A reset clears the
+  // flags, so the first beat after it is marked whatever its age.
+  always_comb begin
+    new_age     = age_ones != last_age;
+    banks_added = add_banks & {SLICES{~new_age}};
+    for (int i = 0; i < LANE_SLOTS; i++) begin
+      first_add[i] = req_valid[i] & is_add[i] & ~banks_added[req_addr[i][4:2]];
+      if (req_valid[i] & is_add[i]) begin
+        banks_added[req_addr[i][4:2]] = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      add_banks <= '0;
+    end else if (accept) begin
+      add_banks <= banks_added;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      last_age <= age_ones;
     end
   end
 
@@ -158,6 +197,7 @@
     logic [LANE_SLOTS-1:0][WORD_BITS-1:0] word;
     logic [LANE_SLOTS-1:0][31:0]          data;
     logic [LANE_SLOTS-1:0][4:0]           lane;
+    logic [LANE_SLOTS-1:0]                first;
     logic [2:0]                           collector_slot;
 
     logic [LANE_SLOTS-1:0]                 add;
@@ -172,6 +212,7 @@
         word[i]  <= req_addr[i][15:5];
         data[i]  <= req_data[i];
         lane[i]  <= req_lane[i];
+        first[i] <= first_add[i];
       end
       collector_slot <= collector_tail;
     end
@@ -219,6 +260,7 @@
     assign entry_word[b]     = word;
     assign entry_data[b]     = data;
     assign entry_last[b]     = last;
+    assign entry_first[b]    = first;
     assign beat_collector[b] = collector_slot;
   end
 
diff -ruN a/rtl/top/atu_top.sv b/rtl/top/atu_top.sv
--- a/rtl/top/atu_top.sv
+++ b/rtl/top/atu_top.sv
@@ -45,6 +45,7 @@
   logic [1:0][LANE_SLOTS-1:0][31:0]           entry_data;
   logic [1:0][LANE_SLOTS-1:0][1:0]            entry_leaf;
   logic [1:0][LANE_SLOTS-1:0]                 entry_last;
+  logic [1:0][LANE_SLOTS-1:0]                 entry_first;
   logic [1:0][2:0]                            beat_collector;
   logic                                       credits_full;
 
@@ -123,6 +124,7 @@
     .entry_data         (entry_data),
     .entry_leaf         (entry_leaf),
     .entry_last         (entry_last),
+    .entry_first        (entry_first),
     .beat_collector     (beat_collector),
     .collector_tail     (collector_tail),
     .collector_room_one (collector_room_one),
@@ -144,6 +146,7 @@
     .pending       (pending),
     .held_next     (held_next),
     .entry_bank    (entry_bank),
+    .entry_first   (entry_first),
     .grant         (grant),
     .sent          (sent),
     .beat_done     (beat_done),
