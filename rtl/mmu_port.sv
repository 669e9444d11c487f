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

  // results for this port, as registered at the inputs
  typedef struct packed {
    logic inval;
    logic lookup;
    logic hit;
    logic walk;
    logic joined;
    logic retry;
    logic answer;
    logic fillable;
    logic released;
    logic drain;
  } arrival_t;

  typedef struct packed {
    logic [39:12] pa;
    logic [2:0]   perm;
    logic         fault;
    logic [2:0]   fault_kind;
    logic [1:0]   fault_level;
  } arrival_data_t;

  // state of the response path after an edge
  typedef struct packed {
    logic       valid;
    logic [1:0] count;
    logic       read;
    logic       write;
    logic       request_ready;
    logic [1:0] drain_remaining;
    logic       drained;
  } path_t;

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

  // lane decode ahead of the input registers
  logic          inval_in;
  logic          mine_a;
  logic          mine_b;
  logic          mine_ab;
  logic          mine_w;
  result_kind_e  lane_ab_kind;
  logic [39:12]  lane_ab_pa;
  logic [2:0]    lane_ab_perm;
  logic          unused_lanes;
  arrival_t      arrival_next;
  arrival_data_t arrival_data_next;

  // input registers
  arrival_t       arrival;
  arrival_data_t  arrival_data;
  inval_scope_e   inval_scope;
  logic [1:0]     inval_partition;
  logic [39:12]   inval_page;

  // results for the head request
  logic      inval;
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

  // response path
  logic      hit_now;
  logic      miss_now;
  logic      result_done;
  logic      respond;
  logic [11:0] offset;
  response_t response;
  response_t queue [2];
  logic      queue_read;
  logic      queue_write;
  logic [1:0] queue_count;
  logic      output_enable;
  path_t     path_after [2];
  path_t     path_next;

  // drain round
  logic      drain_seen;
  logic [1:0] drain_remaining;

  assign pins = '{ipa: req_ipa, partition: req_partition, stream: req_stream, write: req_write};
  assign accept = req_valid && req_ready;

  // decode the lanes
  assign inval_in = lane_a.valid && lane_a.kind == RESULT_INVAL;
  assign mine_a = lane_a.valid && lane_a.kind != RESULT_INVAL && lane_a.port == PORT_ID;
  assign mine_b = lane_b.valid && lane_b.port == PORT_ID;
  assign mine_ab = mine_a || mine_b;
  assign mine_w = lane_w.valid && lane_w.port == PORT_ID && lane_w.kind == RESULT_ANSWER;
  assign lane_ab_kind = mine_a ? lane_a.kind : lane_b.kind;
  assign lane_ab_pa = mine_a ? lane_a.pa : lane_b.pa;
  assign lane_ab_perm = mine_a ? lane_a.perm : lane_b.perm;
  assign unused_lanes = ^{lane_a.cacheable, lane_a.fault, lane_a.fault_kind, lane_a.fault_level,
                          lane_b.cacheable, lane_b.fault, lane_b.fault_kind, lane_b.fault_level,
                          lane_b.inval_scope, lane_b.inval_partition, lane_b.inval_page,
                          lane_w.inval_scope, lane_w.inval_partition, lane_w.inval_page};

  assign arrival_next = '{
    inval:        inval_in,
    lookup:       mine_ab,
    hit:          mine_ab && lane_ab_kind == RESULT_HIT,
    walk:         mine_ab && lane_ab_kind == RESULT_WALK,
    joined:       mine_ab && lane_ab_kind == RESULT_WAIT,
    retry:        mine_ab && lane_ab_kind == RESULT_RETRY,
    answer:       mine_w,
    fillable:     mine_w && lane_w.cacheable && !lane_w.fault,
    released:     release_port,
    drain:        inval_drain
  };

  // Keep one translation for the port, because a lookup result and a walk
  // answer never arrive for it in the same cycle. A fault is stored as the
  // response that it gives, with pa and perm 0.
  always_comb begin
    if (mine_w && lane_w.fault) begin
      arrival_data_next = '{pa: '0, perm: '0, fault: 1'b1,
                            fault_kind: lane_w.fault_kind, fault_level: lane_w.fault_level};
    end else if (mine_w) begin
      arrival_data_next = '{pa: lane_w.pa, perm: lane_w.perm, fault: 1'b0,
                            fault_kind: FAULT_NONE, fault_level: 2'd0};
    end else begin
      arrival_data_next = '{pa: lane_ab_pa, perm: lane_ab_perm, fault: 1'b0,
                            fault_kind: FAULT_NONE, fault_level: 2'd0};
    end
  end

  // Register every lane input together, so that results, releases,
  // invalidations and the drain level keep their order. The lanes come from
  // the middle of the die, and this register leaves the whole next cycle to
  // the port's own logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      arrival <= arrival_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mine_ab || mine_w) begin
      arrival_data <= arrival_data_next;
    end
    if (inval_in) begin
      inval_scope <= lane_a.inval_scope;
      inval_partition <= lane_a.inval_partition;
      inval_page <= lane_a.inval_page;
    end
  end

  // take the registered results
  assign inval = arrival.inval;
  assign result_hit = pending && arrival.hit;
  assign result_walk = pending && arrival.walk;
  assign result_wait = pending && arrival.joined;
  assign result_retry = pending && arrival.retry;
  assign result_answer = walking && arrival.answer;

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
    .fill_pa          (arrival_data.pa),
    .fill_perm        (arrival_data.perm),
    .inval            (inval),
    .inval_scope      (inval_scope),
    .inval_partition  (inval_partition),
    .inval_page       (inval_page)
  );

  // classify the head request
  assign idle = !miss_valid && !pending && !walking && !waiting;
  assign hit_now = idle && head_valid && tlb_hit;
  assign miss_now = idle && head_valid && !tlb_hit;
  assign result_done = result_hit || result_answer;
  assign respond = hit_now || result_done;

  // Fill on a main-TLB hit or a cacheable answer. Skip the fill when an
  // invalidation arrives in the same cycle, because it may cover the page.
  assign fill = !inval && (result_hit || (walking && arrival.fillable));

  // build the response
  assign offset = arrival_data.fault ? 12'd0 : head.ipa[11:0];

  always_comb begin
    if (result_done) begin
      response = '{pa: {arrival_data.pa, offset}, perm: arrival_data.perm,
                   fault: arrival_data.fault, fault_kind: arrival_data.fault_kind,
                   fault_level: arrival_data.fault_level};
    end else begin
      response = '{pa: {tlb_pa, head.ipa[11:0]}, perm: tlb_perm, fault: 1'b0,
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
                    (result_wait && arrival.released) || (waiting && arrival.released);
      pending <= (miss_valid && miss_grant) || (pending && !arrival.lookup);
      walking <= result_walk || (walking && !result_answer);
      waiting <= (result_wait && !arrival.released) || (waiting && !arrival.released);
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

  // Work out the response path for both values of rsp_ready. The pin then
  // only enables the output register and selects one of the two outcomes,
  // because it arrives late in the cycle. Two queue entries are kept behind
  // the output register. Later responses are not counted in a drain round.
  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      logic       open;
      logic       pop;
      logic       push;
      logic [2:0] responses;

      open = ready == 1 || !rsp_valid;
      pop = open && queue_count != 2'd0;
      push = respond && !(open && queue_count == 2'd0);
      path_after[ready].valid = open ? (queue_count != 2'd0 || respond) : 1'b1;
      path_after[ready].count = queue_count + {1'b0, push} - {1'b0, pop};
      path_after[ready].read = queue_read ^ pop;
      path_after[ready].write = queue_write ^ push;

      // offer a request slot only if every request held could still answer
      // into the response path without a transfer at the pins
      responses = 3'(path_after[ready].valid) + 3'(path_after[ready].count);
      path_after[ready].request_ready = !skid_valid_next && !(head_valid_next && responses > 3'd1) &&
                                        responses < 3'd3;

      // count the responses held when the drain round starts
      if (!arrival.drain) begin
        path_after[ready].drain_remaining = '0;
      end else if (!drain_seen) begin
        path_after[ready].drain_remaining = responses[1:0];
      end else if (ready == 1 && rsp_valid && drain_remaining != 2'd0) begin
        path_after[ready].drain_remaining = drain_remaining - 1'b1;
      end else begin
        path_after[ready].drain_remaining = drain_remaining;
      end
      path_after[ready].drained = arrival.drain && path_after[ready].drain_remaining == 2'd0;
    end
  end

  assign output_enable = rsp_ready || !rsp_valid;
  assign path_next = path_after[rsp_ready];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      req_ready <= 1'b0;
      drain_remaining <= '0;
      drained <= 1'b0;
      drain_seen <= 1'b0;
    end else begin
      rsp_valid <= path_next.valid;
      queue_count <= path_next.count;
      queue_read <= path_next.read;
      queue_write <= path_next.write;
      req_ready <= path_next.request_ready;
      drain_remaining <= path_next.drain_remaining;
      drained <= path_next.drained;
      drain_seen <= arrival.drain;
    end
  end

  // Write every response into the free entry. It counts only if the output
  // register does not take it, which keeps rsp_ready off the write enable.
  always_ff @(posedge clk) begin
    if (respond) begin
      queue[queue_write] <= response;
    end
  end

  // load the output register from the queue head, else from this cycle
  always_ff @(posedge clk) begin
    if (output_enable) begin
      if (queue_count != 2'd0) begin
        {rsp_pa, rsp_perm, rsp_fault, rsp_fault_kind, rsp_fault_level} <= queue[queue_read];
      end else begin
        {rsp_pa, rsp_perm, rsp_fault, rsp_fault_kind, rsp_fault_level} <= response;
      end
    end
  end

`ifndef SYNTHESIS
  // hold the checks off during reset
  logic checks_off;

  assign checks_off = rst_n !== 1'b1;

  // tag each response loaded into the output register
  logic [1:0] output_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_tag <= '0;
    end else if (output_enable && path_next.valid) begin
      output_tag <= output_tag + 1'b1;
    end
  end

  // check that a transfer is never taken twice
  assert property (@(posedge clk) disable iff (checks_off)
    rsp_valid && rsp_ready |=> !rsp_valid || output_tag != $past(output_tag))
    else $error("mmu_port %0d: response presented again after its transfer", PORT_ID);

  // check that the skid register is never overrun
  assert property (@(posedge clk) disable iff (checks_off)
    skid_valid |-> !req_ready)
    else $error("mmu_port %0d: request slot offered with the skid register full", PORT_ID);

  // check that the shared translation register is never asked for twice
  assert property (@(posedge clk) disable iff (checks_off)
    (mine_ab && mine_w) !== 1'b1)
    else $error("mmu_port %0d: lookup result and walk answer in the same cycle", PORT_ID);
`endif

endmodule
