// test sequences

  task automatic wait_link(int cycles);
    repeat (cycles) @(negedge clk_link);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge clk_fabric);
  endtask

  task automatic wait_ready();
    longint start = link_cycle;
    while (!link_ready) begin
      @(negedge clk_link);
      if (link_cycle - start > 2000) begin
        fail("the link does not become ready");
        finish_test();
      end
    end
  endtask

  task automatic link_reset(int cycles);
    @(posedge clk_link);
    link_reset_left = cycles;
    wait_link(cycles + 1);
    wait_ready();
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge clk_fabric);
    fabric_reset_left = cycles;
    wait_fabric(cycles + 1);
  endtask

  task automatic run_traffic(int cycles);
    traffic_on = 1;
    wait_link(cycles);
    traffic_on = 0;
  endtask

  function automatic bit drained();
    if (!link_ready || forward.size() > 0 || !far_tx.idle() || !far_tx.credits_full()) return 0;
    if (far_rx_wait || far_rx_retry_pending || expect_wait || return_path.size() > 0) return 0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (model.deliver[c].size() > 0 || model.order[c].size() > 0 || bridge_held[c] > 0) return 0;
    end
    return 1;
  endfunction

  // stops new traffic and waits until every message is delivered and every credit is back
  task automatic drain(string where);
    longint start = link_cycle;
    traffic_on = 0;
    while (!drained()) begin
      @(negedge clk_link);
      if (link_cycle - start > 20000) begin
        fail($sformatf("%s: the link does not drain (far transmitter acked %0d next %0d, replay wait %0b, far receiver wait %0b)",
                       where, far_tx.acked, far_tx.next_number, expect_wait, far_rx_wait));
        for (int c = 0; c < NUM_CHANNELS; c++) begin
          $display("  channel %0d: %0d committed undelivered, %0d sent uncommitted, reserved credit %0d of %0d",
                   c, model.deliver[c].size(), model.order[c].size(), far_tx.reserved_credit[c], far_tx.reserved_setting[c]);
        end
        $display("  shared credit %0d of %0d", far_tx.shared_credit, far_tx.shared_setting);
        finish_test();
      end
    end
    wait_link(16);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (dut_returned[c][p] != model.due[c][p] || far_tx.returned[c][p] != far_tx.spent[c][p]) begin
          fail($sformatf("%s: channel %0d pool %0d: far transmitter spent %0d, %0d due back, %0d returned", where, c, p,
                         far_tx.spent[c][p], model.due[c][p], dut_returned[c][p]));
        end
      end
    end
  endtask

  function automatic logic [31:0] status_expected();
    return {12'b0, 4'(model.retry_number), 12'(model.expected), 2'b0, model.replay_wait, 1'b1};
  endfunction

  // every link-domain register against the model, with the link quiet
  task automatic check_link_registers(string where);
    int value;
    expect_register(ADDRESS_STATUS, status_expected(), {where, ": STATUS"});
    for (int i = 0; i < COUNTERS; i++) begin
      value = model.counter[i];
      expect_register(ADDRESS_COUNTERS + 12'(4 * i), value, $sformatf("%s: counter at %h", where, ADDRESS_COUNTERS + 4 * i));
    end
  endtask

  // a counter read during traffic returns a value it held while the read was in flight
  task automatic check_counter_in_traffic(int index);
    logic [31:0] data;
    bit response;
    int low = model.counter[index];
    int high;
    ahb_read(ADDRESS_COUNTERS + 12'(4 * index), data, response);
    high = model.counter[index];
    if (response) fail($sformatf("counter %0d read gets ERROR during traffic", index));
    else if (int'(data) < low - 8 || int'(data) > high) fail($sformatf("counter %0d reads %0d during traffic, between %0d and %0d expected", index, data, low, high));
  endtask

  task automatic set_channel_traffic(int percent, int streams, int compress);
    far_tx.message_percent = percent;
    far_tx.stream_base = $urandom_range(100);
    far_tx.stream_count = streams;
    far_tx.compress_percent = compress;
  endtask

  task automatic finish_test();
    if (finishing) begin
      wait_link(1000000);
    end
    finishing = 1;
    wait_link(4);
    if (latency_count > 0) $display("FIGURE first_message_latency_cycles %0d", latency_worst);
    $display("flits sent %0d, messages delivered %0d, error events %0d, timeout repeats %0d, far-end errors %0d",
             flits_sent, delivered_total, model.events, repeats_seen, far_rx_errors);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic start_up();
    set_default_registers();
    wait_ready();
    while (!fabric_checks) @(negedge clk_fabric);
  endtask

  // sustained workload: one stream, every sector a compressed header
  task automatic test_workload();
    longint start;
    longint built_sectors;
    longint built_messages;
    real rate;
    start_up();
    far_tx.workload = 1;
    far_tx.stream_base = 5;
    far_tx.credit_field_percent = 25;
    bridge_delay = 3;
    traffic_on = 1;
    start = link_cycle;
    window_start = start + 600;
    window_end = start + 4600;
    wait_link(600);
    built_sectors = sectors_sent;
    built_messages = sector_with_message;
    check_counter_in_traffic(COUNT_FLITS);
    expect_register(ADDRESS_STATUS, status_expected(), "STATUS during the workload");
    wait_link(4000);
    built_sectors = sectors_sent - built_sectors;
    built_messages = sector_with_message - built_messages;
    traffic_on = 0;
    rate = real'(window_transfers) / real'(window_end - window_start);
    $display("workload window cycles %0d to %0d: %0d messages delivered, %0d of %0d sectors sent with a message",
             window_start, window_end, window_transfers, built_messages, built_sectors);
    $display("FIGURE headers_per_cycle %0.3f", rate);
    drain("workload");
    check_link_registers("after the workload");
  endtask

  task automatic latency_flit(int channel_mask, int sector_mask);
    far_tx.channel_mask = channel_mask;
    far_tx.sector_mask = sector_mask;
    far_tx.flit_budget = 1;
    traffic_on = 1;
    wait_link(12);
    traffic_on = 0;
    wait_link(40);
  endtask

  // latency of clean flits, and the register port
  task automatic test_latency();
    start_up();
    model.record_flit_end = 1;
    measure_latency = 1;
    set_channel_traffic(100, 1, 100);
    far_tx.credit_field_percent = 50;
    for (int i = 0; i < 24; i++) begin
      latency_flit(1 << (i % NUM_CHANNELS), (i < 8) ? (1 << (1 + i % 6)) : (8'hFF << (i % 8)));
    end
    // a flit whose only message is in sector 7, then idle
    latency_flit(1, 8'h02);
    latency_flit(1, 8'h80);
    latency_flit(2, 8'h80);
    measure_latency = 0;
    far_tx.flit_budget = -1;
    far_tx.sector_mask = 8'hFF;
    far_tx.channel_mask = (1 << NUM_CHANNELS) - 1;
    drain("latency");
    check_link_registers("after the latency flits");
    test_registers();
  endtask

  // every register: reset value, write and read back, errors
  task automatic test_registers();
    logic [31:0] data;
    bit response;
    ahb_request_c request;
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    if (ID_VALUE[3:0] != NUM_CHANNELS) fail("bench NUM_CHANNELS differs from the ID register");
    ahb_read(ADDRESS_ID, data, response);
    if (data[3:0] != 4'(NUM_CHANNELS)) fail($sformatf("ID register gives %0d channels, the bench has %0d", data[3:0], NUM_CHANNELS));
    expect_register(ADDRESS_RETRY_TIMEOUT, 32'h400, "RETRY_TIMEOUT reset value");
    expect_register(ADDRESS_SHARED, 128 - 16 * NUM_CHANNELS, "SHARED_CREDITS reset value");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      expect_register(ADDRESS_RESERVED + 12'(4 * c), 16, "RES_CREDITS reset value");
      expect_register(ADDRESS_BRIDGE + 12'(4 * c), 16, "BRIDGE_CREDITS reset value");
    end

    // write and read back, unlisted bits ignored
    write_register(ADDRESS_RETRY_TIMEOUT, 32'hFFFF_1234);
    expect_register(ADDRESS_RETRY_TIMEOUT, 32'h0000_1234, "RETRY_TIMEOUT");
    write_register(ADDRESS_SHARED, 32'hABCD_EF3C);
    expect_register(ADDRESS_SHARED, 32'h3C, "SHARED_CREDITS");
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      write_register(ADDRESS_RESERVED + 12'(4 * c), 32'h5500 + c + 3);
      write_register(ADDRESS_BRIDGE + 12'(4 * c), 32'hAA00 + 2 * c + 7);
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      expect_register(ADDRESS_RESERVED + 12'(4 * c), c + 3, "RES_CREDITS");
      expect_register(ADDRESS_BRIDGE + 12'(4 * c), 2 * c + 7, "BRIDGE_CREDITS");
    end

    // errors, each without effect
    expect_error(1, ADDRESS_ID, 3'b010, "write to ID");
    expect_error(1, ADDRESS_STATUS, 3'b010, "write to STATUS");
    for (int i = 0; i < COUNTERS; i++) expect_error(1, ADDRESS_COUNTERS + 12'(4 * i), 3'b010, "write to a counter");
    expect_error(0, 12'h00C, 3'b010, "read of an unmapped address");
    expect_error(1, 12'h00C, 3'b010, "write to an unmapped address");
    expect_error(0, ADDRESS_RESERVED + 12'(4 * NUM_CHANNELS), 3'b010, "read of an absent channel");
    expect_error(1, ADDRESS_BRIDGE + 12'(4 * NUM_CHANNELS), 3'b010, "write to an absent channel");
    expect_error(0, 12'h03C, 3'b010, "read of an unmapped address");
    expect_error(0, 12'h0A4, 3'b010, "read past the counters");
    expect_error(0, 12'hFFC, 3'b010, "read of the last address");
    expect_error(1, ADDRESS_RETRY_TIMEOUT, 3'b000, "byte write");
    expect_error(1, ADDRESS_RETRY_TIMEOUT, 3'b001, "halfword write");
    expect_error(0, ADDRESS_ID, 3'b011, "doubleword read");
    expect_error(1, ADDRESS_RETRY_TIMEOUT + 12'd2, 3'b010, "misaligned write");
    expect_error(0, ADDRESS_STATUS + 12'd1, 3'b010, "misaligned read");
    expect_error(0, ADDRESS_COUNTERS + 12'd3, 3'b010, "misaligned counter read");

    // IDLE, BUSY and transfers to another slave change nothing
    request = new(1, ADDRESS_RETRY_TIMEOUT, 32'h7777);
    request.trans = 2'b01;
    ahb_run(request);
    request = new(1, ADDRESS_RETRY_TIMEOUT, 32'h6666);
    request.trans = 2'b00;
    ahb_run(request);
    request = new(1, ADDRESS_RETRY_TIMEOUT, 32'h5555);
    request.select = 0;
    ahb_run(request);
    expect_register(ADDRESS_RETRY_TIMEOUT, 32'h0000_1234, "RETRY_TIMEOUT after errors, IDLE and BUSY");
    expect_register(ADDRESS_RESERVED, 3, "RES_CREDITS after errors");

    // link-domain reads wait, back to back with fabric reads
    begin
      ahb_request_c a = new(0, ADDRESS_STATUS, 0);
      ahb_request_c b = new(0, ADDRESS_ID, 0);
      ahb_request_c c = new(0, ADDRESS_COUNTERS, 0);
      ahb_queue.push_back(a);
      ahb_queue.push_back(b);
      ahb_queue.push_back(c);
      while (!c.done) @(negedge clk_fabric);
      if (a.response || a.read_data !== status_expected()) fail($sformatf("STATUS reads %h, %h expected", a.read_data, status_expected()));
      if (a.waits < 1) fail("a link-domain read has no wait state");
      if (b.response || b.read_data !== ID_VALUE || b.waits != 0) fail("ID read behind a link-domain read");
      if (c.response || c.read_data !== model.counter[COUNT_FLITS]) fail("FLITS_COMMITTED read behind a fabric read");
    end

    // restore the defaults through the bus
    write_register(ADDRESS_RETRY_TIMEOUT, 32'h400);
    write_register(ADDRESS_SHARED, 128 - 16 * NUM_CHANNELS);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      write_register(ADDRESS_RESERVED + 12'(4 * c), 16);
      write_register(ADDRESS_BRIDGE + 12'(4 * c), 16);
    end
  endtask

  initial begin
    model = new(NUM_CHANNELS);
    far_tx = new(NUM_CHANNELS, model);
    set_default_registers();
    for (int c = 0; c < CHANNEL_SLOTS; c++) begin
      bridge_hold[c] = 0;
      delivered[c] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s seed %0d, clk_link period %0.3f ns", test_name, seed, period_link_ns);
    case (test_name)
      "workload": begin
        watchdog_cycles = 30000;
        test_workload();
      end
      "latency": begin
        watchdog_cycles = 30000;
        test_latency();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
  end
