--- a/rtl/vds.sv	2026-12-23 00:53:17.528788077 +0000
+++ b/rtl/vds.sv	2026-12-23 00:53:17.534865904 +0000
@@ -102,6 +102,7 @@
   logic [27:0]  admit_queue0_position;
   logic [27:0]  admit_queue1_position;
   logic [31:0]  admit_pair;
+  logic         queue1_more_free;
 
   logic [3:0]   queue0_wr_valid;
   logic [19:0]  queue0_wr_row;
@@ -127,6 +128,7 @@
 
   logic         count_en;
   logic         count_clear;
+  logic         balance;
   logic         count_req;
   logic [2:0]   count_index;
   logic         count_ack;
@@ -192,6 +194,8 @@
     .write_enable     (write_enable),
     .write_index      (write_index),
     .write_location   (write_location),
+    .balance_async    (balance),
+    .queue1_more_free (queue1_more_free),
     .buffer_full      (buffer_full),
     .group_valid      (group_valid),
     .group_slot_valid (group_slot_valid),
@@ -234,6 +238,7 @@
     .admit_queue0_position (admit_queue0_position),
     .admit_queue1_position (admit_queue1_position),
     .admit_pair            (admit_pair),
+    .queue1_more_free      (queue1_more_free),
     .ev_stall              (ev_stall)
   );
 
@@ -336,6 +341,7 @@
     .ahb_hresp      (ahb_hresp),
     .count_en       (count_en),
     .count_clear    (count_clear),
+    .balance        (balance),
     .req            (count_req),
     .index          (count_index),
     .ack_async      (count_ack),
--- a/rtl/vds_ahb_regs.sv	2026-12-23 00:53:17.528882514 +0000
+++ b/rtl/vds_ahb_regs.sv	2026-12-23 00:53:17.535151108 +0000
@@ -20,6 +20,7 @@
   output logic        ahb_hresp,
   output logic        count_en,
   output logic        count_clear,
+  output logic        balance,
   output logic        req,
   output logic [2:0]  index,
   input  logic        ack_async,
@@ -33,7 +34,7 @@
   logic unused_inputs;
 
   assign bus_rst = !hresetn;
-  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata[31:2]};
+  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata[31:3]};
 
   // SYNCHRONIZERS
   logic core_in_reset;
@@ -78,17 +79,17 @@
   // A read that follows a CONTROL write back to back takes the write data,
   // which the register only holds from the next edge.
   logic        write_pending;
-  logic [1:0]  control_value;
+  logic [2:0]  control_value;
   logic [31:0] register_value;
 
-  assign control_value = write_pending ? ahb_hwdata[1:0] : {count_clear, count_en};
+  assign control_value = write_pending ? ahb_hwdata[2:0] : {balance, count_clear, count_en};
 
   always_comb begin
     register_value = '0;
     if (select_info)
       register_value = INFO_VALUE;
     if (select_control)
-      register_value = {30'd0, control_value};
+      register_value = {29'd0, control_value};
     if (select_status)
       register_value = {31'd0, core_in_reset};
   end
@@ -98,9 +99,11 @@
     if (bus_rst) begin
       count_en <= 1'b1;
       count_clear <= 1'b0;
+      balance <= 1'b0;
     end else if (write_pending) begin
       count_en <= ahb_hwdata[0];
       count_clear <= ahb_hwdata[1];
+      balance <= ahb_hwdata[2];
     end
   end
 
--- a/rtl/vds_alloc.sv	2026-12-23 00:53:17.528935984 +0000
+++ b/rtl/vds_alloc.sv	2026-12-23 00:53:17.535349579 +0000
@@ -33,6 +33,7 @@
   output logic [27:0]  admit_queue1_position,
   output logic [31:0]  admit_pair,              // slot i at [8*i +: 8]
 
+  output logic         queue1_more_free,        // queue 1 had more free entries, for S
   output logic         ev_stall
 );
 
@@ -167,6 +168,7 @@
       pairs_returned <= 2'd0;
       queue0_free <= 8'(QUEUE_ENTRIES);
       queue1_free <= 8'(QUEUE_ENTRIES);
+      queue1_more_free <= 1'b0;
       pair_free <= 9'(PAIR_ENTRIES);
       queue0_tail <= 7'd0;
       queue1_tail <= 7'd0;
@@ -177,6 +179,7 @@
       pairs_returned <= pairs_reported;
       queue0_free <= queue0_free + {5'd0, queue0_returned} - {5'd0, queue0_used};
       queue1_free <= queue1_free + {5'd0, queue1_returned} - {5'd0, queue1_used};
+      queue1_more_free <= queue1_free > queue0_free;
       pair_free <= pair_free + {7'd0, pairs_returned} - {6'd0, pairs_used};
       queue0_tail <= queue0_tail + {4'd0, queue0_used};
       queue1_tail <= queue1_tail + {4'd0, queue1_used};
--- a/rtl/vds_steer.sv	2026-12-23 00:53:17.529504909 +0000
+++ b/rtl/vds_steer.sv	2026-12-23 00:53:17.706214452 +0000
@@ -18,6 +18,8 @@
   output logic [31:0]  write_index,
   output logic [7:0]   write_location,
 
+  input  logic         balance_async,    // CONTROL.BALANCE from the hclk domain
+  input  logic         queue1_more_free, // registered in A
   input  logic         buffer_full,      // S to A buffer is occupied
   output logic         group_valid,      // the group in S moves on at this edge
   output logic [3:0]   group_slot_valid,
@@ -87,6 +89,16 @@
     choose_cluster1 = (only1 > only0) | ((only1 == only0) & tie);
   endfunction
 
+  // BALANCE SETTING
+  logic balance;
+
+  vds_sync #(.RESET_VALUE(1'b0)) u_balance_sync (
+    .clk (clk),
+    .rst (rst),
+    .d   (balance_async),
+    .q   (balance)
+  );
+
   assign s_full = s_valid[0];
   assign s_leave = s_full & ~buffer_full;
   assign head_take = head_valid[0] & ~(s_full & buffer_full);
@@ -191,7 +203,11 @@
   assign chosen1 = g_slot[1].guess_choice[chosen0];
   assign chosen2 = g_slot[2].guess_choice[{chosen1, chosen0}];
   assign chosen3 = g_slot[3].guess_choice[{chosen2, chosen1, chosen0}];
-  assign cluster = {chosen3, chosen2, chosen1, chosen0};
+
+  // With BALANCE set every non-split op goes to the queue with more free entries, and the
+  // table still records that choice. Split ops ignore their choice. The select follows the
+  // chain, so the chain keeps its length.
+  assign cluster = balance ? {4{queue1_more_free}} : {chosen3, chosen2, chosen1, chosen0};
 
   // TABLE WRITES
   for (genvar k = 0; k < 4; k++) begin : g_write
