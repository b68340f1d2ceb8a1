diff -u a/rtl/vds_alloc.sv b/rtl/vds_alloc.sv
--- a/rtl/vds_alloc.sv
+++ b/rtl/vds_alloc.sv
@@ -65,6 +65,7 @@
   logic [1:0] pairs_returned;
 
   logic [3:0] valid;
+  logic [3:0] split_marks;
   logic [3:0] slot_fits;
   logic [3:0] admitted;
   logic [3:0] last_admitted;
@@ -89,12 +90,30 @@
   end
 
   // ADMIT CONDITION
+  // A non-split op leaves the last two entries of its queue to a split op behind it in the group.
   for (genvar j = 0; j < 4; j++) begin : g_fits
+    logic split_follows;
+    logic queue0_reserve_kept;
+    logic queue1_reserve_kept;
+    logic reserve_kept;
+
+    if (j == 3) begin : g_last
+      assign split_follows = 1'b0;
+    end else begin : g_later
+      assign split_follows = |split_marks[3:j+1];
+    end
+
+    assign queue0_reserve_kept = {5'd0, hold[j][QUEUE0_SUM +: 3]} + 8'd2 <= queue0_free;
+    assign queue1_reserve_kept = {5'd0, hold[j][QUEUE1_SUM +: 3]} + 8'd2 <= queue1_free;
+    assign reserve_kept = hold[j][CLUSTER] ? queue1_reserve_kept : queue0_reserve_kept;
+
     assign valid[j] = hold[j][VALID];
+    assign split_marks[j] = hold[j][SPLIT];
     assign slot_fits[j] = valid[j]
                         & ({5'd0, hold[j][QUEUE0_SUM +: 3]} <= queue0_free)
                         & ({5'd0, hold[j][QUEUE1_SUM +: 3]} <= queue1_free)
-                        & ({6'd0, hold[j][PAIR_SUM +: 3]} <= pair_free);
+                        & ({6'd0, hold[j][PAIR_SUM +: 3]} <= pair_free)
+                        & (split_marks[j] | ~split_follows | reserve_kept);
   end
 
   // LONGEST PREFIX
