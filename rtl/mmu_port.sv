// Request and response port
module mmu_port
  import mmu_pkg::*;
#(
  parameter int MICRO_TLB_ENTRIES = 16,
  parameter logic [3:0] PORT_ID = 4'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // pins
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [39:0]  req_ipa,
  input  logic [1:0]   req_partition,
  input  logic [5:0]   req_stream,
  input  logic         req_write,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [39:0]  rsp_pa,
  output logic [2:0]   rsp_perm,
  output logic         rsp_fault,
  output logic [2:0]   rsp_fault_kind,
  output logic [1:0]   rsp_fault_level,

  // miss register to the arbiter
  output logic         miss_valid,
  output logic [39:12] miss_ipa,
  output logic [1:0]   miss_partition,
  output logic         miss_write,
  output logic [5:0]   miss_stream,
  input  logic         miss_grant,

  // results
  input  result_t      lane_a,
  input  result_t      lane_b,
  input  result_t      lane_w,
  input  logic         release_port,
  input  logic         inval_drain,
  output logic         drained
);

  typedef struct packed {
    logic [39:0] ipa;
    logic [1:0]  partition;
    logic [5:0]  stream;
    logic        write;
  } request_t;

  typedef struct packed {
    logic [39:0] pa;
    logic [2:0]  perm;
    logic        fault;
    logic [2:0]  fault_kind;
    logic [1:0]  fault_level;
  } response_t;

  // head request and skid register
  request_t  head;
  request_t  skid;
  request_t  pins;
  logic      head_valid;
  logic      skid_valid;
  logic      head_valid_next;
  logic      skid_valid_next;
  logic      head_free;
  logic      accept;

  // miss sequence: request, pending, walking, waiting
  logic      pending;
  logic      walking;
  logic      waiting;
  logic      idle;

  // results for this port
  logic      inval;
  logic      mine_a;
  logic      mine_b;
  logic      mine_w;
  result_t   lane_ab;
  logic      result_hit;
  logic      result_walk;
  logic      result_wait;
  logic      result_retry;
  logic      result_answer;

  // micro-TLB
  logic         tlb_hit;
  logic [39:12] tlb_pa;
  logic [2:0]   tlb_perm;
  logic         fill;
  logic [39:12] fill_pa;
  logic [2:0]   fill_perm;

  // response path
  logic      hit_now;
  logic      miss_now;
  logic      result_done;
  logic      respond;
  response_t response;
  response_t queue [2];
  logic      queue_read;
  logic      queue_write;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic      queue_push;
  logic      queue_pop;
  logic      output_enable;
  logic      rsp_valid_next;
  logic      transfer;

  // drain round
  logic      drain_seen;
  logic [1:0] drain_remaining;
  logic [1:0] drain_remaining_next;
  logic [2:0] responses_next;

  assign pins = '{ipa: req_ipa, partition: req_partition, stream: req_stream, write: req_write};
  assign accept = req_valid && req_ready;

  // decode the lanes
  assign inval = lane_a.valid && lane_a.kind == RESULT_INVAL;
  assign mine_a = lane_a.valid && lane_a.kind != RESULT_INVAL && lane_a.port == PORT_ID;
  assign mine_b = lane_b.valid && lane_b.port == PORT_ID;
  assign mine_w = lane_w.valid && lane_w.port == PORT_ID;
  assign lane_ab = mine_a ? lane_a : lane_b;

  assign result_hit = pending && (mine_a || mine_b) && lane_ab.kind == RESULT_HIT;
  assign result_walk = pending && (mine_a || mine_b) && lane_ab.kind == RESULT_WALK;
  assign result_wait = pending && (mine_a || mine_b) && lane_ab.kind == RESULT_WAIT;
  assign result_retry = pending && (mine_a || mine_b) && lane_ab.kind == RESULT_RETRY;
  assign result_answer = walking && mine_w && lane_w.kind == RESULT_ANSWER;

  // look up the head request
  mmu_micro_tlb #(
    .ENTRIES (MICRO_TLB_ENTRIES)
  ) u_micro_tlb (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lookup_partition (head.partition),
    .lookup_page      (head.ipa[39:12]),
    .lookup_write     (head.write),
    .lookup_hit       (tlb_hit),
    .lookup_pa        (tlb_pa),
    .lookup_perm      (tlb_perm),
    .fill             (fill),
    .fill_pa          (fill_pa),
    .fill_perm        (fill_perm),
    .inval            (inval),
    .inval_scope      (lane_a.inval_scope),
    .inval_partition  (lane_a.inval_partition),
    .inval_page       (lane_a.inval_page)
  );

  // classify the head request
  assign idle = !miss_valid && !pending && !walking && !waiting;
  assign hit_now = idle && head_valid && !inval && tlb_hit;
  assign miss_now = idle && head_valid && !inval && !tlb_hit;
  assign result_done = result_hit || result_answer;
  assign respond = hit_now || result_done;

  // Fill on a main-TLB hit or a cacheable answer. Skip the fill when an
  // invalidation arrives in the same cycle, because it may cover the page.
  assign fill = !inval && (result_hit || (result_answer && lane_w.cacheable && !lane_w.fault));
  assign fill_pa = walking ? lane_w.pa : lane_ab.pa;
  assign fill_perm = walking ? lane_w.perm : lane_ab.perm;

  // build the response
  always_comb begin
    if (!result_done) begin
      response = '{pa: {tlb_pa, head.ipa[11:0]}, perm: tlb_perm, fault: 1'b0,
                   fault_kind: FAULT_NONE, fault_level: 2'd0};
    end else if (result_answer && lane_w.fault) begin
      response = '{pa: '0, perm: '0, fault: 1'b1,
                   fault_kind: lane_w.fault_kind, fault_level: lane_w.fault_level};
    end else begin
      response = '{pa: {fill_pa, head.ipa[11:0]}, perm: fill_perm, fault: 1'b0,
                   fault_kind: FAULT_NONE, fault_level: 2'd0};
    end
  end

  // track the miss sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      pending <= 1'b0;
      walking <= 1'b0;
      waiting <= 1'b0;
    end else begin
      miss_valid <= (miss_valid && !miss_grant) || miss_now || result_retry ||
                    (result_wait && release_port) || (waiting && release_port);
      pending <= (miss_valid && miss_grant) || (pending && !(mine_a || mine_b));
      walking <= result_walk || (walking && !result_answer);
      waiting <= (result_wait && !release_port) || (waiting && !release_port);
    end
  end

  assign miss_ipa = head.ipa[39:12];
  assign miss_partition = head.partition;
  assign miss_write = head.write;
  assign miss_stream = head.stream;

  // Move the skid register to the head when the head leaves. The registered
  // ready keeps both from being full while a new request arrives.
  assign head_free = !head_valid || respond;
  assign head_valid_next = head_free ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = head_free ? 1'b0 : (skid_valid || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= skid_valid ? skid : pins;
    end
    if (!head_free && req_ready) begin
      skid <= pins;
    end
  end

  // Keep two queue entries behind the output register. rsp_ready is the output
  // register's enable, so a response taken at an edge is never shown again.
  assign transfer = rsp_valid && rsp_ready;
  assign output_enable = rsp_ready || !rsp_valid;
  assign queue_pop = output_enable && queue_count != 2'd0;
  assign queue_push = respond && !(output_enable && queue_count == 2'd0);
  assign rsp_valid_next = output_enable ? (queue_count != 2'd0 || respond) : 1'b1;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_read <= queue_read ^ queue_pop;
      queue_write <= queue_write ^ queue_push;
      rsp_valid <= rsp_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (output_enable) begin
      if (queue_count != 2'd0) begin
        {rsp_pa, rsp_perm, rsp_fault, rsp_fault_kind, rsp_fault_level} <= queue[queue_read];
      end else begin
        {rsp_pa, rsp_perm, rsp_fault, rsp_fault_kind, rsp_fault_level} <= response;
      end
    end
  end

  // Offer a request slot only if every request held could still answer into
  // the response path without a transfer at the pins.
  assign responses_next = 3'(rsp_valid_next) + 3'(queue_count_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !skid_valid_next && !(head_valid_next && responses_next > 3'd1) &&
                   responses_next < 3'd3;
    end
  end

  // Count the responses held when the drain round starts, and report drained
  // once the master has taken them all. Later responses are not counted.
  always_comb begin
    if (!inval_drain) begin
      drain_remaining_next = '0;
    end else if (!drain_seen) begin
      drain_remaining_next = responses_next[1:0];
    end else if (transfer && drain_remaining != 2'd0) begin
      drain_remaining_next = drain_remaining - 1'b1;
    end else begin
      drain_remaining_next = drain_remaining;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_seen <= 1'b0;
      drain_remaining <= '0;
      drained <= 1'b0;
    end else begin
      drain_seen <= inval_drain;
      drain_remaining <= drain_remaining_next;
      drained <= inval_drain && drain_remaining_next == 2'd0;
    end
  end

`ifndef SYNTHESIS
  // tag each response loaded into the output register
  logic [1:0] output_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_tag <= '0;
    end else if (output_enable && rsp_valid_next) begin
      output_tag <= output_tag + 1'b1;
    end
  end

  // check that a transfer is never taken twice
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    transfer |=> !rsp_valid || output_tag != $past(output_tag))
    else $error("mmu_port %0d: response presented again after its transfer", PORT_ID);

  // check that the skid register is never overrun
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    skid_valid |-> !req_ready)
    else $error("mmu_port %0d: request slot offered with the skid register full", PORT_ID);
`endif

endmodule
