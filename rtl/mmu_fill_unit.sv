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

  // Each partition's fill is prepared on its own: its request is copied and
  // the valid bits of its set are read before it may be granted, so that
  // the way is chosen from registers in the write cycle. The store's fill
  // port reads one set a cycle, taken in turn. A write of another
  // partition's fill to the same set updates the kept bits, and an
  // invalidation's clear restarts every preparation.
  logic [3:0]      selected;
  logic [3:0]      fresh;
  fill_request_t [3:0] prepared_data;
  logic [3:0][3:0] set_valid;
  logic [8:0]      selected_set;
  logic [1:0]      read_pointer;
  logic [3:0][1:0] victim_pointer;

  logic [3:0]      pending;
  logic            choose;
  logic [1:0]      chosen;
  logic            writing;

  // pick the next set to read, rotating
  always_comb begin
    pending = fill_request & ~fill_grant & ~selected & ~fresh;
    choose = 1'b0;
    chosen = read_pointer;
    for (int step = 3; step >= 0; step--) begin
      if (pending[2'(read_pointer + 2'(step))]) begin
        choose = 1'b1;
        chosen = 2'(read_pointer + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= '0;
      fresh <= '0;
      read_pointer <= '0;
    end else if (clear_enable) begin
      selected <= '0;
      fresh <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (fill_grant[p] || !fill_request[p]) begin
          fresh[p] <= 1'b0;
        end else if (selected[p]) begin
          fresh[p] <= 1'b1;
        end
        selected[p] <= choose && chosen == 2'(p);
      end
      if (choose) begin
        read_pointer <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!fresh[p]) begin
        prepared_data[p] <= fill_request_data[p];
      end
    end
    selected_set <= fill_request_data[chosen].set;
  end

  // The registered grant marks the write or drop cycle.
  logic [1:0] granted;

  always_comb begin
    granted = '0;
    for (int p = 0; p < 4; p++) begin
      if (fill_grant[p]) begin
        granted = 2'(p);
      end
    end
  end

  assign writing = fill_grant != '0;
  assign fill_done = fill_grant;

  assign read_set = selected_set;

  // Keep each fill's valid bits with the write of this cycle applied, since
  // a fill granted now is written with the way chosen in this cycle.
  logic [3:0]      read_written;
  logic [3:0]      read_now;
  logic [3:0][3:0] current_valid;
  logic [1:0]      chosen_way_now;
  logic            chosen_keep_now;

  always_comb begin
    read_now = read_valid;
    read_written = '0;
    read_written[chosen_way_now] = write_enable && write_set == selected_set;
    for (int w = 0; w < 4; w++) begin
      if (read_written[w]) begin
        read_now[w] = chosen_keep_now;
      end
    end
    for (int p = 0; p < 4; p++) begin
      current_valid[p] = set_valid[p];
      if (write_enable && write_set == prepared_data[p].set) begin
        current_valid[p][chosen_way_now] = chosen_keep_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (selected[p]) begin
        set_valid[p] <= read_now;
      end else begin
        set_valid[p] <= current_valid[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill_ready[p] = fresh[p] && fill_request[p] && !clear_enable;
    end
  end

  // Choose each fill's way every cycle from registers and keep the choices
  // in registers, so that the write cycle starts from flops. A grant comes
  // at least one cycle after its fill turns fresh.
  logic [3:0][3:0] mask;
  logic [3:0][3:0] free_ways;
  logic [3:0]      use_pointer;
  logic [3:0][1:0] way;
  logic [3:0]      store_write;
  logic [3:0]      keep_entry;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      mask[p] = way_mask[p];
      free_ways[p] = mask[p] & ~current_valid[p];
      use_pointer[p] = 1'b0;
      way[p] = '0;
      store_write[p] = 1'b0;
      keep_entry[p] = 1'b0;
      if (prepared_data[p].replace_valid) begin
        way[p] = prepared_data[p].replace_way;
        store_write[p] = 1'b1;
        keep_entry[p] = mask[p][prepared_data[p].replace_way];
      end else if (free_ways[p] != '0) begin
        for (int w = 3; w >= 0; w--) begin
          if (free_ways[p][w]) begin
            way[p] = 2'(w);
          end
        end
        store_write[p] = 1'b1;
        keep_entry[p] = 1'b1;
      end else if (mask[p] != '0) begin
        for (int step = 3; step >= 0; step--) begin
          if (mask[p][2'(victim_pointer[p] + 2'(step))]) begin
            way[p] = 2'(victim_pointer[p] + 2'(step));
          end
        end
        use_pointer[p] = 1'b1;
        store_write[p] = 1'b1;
        keep_entry[p] = 1'b1;
      end
    end
  end

  logic [3:0]      chosen_pointer;
  logic [3:0][1:0] chosen_way;
  logic [3:0]      chosen_write;
  logic [3:0]      chosen_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_pointer <= '0;
      chosen_way <= '0;
      chosen_write <= '0;
      chosen_keep <= '0;
    end else begin
      chosen_pointer <= use_pointer;
      chosen_way <= way;
      chosen_write <= store_write;
      chosen_keep <= keep_entry;
    end
  end

  assign chosen_way_now = chosen_way[granted];
  assign chosen_keep_now = chosen_keep[granted];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_pointer <= '0;
    end else if (writing && chosen_pointer[granted]) begin
      victim_pointer[granted] <= chosen_way[granted] + 2'd1;
    end
  end

  // write outputs
  always_comb begin
    write_enable = writing && chosen_write[granted];
    write_set = prepared_data[granted].set;
    write_way = '0;
    write_way[chosen_way_now] = write_enable;
    write_valid = chosen_keep_now;
    write_owner = granted;
    macro_write_way = '0;
    macro_write_way[chosen_way_now] = write_enable && chosen_keep_now;
    write_entry = prepared_data[granted].entry;
    write_entry.owner = granted;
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
    write_now.way = chosen_way_now;
    write_now.entry_valid = chosen_keep_now;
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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) writing |-> (fresh[granted] && fill_request[granted]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(selected));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(fill_grant));

endmodule
