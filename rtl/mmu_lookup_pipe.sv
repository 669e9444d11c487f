// Main TLB lookup pipe
module mmu_lookup_pipe
  import mmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // grant, decision cycle
  input  logic [15:0]          grant,
  input  logic                 grant_inval,
  input  logic [15:0][39:12]   miss_ipa,
  input  logic [15:0][1:0]     miss_partition,
  input  logic [15:0]          miss_write,
  input  logic [15:0][5:0]     miss_stream,
  // set index to the macros and the store
  output logic                 read_valid,
  output logic [8:0]           read_set,
  input  logic [3:0]           store_valid,
  input  tlb_entry_t [3:0]     macro_data,
  input  tlb_write_t [2:0]     recent_write,
  // decision stage
  output logic                 decision_miss,
  output logic                 decision_hit,
  output logic [3:0]           decision_port,
  output logic [1:0]           decision_partition,
  output walk_start_t          decision_walk,
  input  result_kind_e         miss_kind,
  input  inval_command_t       inval_command,
  output result_t              lane
);

  typedef struct packed {
    logic [3:0]   port;
    logic [39:12] ipa;
    logic [1:0]   partition;
    logic         write;
    logic [5:0]   stream;
  } request_t;

  logic     valid_2;
  logic     valid_3;
  logic     valid_4;
  logic     inval_2;
  logic     inval_3;
  logic     inval_4;
  request_t request_1;
  request_t request_2;
  request_t request_3;
  request_t request_4;

  logic [3:0]      valid_bits_4;

  // select the granted miss register
  always_comb begin
    request_1 = '0;
    for (int n = 0; n < 16; n++) begin
      if (grant[n]) begin
        request_1.port = request_1.port | 4'(n);
        request_1.ipa = request_1.ipa | miss_ipa[n];
        request_1.partition = request_1.partition | miss_partition[n];
        request_1.write = request_1.write | miss_write[n];
        request_1.stream = request_1.stream | miss_stream[n];
      end
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      inval_2 <= 1'b0;
      inval_3 <= 1'b0;
      inval_4 <= 1'b0;
    end else begin
      valid_2 <= grant != '0;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      inval_2 <= grant_inval;
      inval_3 <= inval_2;
      inval_4 <= inval_3;
    end
  end

  // stage data
  always_ff @(posedge clk) begin
    request_2 <= request_1;
    request_3 <= request_2;
    request_4 <= request_3;
    valid_bits_4 <= store_valid;
  end

  assign read_valid = valid_2;
  assign read_set = request_2.ipa[20:12];

  // Compare against the macros and the recent writes. A way written from
  // the macro read cycle through the compare cycle is taken from the write
  // only, because its macro data is old or, in the read cycle, unknown.
  logic [8:0]       set_4;
  logic [39:21]     tag_4;
  logic [2:0]       write_here;
  logic [2:0]       write_usable;
  logic [2:0]       write_hit;
  logic [3:0]       way_written;
  logic [3:0]       macro_hit;
  logic             any_hit;
  logic [1:0]       hit_way;
  logic [39:12]     hit_pa;
  logic [2:0]       hit_perm;
  logic             permitted;
  logic             compare_hit;

  always_comb begin
    set_4 = request_4.ipa[20:12];
    tag_4 = request_4.ipa[39:21];
    way_written = '0;
    for (int j = 0; j < 3; j++) begin
      write_here[j] = recent_write[j].valid && recent_write[j].set == set_4;
      if (write_here[j]) begin
        way_written[recent_write[j].way] = 1'b1;
      end
    end
    for (int j = 0; j < 3; j++) begin
      write_usable[j] = write_here[j];
      for (int newer = 0; newer < j; newer++) begin
        if (write_here[newer] && recent_write[newer].way == recent_write[j].way) begin
          write_usable[j] = 1'b0;
        end
      end
      write_hit[j] = write_usable[j]
                  && recent_write[j].entry_valid
                  && recent_write[j].entry.owner == request_4.partition
                  && recent_write[j].entry.tag == tag_4;
    end
    for (int w = 0; w < 4; w++) begin
      macro_hit[w] = !way_written[w]
                  && valid_bits_4[w]
                  && macro_data[w].owner == request_4.partition
                  && macro_data[w].tag == tag_4;
    end
  end

  // choose the hit, newest write first
  always_comb begin
    any_hit = 1'b1;
    hit_way = '0;
    hit_pa = '0;
    hit_perm = '0;
    if (write_hit[0]) begin
      hit_way = recent_write[0].way;
      hit_pa = recent_write[0].entry.pa;
      hit_perm = recent_write[0].entry.perm;
    end else if (write_hit[1]) begin
      hit_way = recent_write[1].way;
      hit_pa = recent_write[1].entry.pa;
      hit_perm = recent_write[1].entry.perm;
    end else if (write_hit[2]) begin
      hit_way = recent_write[2].way;
      hit_pa = recent_write[2].entry.pa;
      hit_perm = recent_write[2].entry.perm;
    end else if (macro_hit[0]) begin
      hit_way = 2'd0;
      hit_pa = macro_data[0].pa;
      hit_perm = macro_data[0].perm;
    end else if (macro_hit[1]) begin
      hit_way = 2'd1;
      hit_pa = macro_data[1].pa;
      hit_perm = macro_data[1].perm;
    end else if (macro_hit[2]) begin
      hit_way = 2'd2;
      hit_pa = macro_data[2].pa;
      hit_perm = macro_data[2].perm;
    end else if (macro_hit[3]) begin
      hit_way = 2'd3;
      hit_pa = macro_data[3].pa;
      hit_perm = macro_data[3].perm;
    end else begin
      any_hit = 1'b0;
    end
    if (request_4.write) begin
      permitted = hit_perm[PERM_WRITE];
    end else begin
      permitted = hit_perm[PERM_READ];
    end
  end

  assign compare_hit = valid_4 && any_hit && permitted;

  // Register the outcome of the compare. A hit leaves for the port from the
  // compare stage when the lane is free; every other result, INVAL
  // included, leaves from the decision stage one cycle later, after the
  // waiting sets have decided a miss.
  logic         decide_valid;
  logic         decide_inval;
  logic         decide_sent;
  logic         decide_hit;
  request_t     decide_request;
  logic         decide_replace;
  logic [1:0]   decide_way;
  logic [39:12] decide_pa;
  logic [2:0]   decide_perm;
  logic         pending;

  assign pending = decide_valid && !decide_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_inval <= 1'b0;
      decide_sent <= 1'b0;
    end else begin
      decide_valid <= valid_4 || inval_4;
      decide_inval <= inval_4;
      decide_sent <= !pending && compare_hit && !inval_4;
    end
  end

  always_ff @(posedge clk) begin
    decide_hit <= any_hit && permitted;
    decide_request <= request_4;
    decide_replace <= any_hit;
    decide_way <= hit_way;
    decide_pa <= hit_pa;
    decide_perm <= hit_perm;
  end

  // A fill written in the decision cycle was not seen by the compare. Its
  // data stands in registers, so check it here and answer a hit on it
  // instead of sending the port to retry.
  logic         late_match;
  logic         late_hit;
  logic         hit;

  always_comb begin
    late_match = recent_write[0].valid
              && recent_write[0].entry_valid
              && recent_write[0].set == decide_request.ipa[20:12]
              && recent_write[0].entry.tag == decide_request.ipa[39:21]
              && recent_write[0].entry.owner == decide_request.partition;
    if (decide_request.write) begin
      late_hit = late_match && recent_write[0].entry.perm[PERM_WRITE];
    end else begin
      late_hit = late_match && recent_write[0].entry.perm[PERM_READ];
    end
    hit = decide_hit || late_hit;
  end

  assign decision_hit = decide_valid && !decide_inval && hit;
  assign decision_miss = decide_valid && !decide_inval && !hit;
  assign decision_port = decide_request.port;
  assign decision_partition = decide_request.partition;

  // walk request, with the way to replace after a permission miss
  always_comb begin
    decision_walk.port = decide_request.port;
    decision_walk.ipa = decide_request.ipa;
    decision_walk.write = decide_request.write;
    decision_walk.stream = decide_request.stream;
    decision_walk.replace_valid = decide_replace;
    decision_walk.replace_way = decide_way;
  end

  // result lane
  logic           lane_valid;
  logic [3:0]     lane_port;
  result_kind_e   lane_kind;
  logic [39:12]   lane_pa;
  logic [2:0]     lane_perm;
  inval_command_t lane_command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= pending || compare_hit;
    end
  end

  always_ff @(posedge clk) begin
    lane_command <= inval_command;
    if (pending) begin
      lane_port <= decide_request.port;
      if (late_hit && !decide_hit) begin
        lane_pa <= recent_write[0].entry.pa;
        lane_perm <= recent_write[0].entry.perm;
      end else begin
        lane_pa <= decide_pa;
        lane_perm <= decide_perm;
      end
      if (decide_inval) begin
        lane_kind <= RESULT_INVAL;
      end else if (hit) begin
        lane_kind <= RESULT_HIT;
      end else begin
        lane_kind <= miss_kind;
      end
    end else begin
      lane_port <= request_4.port;
      lane_pa <= hit_pa;
      lane_perm <= hit_perm;
      lane_kind <= RESULT_HIT;
    end
  end

  always_comb begin
    lane.valid = lane_valid;
    lane.port = lane_port;
    lane.kind = lane_kind;
    lane.pa = lane_pa;
    lane.perm = lane_perm;
    lane.cacheable = 1'b1;
    lane.fault = 1'b0;
    lane.fault_kind = FAULT_NONE;
    lane.fault_level = '0;
    lane.inval_scope = lane_command.scope;
    lane.inval_partition = lane_command.partition;
    lane.inval_page = lane_command.page;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(valid_4 && inval_4));

endmodule
