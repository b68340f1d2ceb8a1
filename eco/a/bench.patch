--- a/model/vds_ref_pkg.sv
+++ b/model/vds_ref_pkg.sv
@@ -57,6 +57,31 @@
     return register != 8'd0 && register < LOC_ENTRIES;
   endfunction
 
+  // ADMISSION
+  localparam int SPLIT_RESERVE = 2;  // entries that a non-split op leaves for a younger split op
+
+  // Ops admitted from the front of a held group in one cycle. need[i] holds the queue 0, queue 1
+  // and pair needs of slot i in bits 0 to 2, and free[] the free queue 0, queue 1 and pair counts.
+  function automatic int admit_prefix(bit [2:0] need [4], int held, int free [3]);
+    int used [3];
+    int own;
+    bit split_behind;
+    used = '{0, 0, 0};
+    for (int i = 0; i < held; i++) begin
+      for (int k = 0; k < 3; k++) used[k] += int'(need[i][k]);
+      if (used[0] > free[0] || used[1] > free[1] || used[2] > free[2]) return i;
+
+      // reserve for a split op later in the group
+      if (!need[i][2]) begin
+        split_behind = 1'b0;
+        for (int j = i + 1; j < held; j++) split_behind |= need[j][2];
+        own = need[i][0] ? 0 : 1;
+        if (split_behind && used[own] + SPLIT_RESERVE > free[own]) return i;
+      end
+    end
+    return held;
+  endfunction
+
   class vds_ref;
     bit          held [2][LOC_ENTRIES];
     vds_entry_t  entries [2][$];
--- a/tb/vds_tb.sv
+++ b/tb/vds_tb.sv
@@ -145,6 +145,7 @@
   int credit_delay_max = 2;
   int credit_rate = 4;
   bit [1:0] credit_hold;
+  int credit_allow [2];  // credits that a held cluster may still return
   bit [1:0] cmp_hold;
   int cmp_pct = 100;
   int cmp_delay_min = 0;
@@ -264,7 +265,7 @@
   int report_latency_checks;
   int strays_sent;
   int twins_sent;
-  bit [3:0] op_need [$];  // q0, q1 and pair needs of every op, for the admission check
+  bit [3:0] op_need [$];  // q0, q1 and pair needs and a group start mark, for the admission check
 
   // counter history for reads during traffic
   int          counter_epoch;
@@ -554,7 +555,7 @@
     for (int i = 0; i < offer.valid; i++) begin
       if (where[i] == 0) need[0]++;
       if (where[i] == 1) need[1]++;
