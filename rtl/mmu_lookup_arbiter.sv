// Lookup arbiter
module mmu_lookup_arbiter
  import mmu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      miss_valid,
  input  logic [15:0][1:0] miss_partition,
  input  logic [3:0]       fill_ready,
  input  logic             inval_request,
  input  logic [15:0]      budget_period,
  input  logic [3:0][7:0]  budget,
  output logic [15:0]      grant_a,
  output logic [15:0]      grant_b,
  output logic             grant_inval,
  output logic [15:0]      miss_grant,
  output logic [3:0]       fill_grant
);

  // Requesters 0 to 15 are the port miss registers, 16 to 19 the fills of
  // partitions 0 to 3. Fills are granted on lane B only.
  localparam int REQUESTERS = 20;

  function automatic logic [REQUESTERS-1:0] prefix_or(input logic [REQUESTERS-1:0] value);
    logic [REQUESTERS-1:0] result;
    result = value;
    for (int distance = 1; distance < REQUESTERS; distance = distance * 2) begin
      result = result | (result << distance);
    end
    return result;
  endfunction

  // Second requester in ring order, from a saturating count of two over the
  // unrolled ring.
  function automatic logic [REQUESTERS-1:0] second_from(input logic [REQUESTERS-1:0] value,
                                                        input logic [REQUESTERS-1:0] upper);
    logic [2*REQUESTERS-1:0] ring;
    logic [2*REQUESTERS-1:0] one;
    logic [2*REQUESTERS-1:0] two;
    logic [2*REQUESTERS-1:0] one_before;
    logic [2*REQUESTERS-1:0] two_before;
    logic [2*REQUESTERS-1:0] second;
    ring = {value & ~upper, value & upper};
    one = ring;
    two = '0;
    for (int distance = 1; distance < 2 * REQUESTERS; distance = distance * 2) begin
      two = two | (two << distance) | (one & (one << distance));
      one = one | (one << distance);
    end
    one_before = one << 1;
    two_before = two << 1;
    second = ring & one_before & ~two_before;
    return second[REQUESTERS-1:0] | second[2*REQUESTERS-1:REQUESTERS];
  endfunction

  logic                  limited;
  logic [15:0]           period_count;
  logic                  period_wrap;
  logic [3:0][7:0]       remaining;
  logic [3:0]            allow_one;
  logic [3:0]            single;
  logic [REQUESTERS-1:0] upper;

  logic [15:0]           request_valid;
  logic [15:0][3:0]      request_partition;
  logic [15:0]           granted_last;
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] eligible_a;
  logic [3:0][REQUESTERS-1:0] of_partition;

  logic [REQUESTERS-1:0] candidates_a;
  logic [REQUESTERS-1:0] candidates_any;
  logic [REQUESTERS-1:0] pick_a;
  logic [REQUESTERS-1:0] first_any;
  logic [REQUESTERS-1:0] second_any;
  logic                  first_on_b;
  logic [REQUESTERS-1:0] pick_b;
  logic [3:0]            count_a;
  logic [3:0]            count_b;

  // Register the port requests next to the arbiter, so that the wires from
  // the port bands stay out of the grant loop. A port keeps miss_valid for
  // one cycle after its grant and the copy one more, so both are masked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      granted_last <= '0;
    end else begin
      request_valid <= miss_valid;
      granted_last <= miss_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      for (int p = 0; p < 4; p++) begin
        request_partition[r][p] <= miss_partition[r] == 2'(p);
      end
    end
  end

  // collect requesters
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 16; r++) begin
        of_partition[p][r] = request_partition[r][p];
      end
      for (int f = 0; f < 4; f++) begin
        of_partition[p][16+f] = f == p;
      end
    end
    for (int r = 0; r < 16; r++) begin
      eligible[r] = request_valid[r] && !miss_grant[r] && !granted_last[r]
                 && ((request_partition[r] & allow_one) != '0) && !inval_request;
      eligible_a[r] = eligible[r] && ((request_partition[r] & single) == '0);
    end
    for (int p = 0; p < 4; p++) begin
      eligible[16+p] = fill_ready[p] && !fill_grant[p] && allow_one[p] && !inval_request;
      eligible_a[16+p] = 1'b0;
    end
  end

  // Lane A takes the first port from the pointer whose partition has two or
  // more grants left. Lane B takes the first requester that lane A did not
  // take: the first in ring order if that one is a fill or belongs to a
  // partition with a single grant left, else the second. A partition with a
  // single grant left is served on lane B only, so it never gets two.
  always_comb begin
    candidates_a = ((eligible_a & upper) != '0) ? (eligible_a & upper) : eligible_a;
    candidates_any = ((eligible & upper) != '0) ? (eligible & upper) : eligible;
    pick_a = candidates_a & ~(prefix_or(candidates_a) << 1);
    first_any = candidates_any & ~(prefix_or(candidates_any) << 1);
    second_any = second_from(eligible, upper);
    first_on_b = (first_any & ~eligible_a) != '0;
    pick_b = first_on_b ? first_any : second_any;
  end

  assign grant_a = pick_a[15:0];
  assign grant_b = pick_b[15:0];
  assign grant_inval = inval_request;

  // count grants by partition
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_a[p] = (pick_a & of_partition[p]) != '0;
      count_b[p] = (pick_b & of_partition[p]) != '0;
    end
  end

  // registered grants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_grant <= '0;
      fill_grant <= '0;
    end else begin
      miss_grant <= pick_a[15:0] | pick_b[15:0];
      fill_grant <= pick_b[19:16];
    end
  end

  // budget period
  assign period_wrap = period_count >= budget_period - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limited <= 1'b0;
      period_count <= '0;
    end else begin
      limited <= budget_period != '0;
      if (budget_period == '0 || period_wrap) begin
        period_count <= '0;
      end else begin
        period_count <= period_count + 16'd1;
      end
    end
  end

  // Keep the eligibility flags in registers and choose their next value
  // from comparisons of the remaining count made at the start of the cycle,
  // so that only the grant count lies in the loop. The count saturates at 0
  // for the cycle in which budgets are switched on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      allow_one <= '1;
      single <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (budget_period == '0) begin
          remaining[p] <= budget[p];
          allow_one[p] <= 1'b1;
          single[p] <= 1'b0;
        end else if (period_wrap) begin
          remaining[p] <= budget[p];
          allow_one[p] <= budget[p] >= 8'd1;
          single[p] <= budget[p] == 8'd1;
        end else if (count_a[p] && count_b[p]) begin
          remaining[p] <= (remaining[p] >= 8'd2) ? remaining[p] - 8'd2 : 8'd0;
          allow_one[p] <= remaining[p] >= 8'd3;
          single[p] <= remaining[p] == 8'd3;
        end else if (count_a[p] || count_b[p]) begin
          remaining[p] <= (remaining[p] >= 8'd1) ? remaining[p] - 8'd1 : 8'd0;
          allow_one[p] <= remaining[p] >= 8'd2;
          single[p] <= remaining[p] == 8'd2;
        end else begin
          allow_one[p] <= remaining[p] >= 8'd1;
          single[p] <= remaining[p] == 8'd1;
        end
      end
    end
  end

  // Move the pointer past lane A's grant, or past lane B's when lane A is
  // idle. The first requester from the pointer is always granted on one of
  // the lanes, so no requester waits more than one turn of the ring. The
  // prefix of the candidate half equals the prefix of its first member.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (candidates_a != '0) begin
      upper <= ~prefix_or(candidates_a);
    end else if (candidates_any != '0) begin
      upper <= ~prefix_or(candidates_any);
    end
  end

  // Every grant, fill grants included, is charged to its own partition, and
  // a partition is never granted more than it has left.
  logic [3:0][1:0] granted;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      granted[p] = '0;
      for (int r = 0; r < 16; r++) begin
        if ((grant_a[r] || grant_b[r]) && request_partition[r][p]) begin
          granted[p] = granted[p] + 2'd1;
        end
      end
      if (pick_b[16+p]) begin
        granted[p] = granted[p] + 2'd1;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_budget_check
    assert property (@(posedge clk) disable iff (!rst_n)
      limited |-> (10'(granted[p]) <= 10'(remaining[p])));
    assert property (@(posedge clk) disable iff (!rst_n)
      (limited && budget_period != '0 && !period_wrap) |=> (remaining[p] == $past(remaining[p]) - 8'($past(granted[p]))));
  end

  assert property (@(posedge clk) disable iff (!rst_n) (grant_a & grant_b) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_a));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pick_b));

endmodule
