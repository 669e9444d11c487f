// Stage-2 table walker
module mmu_walker
  import mmu_pkg::*;
#(parameter logic [1:0] PARTITION = 2'd0)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // start and fill, with the lookup core
  input  logic                 start,
  input  walk_start_t          start_data,
  output logic                 fill_request,
  output fill_request_t        fill_request_data,
  input  logic                 fill_done,
  output logic                 end_nofill,
  output logic                 active,
  input  logic                 inval,
  input  logic [39:13]         table_base,
  // walk cache
  output logic                 cache_lookup,
  output logic                 cache_level2,
  input  logic                 cache_grant,
  input  logic                 cache_result,
  input  logic                 cache_hit,
  input  logic [39:12]         cache_pointer,
  output logic                 cache_write,
  output logic                 cache_write_level2,
  // descriptor reads
  output logic                 read_request,
  output logic [39:3]          read_address,
  input  logic                 read_grant,
  input  logic                 beat,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 beat_error,
  // walk end, to lane W and the fault queues
  output walk_start_t          request,
  output logic                 end_valid,
  output logic                 end_fault,
  output fault_kind_e          end_kind,
  output logic [1:0]           end_level,
  output logic [39:12]         end_pa,
  output logic [2:0]           end_perm,
  output logic                 end_cacheable
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    LOOKUP_WAIT,
    READ,
    READ_WAIT,
    FILL
  } state_e;

  state_e          state_q;
  logic            level2_q;
  logic [1:0]      level_q;
  logic            cancelled_q;
  logic            end_nofill_q;
  walk_start_t     request_q;
  logic            request_clk;
  logic [39:3]     address_q;
  logic [2:0]      perm_q;
  logic [3:0]      attributes_q;
  logic [1:0]      shareability_q;

  logic            table_descriptor;
  logic            translation_fault;
  logic            permission_fault;
  logic            leaf;
  logic            fault;
  logic            cancel;
  logic [39:12]    leaf_pa;
  logic [39:3]     next_address;
  logic [39:3]     cached_address;
  logic [39:3]     root_address;

  // hold the request
  mmu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_q <= start_data;
  end

  assign request = request_q;

  // decode the descriptor of the beat
  assign table_descriptor = beat_data[0] && beat_data[1] && level_q != 2'd3;
  assign translation_fault = !beat_data[0] || (level_q == 2'd3 && !beat_data[1]);
  assign permission_fault = request_q.write ? !beat_data[7] : !beat_data[6];
  assign leaf = beat && (beat_error || !table_descriptor);
  assign fault = beat_error || translation_fault || permission_fault;

  // An invalidation of this partition, now or earlier in the walk, stops the
  // walk from caching anything.
  assign cancel = cancelled_q || inval;

  always_comb begin
    case (level_q)
      2'd1: leaf_pa = {beat_data[39:30], request_q.ipa[29:12]};
      2'd2: leaf_pa = {beat_data[39:21], request_q.ipa[20:12]};
      default: leaf_pa = beat_data[39:12];
    endcase
  end

  // form descriptor addresses
  assign next_address = (level_q == 2'd1) ? {beat_data[39:12], request_q.ipa[29:21]} : {beat_data[39:12], request_q.ipa[20:12]};
  assign cached_address = level2_q ? {cache_pointer, request_q.ipa[20:12]} : {cache_pointer, request_q.ipa[29:21]};
  assign root_address = {table_base, request_q.ipa[39:30]};

  // step the walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      cancelled_q <= 1'b0;
      end_nofill_q <= 1'b0;
    end else begin
      end_nofill_q <= 1'b0;
      if (inval) begin
        cancelled_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= LOOKUP;
            cancelled_q <= inval;
          end
        end
        LOOKUP: begin
          if (cache_grant) begin
            state_q <= LOOKUP_WAIT;
          end
        end
        LOOKUP_WAIT: begin
          if (cache_result && !cache_hit && level2_q) begin
            state_q <= LOOKUP;
          end else if (cache_result) begin
            state_q <= READ;
          end
        end
        READ: begin
          if (read_grant) begin
            state_q <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (beat && !leaf) begin
            state_q <= READ;
          end else if (leaf && (fault || cancel)) begin
            state_q <= IDLE;
            end_nofill_q <= 1'b1;
          end else if (leaf) begin
            state_q <= FILL;
          end
        end
        FILL: begin
          if (fill_done) begin
            state_q <= IDLE;
          end else if (inval) begin
            state_q <= IDLE;
            end_nofill_q <= 1'b1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // track level and descriptor address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level2_q <= 1'b1;
    end else if (state_q == IDLE && start) begin
      level2_q <= 1'b1;
    end else if (state_q == LOOKUP_WAIT && cache_result && !cache_hit) begin
      level2_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == LOOKUP_WAIT && cache_result && cache_hit) begin
      level_q <= level2_q ? 2'd3 : 2'd2;
      address_q <= cached_address;
    end else if (state_q == LOOKUP_WAIT && cache_result && !level2_q) begin
      level_q <= 2'd1;
      address_q <= root_address;
    end else if (state_q == READ_WAIT && beat && !leaf) begin
      level_q <= level_q + 2'd1;
      address_q <= next_address;
    end else if (state_q == READ_WAIT && leaf) begin
      address_q[39:12] <= leaf_pa;
    end

    if (state_q == READ_WAIT && leaf) begin
      perm_q <= {!beat_data[54], beat_data[7], beat_data[6]};
      attributes_q <= beat_data[5:2];
      shareability_q <= beat_data[9:8];
    end
  end

  // request walk cache lookups and descriptor reads
  assign cache_lookup = state_q == LOOKUP;
  assign cache_level2 = level2_q;
  assign read_request = state_q == READ;
  assign read_address = address_q;

  // cache table descriptors of live walks
  assign cache_write = state_q == READ_WAIT && beat && !leaf && !cancel;
  assign cache_write_level2 = level_q == 2'd2;

  // report the end of the walk
  assign end_valid = state_q == READ_WAIT && leaf;
  assign end_fault = fault;
  assign end_level = level_q;
  assign end_cacheable = !fault && !cancel;
  assign end_pa = leaf_pa;
  assign end_perm = {!beat_data[54], beat_data[7], beat_data[6]};

  always_comb begin
    if (beat_error) begin
      end_kind = FAULT_EXTERNAL;
    end else if (translation_fault) begin
      end_kind = FAULT_TRANSLATION;
    end else if (permission_fault) begin
      end_kind = FAULT_PERMISSION;
    end else begin
      end_kind = FAULT_NONE;
    end
  end

  // hold the fill until the lookup core writes or drops it
  assign fill_request = state_q == FILL;
  assign fill_request_data.entry.reserved = '0;
  assign fill_request_data.entry.shareability = shareability_q;
  assign fill_request_data.entry.attributes = attributes_q;
  assign fill_request_data.entry.perm = perm_q;
  assign fill_request_data.entry.pa = address_q[39:12];
  assign fill_request_data.entry.owner = PARTITION;
  assign fill_request_data.entry.tag = request_q.ipa[39:21];
  assign fill_request_data.set = request_q.ipa[20:12];
  assign fill_request_data.replace_valid = request_q.replace_valid;
  assign fill_request_data.replace_way = request_q.replace_way;

  assign end_nofill = end_nofill_q;
  assign active = state_q inside {LOOKUP, LOOKUP_WAIT, READ, READ_WAIT};

  // check the start handshake
  start_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    start |-> state_q == IDLE || (state_q == FILL && fill_done)
  );

endmodule
