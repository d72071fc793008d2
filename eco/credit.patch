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
@@ -14,6 +15,9 @@
   input  logic [1:0][LANE_SLOTS-1:0]            pending,
   input  logic [1:0]                            held_next,
   input  logic [1:0][LANE_SLOTS-1:0][2:0]       entry_bank,
+  input  logic [1:0]                            beat_load,
+  input  logic                                  beat_adds,
+  input  logic                                  new_instruction,
 
   // Grants
   output logic [SLICES-1:0][1:0][LANE_SLOTS-1:0] grant,
@@ -26,15 +30,25 @@
 );
 
   localparam int CREDIT_BITS = $clog2(WINDOW_DEPTH + 1);
+  localparam int FIRST_ADD_CREDITS = 4;
 
   logic                                    older;
   logic [SLICES-1:0][CREDIT_BITS-1:0]      credits;
-  logic [SLICES-1:0]                       credit_ok;
+  logic [SLICES-1:0][1:0]                  credit_ok;
   logic [SLICES-1:0][1:0][LANE_SLOTS-1:0]  wanted;
   logic [SLICES-1:0][1:0][LANE_SLOTS-1:0]  lowest;
   logic [SLICES-1:0][1:0]                  asks;
   logic [SLICES-1:0][1:0]                  beat_turn;
   logic [SLICES-1:0]                       send;
+  logic [SLICES-1:0][1:0]                  asks_turn;
+  logic [SLICES-1:0][1:0]                  first_left;
+  logic [SLICES-1:0][1:0]                  first_kept;
+  logic [SLICES-1:0][1:0]                  first_held;
+  logic [1:0]                              slot_adds;
+  logic [1:0]                              fresh_adds;
+  logic [1:0]                              fresh_same;
+  logic                                    new_start;
+  logic [SLICES-1:0]                       banks_seen;
 
   // Beat order
   // older names the beat slot of the older beat. It moves to the other slot
@@ -47,15 +61,6 @@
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
   // Grant per slice
   // The lowest pending entry of both beats is found in parallel, and the
   // younger beat's is taken only when the older beat has none for the slice.
@@ -70,13 +75,69 @@
       end
       beat_turn[s][0] = older ? ~asks[s][1] : 1'b1;
       beat_turn[s][1] = older ? 1'b1 : ~asks[s][0];
+      asks_turn[s]    = asks[s] & beat_turn[s];
       for (int b = 0; b < 2; b++) begin
-        grant[s][b] = lowest[s][b] & {LANE_SLOTS{beat_turn[s][b] & credit_ok[s]}};
+        grant[s][b] = lowest[s][b] & {LANE_SLOTS{beat_turn[s][b] & credit_ok[s][b]}};
       end
       send[s] = |grant[s];
     end
   end
 
+  // First adds
+  // A beat slot flags every slice when it takes a beat, and keeps the flag
+  // until it sends there, but only a slot that holds adds reads it. In the
+  // beat's first cycle the flags of banks that an earlier beat of the same
+  // instruction reached are dropped (fresh_same). banks_seen collects those banks from the
+  // pending entries of each beat in its first cycle, so that no compare sits
+  // on the late request inputs, and forgets them once a new instruction has
+  // started.
+  always_comb begin
+    for (int s = 0; s < SLICES; s++) begin
+      for (int b = 0; b < 2; b++) begin
+        first_kept[s][b] = first_left[s][b] & ~(fresh_same[b] & banks_seen[s]);
+        first_held[s][b] = first_kept[s][b] & slot_adds[b];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    fresh_adds <= beat_load & {2{beat_adds}};
+    fresh_same <= beat_load & {2{~new_instruction}};
+    new_start  <= new_instruction;
+    for (int b = 0; b < 2; b++) begin
+      if (beat_load[b]) begin
+        slot_adds[b] <= beat_adds;
+      end
+    end
+    for (int s = 0; s < SLICES; s++) begin
+      if (!rst_q) begin
+        banks_seen[s] <= 1'b0;
+      end else begin
+        banks_seen[s] <= (banks_seen[s] & ~new_start) | |(fresh_adds & asks[s]);
+      end
+    end
+  end
+
+  // Credit rule
+  // A send takes one credit, and the first add of an instruction to the slice
+  // waits for four.
+  always_comb begin
+    for (int s = 0; s < SLICES; s++) begin
+      for (int b = 0; b < 2; b++) begin
+        credit_ok[s][b] = first_held[s][b] ? credits[s] >= CREDIT_BITS'(FIRST_ADD_CREDITS)
+                                           : credits[s] != '0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < SLICES; s++) begin
+      for (int b = 0; b < 2; b++) begin
+        first_left[s][b] <= beat_load[b] | (first_kept[s][b] & ~(asks_turn[s][b] & credit_ok[s][b]));
+      end
+    end
+  end
+
   always_comb begin
     sent = '0;
     for (int s = 0; s < SLICES; s++) begin
