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
diff -ruN a/rtl/mmu_fill_unit.sv b/rtl/mmu_fill_unit.sv
--- a/rtl/mmu_fill_unit.sv
+++ b/rtl/mmu_fill_unit.sv
@@ -9,6 +9,7 @@
   input  fill_request_t [3:0] fill_request_data,
   input  logic [3:0][3:0]     way_mask,
   output logic [3:0]          fill_ready,
+  output logic [3:0]          fill_offer_next,
   input  logic [3:0]          fill_grant,
   output logic [3:0]          fill_done,
   // valid bits of the prepared set
@@ -94,6 +95,15 @@
     selected_set <= fill_request_data[chosen].set;
   end
 
+  // Tell the arbiter whose fill stands prepared from the next cycle, read
+  // or being read, offered or not
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      fill_offer_next[p] = (selected[p] || fresh[p] || (choose && chosen == 2'(p)))
+                        && fill_request[p] && !fill_grant[p] && !clear_enable;
+    end
+  end
+
   // The registered grant marks the write or drop cycle.
   logic [1:0] granted;
 
diff -ruN a/rtl/mmu_lookup_arbiter.sv b/rtl/mmu_lookup_arbiter.sv
--- a/rtl/mmu_lookup_arbiter.sv
+++ b/rtl/mmu_lookup_arbiter.sv
@@ -7,9 +7,11 @@
   input  logic [15:0]      miss_valid,
   input  logic [15:0][1:0] miss_partition,
   input  logic [3:0]       fill_ready,
+  input  logic [3:0]       fill_offer_next,
   input  logic             inval_request,
   input  logic [15:0]      budget_period,
   input  logic [3:0][7:0]  budget,
+  input  logic [3:0]       reclaim,
   output logic [15:0]      grant_a,
   output logic [15:0]      grant_b,
   output logic             grant_inval,
@@ -104,6 +106,29 @@
     end
   end
 
+  // Keep whether each partition has a registered request or a prepared
+  // fill, for slot reclaim
+  logic [3:0]       demand;
+  logic [3:0][15:0] request_next;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      for (int r = 0; r < 16; r++) begin
+        request_next[p][r] = miss_valid[r] && miss_partition[r] == 2'(p) && !miss_grant[r];
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      demand <= '0;
+    end else begin
+      for (int p = 0; p < 4; p++) begin
+        demand[p] <= request_next[p] != '0 || fill_offer_next[p];
+      end
+    end
+  end
+
   // Hold every grant in the cycle after an invalidation as well, so that
   // no later lookup's result reaches the ports in the same cycle as INVAL.
   assign blocked = inval_request || inval_last;
@@ -117,6 +142,7 @@
   logic [3:0][RING-1:0] second;
   logic [3:0]           has_one;
   logic [3:0]           has_two;
+  logic [3:0]           lane_one;
 
   always_comb begin
     for (int p = 0; p < 4; p++) begin
@@ -124,11 +150,36 @@
       choice[p] = ring_search(eligible[p], upper[p]);
       first[p] = choice[p].first;
       second[p] = choice[p].second;
-      has_one[p] = allow_one[p] && !blocked && eligible[p] != '0;
+      has_one[p] = lane_one[p] && !blocked && eligible[p] != '0;
       has_two[p] = allow_two[p] && !blocked && several(eligible[p]);
     end
   end
 
+  // Slot reclaim
+  // A spent partition with its reclaim bit set takes part in the lane
+  // assignment below as if it were in budget, in a cycle in which no
+  // partition in budget has a registered request or a prepared fill. Its
+  // budget flag for two grants stays clear, so it takes one grant at most.
+  // The lane assignment, grant select, pointers and charges are the base's,
+  // and lane_one stands for allow_one at their inputs. Every term of
+  // lane_one is a register, so that it comes as early in the loop as
+  // allow_one does. A partition in budget never waits for a reclaimed
+  // grant, because in the cycles in which one is made it has no eligible
+  // requester. A reclaimed grant goes through the same charge as any other,
+  // which leaves a spent budget at 0.
+  logic [3:0] busy;
+  logic       idle;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      busy[p] = allow_one[p] && demand[p];
+    end
+    idle = busy == '0;
+    for (int p = 0; p < 4; p++) begin
+      lane_one[p] = allow_one[p] || (reclaim[p] && idle);
+    end
+  end
+
   // Whether each partition's first candidate is its fill, from the ring
   // directly rather than from the search, so that it comes early in the
   // loop. The fill has the last place, so it is first when no eligible
@@ -332,7 +383,18 @@
   end
 
   // Every grant, fill grants included, is charged to its own partition, and
-  // a partition is never granted more than it has left.
+  // a partition in budget is never granted more than it has left. A spent
+  // partition is granted only with its reclaim bit set, once at most, and
+  // only while no partition in budget has a registered request or a
+  // prepared fill, and its budget stays at 0.
+  logic [3:0] asked;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      asked[p] = request[p] != '0 || (fill_ready[p] && !fill_grant[p]);
+    end
+  end
+
   logic [3:0][1:0] granted;
   logic [3:0][1:0] charged;
 
@@ -355,9 +417,16 @@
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
+    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+      (granted[p] != 2'd0 && !allow_one[p]) |-> (reclaim[p] && granted[p] == 2'd1 && (allow_one & asked) == '0));
     assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-      (limited && budget_period != '0 && !period_wrap) |=> (remaining[p] == $past(remaining[p]) - 8'($past(granted[p]))));
+      (request[p] != '0 || fill_ready[p]) |-> demand[p]);
   end
 
   // Count the cycles with grants that pass over a partition able to take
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
@@ -41,6 +42,7 @@
   logic [15:0]      grant_b;
   logic             grant_inval;
   logic [3:0]       fill_ready;
+  logic [3:0]       fill_offer_next;
   logic [3:0]       fill_grant;
 
   logic             inval_arbiter_request;
@@ -91,9 +93,11 @@
     .miss_valid     (miss_valid),
     .miss_partition (miss_partition),
     .fill_ready     (fill_ready),
+    .fill_offer_next (fill_offer_next),
     .inval_request  (inval_arbiter_request),
     .budget_period  (budget_period),
     .budget         (budget),
+    .reclaim        (reclaim),
     .grant_a        (grant_a),
     .grant_b        (grant_b),
     .grant_inval    (grant_inval),
@@ -191,6 +195,7 @@
     .fill_request_data (fill_request_data),
     .way_mask          (way_mask),
     .fill_ready        (fill_ready),
+    .fill_offer_next   (fill_offer_next),
     .fill_grant        (fill_grant),
     .fill_done         (fill_done),
     .read_set          (fill_read_set),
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
