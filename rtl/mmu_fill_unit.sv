// Main TLB fill unit
module mmu_fill_unit
  import mmu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  // walker fill requests
  input  logic [3:0]          fill_request,
  input  fill_request_t [3:0] fill_request_data,
  input  logic [3:0][3:0]     way_mask,
  output logic [3:0]          fill_ready,
  input  logic [3:0]          fill_grant,
  output logic [3:0]          fill_done,
  // valid bits of the prepared set
  output logic [8:0]          read_set,
  input  logic [3:0]          read_valid,
  // entry write
  output logic                write_enable,
  output logic [8:0]          write_set,
  output logic [3:0]          write_way,
  output logic                write_valid,
  output logic [1:0]          write_owner,
  output logic [3:0]          macro_write_way,
  output tlb_entry_t          write_entry,
  output tlb_write_t [2:0]    recent_write,
  // invalidation clear cycle
  input  logic                clear_enable,
  input  logic [3:0]          clear_partition,
  input  logic                clear_page,
  input  logic [8:0]          clear_set
);

  // One fill at a time is prepared: its request is copied and the valid bits
  // of its set are read before it may be granted, so that the way is chosen
  // from registers in the write cycle. Every main-TLB write comes through
  // here, so those bits stay exact until the write, except after an
  // invalidation, which restarts the preparation.
  logic          prepared;
  logic          fresh;
  logic [1:0]    prepared_partition;
  fill_request_t prepared_data;
  logic [3:0]    set_valid;
  logic [1:0]    candidate_pointer;
  logic [3:0][1:0] victim_pointer;

  logic [3:0]    pending;
  logic          choose;
  logic [1:0]    chosen;
  logic          writing;

  // pick the next request to prepare, rotating
  always_comb begin
    pending = fill_request & ~fill_grant;
    choose = 1'b0;
    chosen = candidate_pointer;
    for (int step = 3; step >= 0; step--) begin
      if (pending[2'(candidate_pointer + 2'(step))]) begin
        choose = 1'b1;
        chosen = 2'(candidate_pointer + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared <= 1'b0;
      fresh <= 1'b0;
      prepared_partition <= '0;
      candidate_pointer <= '0;
    end else begin
      if (writing || clear_enable || (prepared && !fill_request[prepared_partition])) begin
        prepared <= 1'b0;
        fresh <= 1'b0;
      end else if (!prepared && choose) begin
        prepared <= 1'b1;
        fresh <= 1'b0;
        prepared_partition <= chosen;
        candidate_pointer <= chosen + 2'd1;
      end else if (prepared) begin
        fresh <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!prepared) begin
      prepared_data <= fill_request_data[chosen];
    end
    if (prepared && !fresh) begin
      set_valid <= read_valid;
    end
  end

  assign read_set = prepared_data.set;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill_ready[p] = prepared && fresh && prepared_partition == 2'(p) && fill_request[p] && !clear_enable;
    end
  end

  // The registered grant marks the write or drop cycle.
  assign writing = fill_grant != '0;
  assign fill_done = fill_grant;

  // Choose the way every cycle from registers and keep the choice in
  // registers, so that the write cycle starts from flops. A grant comes at
  // least one cycle after the prepared fill turns fresh, so the kept choice
  // is always that of the granted fill.
  logic [3:0] mask;
  logic       replace_valid;
  logic [1:0] replace_way;
  logic [3:0] free_ways;
  logic       use_pointer;
  logic [1:0] way;
  logic       store_write;
  logic       keep_entry;

  always_comb begin
    mask = way_mask[prepared_partition];
    replace_valid = prepared_data.replace_valid;
    replace_way = prepared_data.replace_way;
    free_ways = mask & ~set_valid;
    use_pointer = 1'b0;
    way = '0;
    store_write = 1'b0;
    keep_entry = 1'b0;
    if (replace_valid) begin
      way = replace_way;
      store_write = 1'b1;
      keep_entry = mask[replace_way];
    end else if (free_ways != '0) begin
      for (int w = 3; w >= 0; w--) begin
        if (free_ways[w]) begin
          way = 2'(w);
        end
      end
      store_write = 1'b1;
      keep_entry = 1'b1;
    end else if (mask != '0) begin
      for (int step = 3; step >= 0; step--) begin
        if (mask[2'(victim_pointer[prepared_partition] + 2'(step))]) begin
          way = 2'(victim_pointer[prepared_partition] + 2'(step));
        end
      end
      use_pointer = 1'b1;
      store_write = 1'b1;
      keep_entry = 1'b1;
    end
  end

  logic       chosen_pointer;
  logic [1:0] chosen_way;
  logic       chosen_write;
  logic       chosen_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_pointer <= 1'b0;
      chosen_way <= '0;
      chosen_write <= 1'b0;
      chosen_keep <= 1'b0;
    end else begin
      chosen_pointer <= use_pointer;
      chosen_way <= way;
      chosen_write <= store_write;
      chosen_keep <= keep_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (writing && chosen_pointer) begin
      victim_pointer[prepared_partition] <= chosen_way + 2'd1;
    end
  end

  // write outputs
  always_comb begin
    write_enable = writing && chosen_write;
    write_set = prepared_data.set;
    write_way = '0;
    write_way[chosen_way] = write_enable;
    write_valid = chosen_keep;
    write_owner = prepared_partition;
    macro_write_way = '0;
    macro_write_way[chosen_way] = write_enable && chosen_keep;
    write_entry = prepared_data.entry;
    write_entry.owner = prepared_partition;
  end

  // Keep the writes of the last two cycles for lookups still in flight;
  // an invalidation drops the hits of those of the partitions it clears.
  tlb_write_t write_now;
  tlb_write_t write_last;
  tlb_write_t write_before;
  tlb_write_t last_data;
  tlb_write_t before_data;
  logic       last_valid;
  logic       before_valid;
  logic       before_entry_valid;
  logic       last_cleared;

  always_comb begin
    write_now.valid = write_enable;
    write_now.set = write_set;
    write_now.way = chosen_way;
    write_now.entry_valid = chosen_keep;
    write_now.entry = write_entry;
    last_cleared = clear_enable
                && clear_partition[write_last.entry.owner]
                && (!clear_page || write_last.set == clear_set);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      before_valid <= 1'b0;
    end else begin
      last_valid <= write_now.valid;
      before_valid <= last_valid;
    end
  end

  // Drop only the hit of a cleared write. Its way mask stays, because the
  // macro data of that way is still unusable for a lookup in flight.
  always_ff @(posedge clk) begin
    last_data <= write_now;
    before_data <= last_data;
    before_entry_valid <= last_data.entry_valid && !last_cleared;
  end

  always_comb begin
    write_last = last_data;
    write_last.valid = last_valid;
    write_before = before_data;
    write_before.valid = before_valid;
    write_before.entry_valid = before_entry_valid;
  end

  assign recent_write = {write_before, write_last, write_now};

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) writing |-> (prepared && fresh && fill_grant[prepared_partition]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(fill_grant));

endmodule
