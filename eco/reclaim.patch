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
@@ -117,6 +118,11 @@
   logic [3:0][RING-1:0] second;
   logic [3:0]           has_one;
   logic [3:0]           has_two;
+  logic [3:0]           ready_one;
+  logic [3:0]           ready_two;
+  logic [3:0]           lane_one;
+  logic [3:0]           lane_two;
+  logic [1:0]           lane_turn;
 
   always_comb begin
     for (int p = 0; p < 4; p++) begin
@@ -124,11 +130,61 @@
       choice[p] = ring_search(eligible[p], upper[p]);
       first[p] = choice[p].first;
       second[p] = choice[p].second;
-      has_one[p] = allow_one[p] && !blocked && eligible[p] != '0;
-      has_two[p] = allow_two[p] && !blocked && several(eligible[p]);
+      ready_one[p] = !blocked && eligible[p] != '0;
+      ready_two[p] = !blocked && several(eligible[p]);
+      has_one[p] = lane_one[p] && ready_one[p];
+      has_two[p] = lane_two[p] && ready_two[p];
     end
   end
 
+  // Slot reclaim
+  // A spent partition with its reclaim bit set takes a lane that the
+  // partitions in budget leave empty. The lane assignment below is the
+  // base's, and the reclaiming partitions reach it through its inputs:
+  // lane_one and lane_two stand for allow_one and allow_two, and lane_turn
+  // for the turn pointer.
+  // - No partition in budget can take a grant: every spent partition with
+  //   reclaim set and an eligible requester joins the search from the turn,
+  //   which then leads, follows and doubles among them.
+  // - One partition in budget can take one grant: the first spent partition
+  //   from the turn with reclaim set and an eligible requester joins it, and
+  //   the search starts at the partition in budget, which so keeps the lead.
+  // - Otherwise the partitions in budget fill both lanes, and no partition
+  //   reclaims.
+  // A reclaimed grant goes through the same charge as any other, which
+  // leaves a spent budget at 0. The loop gains the choice between the three
+  // cases ahead of the lane assignment.
+  logic [3:0] in_one;
+  logic [3:0] in_two;
+  logic [3:0] spare_one;
+  logic [3:0] spare_lead;
+  logic       found_spare;
+  logic       none;
+  logic       single;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      in_one[p] = allow_one[p] && ready_one[p];
+      in_two[p] = allow_two[p] && ready_two[p];
+      spare_one[p] = reclaim[p] && !allow_one[p] && ready_one[p];
+    end
+    spare_lead = '0;
+    found_spare = 1'b0;
+    for (int step = 0; step < 4; step++) begin
+      if (spare_one[2'(turn + 2'(step))] && !found_spare) begin
+        found_spare = 1'b1;
+        spare_lead[2'(turn + 2'(step))] = 1'b1;
+      end
+    end
+    none = in_one == '0;
+    single = in_one != '0 && (in_one & (in_one - 4'd1)) == '0 && (in_one & in_two) == '0;
+    for (int p = 0; p < 4; p++) begin
+      lane_one[p] = allow_one[p] || (reclaim[p] && (none || (single && spare_lead[p])));
+      lane_two[p] = allow_two[p] || (reclaim[p] && !allow_one[p] && none);
+    end
+    lane_turn = single ? {in_one[3] || in_one[2], in_one[3] || in_one[1]} : turn;
+  end
+
   // Assign the lanes across partitions. The first partition from the turn
   // pointer that can take a grant leads and gets its first candidate; the
   // next such partition gets its first candidate as the other grant, and
@@ -148,18 +204,18 @@
     follow = '0;
     found_lead = 1'b0;
     found_follow = 1'b0;
-    lead_partition = turn;
-    follow_partition = turn;
+    lead_partition = lane_turn;
+    follow_partition = lane_turn;
     for (int step = 0; step < 4; step++) begin
-      if (has_one[2'(turn + 2'(step))]) begin
+      if (has_one[2'(lane_turn + 2'(step))]) begin
         if (!found_lead) begin
           found_lead = 1'b1;
-          lead_partition = 2'(turn + 2'(step));
-          lead[2'(turn + 2'(step))] = 1'b1;
+          lead_partition = 2'(lane_turn + 2'(step));
+          lead[2'(lane_turn + 2'(step))] = 1'b1;
         end else if (!found_follow) begin
           found_follow = 1'b1;
-          follow_partition = 2'(turn + 2'(step));
-          follow[2'(turn + 2'(step))] = 1'b1;
+          follow_partition = 2'(lane_turn + 2'(step));
+          follow[2'(lane_turn + 2'(step))] = 1'b1;
         end
       end
     end
@@ -207,7 +263,8 @@
 
   // Move the turn past the last partition granted, and each partition's
   // pointer past the last of its own requesters granted. The pointer is
-  // kept as the mask of ring positions after that requester.
+  // kept as the mask of ring positions after that requester. Without a
+  // grant the turn stays, and lane_turn is then the turn itself.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       turn <= '0;
@@ -217,6 +274,8 @@
         turn <= follow_partition + 2'd1;
       end else if (found_lead) begin
         turn <= lead_partition + 2'd1;
+      end else begin
+        turn <= lane_turn;
       end
       for (int p = 0; p < 4; p++) begin
         if (charge_two[p]) begin
@@ -302,7 +361,10 @@
   end
 
   // Every grant, fill grants included, is charged to its own partition, and
-  // a partition is never granted more than it has left.
+  // a partition in budget is never granted more than it has left. A spent
+  // partition is granted only with its reclaim bit set, only when every
+  // partition in budget with a requester is granted too, and its budget
+  // stays at 0.
   logic [3:0][1:0] granted;
   logic [3:0][1:0] charged;
 
@@ -325,9 +387,14 @@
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
+      (granted[p] != 2'd0 && !allow_one[p]) |-> (reclaim[p] && (in_one & ~(lead | follow)) == '0));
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
@@ -297,8 +300,12 @@
     .gated_clk   (rdata_clk)
   );
 
+  // CTRL[1] reads the partition's reclaim bit
+  logic reclaim_read;
+  assign reclaim_read = partition_area && offset == REG_CTRL && reclaim[partition];
+
   always_ff @(posedge rdata_clk) begin
-    access_rdata <= rdata;
+    access_rdata <= rdata | {30'd0, reclaim_read, 1'b0};
   end
 
 endmodule
