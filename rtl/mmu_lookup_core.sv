// Main TLB lookup core
module mmu_lookup_core
  import mmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // miss registers of the ports
  input  logic [15:0]          miss_valid,
  input  logic [15:0][39:12]   miss_ipa,
  input  logic [15:0][1:0]     miss_partition,
  input  logic [15:0]          miss_write,
  input  logic [15:0][5:0]     miss_stream,
  output logic [15:0]          miss_grant,
  // results to the ports
  output result_t              lane_a,
  output result_t              lane_b,
  output logic [15:0]          release_ports,
  output logic                 inval_drain,
  input  logic [15:0]          port_drained,
  // walkers
  output logic [3:0]           walk_start,
  output walk_start_t          walk_start_data,
  input  logic [3:0]           fill_request,
  input  fill_request_t [3:0]  fill_request_data,
  output logic [3:0]           fill_done,
  input  logic [3:0]           walk_end_nofill,
  input  logic [3:0]           walk_active,
  output logic                 walker_inval,
  output inval_command_t       walker_inval_command,
  // configuration and invalidation commands
  input  logic [15:0]          budget_period,
  input  logic [3:0][7:0]      budget,
  input  logic [3:0][3:0]      way_mask,
  input  logic                 inval_request,
  input  inval_command_t       inval_command,
  output logic                 inval_accept,
  output logic                 inval_busy
);

  logic [15:0]      grant_a;
  logic [15:0]      grant_b;
  logic             grant_inval;
  logic [3:0]       fill_ready;
  logic [3:0]       fill_grant;

  logic             inval_arbiter_request;
  inval_command_t   command;
  logic             clear_enable;
  logic [3:0]       clear_partition;
  logic             clear_page;

  logic             read_a;
  logic [8:0]       read_a_set;
  logic             read_b;
  logic [8:0]       read_b_set;
  logic [3:0]       store_a_valid;
  logic [3:0]       store_b_valid;
  tlb_entry_t [3:0] data_a;
  tlb_entry_t [3:0] data_b;

  logic [8:0]       fill_read_set;
  logic [3:0]       fill_read_valid;
  logic             write_enable;
  logic [8:0]       write_set;
  logic [3:0]       write_way;
  logic             write_valid;
  logic [1:0]       write_owner;
  logic [3:0]       macro_write_way;
  tlb_entry_t       write_entry;
  tlb_write_t [2:0] recent_write;

  logic             hit_a;
  logic             miss_a;
  logic [3:0]       port_a;
  logic [1:0]       partition_a;
  walk_start_t      walk_a;
  logic             hit_b;
  logic             miss_b;
  logic [3:0]       port_b;
  logic [1:0]       partition_b;
  walk_start_t      walk_b;
  result_kind_e     kind_a;
  result_kind_e     kind_b;
  logic             start_a;
  logic             start_b;

  // arbiter
  mmu_lookup_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .miss_valid     (miss_valid),
    .miss_partition (miss_partition),
    .fill_ready     (fill_ready),
    .inval_request  (inval_arbiter_request),
    .budget_period  (budget_period),
    .budget         (budget),
    .grant_a        (grant_a),
    .grant_b        (grant_b),
    .grant_inval    (grant_inval),
    .miss_grant     (miss_grant),
    .fill_grant     (fill_grant)
  );

  // pipes
  mmu_lookup_pipe u_pipe_a (
    .clk               (clk),
    .rst_n             (rst_n),
    .grant             (grant_a),
    .grant_inval       (grant_inval),
    .miss_ipa          (miss_ipa),
    .miss_partition    (miss_partition),
    .miss_write        (miss_write),
    .miss_stream       (miss_stream),
    .read_valid        (read_a),
    .read_set          (read_a_set),
    .store_valid       (store_a_valid),
    .macro_data        (data_a),
    .recent_write      (recent_write),
    .decision_miss      (miss_a),
    .decision_hit       (hit_a),
    .decision_port      (port_a),
    .decision_partition (partition_a),
    .decision_walk      (walk_a),
    .miss_kind         (kind_a),
    .inval_command     (command),
    .lane              (lane_a)
  );

  mmu_lookup_pipe u_pipe_b (
    .clk               (clk),
    .rst_n             (rst_n),
    .grant             (grant_b),
    .grant_inval       (1'b0),
    .miss_ipa          (miss_ipa),
    .miss_partition    (miss_partition),
    .miss_write        (miss_write),
    .miss_stream       (miss_stream),
    .read_valid        (read_b),
    .read_set          (read_b_set),
    .store_valid       (store_b_valid),
    .macro_data        (data_b),
    .recent_write      (recent_write),
    .decision_miss      (miss_b),
    .decision_hit       (hit_b),
    .decision_port      (port_b),
    .decision_partition (partition_b),
    .decision_walk      (walk_b),
    .miss_kind         (kind_b),
    .inval_command     (command),
    .lane              (lane_b)
  );

  // valid and owner store; a page clear uses the write set decoder
  mmu_tlb_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_a_set      (read_a_set),
    .read_a_valid    (store_a_valid),
    .read_b_set      (read_b_set),
    .read_b_valid    (store_b_valid),
    .read_fill_set   (fill_read_set),
    .read_fill_valid (fill_read_valid),
    .write_enable    (write_enable),
    .write_set       (clear_enable ? command.page[20:12] : write_set),
    .write_way       (write_way),
    .write_valid     (write_valid),
    .write_owner     (write_owner),
    .clear_enable    (clear_enable),
    .clear_partition (clear_partition),
    .clear_page      (clear_page)
  );

  // macros; port 0 carries either a pipe B read or a fill
  mmu_tlb_ram u_ram (
    .clk         (clk),
    .read_a      (read_a),
    .read_a_set  (read_a_set),
    .data_a      (data_a),
    .read_b      (read_b),
    .port_b_set  ((macro_write_way != '0) ? write_set : read_b_set),
    .write_way   (macro_write_way),
    .write_entry (write_entry),
    .data_b      (data_b)
  );

  // fills
  mmu_fill_unit u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .fill_request      (fill_request),
    .fill_request_data (fill_request_data),
    .way_mask          (way_mask),
    .fill_ready        (fill_ready),
    .fill_grant        (fill_grant),
    .fill_done         (fill_done),
    .read_set          (fill_read_set),
    .read_valid        (fill_read_valid),
    .write_enable      (write_enable),
    .write_set         (write_set),
    .write_way         (write_way),
    .write_valid       (write_valid),
    .write_owner       (write_owner),
    .macro_write_way   (macro_write_way),
    .write_entry       (write_entry),
    .recent_write      (recent_write),
    .clear_enable      (clear_enable),
    .clear_partition   (clear_partition),
    .clear_page        (clear_page),
    .clear_set         (command.page[20:12])
  );

  // waiting sets
  mmu_wait_sets u_wait_sets (
    .clk             (clk),
    .rst_n           (rst_n),
    .hit_a           (hit_a),
    .miss_a          (miss_a),
    .port_a          (port_a),
    .partition_a     (partition_a),
    .hit_b           (hit_b),
    .miss_b          (miss_b),
    .port_b          (port_b),
    .partition_b     (partition_b),
    .kind_a          (kind_a),
    .kind_b          (kind_b),
    .start_a         (start_a),
    .start_b         (start_b),
    .fill_done       (fill_done),
    .walk_end_nofill (walk_end_nofill),
    .inval_release   (clear_enable ? clear_partition : 4'b0),
    .release_ports   (release_ports)
  );

  // walk start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_start <= '0;
    end else begin
      walk_start <= '0;
      if (start_a) begin
        walk_start[partition_a] <= 1'b1;
      end
      if (start_b) begin
        walk_start[partition_b] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_a) begin
      walk_start_data <= walk_a;
    end else begin
      walk_start_data <= walk_b;
    end
  end

  // invalidation sequencer
  mmu_inval_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .inval_request   (inval_request),
    .inval_command   (inval_command),
    .inval_accept    (inval_accept),
    .inval_busy      (inval_busy),
    .arbiter_request (inval_arbiter_request),
    .command         (command),
    .clear_enable    (clear_enable),
    .clear_partition (clear_partition),
    .clear_page      (clear_page),
    .walker_inval    (walker_inval),
    .walk_active     (walk_active),
    .walk_start      (walk_start),
    .inval_drain     (inval_drain),
    .port_drained    (port_drained)
  );

  assign walker_inval_command = command;

endmodule
