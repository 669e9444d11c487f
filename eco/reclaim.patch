diff -ruN a/rtl/mmu.sv b/rtl/mmu.sv
--- a/rtl/mmu.sv
+++ b/rtl/mmu.sv
@@ -328,6 +328,7 @@
   // configuration and status
   logic [15:0]          budget_period;
   logic [3:0][7:0]      budget;
+  logic [3:0]           reclaim;
   logic [3:0][3:0]      way_mask;
   logic                 inval_request;
   inval_command_t       inval_command;
@@ -1162,6 +1163,7 @@
     .walker_inval_command (walker_inval_command),
     .budget_period        (budget_period),
     .budget               (budget),
+    .reclaim              (reclaim),
     .way_mask             (way_mask),
     .inval_request        (inval_request),
     .inval_command        (inval_command),
@@ -1238,6 +1240,7 @@
     .access_rdata     (reg_access_rdata),
     .budget_period    (budget_period),
     .budget           (budget),
+    .reclaim          (reclaim),
     .way_mask         (way_mask),
     .inval_request    (inval_request),
     .inval_command    (inval_command),
diff -ruN a/rtl/mmu_lookup_arbiter.sv b/rtl/mmu_lookup_arbiter.sv
--- a/rtl/mmu_lookup_arbiter.sv
+++ b/rtl/mmu_lookup_arbiter.sv
@@ -10,6 +10,7 @@
   input  logic             inval_request,
   input  logic [15:0]      budget_period,
   input  logic [3:0][7:0]  budget,
+  input  logic [3:0]       reclaim,
   output logic [15:0]      grant_a,
   output logic [15:0]      grant_b,
   output logic             grant_inval,
@@ -117,6 +118,8 @@
   logic [3:0][RING-1:0] second;
   logic [3:0]           has_one;
   logic [3:0]           has_two;
+  logic [3:0]           spare_one;
+  logic [3:0]           spare_two;
 
   always_comb begin
     for (int p = 0; p < 4; p++) begin
@@ -126,6 +129,8 @@
       second[p] = choice[p].second;
       has_one[p] = allow_one[p] && !blocked && eligible[p] != '0;
       has_two[p] = allow_two[p] && !blocked && several(eligible[p]);
+      spare_one[p] = reclaim[p] && !allow_one[p] && !blocked && eligible[p] != '0;
+      spare_two[p] = reclaim[p] && !allow_one[p] && !blocked && several(eligible[p]);
     end
   end
 
@@ -165,8 +170,63 @@
     end
     for (int p = 0; p < 4; p++) begin
       double[p] = lead[p] && !found_follow && has_two[p];
-      charge_one[p] = (lead[p] || follow[p]) && !double[p];
-      charge_two[p] = double[p];
+    end
+  end
+
+  // Give the lanes that the partitions in budget leave empty to spent
+  // partitions with their reclaim bit set, found from the turn in the same
+  // way. Whether a lane is left empty follows from has_one and has_two
+  // alone, so this search runs beside the one above and the loop gains only
+  // the final select, on allow_one, which is known at the start of the cycle.
+  // A reclaimed grant is charged like any other, which leaves a spent budget
+  // at 0.
+  logic [3:0]  spare_lead;
+  logic [3:0]  spare_follow;
+  logic        found_spare_lead;
+  logic        found_spare_follow;
+  logic [1:0]  spare_lead_partition;
+  logic [1:0]  spare_follow_partition;
+  logic        none;
+  logic        single;
+  logic [3:0]  spare_take_lead;
+  logic [3:0]  spare_take_follow;
+  logic [3:0]  spare_take_double;
+  logic [3:0]  take_lead;
+  logic [3:0]  take_follow;
+  logic [3:0]  take_double;
+
+  always_comb begin
+    spare_lead = '0;
+    spare_follow = '0;
+    found_spare_lead = 1'b0;
+    found_spare_follow = 1'b0;
+    spare_lead_partition = turn;
+    spare_follow_partition = turn;
+    for (int step = 0; step < 4; step++) begin
+      if (spare_one[2'(turn + 2'(step))]) begin
+        if (!found_spare_lead) begin
+          found_spare_lead = 1'b1;
+          spare_lead_partition = 2'(turn + 2'(step));
+          spare_lead[2'(turn + 2'(step))] = 1'b1;
+        end else if (!found_spare_follow) begin
+          found_spare_follow = 1'b1;
+          spare_follow_partition = 2'(turn + 2'(step));
+          spare_follow[2'(turn + 2'(step))] = 1'b1;
+        end
+      end
+    end
+    none = has_one == '0;
+    single = has_one != '0 && (has_one & (has_one - 4'd1)) == '0 && (has_one & has_two) == '0;
+    for (int p = 0; p < 4; p++) begin
+      spare_take_lead[p] = none && spare_lead[p];
+      spare_take_follow[p] = (single && spare_lead[p]) || (none && spare_follow[p]);
+      spare_take_double[p] = none && spare_lead[p] && !found_spare_follow && spare_two[p];
+      take_lead[p] = allow_one[p] ? lead[p] : spare_take_lead[p];
+      take_follow[p] = allow_one[p] ? follow[p] : spare_take_follow[p];
+      take_double[p] = allow_one[p] ? double[p] : spare_take_double[p];
+      charge_one[p] = allow_one[p] ? (lead[p] || follow[p]) && !double[p]
+                                   : (spare_take_lead[p] || spare_take_follow[p]) && !spare_take_double[p];
+      charge_two[p] = take_double[p];
     end
   end
 