-      op_need.push_back({1'b0, where[i] == BOTH_CLUSTERS, where[i] != 0, where[i] != 1});
+      op_need.push_back({i == 0, where[i] == BOTH_CLUSTERS, where[i] != 0, where[i] != 1});
       if (offer.directed && offer.steer_to[i] >= 0 && offer.steer_to[i] != where[i])
         fatal($sformatf("bench: model steers slot %0d of a directed group to %0d, case says %0d",
                         i, where[i], offer.steer_to[i]));
@@ -640,9 +641,11 @@
     // credits
     credit_owed[c] += credit_due[c][cycle % 64];
     credit_due[c][cycle % 64] = 0;
-    give = credit_hold[c] ? 0 : credit_owed[c];
+    give = credit_owed[c];
+    if (credit_hold[c] && give > credit_allow[c]) give = credit_allow[c];
     if (give > credit_rate) give = credit_rate;
     if (give > 4) give = 4;
+    if (credit_hold[c]) credit_allow[c] -= give;
     credit_owed[c] -= give;
     credit_lag1[c] = credit_lag0[c];
     credit_lag0[c] = give;
@@ -1782,21 +1785,32 @@
     read_counters_quiet();
   endtask
 
-  // Ops admitted since first_op while nothing leaves the block.
+  // Ops admitted since first_op while nothing leaves the block. Ops wait in program order, so the
+  // free counts at the end decide, whatever the cycles in which the groups were admitted.
   function automatic void admitted(int first_op, int limit0, int limit1, int pair_limit,
                                    output int written0, output int written1, output int ops);
-    int pairs;
+    int       pairs;
+    int       held;
+    int       taken;
+    bit [2:0] need [4];
     written0 = 0;
     written1 = 0;
     ops      = 0;
     pairs    = 0;
-    for (int k = first_op; k < op_need.size(); k++) begin
-      if (written0 + op_need[k][0] > limit0 || written1 + op_need[k][1] > limit1 ||
-          pairs + op_need[k][2] > pair_limit) break;
-      written0 += op_need[k][0];
-      written1 += op_need[k][1];
-      pairs    += op_need[k][2];
-      ops++;
+    for (int k = first_op; k < op_need.size(); k += held) begin
+      held = 0;
+      while (k + held < op_need.size() && (held == 0 || !op_need[k + held][3])) begin
+        need[held] = op_need[k + held][2:0];
+        held++;
+      end
+      taken = admit_prefix(need, held, '{limit0 - written0, limit1 - written1, pair_limit - pairs});
+      for (int i = 0; i < taken; i++) begin
+        written0 += need[i][0];
+        written1 += need[i][1];
+        pairs    += need[i][2];
+      end
+      ops += taken;
+      if (taken < held) break;
     end
   endfunction
 
@@ -2457,6 +2471,187 @@
                      first_taken, TAKEN_EARLIEST, TAKEN_LATEST));
   endtask
 
+  // RESERVE CASES
+  // Each case starts from a core reset with credits withheld. Non-split ops fill the queues to the
+  // given free counts, which then stay still while the case group waits in A, and the queue
+  // write counters show how far the group got.
+  bit [2:0]    held_need [4];
+  int          held_ops;
+  int          held_free [3];
+  int unsigned held_writes [2];  // queue writes before the case group
+
+  function automatic vds_op_t reserve_op(byte kind);
+    case (kind)
+      "0":     return ns(8'(2 * between(1, 110)));
+      "1":     return ns(8'(2 * between(1, 110) + 1));
+      default: return sp(8'(between(1, LOC_ENTRIES - 1)));
+    endcase
+  endfunction
+
+  // Sourceless ops, steered by pdst[0] alone.
+  task automatic fill_whole(int cluster, int count);
+    group_t group;
+    for (int k = 0; k < count; k += 4) begin
+      group.gap      = 0;
+      group.directed = 1'b1;
+      group.valid    = (count - k < 4) ? count - k : 4;
+      foreach (group.op[i]) begin
+        group.op[i]       = reserve_op(cluster ? "1" : "0");
+        group.steer_to[i] = (i < group.valid) ? cluster : CN;
+      end
+      case_groups.push_back(group);
+    end
+  endtask
+
+  function automatic bit credits_back();
+    return outstanding[0] == 0 && outstanding[1] == 0 && credit_owed[0] == 0 &&
+           credit_owed[1] == 0 && credit_lag0[0] == 0 && credit_lag0[1] == 0 &&
+           credit_lag1[0] == 0 && credit_lag1[1] == 0;
+  endfunction
+
+  // The clusters return the given credits, so that many more entries leave each queue. The
+  // case group must then have been admitted up to op expected.
+  task automatic reserve_step(int credits0, int credits1, int expected);
+    int          taken;
+    int unsigned writes [2];
+    credit_allow  = '{credits0, credits1};
+    held_free[0] += credits0;
+    held_free[1] += credits1;
+    taken = admit_prefix(held_need, held_ops, held_free);
+    if (taken != expected)
+      fatal($sformatf("bench: the model admits %0d ops of the reserve case, the case says %0d",
+                      taken, expected));
+    clk_cycles(30);
+    writes = held_writes;
+    for (int i = 0; i < expected; i++) begin
+      writes[0] += held_need[i][0];
+      writes[1] += held_need[i][1];
+    end
+    counter_read_expect(COUNT_Q0_WRITES, writes[0], writes[0]);
+    counter_read_expect(COUNT_Q1_WRITES, writes[1], writes[1]);
+    ahb_sync();
+  endtask
+
+  // Completions come back, and every pair but those of the case group is reported.
+  task automatic reserve_pairs(int expected);
+    int splits;
+    splits = 0;
+    for (int i = 0; i < held_ops; i++) splits += held_need[i][2];
+    cmp_hold = '0;
+    while (model.in_flight() > splits) @(negedge clk);
+    held_free[2] = PAIR_ENTRIES;
+    reserve_step(0, 0, expected);
+  endtask
+
+  // kinds names the ops of the case group, oldest first: 0 and 1 for a non-split op to that
+  // queue, S for a split op.
+  task automatic reserve_case(string kinds, int free0, int free1, bit no_pairs, int expected);
+    group_t group;
+    core_reset(RESET_MIN);
+    wait_status(1'b0);
+    if (no_pairs) begin
+      hold_pairs(PAIR_ENTRIES);
+      while (!credits_back()) @(negedge clk);
+    end
+
+    // fill
+    credit_hold  = 2'b11;
+    credit_allow = '{0, 0};
+    fill_whole(0, QUEUE_ENTRIES + CLUSTER_CREDITS - free0);
+    fill_whole(1, QUEUE_ENTRIES + CLUSTER_CREDITS - free1);
+    wait_cases();
+    clk_cycles(20);
+    if (outstanding[0] != CLUSTER_CREDITS || outstanding[1] != CLUSTER_CREDITS)
+      fail($sformatf("reserve case %s: the clusters hold %0d and %0d entries, expected %0d", kinds,
+                     outstanding[0], outstanding[1], CLUSTER_CREDITS));
+    held_writes = '{model.count[COUNT_Q0_WRITES], model.count[COUNT_Q1_WRITES]};
+
+    // case group
+    group.gap      = 0;
+    group.directed = 1'b1;
+    group.valid    = kinds.len();
+    foreach (group.op[i]) begin
+      held_need[i]      = 3'b000;
+      group.steer_to[i] = CN;
+      group.op[i]       = reserve_op((i < kinds.len()) ? kinds[i] : "0");
+      if (i >= kinds.len()) continue;
+      held_need[i]      = (kinds[i] == "0") ? 3'b001 : (kinds[i] == "1") ? 3'b010 : 3'b111;
+      group.steer_to[i] = (kinds[i] == "0") ? C0 : (kinds[i] == "1") ? C1 : CB;
+    end
+    held_ops  = kinds.len();
+    held_free = '{free0, free1, no_pairs ? 0 : PAIR_ENTRIES};
+    case_groups.push_back(group);
+    wait_cases();
+    reserve_step(0, 0, expected);
+  endtask
+
+  task automatic reserve_done();
+    credit_allow = '{0, 0};
+    quiesce();
+    read_counters_quiet();
+  endtask
+
+  task automatic reserve_cases();
+    // queue 0, two and three free
+    reserve_case("0S", 2, 10, 1'b0, 0);
+    reserve_step(0, 5, 0);
+    reserve_step(1, 0, 2);
+    reserve_done();
+    reserve_case("0S", 3, 10, 1'b0, 2);
+    reserve_done();
+    reserve_case("0S", 3, 0, 1'b0, 1);
+    reserve_step(0, 1, 2);
+    reserve_done();
+    reserve_case("00", 2, 10, 1'b0, 2);
+    reserve_done();
+    reserve_case("00", 3, 10, 1'b0, 2);
+    reserve_done();
+    reserve_case("S0", 2, 10, 1'b0, 2);
+    reserve_done();
+
+    // queue 1, two and three free
+    reserve_case("1S", 2, 2, 1'b0, 0);
+    reserve_step(1, 0, 0);
+    reserve_step(0, 1, 2);
+    reserve_done();
+    reserve_case("1S", 2, 10, 1'b0, 2);
+    reserve_done();
+    reserve_case("1S", 10, 3, 1'b0, 2);
+    reserve_done();
+    reserve_case("1S", 10, 2, 1'b0, 0);
+    reserve_step(0, 1, 2);
+    reserve_done();
+    reserve_case("11", 10, 2, 1'b0, 2);
+    reserve_done();
+    reserve_case("11", 10, 3, 1'b0, 2);
+    reserve_done();
+    reserve_case("S1", 10, 2, 1'b0, 2);
+    reserve_done();
+
+    // longer groups
+    reserve_case("01S", 2, 3, 1'b0, 0);
+    reserve_step(1, 0, 3);
+    reserve_done();
+    reserve_case("00S", 3, 10, 1'b0, 1);
+    reserve_step(1, 0, 3);
+    reserve_done();
+    reserve_case("S0S", 3, 10, 1'b0, 1);
+    reserve_step(1, 0, 3);
+    reserve_done();
+    reserve_case("10S", 2, 10, 1'b0, 1);
+    reserve_step(1, 0, 3);
+    reserve_done();
+    reserve_case("0S1", 2, 10, 1'b0, 0);
+    reserve_done();
+    reserve_case("0", 1, 10, 1'b0, 1);
+    reserve_done();
+
+    // the pair list keeps no reserve
+    reserve_case("0S", 10, 10, 1'b1, 1);
+    reserve_pairs(2);
+    reserve_done();
+  endtask
+
   task automatic test_cases();
     default_settings();
     // alone, so the latency bound applies to each group
@@ -2500,6 +2695,10 @@
       read_counters_quiet();
     end
 
+    // a non-split op that would leave fewer than two entries for a split op behind it
+    default_settings();
+    reserve_cases();
+
     // a cluster completes a half before it holds it, while the pair is being allocated
     default_settings();
     early_completion_sweep();
