  // Slot reclaim run, included in mmu_tb for the reclaim revision

  int          reclaim_lookups [4];
  int          port_partition [PORT_COUNT];
  bit          latency_watch = 1'b0;
  bit          watched [PORT_COUNT];
  int unsigned watched_seen [PORT_COUNT];
  int unsigned watched_answers = 0;
  int unsigned watch_limit = 8;

  // Check every answer of a watched port at the falling edge, after the
  // scoreboard has counted it. The watched ports ask one main-TLB hit at a
  // time, so each one answers as an uncontended hit (8 cycles) unless a
  // third partition in budget competes, which the fairness bound allows one
  // cycle more.
  always @(negedge clk) begin
    if (latency_watch) begin
      for (int n = 0; n < PORT_COUNT; n++) begin
        if (watched[n] && answered[n] != watched_seen[n]) begin
          watched_seen[n] = answered[n];
          watched_answers++;
          if (last_latency[n] < 8 || last_latency[n] > watch_limit)
            report_error($sformatf("port %0d of partition %0d, in budget, answered a main-TLB hit in %0d cycles (limit %0d)",
                                   n, port_partition[n], last_latency[n], watch_limit));
        end
      end
    end
  end

  task automatic watch_ports(bit on);
    for (int n = 0; n < PORT_COUNT; n++)
      watched_seen[n] = answered[n];
    latency_watch = on;
  endtask

  // count main-TLB lookups of each partition in a window of cycles
  task automatic count_lookups(int cycles);
    for (int n = 0; n < PORT_COUNT; n++)
      slow_answers[n] = 0;
    count_window = 1'b1;
    wait_edges(cycles);
    count_window = 1'b0;
    for (int p = 0; p < 4; p++)
      reclaim_lookups[p] = 0;
    for (int n = 0; n < PORT_COUNT; n++)
      reclaim_lookups[port_partition[n]] += int'(slow_answers[n]);
    $display("reclaim: lookups in %0d cycles by partition: %0d %0d %0d %0d", cycles, reclaim_lookups[0],
             reclaim_lookups[1], reclaim_lookups[2], reclaim_lookups[3]);
  endtask

  // hold a partition to its budget, as in the base revision
  task automatic expect_budget(int p, int periods, int budget, string what);
    if (reclaim_lookups[p] < (periods - 1) * budget || reclaim_lookups[p] > (periods + 1) * budget)
      report_error($sformatf("%s: partition %0d had %0d lookups in %0d periods of budget %0d", what, p,
                             reclaim_lookups[p], periods, budget));
  endtask

  task automatic expect_reclaimed(int p, int periods, int budget, int least, string what);
    if (reclaim_lookups[p] <= (periods + 1) * budget || reclaim_lookups[p] < least)
      report_error($sformatf("%s: partition %0d had only %0d lookups in %0d periods of budget %0d (at least %0d)",
                             what, p, reclaim_lookups[p], periods, budget, least));
  endtask

  task automatic set_reclaim(int p, bit on);
    register_write(partition_register(p, REG_CTRL), {30'd0, on, 1'b0});
  endtask

  task automatic start_partitions(logic [3:0] partitions);
    for (int n = 0; n < PORT_COUNT; n++)
      if (partitions[port_partition[n]])
        traffic(n, 0, 100, 0, -1);
  endtask

  // A spent partition alone takes one grant a cycle, in ring order from its
  // pointer. Port p+8 takes a grant alone, so the order after it is p+12,
  // p, p+4, and of three misses taken together the second answers one cycle
  // late and the third two.
  task automatic reclaim_ring_order(int p);
    page_t lone;
    page_t pages [3];
    int order [3];
    set_reclaim(p, 1'b1);
    lone = take_fresh(p);
    issue_and_wait(p + 4, p, lone.ipa, 1'b0);
    for (int i = 0; i < 3; i++) begin
      pages[i] = take_fresh(p);
      issue_and_wait(p + 8, p, pages[i].ipa, 1'b0);
    end
    wait_idle(4000);
    issue_and_wait(p + 8, p, lone.ipa, 1'b0);
    wait_idle(4000);
    order = '{p + 12, p, p + 4};
    for (int i = 0; i < 3; i++)
      issue(order[i], p, pages[i].ipa, 1'b0);
    wait_idle(4000);
    $display("reclaim: partition %0d alone, ports %0d %0d %0d answered in %0d %0d %0d cycles", p, order[0], order[1],
             order[2], last_latency[order[0]], last_latency[order[1]], last_latency[order[2]]);
    if (last_accept_edge[order[0]] != last_accept_edge[order[1]] || last_accept_edge[order[0]] != last_accept_edge[order[2]])
      report_error($sformatf("partition %0d: the three misses were not accepted together", p));
    else if (last_latency[order[0]] != 8 || last_latency[order[1]] != 9 || last_latency[order[2]] != 10)
      report_error($sformatf("partition %0d, spent and reclaiming alone: ports %0d %0d %0d answered in %0d %0d %0d cycles, expected 8 9 10",
                             p, order[0], order[1], order[2], last_latency[order[0]], last_latency[order[1]],
                             last_latency[order[2]]));
    set_reclaim(p, 1'b0);
  endtask

  // After a lone grant to port 12 the pointer stands past it, so port 13
  // comes before ports 0 and 4 even though all four carry one partition.
  task automatic reclaim_pointer_past(int p);
    page_t lone;
    page_t pages [3];
    int order [3];
    set_reclaim(p, 1'b1);
    lone = take_fresh(p);
    issue_and_wait(9, p, lone.ipa, 1'b0);
    for (int i = 0; i < 3; i++) begin
      pages[i] = take_fresh(p);
      issue_and_wait(8, p, pages[i].ipa, 1'b0);
    end
    wait_idle(4000);
    issue_and_wait(12, p, lone.ipa, 1'b0);
    wait_idle(4000);
    order = '{13, 0, 4};
    for (int i = 0; i < 3; i++)
      issue(order[i], p, pages[i].ipa, 1'b0);
    wait_idle(4000);
    $display("reclaim: partition %0d after port 12, ports 13 0 4 answered in %0d %0d %0d cycles", p,
             last_latency[13], last_latency[0], last_latency[4]);
    if (last_accept_edge[13] != last_accept_edge[0] || last_accept_edge[13] != last_accept_edge[4])
      report_error($sformatf("partition %0d: the three misses after port 12 were not accepted together", p));
    else if (last_latency[13] != 8 || last_latency[0] != 9 || last_latency[4] != 10)
      report_error($sformatf("partition %0d after a lone grant to port 12: ports 13 0 4 answered in %0d %0d %0d cycles, expected 8 9 10",
                             p, last_latency[13], last_latency[0], last_latency[4]));
    set_reclaim(p, 1'b0);
  endtask

  // After a lone reclaimed grant the pointer stands past that port, so when
  // the two ports after it and the port itself ask together, the port itself
  // is granted last. A lone requester of a partition reclaiming alone is the
  // case in which a miscounted second requester moves the pointer without
  // granting anything, so every port takes a turn as the lone one.
  task automatic reclaim_pointer_after(int p, int port, output bit wrong);
    page_t lone;
    page_t pages [3];
    int order [3];
    int walker;
    order = '{(port + 1) % PORT_COUNT, (port + 2) % PORT_COUNT, port};
    walker = (port + 8) % PORT_COUNT;
    wrong = 1'b0;

    // walk four pages of the partition through another port
    lone = take_fresh(p);
    issue_and_wait(walker, p, lone.ipa, 1'b0);
    for (int i = 0; i < 3; i++) begin
      pages[i] = take_fresh(p);
      issue_and_wait(walker, p, pages[i].ipa, 1'b0);
    end
    wait_idle(4000);

    // grant the port alone, then the three together
    issue_and_wait(port, p, lone.ipa, 1'b0);
    wait_idle(4000);
    for (int i = 0; i < 3; i++)
      issue(order[i], p, pages[i].ipa, 1'b0);
    wait_idle(4000);

    if (last_accept_edge[order[0]] != last_accept_edge[order[1]] || last_accept_edge[order[0]] != last_accept_edge[order[2]]) begin
      report_error($sformatf("partition %0d after a lone grant to port %0d: the three misses were not accepted together",
                             p, port));
      wrong = 1'b1;
    end else if (last_latency[order[0]] != 8 || last_latency[order[1]] != 9 || last_latency[order[2]] != 10) begin
      report_error($sformatf("partition %0d after a lone grant to port %0d: ports %0d %0d %0d answered in %0d %0d %0d cycles, expected 8 9 10",
                             p, port, order[0], order[1], order[2], last_latency[order[0]], last_latency[order[1]],
                             last_latency[order[2]]));
      wrong = 1'b1;
    end
  endtask

  task automatic test_reclaim();
    int periods;
    int unlimited;
    memory_timing(0, 0, 3, 3);
    configure();
    set_wheel(32'hE4E4_E4E4, 8'd1);

    // Every port misses its micro-TLB on every request and hits the main
    // TLB, so each answer is one grant of its partition.
    $display("reclaim: warming the main TLB");
    for (int p = 0; p < 4; p++) begin
      pool[p].delete();
      for (int i = 0; i < MICRO_TLB_DEPTH + 2; i++)
        pool[p].push_back(take_fresh(p));
      foreach (pool[p][i])
        issue(p, p, pool[p][i].ipa, 1'b0);
    end
    wait_idle(10000);
    for (int n = 0; n < PORT_COUNT; n++) begin
      port_partition[n] = n % 4;
      in_order[n] = 1'b1;
      watched[n] = 1'b0;
      if (n >= 4) begin
        pool[n].delete();
        for (int i = 0; i < pool[n % 4].size(); i++)
          pool[n].push_back(pool[n % 4][(i + 3 * (n / 4)) % pool[n % 4].size()]);
      end
    end
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_BUDGET), 32'(3 + p));
    periods = 6;

    $display("reclaim: partition 0 alone with budgets off");
    start_partitions(4'b0001);
    wait_edges(96);
    count_lookups(periods * 32);
    unlimited = reclaim_lookups[0];

    $display("reclaim: partition 0 alone, bit off");
    register_write(REG_BUDGET_PERIOD, 32'd32);
    wait_edges(96);
    count_lookups(periods * 32);
    expect_budget(0, periods, 3, "reclaim off");

    $display("reclaim: partition 0 alone, bit set in mid-traffic");
    set_reclaim(0, 1'b1);
    wait_edges(64);
    count_lookups(periods * 32);
    expect_reclaimed(0, periods, 3, unlimited * 9 / 10, "reclaim on without partitions in budget");

    $display("reclaim: every partition busy, partition 0 reclaiming");
    start_partitions(4'b1110);
    wait_edges(96);
    count_lookups(periods * 32);
    expect_reclaimed(0, periods, 3, (periods + 1) * 3 + periods, "reclaim on with partitions in budget");
    for (int p = 1; p < 4; p++)
      expect_budget(p, periods, 3 + p, "in budget beside a reclaiming partition");

    $display("reclaim: partitions 0 to 2 reclaiming");
    set_reclaim(1, 1'b1);
    set_reclaim(2, 1'b1);
    wait_edges(64);
    count_lookups(periods * 32);
    for (int p = 0; p < 3; p++)
      expect_reclaimed(p, periods, 3 + p, (periods + 1) * (3 + p) + periods, "three reclaiming partitions");
    expect_budget(3, periods, 6, "in budget beside three reclaiming partitions");

    // Reclaimed grants are charged to no budget, so every period after the
    // bits clear gives the full budget again.
    $display("reclaim: bits cleared in mid-traffic, across the refill");
    for (int p = 0; p < 3; p++)
      set_reclaim(p, 1'b0);
    wait_edges(40);
    count_lookups(periods * 32);
    for (int p = 0; p < 4; p++)
      expect_budget(p, periods, 3 + p, "reclaim cleared");
    stop_traffic();
    wait_idle(4000);

    // Partition 0 takes whatever lanes are left from eight ports, while
    // partitions 1 and 2, always in budget, ask one hit at a time on one
    // port each. Those hits must never wait for a reclaimed grant.
    $display("reclaim: partition 0 with budget 0 against single ports in budget");
    for (int n = 3; n < PORT_COUNT; n += 4) begin
      port_partition[n] = 0;
      pool[n].delete();
      for (int i = 0; i < pool[0].size(); i++)
        pool[n].push_back(pool[0][(i + 5 + n / 4) % pool[0].size()]);
    end
    register_write(partition_register(0, REG_BUDGET), 32'd0);
    register_write(partition_register(1, REG_BUDGET), 32'd255);
    register_write(partition_register(2, REG_BUDGET), 32'd255);
    serial[1] = 1'b1;
    serial[2] = 1'b1;
    watched[1] = 1'b1;
    watched[2] = 1'b1;
    for (int n = 0; n < PORT_COUNT; n++)
      if (port_partition[n] == 0 || n == 1 || n == 2)
        traffic(n, 0, 100, 0, -1);
    wait_edges(96);
    watch_ports(1'b1);
    count_lookups(320);
    if (reclaim_lookups[0] != 0)
      report_error($sformatf("partition 0 with budget 0 and reclaim off had %0d lookups", reclaim_lookups[0]));

    $display("reclaim: bit set with budget 0");
    set_reclaim(0, 1'b1);
    wait_edges(32);
    count_lookups(periods * 32);
    expect_reclaimed(0, periods, 0, periods * 4, "budget 0 with reclaim on");

    $display("reclaim: bit toggled under traffic");
    for (int i = 0; i < 6; i++) begin
      set_reclaim(0, i % 2 == 1);
      wait_edges(test_random.range(1, 40));
    end
    count_lookups(periods * 16);

    // Partition 0 now starts each period in budget, as a third partition.
    $display("reclaim: budget 2 refilled every 16 cycles");
    watch_limit = 9;
    register_write(partition_register(0, REG_BUDGET), 32'd2);
    register_write(REG_BUDGET_PERIOD, 32'd16);
    wait_edges(48);
    count_lookups(12 * 16);
    expect_reclaimed(0, 12, 2, 12 * 2 + 12, "budget 2 in periods of 16 with reclaim on");
    watch_ports(1'b0);
    $display("reclaim: %0d answers of ports in budget checked", watched_answers);
    if (watched_answers < 40)
      report_error($sformatf("only %0d answers of the ports in budget were checked", watched_answers));

    stop_traffic();
    wait_idle(4000);
    for (int n = 0; n < PORT_COUNT; n++) begin
      in_order[n] = 1'b0;
      serial[n] = 1'b0;
    end

    $display("reclaim: one spent partition alone takes one grant a cycle");
    register_write(REG_BUDGET_PERIOD, 32'd32);
    for (int p = 0; p < 4; p++)
      register_write(partition_register(p, REG_BUDGET), 32'd0);
    wait_edges(64);
    for (int p = 0; p < 4; p++)
      reclaim_ring_order(p);
    for (int p = 0; p < 4; p++)
      reclaim_pointer_past(p);

    $display("reclaim: pointer after a lone grant from every port");
    for (int p = 0; p < 4; p++) begin
      int failed;
      bit wrong;
      failed = 0;
      set_reclaim(p, 1'b1);
      for (int port = 0; port < PORT_COUNT; port++) begin
        reclaim_pointer_after(p, port, wrong);
        failed += int'(wrong);
      end
      set_reclaim(p, 1'b0);
      $display("reclaim: partition %0d, lone grants from ports 0 to 15, %0d orders wrong", p, failed);
    end
    register_write(REG_BUDGET_PERIOD, 32'd0);
    for (int p = 0; p < 4; p++)
      set_reclaim(p, 1'b0);
    set_wheel(32'hE4E4_E4E4, 8'd4);
  endtask
