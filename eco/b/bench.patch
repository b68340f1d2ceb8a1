--- a/model/vds_ref_pkg.sv
+++ b/model/vds_ref_pkg.sv
@@ -18,6 +18,12 @@
   localparam int COUNTERS        = 8;
 
   localparam int BOTH_CLUSTERS = 2;  // steering result of a split op
+  localparam int STEER_OPEN    = 3;  // steering result of a non-split op not yet known
+
+  // CONTROL
+  localparam logic [31:0] CONTROL_MASK  = 32'h0000_0007;
+  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
+  localparam int          BALANCE_BIT   = 2;
 
   // COMPLETION AND REPORT RESULTS
   localparam int HALF_STRAY    = 0;
@@ -28,6 +34,10 @@
   localparam int REPORT_UNEXPECTED = 1;
   localparam int REPORT_EARLY      = 2;
 
+  localparam int ENTRY_OK    = 0;
+  localparam int ENTRY_WRONG = 1;
+  localparam int ENTRY_NONE  = 2;
+
   typedef struct packed {
     logic            wide;
     logic [3:0]      op_class;
@@ -39,6 +49,7 @@
     logic [45:0] payload;
     int          stamp;  // set by the caller, returned with the entry
     int          seq;    // split ops since reset, -1 for a whole op
+    int          group;  // groups since reset
   } vds_entry_t;
 
   typedef struct {
@@ -57,9 +68,49 @@
     return register != 8'd0 && register < LOC_ENTRIES;
   endfunction
 
+  function automatic logic [31:0] vds_control(logic [31:0] written);
+    return written & CONTROL_MASK;
+  endfunction
+
+  // BALANCE STEERING
+  // Non-split ops go to queue 1 only when it has more free entries, so equal counts choose queue 0.
+  function automatic int balance_choice(int free0, int free1);
+    return (free1 > free0) ? 1 : 0;
+  endfunction
+
+  // The rules that may have steered a group. A balanced group's queue is known only when the
+  // free counts at its steering are.
+  typedef struct {
+    bit location;
+    bit balance;
+    int predicted;  // queue of the group's non-split ops, -1 when unknown
+  } vds_rule_t;
+
+  // Each choice vector holds the cluster of every non-split slot, 0 for the others.
+  typedef struct {
+    vds_op_t    op [4];
+    int         valid;
+    int         stamp;
+    int         number;      // groups since reset
+    int         seq [4];     // split ops since reset, -1 for a non-split op
+    logic [7:0] pair [4];
+    vds_rule_t  rule;
+    bit         counted;     // taken while the counters count
+    bit         listed;      // choice[] is filled
+    int         choices;
+    bit [3:0]   choice [4];
+    int         where [4];
+    bit [1:0]   old_location [4];  // table bits of each destination, to undo the group
+  } vds_group_t;
+
   class vds_ref;
     bit          held [2][LOC_ENTRIES];
-    vds_entry_t  entries [2][$];
+    vds_entry_t  entries [2][$];  // entries of resolved groups
+    vds_group_t  open [$];        // groups whose steering is not yet known, oldest first
+    vds_group_t  recent [$];      // resolved groups that no entry yet shows to be steered
+    int          walked [2];      // slots of open[0] that the entries of each cluster have passed
+    int          next_group;
+    int          seen_group;      // newest group with an entry seen
     vds_pair_t   pairs [$];  // allocated and not reported, oldest first
     logic [7:0]  next_pair;
     int          next_seq;
@@ -80,6 +131,11 @@
       foreach (held[c, r]) held[c][r] = 1'b0;
       entries[0].delete();
       entries[1].delete();
+      open.delete();
+      recent.delete();
+      walked     = '{0, 0};
+      next_group = 0;
+      seen_group = -1;
       pairs.delete();
       next_pair = 8'd0;
       next_seq  = 0;
@@ -126,53 +182,266 @@
       held[1][pdst] = (cluster != 0);
     endfunction
 
-    // One group from rename, valid ops in slot order. where[i] gives the cluster of slot i.
-    function void take_group(vds_op_t ops [4], int valid, int stamp, output int where [4]);
+    function void restore(logic [7:0] pdst, bit [1:0] location);
+      held[0][pdst] = location[0];
+      held[1][pdst] = location[1];
+    endfunction
+
+    // Clusters of the non-split slots under the location rule, from the table as the older
+    // groups left it. The table is restored afterwards.
+    function bit [3:0] location_choice(vds_group_t group);
+      bit [3:0]   choice;
+      bit [1:0]   saved [4];
+      logic [7:0] pdst;
+      int         cluster;
+      choice = 4'b0000;
+      for (int i = 0; i < group.valid; i++) begin
+        pdst     = group.op[i].rob_word[7:0];
+        saved[i] = vds_tracked(pdst) ? {held[1][pdst], held[0][pdst]} : 2'b00;
+        if (group.op[i].wide) record(pdst, BOTH_CLUSTERS);
+        else begin
+          cluster = steer(group.op[i]);
+          record(pdst, cluster);
+          choice |= 4'(cluster) << i;
+        end
+      end
+      for (int i = group.valid - 1; i >= 0; i--) begin
+        pdst = group.op[i].rob_word[7:0];
+        if (vds_tracked(pdst)) restore(pdst, saved[i]);
+      end
+      return choice;
+    endfunction
+
+    function bit [3:0] whole_slots(vds_group_t group);
+      bit [3:0] slots;
+      slots = 4'b0000;
+      for (int i = 0; i < group.valid; i++) begin
+        if (!group.op[i].wide) slots |= 4'b0001 << i;
+      end
+      return slots;
+    endfunction
+
+    function void add_choice(bit [3:0] choice);
+      for (int k = 0; k < open[0].choices; k++) begin
+        if (open[0].choice[k] == choice) return;
+      end
+      open[0].choice[open[0].choices] = choice;
+      open[0].choices++;
+    endfunction
+
+    function void list_choices();
+      bit [3:0] whole;
+      whole = whole_slots(open[0]);
+      open[0].choices = 0;
+      if (open[0].rule.location) add_choice(location_choice(open[0]) & whole);
+      if (open[0].rule.balance) begin
+        if (open[0].rule.predicted >= 0) add_choice({4{open[0].rule.predicted[0]}} & whole);
+        else begin
+          add_choice(4'b0000);
+          add_choice(whole);
+        end
+      end
+      open[0].listed = 1'b1;
+    endfunction
+
+    function logic [45:0] entry_payload(vds_group_t group, int slot, int cluster);
+      if (group.op[slot].wide)
+        return vds_payload(group.op[slot], 1'b1, cluster[0], group.pair[slot]);
+      return vds_payload(group.op[slot], 1'b0, group.op[slot].rob_word[16],
+                         group.op[slot].rob_word[15:8]);
+    endfunction
+
+    // The oldest open group has one choice left: its locations are recorded and its entries
+    // queued, apart from those already seen.
+    function void resolve();
+      vds_group_t group;
       vds_entry_t entry;
+      logic [7:0] pdst;
+      group = open.pop_front();
+      for (int i = 0; i < group.valid; i++) begin
+        pdst = group.op[i].rob_word[7:0];
+        group.old_location[i] = vds_tracked(pdst) ? {held[1][pdst], held[0][pdst]} : 2'b00;
+        group.where[i]        = group.op[i].wide ? BOTH_CLUSTERS : int'(group.choice[0][i]);
+        record(pdst, group.where[i]);
+        if (!group.op[i].wide && group.counted)
+          count[(group.where[i] == 0) ? COUNT_Q0_WRITES : COUNT_Q1_WRITES]++;
+        entry.stamp = group.stamp;
+        entry.seq   = group.seq[i];
+        entry.group = group.number;
+        for (int c = 0; c < 2; c++) begin
+          if (i < walked[c] || group.where[i] == 1 - c) continue;
+          entry.payload = entry_payload(group, i, c);
+          entries[c].push_back(entry);
+        end
+      end
+      walked = '{0, 0};
+      if (group.number > seen_group) recent.push_back(group);
+    endfunction
+
+    function void settle();
+      while (open.size() > 0) begin
+        if (!open[0].listed) list_choices();
+        if (open[0].choices != 1) return;
+        resolve();
+      end
+    endfunction
+
+    function void seen(int number);
+      if (number > seen_group) seen_group = number;
+      while (recent.size() > 0 && recent[0].number <= seen_group) void'(recent.pop_front());
+    endfunction
+
+    // BALANCE has changed in CONTROL. A group that no entry yet shows to be past the steering
+    // stage may be steered by either rule, so the resolved ones among them are undone.
+    function void reopen();
+      vds_group_t group;
+      logic [7:0] pdst;
+      foreach (open[k]) begin
+        if (open[k].number <= seen_group) continue;
+        open[k].rule   = '{location: 1'b1, balance: 1'b1, predicted: -1};
+        open[k].listed = 1'b0;
+      end
+      if (recent.size() > 0) walked = '{0, 0};
+      while (recent.size() > 0) begin
+        group = recent.pop_back();
+        for (int i = group.valid - 1; i >= 0; i--) begin
+          pdst = group.op[i].rob_word[7:0];
+          if (vds_tracked(pdst)) restore(pdst, group.old_location[i]);
+          if (!group.op[i].wide && group.counted)
+            count[(group.where[i] == 0) ? COUNT_Q0_WRITES : COUNT_Q1_WRITES]--;
+          for (int c = 0; c < 2; c++) begin
+            if (group.where[i] != 1 - c) void'(entries[c].pop_back());
+          end
+        end
+        group.rule   = '{location: 1'b1, balance: 1'b1, predicted: -1};
+        group.listed = 1'b0;
+        open.push_front(group);
+      end
+      settle();
+    endfunction
+
+    // One group from rename, valid ops in slot order. where[i] gives the cluster of slot i, or
+    // STEER_OPEN while it is not known.
+    function void take_group(vds_op_t ops [4], int valid, int stamp, vds_rule_t rule,
+                             output int where [4]);
+      vds_group_t group;
       vds_pair_t  pair;
       add(COUNT_GROUPS, 1);
       add(COUNT_UOPS, valid);
-      foreach (where[i]) where[i] = -1;
-      for (int i = 0; i < valid; i++) begin
-        entry.stamp = stamp;
-        if (ops[i].wide) begin
-          pair.pair  = next_pair;
-          pair.word  = ops[i].rob_word;
-          pair.done  = 2'b00;
-          pair.fault = 1'b0;
-          pair.seq   = next_seq;
-          pairs.push_back(pair);
-          entry.seq = next_seq;
-          entry.payload = vds_payload(ops[i], 1'b1, 1'b0, next_pair);
-          entries[0].push_back(entry);
-          entry.payload = vds_payload(ops[i], 1'b1, 1'b1, next_pair);
-          entries[1].push_back(entry);
-          next_pair++;
-          next_seq++;
-          where[i] = BOTH_CLUSTERS;
-          add(COUNT_SPLITS, 1);
-          add(COUNT_Q0_WRITES, 1);
-          add(COUNT_Q1_WRITES, 1);
-        end else begin
-          where[i] = steer(ops[i]);
-          entry.seq = -1;
-          entry.payload = vds_payload(ops[i], 1'b0, ops[i].rob_word[16], ops[i].rob_word[15:8]);
-          entries[where[i]].push_back(entry);
-          add(where[i] == 0 ? COUNT_Q0_WRITES : COUNT_Q1_WRITES, 1);
-        end
-        record(ops[i].rob_word[7:0], where[i]);
+      group.op      = ops;
+      group.valid   = valid;
+      group.stamp   = stamp;
+      group.number  = next_group;
+      group.rule    = rule;
+      group.counted = count_enable && !count_clear;
+      group.listed  = 1'b0;
+      group.choices = 0;
+      next_group++;
+      for (int i = 0; i < 4; i++) begin
+        group.seq[i]          = -1;
+        group.pair[i]         = 8'd0;
+        group.where[i]        = -1;
+        group.old_location[i] = 2'b00;
+        where[i]              = (i >= valid) ? -1 : ops[i].wide ? BOTH_CLUSTERS : STEER_OPEN;
+        if (i >= valid || !ops[i].wide) continue;
+        pair.pair  = next_pair;
+        pair.word  = ops[i].rob_word;
+        pair.done  = 2'b00;
+        pair.fault = 1'b0;
+        pair.seq   = next_seq;
+        pairs.push_back(pair);
+        group.seq[i]  = next_seq;
+        group.pair[i] = next_pair;
+        next_pair++;
+        next_seq++;
+        add(COUNT_SPLITS, 1);
+        add(COUNT_Q0_WRITES, 1);
+        add(COUNT_Q1_WRITES, 1);
       end
+      open.push_back(group);
+      settle();
+      if (open.size() == 0 && recent.size() > 0 && recent[$].number == group.number)
+        where = recent[$].where;
     endfunction
 
     // QUEUE OUTPUT
-    function bit next_entry(int cluster, output vds_entry_t entry);
-      if (entries[cluster].size() == 0) return 1'b0;
-      entry = entries[cluster].pop_front();
-      return 1'b1;
+    // The next entry of a cluster. Where the oldest open group may have sent a slot to either
+    // cluster, an entry that matches it settles the slot here, and one that does not settles it
+    // in the other cluster.
+    function int take_entry(int cluster, logic [45:0] data, output vds_entry_t entry);
+      int       slot;
+      bit [1:0] sides;
+      forever begin
+        if (entries[cluster].size() > 0) begin
+          entry = entries[cluster].pop_front();
+          seen(entry.group);
+          return (data === entry.payload) ? ENTRY_OK : ENTRY_WRONG;
+        end
+        if (open.size() == 0 || walked[cluster] >= open[0].valid) return ENTRY_NONE;
+        slot          = walked[cluster];
+        entry.stamp   = open[0].stamp;
+        entry.seq     = open[0].seq[slot];
+        entry.group   = open[0].number;
+        entry.payload = entry_payload(open[0], slot, cluster);
+        walked[cluster]++;
+        sides = 2'b00;
+        for (int k = 0; k < open[0].choices; k++) sides |= 2'b01 << open[0].choice[k][slot];
+        if (open[0].op[slot].wide || sides == 2'b01 << cluster) begin
+          seen(open[0].number);
+          return (data === entry.payload) ? ENTRY_OK : ENTRY_WRONG;
+        end
+        if (sides == 2'b11) begin
+          if (data === entry.payload) begin
+            keep(slot, cluster);
+            seen(entry.group);
+            settle();
+            return ENTRY_OK;
+          end
+          keep(slot, 1 - cluster);
+          settle();
+        end
+      end
+    endfunction
+
+    function void keep(int slot, int cluster);
+      int kept;
+      kept = 0;
+      for (int k = 0; k < open[0].choices; k++) begin
+        if (open[0].choice[k][slot] != cluster[0]) continue;
+        open[0].choice[kept] = open[0].choice[k];
+        kept++;
+      end
+      open[0].choices = kept;
     endfunction
 
+    // Entries still to come on a cluster, counting every slot of an open group that may go there.
     function int pending(int cluster);
-      return entries[cluster].size();
+      int total;
+      total = entries[cluster].size();
+      foreach (open[k]) begin
+        for (int i = (k == 0) ? walked[cluster] : 0; i < open[k].valid; i++) begin
+          if (k > 0 || open[k].op[i].wide || !open[k].listed) total++;
+          else begin
+            for (int n = 0; n < open[k].choices; n++) begin
+              if (open[k].choice[n][i] == cluster[0]) begin
+                total++;
+                break;
+              end
+            end
+          end
+        end
+      end
+      return total;
+    endfunction
+
+    // Non-split ops of open groups, each of which adds to one queue write counter when resolved.
+    function int unsigned open_writes();
+      int unsigned total;
+      total = 0;
+      foreach (open[k]) begin
+        if (open[k].counted) total += $countones(whole_slots(open[k]));
+      end
+      return total;
     endfunction
 
     // PAIRS
--- a/tb/vds_tb.sv
+++ b/tb/vds_tb.sv
@@ -199,6 +199,17 @@
   int          last_progress;
   int          report_at [1024];      // cycle at which a pair's report is seen
 
+  // BALANCE
+  // A change in CONTROL steers the groups that leave the steering stage from the third clk edge
+  // after it. A group leaves that stage two or more edges after its transfer, so one transferred
+  // BALANCE_SETTLE edges after the change surely meets the new value, with two edges to spare.
+  localparam int BALANCE_SETTLE = 3;
+  bit          balance_set;
+  bit          balance_before;
+  int          balance_changed = -1000;
+  int          last_transfer = -1000;
+  int          last_output = -1000;
+
   // SCRIPTED CASE
   localparam int EVENT_OP         = 1;
   localparam int EVENT_CREDIT     = 2;
@@ -405,6 +416,8 @@
     counter_epoch++;
     epoch_cycle = cycle;
     core_resets++;
+    last_transfer = -1000;
+    last_output   = -1000;
   endfunction
 
   // Outputs are registers behind an internal reset that lags rst_n by up to 3 cycles (one in
@@ -429,13 +442,15 @@
   function automatic void check_entry(int c, logic [45:0] data);
     vds_entry_t entry;
     int         delay;
+    int         code;
     completion_t pending;
-    if (!model.next_entry(c, entry)) begin
+    code = model.take_entry(c, data, entry);
+    if (code == ENTRY_NONE) begin
       fail($sformatf("cluster %0d: entry with nothing expected (%s)", c, describe(data)));
       return;
     end
     entries_seen[c]++;
-    if (data !== entry.payload)
+    if (code == ENTRY_WRONG)
       fail($sformatf("cluster %0d entry %0d: got %s, expected %s", c, entries_seen[c] - 1,
                      describe(data), describe(entry.payload)));
     // taken at edge t, visible after edge t + 8 at the latest, so seen here by edge t + 9
@@ -486,7 +501,10 @@
         fail($sformatf("cluster %0d holds %0d entries, more than its %0d credits",
                        c, outstanding[c], CLUSTER_CREDITS));
       if (model.count_enable && !model.count_clear) sent_counted[c] += sent;
-      if (sent > 0) last_progress = cycle;
+      if (sent > 0) begin
+        last_progress = cycle;
+        last_output   = cycle;
+      end
     end
   endfunction
 
@@ -533,6 +551,34 @@
   endfunction
 
   // RENAME TRANSFERS
+  // The free counts hold still from before a group is taken until it is steered when every
+  // older op has been admitted, nothing has left for some cycles, and nothing can leave.
+  function automatic bit free_counts_known();
+    if (model.open.size() > 0 || cycle - last_transfer < 10 || cycle - last_output < 6 ||
+        model.in_flight() > PAIR_ENTRIES)
+      return 1'b0;
+    for (int c = 0; c < 2; c++) begin
+      if (model.pending(c) > QUEUE_ENTRIES) return 1'b0;
+      if (model.pending(c) > 0 && !(credit_hold[c] && outstanding[c] >= CLUSTER_CREDITS))
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Near a change of BALANCE a group may be steered by either rule.
+  function automatic vds_rule_t steering_rule();
+    vds_rule_t rule;
+    bit        near;
+    near           = cycle - balance_changed < BALANCE_SETTLE;
+    rule.location  = !balance_set || (near && !balance_before);
+    rule.balance   = balance_set || (near && balance_before);
+    rule.predicted = -1;
+    if (rule.balance && !rule.location && free_counts_known())
+      rule.predicted = balance_choice(QUEUE_ENTRIES - model.pending(0),
+                                      QUEUE_ENTRIES - model.pending(1));
+    return rule;
+  endfunction
+
   function automatic void take_offer();
     int where [4];
     int need [2];
@@ -550,10 +596,11 @@
     end
     fast = model.pending(0) == 0 && model.pending(1) == 0 &&
            model.in_flight() + splits <= PAIR_ENTRIES - 4;
-    model.take_group(offer.op, offer.valid, cycle, where);
+    model.take_group(offer.op, offer.valid, cycle, steering_rule(), where);
+    last_transfer = cycle;
     for (int i = 0; i < offer.valid; i++) begin
-      if (where[i] == 0) need[0]++;
-      if (where[i] == 1) need[1]++;
+      if (where[i] == 0 || where[i] == STEER_OPEN) need[0]++;
+      if (where[i] == 1 || where[i] == STEER_OPEN) need[1]++;
       op_need.push_back({1'b0, where[i] == BOTH_CLUSTERS, where[i] != 0, where[i] != 1});
       if (offer.directed && offer.steer_to[i] >= 0 && offer.steer_to[i] != where[i])
         fatal($sformatf("bench: model steers slot %0d of a directed group to %0d, case says %0d",
@@ -864,6 +911,8 @@
     int slot;
     slot = cycle % HISTORY;
     foreach (history[k]) history[k][slot] = model.count[k];
+    history[COUNT_Q0_WRITES][slot] += model.open_writes();
+    history[COUNT_Q1_WRITES][slot] += model.open_writes();
     history_sent[0][slot] = sent_counted[0];
     history_sent[1][slot] = sent_counted[1];
     if (started && low_count == 0 && model.count_enable && !model.count_clear) stall_possible++;
@@ -1001,7 +1050,7 @@
   bit          result_error [256];
   bit          result_aborted [256];
   int          result_cycle [256];
-  logic [31:0] control_value = 32'd1;
+  logic [31:0] control_value = CONTROL_RESET;
   int          hreset_low;
   int          hreset_width_request;
   int          hreset_request_id;
@@ -1158,6 +1207,17 @@
     read_waits_known = 1'b1;
   endfunction
 
+  // A change of BALANCE also reaches groups already taken and not yet steered.
+  function automatic void note_control(logic [31:0] value);
+    if (value[BALANCE_BIT] != control_value[BALANCE_BIT]) begin
+      balance_before  = control_value[BALANCE_BIT];
+      balance_set     = value[BALANCE_BIT];
+      balance_changed = cycle;
+      model.reopen();
+    end
+    control_value = value;
+  endfunction
+
   function automatic void finish_transfer(bit error, logic [31:0] data);
     int unsigned low;
     int unsigned high;
@@ -1213,7 +1273,7 @@
     endcase
     if (!error && data_phase.write && data_phase.addr == ADDR_CONTROL && data_phase.sel &&
         data_phase.trans[1] && data_phase.size == 3'd2)
-      control_value = data_phase.wdata & 32'h3;
+      note_control(vds_control(data_phase.wdata));
     check_read_waits(error, what);
     complete_command(data_phase, error, data, 1'b0);
   endfunction
@@ -1241,7 +1301,7 @@
       address_phase = ahb_cmd('0, 1'b0, '0, CHECK_NONE);
       data_owner   <= #(AHB_DELAY) OWNER_NONE;
       other_left   <= #(AHB_DELAY) 0;
-      control_value = 32'd1;
+      note_control(CONTROL_RESET);
       ahb_hwdata   <= #(AHB_DELAY) 32'd0;
       if (hreset_drive_left > 0) begin
         hresetn <= #(AHB_DELAY) 1'b0;
@@ -2078,6 +2138,65 @@
     read_counters_quiet();
   endtask
 
+  // BALANCE across both resets. A core reset leaves it, an AHB reset clears it, and a write in
+  // the first cycle after either reset takes effect.
+  task automatic balance_resets();
+    write_control(32'h4);
+    write_control(32'hFFFF_FFFC);
+    write_control(32'h5);
+    // no waits from other slaves, so that each write lands in the cycle intended
+    ahb_other_pct = 0;
+
+    // the first group after a core reset is balanced
+    core_reset_start(RESET_MIN);
+    wait (low_count > 0);
+    case_group(0, 2, ns(81), C0, ns(83), C0);
+    core_reset_wait();
+    control_read();
+    ahb_sync();
+    wait_cases();
+    quiesce();
+
+    // an AHB reset clears it
+    ahb_reset_start(HRESET_MIN);
+    ahb_reset_wait();
+    control_read();
+    ahb_sync();
+    clk_cycles(4);
+    case_group(0, 2, ns(85), C1, ns(87), C1);
+    wait_cases();
+    quiesce();
+
+    // set in the first cycle after an AHB reset
+    ahb_reset_start(HRESET_MIN);
+    reg_write(ADDR_CONTROL, 32'h5);
+    ahb_reset_wait();
+    control_read();
+    ahb_sync();
+    clk_cycles(4);
+    case_group(0, 2, ns(89), C0, ns(91), C0);
+    wait_cases();
+    quiesce();
+
+    // Cleared, then set, in the first cycle after a core reset. The first group after the reset
+    // may meet either value, the second one meets the new value.
+    for (int k = 0; k < 2; k++) begin
+      core_reset_start(RESET_MIN);
+      wait (low_count > 0);
+      wait (low_count == 0);
+      reg_write(ADDR_CONTROL, k ? 32'h5 : 32'h1);
+      case_group(0, 2, ns(93), CN, ns(95), CN);
+      case_group(20, 2, ns(97), k ? C0 : C1, ns(99), k ? C0 : C1);
+      control_read();
+      ahb_sync();
+      wait_cases();
+      quiesce();
+    end
+    ahb_other_pct = 10;
+    write_control(32'h1);
+    read_counters_quiet();
+  endtask
+
   task automatic test_registers();
     int unsigned uops;
     default_settings();
@@ -2107,6 +2226,7 @@
     // reserved CONTROL bits
     write_control(32'hFFFF_FFFD);
     write_control(32'h0000_0001);
+    balance_resets();
 
     // size, alignment and map errors
     for (int size = 0; size < 8; size++) begin
@@ -2457,6 +2577,120 @@
                      first_taken, TAKEN_EARLIEST, TAKEN_LATEST));
   endtask
 
+  // BALANCE CASES
+  // Split ops with no destination, which leave the location table as it is.
+  task automatic fill_splits(int count);
+    for (int k = 0; k < count; k += 4) begin
+      if (count - k < 4) case_group(0, count - k, sp(0), CB, sp(0), CB, sp(0), CB);
+      else case_group(0, 4, sp(0), CB, sp(0), CB, sp(0), CB, sp(0), CB);
+    end
+  endtask
+
+  // kinds names the ops, w for a non-split op with random sources and s for a split op. Every
+  // non-split op is expected in queue to.
+  task automatic balance_group(int gap, string kinds, int to);
+    group_t group;
+    group.gap      = gap;
+    group.directed = 1'b1;
+    group.valid    = kinds.len();
+    foreach (group.op[i]) begin
+      group.op[i]       = random_op();
+      group.steer_to[i] = CN;
+      if (i >= kinds.len()) continue;
+      group.op[i].wide  = kinds[i] == "s";
+      group.steer_to[i] = group.op[i].wide ? CB : to;
+    end
+    case_groups.push_back(group);
+  endtask
+
+  // With credits withheld the free counts hold still between groups, so the queue of every
+  // balanced group is known.
+  task automatic balance_still();
+    string kinds [8] = '{"wwww", "w", "swws", "ww", "wsw", "www", "s", "wwsw"};
+    int    waiting [2];
+    int    to;
+    core_reset(RESET_MIN);
+    wait_status(1'b0);
+    write_control(32'h5);
+
+    // quiet block
+    balance_group(0, "wwww", C0);
+    wait_cases();
+    quiesce();
+    balance_group(0, "wsww", C0);
+    wait_cases();
+    quiesce();
+
+    // Both queues six deep. The groups ahead are all seen past the steering stage, so none of
+    // them can take the other rule.
+    credit_hold = 2'b11;
+    fill_splits(CLUSTER_CREDITS + 6);
+    waiting = '{6, 6};
+    for (int k = 0; k < 24; k++) begin
+      to = (waiting[1] < waiting[0]) ? C1 : C0;
+      balance_group(20, kinds[k % 8], to);
+      foreach (kinds[k % 8][i]) begin
+        if (kinds[k % 8][i] == "w") waiting[to]++;
+        else begin
+          waiting[0]++;
+          waiting[1]++;
+        end
+      end
+    end
+    wait_cases();
+    clk_cycles(20);
+    credit_hold = '0;
+    quiesce();
+    read_counters_quiet();
+  endtask
+
+  // Balanced ops leave their locations for the ops after BALANCE is cleared.
+  task automatic balance_locations();
+    // quiet block, queue 0 against pdst[0]
+    case_group(0, 2, ns(61), C0, ns(63, 61), C0);
+    wait_cases();
+    quiesce();
+
+    // queue 0 keeps four entries while queue 1 drains
+    credit_hold = 2'b01;
+    fill_splits(CLUSTER_CREDITS + 4);
+    case_group(20, 2, ns(62), C1, ns(64, 62), C1);
+    wait_cases();
+    clk_cycles(20);
+    credit_hold = '0;
+    quiesce();
+
+    // 61 and 63 are held in cluster 0, 62 and 64 in cluster 1
+    write_control(32'h1);
+    case_group(0, 4, ns(71, 61), C0, ns(72, 62), C1, ns(75, 63, 63, 64), C0,
+               ns(74, 61, 63, 62), C0);
+    wait_cases();
+    quiesce();
+    read_counters_quiet();
+  endtask
+
+  // BALANCE set and cleared under traffic, also while groups wait for full queues.
+  task automatic balance_traffic();
+    for (int k = 0; k < 12; k++) begin
+      random_settings();
+      gen_on      = 1'b1;
+      credit_hold = chance(40) ? 2'(between(1, 3)) : 2'b00;
+      clk_cycles(between(5, 150));
+      write_control((k % 2 == 0) ? 32'h5 : 32'h1);
+    end
+    default_settings();
+    for (int k = 0; k < 4; k++) begin
+      credit_hold = 2'b11;
+      wait_backpressure(20);
+      write_control((k % 2 == 0) ? 32'h5 : 32'h1);
+      clk_cycles(between(0, 10));
+      credit_hold = '0;
+      clk_cycles(between(20, 100));
+    end
+    quiesce();
+    read_counters_quiet();
+  endtask
+
   task automatic test_cases();
     default_settings();
     // alone, so the latency bound applies to each group
@@ -2500,6 +2734,12 @@
       read_counters_quiet();
     end
 
+    // non-split ops steered by free entries
+    default_settings();
+    balance_still();
+    balance_locations();
+    balance_traffic();
+
     // a cluster completes a half before it holds it, while the pair is being allocated
     default_settings();
     early_completion_sweep();
