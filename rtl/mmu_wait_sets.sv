// Waiting sets, walker busy and reservation
module mmu_wait_sets
  import mmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // decision stage of both pipes
  input  logic         hit_a,
  input  logic         miss_a,
  input  logic [3:0]   port_a,
  input  logic [1:0]   partition_a,
  input  logic         hit_b,
  input  logic         miss_b,
  input  logic [3:0]   port_b,
  input  logic [1:0]   partition_b,
  output result_kind_e kind_a,
  output result_kind_e kind_b,
  output logic         start_a,
  output logic         start_b,
  // walker events
  input  logic [3:0]   fill_done,
  input  logic [3:0]   walk_end_nofill,
  input  logic [3:0]   inval_release,
  output logic [15:0]  release_ports
);

  logic [3:0][15:0] waiting;
  logic [3:0]       busy;
  logic [3:0]       reserved;
  logic [3:0][3:0]  reserved_port;
  logic [3:0][15:0] pointer_upper;

  logic [3:0]       hit_release;
  logic [3:0]       releasing;
  logic             free_a;
  logic             free_b;
  logic [3:0]       start;
  logic [3:0][15:0] joining;
  logic [15:0]      released;
  logic [3:0][15:0] retrying;
  logic [3:0][15:0] reservable;
  logic [3:0]       owed;
  logic [3:0][3:0]  older;
  logic             conflict;
  logic             b_first;
  logic [3:0]       passed_over;

  function automatic logic [15:0] first_from(input logic [15:0] value, input logic [15:0] upper);
    logic [15:0] candidates;
    logic [15:0] earlier;
    candidates = ((value & upper) != '0) ? (value & upper) : value;
    earlier = candidates;
    for (int distance = 1; distance < 16; distance = distance * 2) begin
      earlier = earlier | (earlier << distance);
    end
    return candidates & ~(earlier << 1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] value);
    logic [3:0] index;
    index = '0;
    for (int n = 0; n < 16; n++) begin
      if (value[n]) begin
        index = index | 4'(n);
      end
    end
    return index;
  endfunction

  // A hit of the reserved port ends its reservation and releases the set.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      hit_release[p] = reserved[p] && ((hit_a && partition_a == 2'(p) && reserved_port[p] == port_a)
                                    || (hit_b && partition_b == 2'(p) && reserved_port[p] == port_b));
      releasing[p] = fill_done[p] || walk_end_nofill[p] || inval_release[p] || hit_release[p];
    end
  end

  always_comb begin
    released = '0;
    for (int p = 0; p < 4; p++) begin
      if (releasing[p]) begin
        released = released | waiting[p];
      end
    end
  end

  // Decide each miss. Only one walk starts a cycle, because the walk
  // request bus is shared, so when misses of two partitions could each
  // start their walker, one is sent to retry. Pipe A starts first, unless
  // pipe B's partition is owed a start and pipe A's is not, or was owed
  // one later. A partition is owed a start from the cycle in which its miss
  // is passed over this way to the cycle in which its walker starts, and
  // the partitions owed are ordered by the cycle in which they became owed.
  always_comb begin
    free_a = !busy[partition_a] && (!reserved[partition_a] || reserved_port[partition_a] == port_a);
    free_b = !busy[partition_b] && (!reserved[partition_b] || reserved_port[partition_b] == port_b);
    conflict = miss_a && free_a && miss_b && free_b && partition_a != partition_b;
    b_first = conflict && owed[partition_b] && (!owed[partition_a] || older[partition_b][partition_a]);
    start_a = miss_a && free_a && !b_first;
    start_b = miss_b && free_b && !start_a;
    passed_over = '0;
    if (conflict) begin
      passed_over[b_first ? partition_a : partition_b] = 1'b1;
    end
    joining = '0;
    kind_a = RESULT_WALK;
    if (!start_a) begin
      if (releasing[partition_a] || b_first) begin
        kind_a = RESULT_RETRY;
      end else begin
        kind_a = RESULT_WAIT;
        joining[partition_a][port_a] = joining[partition_a][port_a] || miss_a;
      end
    end
    kind_b = RESULT_WALK;
    if (!start_b) begin
      if (releasing[partition_b] || (free_b && partition_b != partition_a)) begin
        kind_b = RESULT_RETRY;
      end else begin
        kind_b = RESULT_WAIT;
        joining[partition_b][port_b] = joining[partition_b][port_b] || miss_b;
      end
    end
    retrying = '0;
    if (miss_a && !start_a && releasing[partition_a]) begin
      retrying[partition_a][port_a] = 1'b1;
    end
    if (miss_b && !start_b && releasing[partition_b]) begin
      retrying[partition_b][port_b] = 1'b1;
    end
    start = '0;
    start[partition_a] = start_a;
    if (start_b) begin
      start[partition_b] = 1'b1;
    end
  end

  // A port sent to retry by a release counts as released, so it can be
  // chosen for the reservation. A reservation still held is kept.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      reservable[p] = waiting[p] | retrying[p];
    end
  end

  // set state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      busy <= '0;
      reserved <= '0;
      reserved_port <= '0;
      pointer_upper <= '1;
      release_ports <= '0;
      owed <= '0;
      older <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        busy[p] <= (busy[p] && !fill_done[p] && !walk_end_nofill[p]) || start[p];
        if (releasing[p]) begin
          waiting[p] <= '0;
        end else begin
          waiting[p] <= waiting[p] | joining[p];
        end
        if (releasing[p] && !(reserved[p] && !hit_release[p]) && reservable[p] != '0) begin
          reserved[p] <= 1'b1;
          reserved_port[p] <= encode(first_from(reservable[p], pointer_upper[p]));
          pointer_upper[p] <= ~((16'd2 << encode(first_from(reservable[p], pointer_upper[p]))) - 16'd1);
        end else if (start[p] || hit_release[p]) begin
          reserved[p] <= 1'b0;
        end
      end
      release_ports <= released;
      // At most one partition is passed over a cycle. One that was not owed
      // becomes the newest owed, and one already owed keeps its place.
      for (int p = 0; p < 4; p++) begin
        if (passed_over[p]) begin
          owed[p] <= 1'b1;
          if (!owed[p]) begin
            for (int q = 0; q < 4; q++) begin
              older[p][q] <= 1'b0;
              older[q][p] <= q != p;
            end
          end
        end else if (start[p]) begin
          owed[p] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(start_a && start_b));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(passed_over));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (waiting[0] & waiting[1]) == '0);

endmodule
