diff -ruN a/rtl/mmu.sv b/rtl/mmu.sv
--- a/rtl/mmu.sv
+++ b/rtl/mmu.sv
@@ -339,6 +339,8 @@
   logic [3:0]           irq_enable;
   logic [3:0]           fault_pop;
   logic [3:0][6:0]      fault_count;
+  logic [3:0]           overflow_clear;
+  logic [3:0]           overflow;
   fault_record_t [3:0]  fault_head;
   logic [3:0][15:0]     lost_slots;
   logic [3:0]           lost_slots_clear;
@@ -1199,7 +1201,9 @@
     .slot_cycles          (slot_cycles),
     .irq_enable           (irq_enable),
     .fault_pop            (fault_pop),
+    .overflow_clear       (overflow_clear),
     .fault_count          (fault_count),
+    .overflow             (overflow),
     .fault_head           (fault_head),
     .lost_slots           (lost_slots),
     .lost_slots_clear     (lost_slots_clear),
@@ -1248,7 +1252,9 @@
     .slot_cycles      (slot_cycles),
     .irq_enable       (irq_enable),
     .fault_pop        (fault_pop),
+    .overflow_clear   (overflow_clear),
     .fault_count      (fault_count),
+    .overflow         (overflow),
     .fault_head       (fault_head),
     .lost_slots       (lost_slots),
     .lost_slots_clear (lost_slots_clear),
diff -ruN a/rtl/mmu_fault_queues.sv b/rtl/mmu_fault_queues.sv
--- a/rtl/mmu_fault_queues.sv
+++ b/rtl/mmu_fault_queues.sv
@@ -14,7 +14,9 @@
   // register file
   input  logic [3:0]           pop,
   input  logic [3:0]           irq_enable,
+  input  logic [3:0]           overflow_clear,
   output logic [3:0][6:0]      count,
+  output logic [3:0]           overflow,
   output fault_record_t [3:0]  head,
   output logic [3:0]           irq
 );
@@ -27,9 +29,11 @@
   logic [3:0][5:0]             head_pointer_q;
   logic [3:0]                  refresh_q;
   logic [3:0]                  irq_q;
+  logic [3:0]                  overflow_q;
 
   logic [3:0]                  popped;
   logic [3:0]                  accepted;
+  logic [3:0]                  dropped;
   logic [3:0]                  direct;
   logic [3:0]                  refresh;
   logic [5:0]                  tail;
@@ -67,6 +71,7 @@
     for (int p = 0; p < PARTITIONS; p++) begin
       popped[p] = pop[p] && count_q[p] != 7'd0;
       accepted[p] = write && write_partition == 2'(p) && count_q[p] != 7'(FAULT_QUEUE_DEPTH);
+      dropped[p] = write && write_partition == 2'(p) && count_q[p] == 7'(FAULT_QUEUE_DEPTH);
       direct[p] = accepted[p] && (count_q[p] == 7'd0 || (count_q[p] == 7'd1 && popped[p]));
       refresh[p] = popped[p] && count_q[p] >= 7'd2;
     end
@@ -189,18 +194,31 @@
     assign head[p] = (count_q[p] != 7'd0) ? {8'd0, head_q[p]} : '0;
   end
 
+  // Keep a drop for a full queue until software clears it. A drop in the
+  // cycle of the clearing write wins, so that no drop goes unreported.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow_q <= '0;
+    end else begin
+      for (int p = 0; p < PARTITIONS; p++) begin
+        overflow_q[p] <= dropped[p] || (overflow_q[p] && !overflow_clear[p]);
+      end
+    end
+  end
+
   // raise interrupts
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_q <= '0;
     end else begin
       for (int p = 0; p < PARTITIONS; p++) begin
-        irq_q[p] <= count_q[p] != 7'd0 && irq_enable[p];
+        irq_q[p] <= (count_q[p] != 7'd0 || overflow_q[p]) && irq_enable[p];
       end
     end
   end
 
   assign count = count_q;
+  assign overflow = overflow_q;
   assign irq = irq_q;
 
   // store records in two macros
diff -ruN a/rtl/mmu_reg_file.sv b/rtl/mmu_reg_file.sv
--- a/rtl/mmu_reg_file.sv
+++ b/rtl/mmu_reg_file.sv
@@ -29,7 +29,9 @@
   output logic [7:0]          slot_cycles,
   output logic [3:0]          irq_enable,
   output logic [3:0]          fault_pop,
+  output logic [3:0]          overflow_clear,
   input  logic [3:0][6:0]     fault_count,
+  input  logic [3:0]          overflow,
   input  fault_record_t [3:0] fault_head,
   input  logic [3:0][15:0]    lost_slots,
   output logic [3:0]          lost_slots_clear,
@@ -149,6 +151,7 @@
     write_way_mask = '0;
     write_ctrl = '0;
     fault_pop = '0;
+    overflow_clear = '0;
     lost_slots_clear = '0;
     if (perform && write && partition_area) begin
       unique case (offset)
@@ -157,6 +160,7 @@
         REG_BUDGET:        write_budget[partition] = 1'b1;
         REG_WAY_MASK:      write_way_mask[partition] = 1'b1;
         REG_CTRL:          write_ctrl[partition] = 1'b1;
+        REG_FAULT_STATUS:  overflow_clear[partition] = wdata[16];
         REG_FAULT_POP:     fault_pop[partition] = 1'b1;
         REG_LOST_SLOTS:    lost_slots_clear[partition] = 1'b1;
         default: ;
@@ -286,6 +290,9 @@
         REG_LOST_SLOTS:     rdata = {16'd0, lost_slots[partition]};
         default: ;
       endcase
+      if (offset == REG_FAULT_STATUS) begin
+        rdata[16] = overflow[partition];
+      end
     end
   end
 
diff -ruN a/rtl/mmu_walk_unit.sv b/rtl/mmu_walk_unit.sv
--- a/rtl/mmu_walk_unit.sv
+++ b/rtl/mmu_walk_unit.sv
@@ -37,7 +37,9 @@
   input  logic [7:0]           slot_cycles,
   input  logic [3:0]           irq_enable,
   input  logic [3:0]           fault_pop,
+  input  logic [3:0]           overflow_clear,
   output logic [3:0][6:0]      fault_count,
+  output logic [3:0]           overflow,
   output fault_record_t [3:0]  fault_head,
   output logic [3:0][15:0]     lost_slots,
   input  logic [3:0]           lost_slots_clear,
@@ -211,7 +213,9 @@
     .write_record    (fault_record),
     .pop             (fault_pop),
     .irq_enable      (irq_enable),
+    .overflow_clear  (overflow_clear),
     .count           (fault_count),
+    .overflow        (overflow),
     .head            (fault_head),
     .irq             (irq)
   );
