  // Queue overflow run, included in mmu_tb for the overflow revision

  localparam int OVERFLOW_PARTITION = 2;

  logic [39:0] overflow_ipa [$];
  int          overflow_faults = 0;
  int unsigned overflow_edge_ref = 0;
  real         overflow_time_ref = 0.0;
  logic [31:0] overflow_held_read;

  function automatic logic [11:0] status_register(int p);
    return partition_register(p, REG_FAULT_STATUS);
  endfunction

  // one level-1 translation fault of the partition, on a port of its own
  task automatic overflow_fault(int n);
    issue(n, OVERFLOW_PARTITION, overflow_ipa[test_random.below(overflow_ipa.size())], test_random.chance(50));
    overflow_faults++;
  endtask

  task automatic overflow_settle();
    wait_idle(20000);
    void'(mmu_ref::queue_records(OVERFLOW_PARTITION, overflow_faults));
  endtask

  task automatic expect_status(int records, string what);
    register_expect(status_register(OVERFLOW_PARTITION), mmu_ref::fault_status(OVERFLOW_PARTITION, records), what);
  endtask

  task automatic expect_irq(string what);
    wait_edges(4);
    if (irq[OVERFLOW_PARTITION] !== mmu_ref::irq_expected(OVERFLOW_PARTITION, overflow_faults > 64 ? 64 : overflow_faults))
      report_error($sformatf("%s: irq[%0d] is %b", what, OVERFLOW_PARTITION, irq[OVERFLOW_PARTITION]));
  endtask

  task automatic fill_queue();
    for (int i = overflow_faults; i < 64; i++)
      overflow_fault(OVERFLOW_PARTITION + 4 * (i % 4));
    overflow_settle();
  endtask

  task automatic pop_all();
    for (int i = 0; i < 64 && i < overflow_faults; i++)
      register_write(partition_register(OVERFLOW_PARTITION, REG_FAULT_POP), 32'd0);
    overflow_faults = 0;
  endtask

  // Count clk edges from a falling edge, so that a register launch time can
  // be turned into the edge count it falls after.
  task automatic mark_edges();
    @(negedge clk);
    overflow_edge_ref = edge_count;
    overflow_time_ref = $realtime - period_ns / 2.0;
  endtask

  function automatic int unsigned edge_at(real at);
    return overflow_edge_ref + int'($floor((at - overflow_time_ref) / period_ns));
  endfunction

  // the next reg_clk falling edge after a time that lies well inside a clk cycle
  function automatic real launch_after(real after);
    real at;
    real phase;
    at = $ceil(after / reg_period_ns) * reg_period_ns;
    forever begin
      phase = (at - overflow_time_ref) - $floor((at - overflow_time_ref) / period_ns) * period_ns;
      if (phase > 3.0 && phase < 6.5)
        return at;
      at += reg_period_ns;
    end
  endfunction

  task automatic write_at(real at, logic [11:0] address, logic [31:0] data);
    #(at - $realtime - 1.0);
    register_write(address, data);
  endtask

  task automatic test_overflow();
    logic [31:0] data;
    int unsigned start;
    int unsigned drop_delay;
    int unsigned clear_delay;
    int unsigned clear_edge;
    int unsigned push_edge;
    real calibrate_at;
    real clear_at;
    logic flag;
    memory_timing(0, 0, 3, 3);
    configure();
    set_wheel({16{2'(OVERFLOW_PARTITION)}}, 8'd1);
    register_write(partition_register(OVERFLOW_PARTITION, REG_CTRL), 32'h1);
    for (int i = 0; i < 32; i++)
      overflow_ipa.push_back(page_ipa(test_random.below(2), 9'h100 + i, test_random.below(512), test_random.below(512)));

    $display("overflow: queue filled to 64");
    expect_status(0, "reset value");
    fill_queue();
    expect_status(64, "full queue before any drop");
    expect_irq("full queue");

    $display("overflow: one record dropped");
    overflow_fault(OVERFLOW_PARTITION);
    overflow_settle();
    expect_status(64, "after a drop");
    expect_irq("after a drop");
    register_expect(status_register(1), mmu_ref::fault_status(1, 0), "another partition after a drop");

    $display("overflow: writes that must not clear");
    register_write(status_register(OVERFLOW_PARTITION), 32'hFFFE_FFFF);
    expect_status(64, "after a write with bit 16 clear");
    register_write(status_register(1), 32'h0001_0000);
    expect_status(64, "after a clearing write to another partition");

    $display("overflow: irq from the flag alone");
    pop_all();
    expect_status(0, "flag with an empty queue");
    expect_irq("flag with an empty queue, enabled");
    register_write(partition_register(OVERFLOW_PARTITION, REG_CTRL), 32'h0);
    expect_irq("flag with an empty queue, disabled");
    register_write(partition_register(OVERFLOW_PARTITION, REG_CTRL), 32'h1);
    expect_irq("flag with an empty queue, enabled again");

    $display("overflow: clearing write");
    register_write(status_register(OVERFLOW_PARTITION), 32'h0001_0000);
    expect_status(0, "after the clearing write");
    expect_irq("after the clearing write");

    // Time a drop from the request that causes it, on an empty queue, by
    // the edge at which irq rises. The count and the flag take a record at
    // the same edge, so a full queue drops it with the same delay.
    $display("overflow: drop and clear in one cycle");
    @(negedge clk);
    start = edge_count;
    overflow_fault(OVERFLOW_PARTITION);
    do
      @(negedge clk);
    while (irq[OVERFLOW_PARTITION] !== 1'b1 && edge_count - start < 2000);
    drop_delay = edge_count - start;
    overflow_settle();
    fill_queue();
    $display("overflow: a request raises irq %0d edges later", drop_delay);

    for (int step = -2; step <= 2; step++) begin
      // Time the register write by a CTRL write that drops irq, launched at
      // the same phase of clk as the clearing write that follows.
      mark_edges();
      calibrate_at = launch_after($realtime + 30.0);
      fork
        write_at(calibrate_at, partition_register(OVERFLOW_PARTITION, REG_CTRL), 32'h0);
      join_none
      #(calibrate_at - $realtime);
      do
        @(negedge clk);
      while (irq[OVERFLOW_PARTITION] !== 1'b0 && edge_count - edge_at(calibrate_at) < 200);
      clear_delay = edge_count - edge_at(calibrate_at);
      wait (!register_busy);
      register_write(partition_register(OVERFLOW_PARTITION, REG_CTRL), 32'h1);

      clear_at = calibrate_at + 5.0 * reg_period_ns * $ceil(($realtime + (drop_delay + 8) * period_ns - calibrate_at)
                                                           / (5.0 * reg_period_ns));
      clear_edge = edge_at(clear_at) + clear_delay;
      push_edge = clear_edge - drop_delay + step;
      fork
        begin
          while (edge_count < push_edge)
            @(negedge clk);
          overflow_fault(OVERFLOW_PARTITION);
        end
        write_at(clear_at, status_register(OVERFLOW_PARTITION), 32'h0001_0000);
      join
      overflow_settle();
      flag = mmu_ref::overflow_after(int'(push_edge + drop_delay), int'(clear_edge));
      mmu_ref::overflow[OVERFLOW_PARTITION] = flag;
      $display("overflow: drop %0d edges after the clear (write %0d edges from launch), flag %0d", step,
               clear_delay, flag);
      expect_status(64, $sformatf("drop %0d edges after the clearing write", step));
    end

    $display("overflow: flag across reg_rst_n");
    for (int step = 0; step < 6; step++) begin
      if (!mmu_ref::overflow[OVERFLOW_PARTITION]) begin
        overflow_fault(OVERFLOW_PARTITION);
        overflow_settle();
      end
      wait (!register_busy);
      register_busy = 1'b1;
      @(negedge reg_clk);
      if (step < 5) begin
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = status_register(OVERFLOW_PARTITION);
        reg_wdata = 32'h0001_0000;
        #(1.0 + step * 13.7);
      end
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      repeat (2 + step % 2) @(posedge reg_clk);
      #(reg_period_ns / 2.0 - 0.5);
      reg_rst_n = 1'b1;
      register_busy = 1'b0;
      register_read(status_register(OVERFLOW_PARTITION), data);
      if (data[6:0] !== 7'd64 || data[31:17] !== '0 || data[15:7] !== '0 || (step == 5 && data[16] !== 1'b1))
        report_error($sformatf("FAULT_STATUS read %h after reg_rst_n %s", data,
                               step < 5 ? "cut a clearing write" : "alone"));
      mmu_ref::overflow[OVERFLOW_PARTITION] = data[16];
      $display("overflow: reg_rst_n step %0d, flag %0d", step, data[16]);
      expect_status(64, "settled after reg_rst_n");
    end

    $display("overflow: flag across rst_n");
    if (!mmu_ref::overflow[OVERFLOW_PARTITION]) begin
      overflow_fault(OVERFLOW_PARTITION);
      overflow_settle();
    end
    wait (!register_busy);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    wheel_check_on = 1'b0;
    mmu_ref::reset_registers();
    overflow_faults = 0;
    fork
      register_read(status_register(OVERFLOW_PARTITION), overflow_held_read);
    join_none
    wait_edges(6);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    wait (!register_busy);
    if (overflow_held_read !== 32'd0)
      report_error($sformatf("FAULT_STATUS read %h by an access held over rst_n", overflow_held_read));
    register_read(status_register(OVERFLOW_PARTITION), data);
    if (data !== 32'd0)
      report_error($sformatf("FAULT_STATUS read %h after rst_n", data));
    if (irq !== 4'd0)
      report_error($sformatf("irq is %b after rst_n", irq));
    wheel_restart();
    wheel_check_on = 1'b1;

    $display("overflow: drop after rst_n");
    configure();
    set_wheel({16{2'(OVERFLOW_PARTITION)}}, 8'd1);
    register_write(partition_register(OVERFLOW_PARTITION, REG_CTRL), 32'h1);
    fill_queue();
    overflow_fault(OVERFLOW_PARTITION);
    overflow_settle();
    expect_status(64, "drop after rst_n");
    pop_all();
    register_write(status_register(OVERFLOW_PARTITION), 32'h0001_0000);
    expect_status(0, "cleared after rst_n");
    expect_irq("cleared after rst_n");
    set_wheel(32'hE4E4_E4E4, 8'd4);
  endtask