@@ -180,8 +240,8 @@
     pick_lead = '0;
     pick_other = '0;
     for (int p = 0; p < 4; p++) begin
-      pick_lead = pick_lead | (first[p] & {RING{lead[p]}});
-      pick_other = pick_other | (first[p] & {RING{follow[p]}}) | (second[p] & {RING{double[p]}});
+      pick_lead = pick_lead | (first[p] & {RING{take_lead[p]}});
+      pick_other = pick_other | (first[p] & {RING{take_follow[p]}}) | (second[p] & {RING{take_double[p]}});
     end
     lead_is_fill = pick_lead[FILL];
   end
@@ -198,9 +258,9 @@
     end else begin
       miss_grant <= pick_lead[15:0] | pick_other[15:0];
       for (int p = 0; p < 4; p++) begin
-        fill_grant[p] <= (lead[p] && first[p][FILL])
-                      || (follow[p] && first[p][FILL])
-                      || (double[p] && second[p][FILL]);
+        fill_grant[p] <= (take_lead[p] && first[p][FILL])
+                      || (take_follow[p] && first[p][FILL])
+                      || (take_double[p] && second[p][FILL]);
       end
     end
   end
@@ -215,8 +275,14 @@
     end else begin
       if (found_follow) begin
         turn <= follow_partition + 2'd1;
+      end else if (single && found_spare_lead) begin
+        turn <= spare_lead_partition + 2'd1;
       end else if (found_lead) begin
         turn <= lead_partition + 2'd1;
+      end else if (found_spare_follow) begin
+        turn <= spare_follow_partition + 2'd1;
+      end else if (found_spare_lead) begin
+        turn <= spare_lead_partition + 2'd1;
       end
       for (int p = 0; p < 4; p++) begin
         if (charge_two[p]) begin
@@ -302,7 +368,10 @@
   end
 
   // Every grant, fill grants included, is charged to its own partition, and
-  // a partition is never granted more than it has left.
+  // a partition in budget is never granted more than it has left. A spent
+  // partition is granted only with its reclaim bit set, only when every
+  // partition in budget with a requester is granted too, and its budget
+  // stays at 0.
   logic [3:0][1:0] granted;
   logic [3:0][1:0] charged;
 
@@ -325,9 +394,14 @@
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
       granted[p] == charged[p]);
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-      limited |-> (10'(granted[p]) <= 10'(remaining[p])));
+      (limited && allow_one[p]) |-> (10'(granted[p]) <= 10'(remaining[p])));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      (limited && allow_one[p] && budget_period != '0 && !period_wrap) |=>
+        (remaining[p] == $past(remaining[p]) - 8'($past(granted[p]))));
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      (limited && !allow_one[p] && budget_period != '0 && !period_wrap) |=> (remaining[p] == 8'd0));
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-      (limited && budget_period != '0 && !period_wrap) |=> (remaining[p] == $past(remaining[p]) - 8'($past(granted[p]))));
+      (granted[p] != 2'd0 && !allow_one[p]) |-> (reclaim[p] && (has_one & ~(take_lead | take_follow)) == '0));
   end
 
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant_a & grant_b) == '0);
diff -ruN a/rtl/mmu_lookup_core.sv b/rtl/mmu_lookup_core.sv
--- a/rtl/mmu_lookup_core.sv
+++ b/rtl/mmu_lookup_core.sv
@@ -30,6 +30,7 @@
   // configuration and invalidation commands
   input  logic [15:0]          budget_period,
   input  logic [3:0][7:0]      budget,
+  input  logic [3:0]           reclaim,
   input  logic [3:0][3:0]      way_mask,
   input  logic                 inval_request,
   input  inval_command_t       inval_command,
@@ -94,6 +95,7 @@
     .inval_request  (inval_arbiter_request),
     .budget_period  (budget_period),
     .budget         (budget),
+    .reclaim        (reclaim),
     .grant_a        (grant_a),
     .grant_b        (grant_b),
     .grant_inval    (grant_inval),
diff -ruN a/rtl/mmu_reg_file.sv b/rtl/mmu_reg_file.sv
--- a/rtl/mmu_reg_file.sv
+++ b/rtl/mmu_reg_file.sv
@@ -17,6 +17,7 @@
   // lookup core
   output logic [15:0]         budget_period,
   output logic [3:0][7:0]     budget,
+  output logic [3:0]          reclaim,
   output logic [3:0][3:0]     way_mask,
   output logic                inval_request,
   output inval_command_t      inval_command,
@@ -235,12 +236,14 @@
       if (!rst_n) begin
         way_mask[p] <= 4'(1 << p);
         irq_enable[p] <= 1'b0;
+        reclaim[p] <= 1'b0;
       end else begin
         if (write_way_mask[p]) begin
           way_mask[p] <= wdata[3:0];
         end
         if (write_ctrl[p]) begin
           irq_enable[p] <= wdata[0];
+          reclaim[p] <= wdata[1];
         end
       end
     end
@@ -279,7 +282,7 @@
         REG_TABLE_BASE_HI:  rdata = {24'd0, table_base[partition][39:32]};
         REG_BUDGET:         rdata = {24'd0, budget[partition]};
         REG_WAY_MASK:       rdata = {28'd0, way_mask[partition]};
-        REG_CTRL:           rdata = {31'd0, irq_enable[partition]};
+        REG_CTRL:           rdata = {30'd0, reclaim[partition], irq_enable[partition]};
         REG_FAULT_STATUS:   rdata = {25'd0, fault_count[partition]};
         REG_FAULT_LO:       rdata = fault_head[partition][31:0];
         REG_FAULT_HI:       rdata = fault_head[partition][63:32];
