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

  // Each partition has its own ring of 17 requesters: the 16 ports, of
  // which only those asking for this partition take part, and its fill at
  // position 16.
  localparam int RING = 17;
  localparam int FILL = 16;

  // First and second requester in ring order from the pointer, and the
  // masks of ring positions after each, from saturating counts of one and
  // two over the unrolled ring. The masks come from the counts directly,
  // so that they are not built after the choice.
  typedef struct packed {
    logic [RING-1:0] first;
    logic [RING-1:0] second;
    logic [RING-1:0] after_first;
    logic [RING-1:0] after_second;
  } ring_choice_t;

  function automatic ring_choice_t ring_search(input logic [RING-1:0] value,
                                               input logic [RING-1:0] upper);
    logic [2*RING-1:0] ring;
    logic [2*RING-1:0] one;
    logic [2*RING-1:0] two;
    logic [2*RING-1:0] first;
    logic [2*RING-1:0] second;
    ring_choice_t      choice;
    ring = {value & ~upper, value & upper};
    one = ring;
    two = '0;
    for (int distance = 1; distance < 2 * RING; distance = distance * 2) begin
      two = two | (two << distance) | (one & (one << distance));
      one = one | (one << distance);
    end
    first = ring & ~(one << 1);
    second = ring & (one << 1) & ~(two << 1);
    choice.first = first[RING-1:0] | first[2*RING-1:RING];
    choice.second = second[RING-1:0] | second[2*RING-1:RING];
    choice.after_first = one[RING-1] ? (one[RING-1:0] << 1) : (one[2*RING-1:RING] << 1);
    choice.after_second = two[RING-1] ? (two[RING-1:0] << 1) : (two[2*RING-1:RING] << 1);
    return choice;
  endfunction

  // true when two or more bits are set, by a tree of saturating counts
  function automatic logic several(input logic [RING-1:0] value);
    logic [31:0] one;
    logic [31:0] two;
    one = 32'(value);
    two = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        two[n] = two[2*n] || two[2*n+1] || (one[2*n] && one[2*n+1]);
        one[n] = one[2*n] || one[2*n+1];
      end
    end
    return two[0];
  endfunction

  // registered requests
  logic [3:0][15:0]      request;
  logic                  inval_last;
  logic                  blocked;

  // loop state
  logic [3:0][RING-1:0]  upper;
  logic [1:0]            turn;
  logic [3:0][7:0]       remaining;
  logic [3:0]            allow_one;
  logic [3:0]            allow_two;

  // Register the port requests by partition next to the arbiter, so that
  // the wires from the port bands stay out of the loop. A port keeps
  // miss_valid for one cycle after its grant, and the registered copy one
  // more, so a port is masked in the register while miss_grant is high and
  // by miss_grant itself in the cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
      inval_last <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int r = 0; r < 16; r++) begin
          request[p][r] <= miss_valid[r] && miss_partition[r] == 2'(p) && !miss_grant[r];
        end
      end
      inval_last <= inval_request;
    end
  end

  // Hold every grant in the cycle after an invalidation as well, so that
  // no later lookup's result reaches the ports in the same cycle as INVAL.
  assign blocked = inval_request || inval_last;

  // first and second candidates of each partition
  // The block acts on the partition flags only, because first and second
  // count only where a partition leads or follows.
  logic [3:0][RING-1:0] eligible;
  ring_choice_t [3:0]   choice;
  logic [3:0][RING-1:0] first;
  logic [3:0][RING-1:0] second;
  logic [3:0]           has_one;
  logic [3:0]           has_two;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = {fill_ready[p] && !fill_grant[p], request[p] & ~miss_grant};
      choice[p] = ring_search(eligible[p], upper[p]);
      first[p] = choice[p].first;
      second[p] = choice[p].second;
      has_one[p] = allow_one[p] && !blocked && eligible[p] != '0;
      has_two[p] = allow_two[p] && !blocked && several(eligible[p]);
    end
  end

  // Whether each partition's first candidate is its fill, from the ring
  // directly rather than from the search, so that it comes early in the
  // loop. The fill has the last place, so it is first when no eligible
  // port lies between the pointer and it, or when the pointer has just
  // passed it and no port is eligible.
  logic [3:0] fill_first;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill_first[p] = eligible[p][FILL]
                   && (eligible[p][FILL-1:0] & (upper[p][FILL-1:0] | {FILL{!upper[p][FILL]}})) == '0;
    end
  end

  // Assign the lanes across partitions. The first partition from the turn
  // pointer that can take a grant leads and gets its first candidate. The
  // next such partition gets its first candidate as the other grant, and
  // only when there is none does the leading partition get its second.
  // One fill is written a cycle, so when the leading candidate is a fill
  // the other grant goes to a partition whose first candidate is a port,
  // and the fills passed over keep the turn. If a fill lies before the
  // first such port, the other grant goes to the last port from the turn
  // and the turn moves to that fill, so that a port passed over now leads
  // or follows next cycle.
  logic [3:0]  port_one;
  logic [3:0]  lead;
  logic [3:0]  follow;
  logic [3:0]  second_lane;
  logic [3:0]  double;
  logic        found_lead;
  logic        found_follow;
  logic        lead_fill;
  logic        found_next;
  logic        found_port;
  logic        found_fill;
  logic        fill_before_port;
  logic [1:0]  lead_partition;
  logic [1:0]  next_partition;
  logic [1:0]  first_port;
  logic [1:0]  last_port;
  logic [1:0]  first_fill;
  logic [1:0]  follow_partition;
  logic [1:0]  next_turn;
  logic [3:0]  charge_one;
  logic [3:0]  charge_two;

  always_comb begin
    port_one = has_one & ~fill_first;
    lead = '0;
    found_lead = 1'b0;
    lead_partition = turn;
    found_next = 1'b0;
    next_partition = turn;
    found_port = 1'b0;
    first_port = turn;
    last_port = turn;
    found_fill = 1'b0;
    first_fill = turn;
    fill_before_port = 1'b0;
    for (int step = 0; step < 4; step++) begin
      if (has_one[2'(turn + 2'(step))]) begin
        if (!found_lead) begin
          found_lead = 1'b1;
          lead_partition = 2'(turn + 2'(step));
          lead[2'(turn + 2'(step))] = 1'b1;
        end else begin
          if (!found_next) begin
            found_next = 1'b1;
            next_partition = 2'(turn + 2'(step));
          end
          if (port_one[2'(turn + 2'(step))]) begin
            if (!found_port) begin
              found_port = 1'b1;
              first_port = 2'(turn + 2'(step));
            end
            last_port = 2'(turn + 2'(step));
          end else if (!found_fill) begin
            found_fill = 1'b1;
            first_fill = 2'(turn + 2'(step));
            fill_before_port = !found_port;
          end
        end
      end
    end
    lead_fill = (lead & fill_first) != '0;

    if (!lead_fill) begin
      found_follow = found_next;
      follow_partition = next_partition;
      next_turn = found_next ? next_partition + 2'd1 : lead_partition + 2'd1;
    end else if (!found_port) begin
      found_follow = 1'b0;
      follow_partition = turn;
      next_turn = found_fill ? first_fill : lead_partition + 2'd1;
    end else if (fill_before_port) begin
      found_follow = 1'b1;
      follow_partition = last_port;
      next_turn = first_fill;
    end else begin
      found_follow = 1'b1;
      follow_partition = first_port;
      next_turn = first_port + 2'd1;
    end

    follow = '0;
    follow[follow_partition] = found_follow;
    for (int p = 0; p < 4; p++) begin
      second_lane[p] = follow[p];
      double[p] = lead[p] && !found_follow && has_two[p];
      charge_one[p] = (lead[p] || second_lane[p]) && !double[p];
      charge_two[p] = double[p];
    end
  end

  // The leading grant goes on lane A and the other on lane B, except that a
  // fill always takes lane B.
  logic [RING-1:0] pick_lead;
  logic [RING-1:0] pick_other;
  logic            lead_is_fill;

  always_comb begin
    pick_lead = '0;
    pick_other = '0;
    for (int p = 0; p < 4; p++) begin
      pick_lead = pick_lead | (first[p] & {RING{lead[p]}});
      pick_other = pick_other | (first[p] & {RING{second_lane[p]}}) | (second[p] & {RING{double[p]}});
    end
    lead_is_fill = pick_lead[FILL];
  end

  assign grant_a = lead_is_fill ? pick_other[15:0] : pick_lead[15:0];
  assign grant_b = lead_is_fill ? '0 : pick_other[15:0];
  assign grant_inval = inval_request;

  // fill granted, by partition
  logic [3:0] fill_pick;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill_pick[p] = ((lead[p] || second_lane[p]) && first[p][FILL]) || (double[p] && second[p][FILL]);
    end
  end

  // registered grants
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_grant <= '0;
      fill_grant <= '0;
    end else begin
      miss_grant <= pick_lead[15:0] | pick_other[15:0];
      fill_grant <= fill_pick;
    end
  end

  // Move the turn past the last partition granted, and each partition's
  // pointer past the last of its own requesters granted. The pointer is
  // kept as the mask of ring positions after that requester.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      upper <= '1;
    end else begin
      if (found_lead) begin
        turn <= next_turn;
      end
      for (int p = 0; p < 4; p++) begin
        if (charge_two[p]) begin
          upper[p] <= choice[p].after_second;
        end else if (charge_one[p]) begin
          upper[p] <= choice[p].after_first;
        end
      end
    end
  end

  // budget period
  logic        limited;
  logic [15:0] period_count;
  logic        period_wrap;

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

  // Prepare the next budget state for a charge of zero, one and two from
  // the state at the start of the cycle, so that the charge only selects
  // among them at the end of the loop. The count saturates at 0 in the
  // cycle in which budgets are switched on.
  logic [3:0][2:0][7:0] next_remaining;
  logic [3:0][2:0]      next_one;
  logic [3:0][2:0]      next_two;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int charge = 0; charge < 3; charge++) begin
        if (budget_period == '0) begin
          next_remaining[p][charge] = budget[p];
          next_one[p][charge] = 1'b1;
          next_two[p][charge] = 1'b1;
        end else if (period_wrap) begin
          next_remaining[p][charge] = budget[p];
          next_one[p][charge] = budget[p] >= 8'd1;
          next_two[p][charge] = budget[p] >= 8'd2;
        end else begin
          next_remaining[p][charge] = (remaining[p] >= 8'(charge)) ? remaining[p] - 8'(charge) : 8'd0;
          next_one[p][charge] = remaining[p] >= 8'(charge + 1);
          next_two[p][charge] = remaining[p] >= 8'(charge + 2);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      allow_one <= '1;
      allow_two <= '1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (charge_two[p]) begin
          remaining[p] <= next_remaining[p][2];
          allow_one[p] <= next_one[p][2];
          allow_two[p] <= next_two[p][2];
        end else if (charge_one[p]) begin
          remaining[p] <= next_remaining[p][1];
          allow_one[p] <= next_one[p][1];
          allow_two[p] <= next_two[p][1];
        end else begin
          remaining[p] <= next_remaining[p][0];
          allow_one[p] <= next_one[p][0];
          allow_two[p] <= next_two[p][0];
        end
      end
    end
  end

  // Every grant, fill grants included, is charged to its own partition, and
  // a partition is never granted more than it has left.
  logic [3:0][1:0] granted;
  logic [3:0][1:0] charged;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      granted[p] = '0;
      for (int r = 0; r < 16; r++) begin
        if ((grant_a[r] || grant_b[r]) && request[p][r]) begin
          granted[p] = granted[p] + 2'd1;
        end
      end
      if (fill_pick[p]) begin
        granted[p] = granted[p] + 2'd1;
      end
      charged[p] = {charge_two[p], charge_one[p]};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_budget_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      granted[p] == charged[p]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      limited |-> (10'(granted[p]) <= 10'(remaining[p])));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (limited && budget_period != '0 && !period_wrap) |=> (remaining[p] == $past(remaining[p]) - 8'($past(granted[p]))));
  end

  // Count the cycles with grants that pass over a partition able to take
  // one, and whether in one of them its first candidate was its fill while
  // the fill of another partition was granted.
  logic [3:0][2:0] passed;
  logic [3:0]      passed_behind_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= '0;
      passed_behind_fill <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (!has_one[p] || charge_one[p] || charge_two[p]) begin
          passed[p] <= '0;
          passed_behind_fill[p] <= 1'b0;
        end else if (found_lead) begin
          passed[p] <= passed[p] + 3'd1;
          passed_behind_fill[p] <= passed_behind_fill[p] || (fill_first[p] && fill_pick != '0);
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_fairness
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) passed[p] <= 3'd3);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (passed[p] > 3'd1) |-> passed_behind_fill[p]);
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (grant_a & grant_b) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant_a));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(grant_b));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(fill_pick));
  for (genvar p = 0; p < 4; p++) begin : g_fill_first
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_first[p] == first[p][FILL]);
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lead_is_fill && pick_other[FILL]));

endmodule