@@ -95,7 +156,7 @@
       for (int s = 0; s < SLICES; s++) begin
         beat_done[b] = beat_done[b]
                        & ~|(wanted[s][b] & ~lowest[s][b])
-                       & (~asks[s][b] | (beat_turn[s][b] & credit_ok[s]));
+                       & (~asks[s][b] | (beat_turn[s][b] & credit_ok[s][b]));
       end
     end
   end
@@ -129,6 +190,8 @@
 
   for (genvar s = 0; s < SLICES; s++) begin : g_credit_check
     credit_bound : assert property (@(posedge clk) disable iff (!rst_q || !rst_n) credits[s] <= CREDIT_BITS'(WINDOW_DEPTH));
+    first_add_credits : assert property (@(posedge clk) disable iff (!rst_q || !rst_n)
+      |(first_held[s] & asks_turn[s]) & send[s] |-> credits[s] >= CREDIT_BITS'(FIRST_ADD_CREDITS));
   end
 
 endmodule
diff -ruN a/rtl/top/atu_req_port.sv b/rtl/top/atu_req_port.sv
--- a/rtl/top/atu_req_port.sv
+++ b/rtl/top/atu_req_port.sv
@@ -5,8 +5,8 @@
 // the leaves of its group, on the way to the crossbar. The eight req_ready
 // flops all load one condition, which is that after the coming edge at most
 // one beat is held and the collector still has a free slot for the next beat.
-// The port also counts accepted requests by op and reports illegal ops and
-// mixed ages to the ring.
+// The port also counts accepted requests by op, reports illegal ops and mixed
+// ages to the ring, and tells the arbiter when a beat starts an instruction.
 module atu_req_port
   import atu_pkg::*;
 (
@@ -38,6 +38,9 @@
   output logic [1:0][LANE_SLOTS-1:0][1:0]          entry_leaf,
   output logic [1:0][LANE_SLOTS-1:0]               entry_last,
   output logic [1:0][2:0]                          beat_collector,
+  output logic [1:0]                               beat_load,
+  output logic                                     beat_adds,
+  output logic                                     new_instruction,
 
   // Return collector
   input  logic [2:0]                               collector_tail,
@@ -65,6 +68,8 @@
   logic                  accept;
   logic                  accepted_legal;
   logic                  age_mismatch;
+  logic [5:0]            age_ones;
+  logic [5:0]            last_age;
 
   logic [BEATS-1:0]                 free;
   logic [BEATS-1:0]                 write_slot;
@@ -99,21 +104,35 @@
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
     end
   end
 
+  // New instruction
+  // A beat with another age than the last accepted one starts an instruction,
+  // since every instruction has an age of its own and fills whole beats.
+  always_ff @(posedge clk) begin
+    if (accept) begin
+      last_age <= age_ones;
+    end
+  end
+
+  // beat_adds takes the add counter's condition, reset included.
+  assign new_instruction = accept & (age_ones != last_age);
+  assign beat_load       = write_slot & {BEATS{accept}};
+  assign beat_adds       = rst_q & |(accepted & is_add);
+
   // Beat slot to write
   always_comb begin
     for (int b = 0; b < BEATS; b++) begin
diff -ruN a/rtl/top/atu_top.sv b/rtl/top/atu_top.sv
--- a/rtl/top/atu_top.sv
+++ b/rtl/top/atu_top.sv
@@ -46,6 +46,9 @@
   logic [1:0][LANE_SLOTS-1:0][1:0]            entry_leaf;
   logic [1:0][LANE_SLOTS-1:0]                 entry_last;
   logic [1:0][2:0]                            beat_collector;
+  logic [1:0]                                 beat_load;
+  logic                                       beat_adds;
+  logic                                       new_instruction;
   logic                                       credits_full;
 
   // Collector
@@ -124,6 +127,9 @@
     .entry_leaf         (entry_leaf),
     .entry_last         (entry_last),
     .beat_collector     (beat_collector),
+    .beat_load          (beat_load),
+    .beat_adds          (beat_adds),
+    .new_instruction    (new_instruction),
     .collector_tail     (collector_tail),
     .collector_room_one (collector_room_one),
     .collector_room_two (collector_room_two),
@@ -144,6 +150,9 @@
     .pending       (pending),
     .held_next     (held_next),
     .entry_bank    (entry_bank),
+    .beat_load     (beat_load),
+    .beat_adds     (beat_adds),
+    .new_instruction (new_instruction),
     .grant         (grant),
     .sent          (sent),
     .beat_done     (beat_done),
