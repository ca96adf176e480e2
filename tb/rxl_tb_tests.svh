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

  // link-domain registers answer ERROR until the fabric side has seen the link ready
  task automatic link_reset(int cycles);
    int edges;
    @(posedge clk_link);
    link_reset_left = cycles;
    wait_link(cycles + 1);
    wait_ready();
    edges = int'(link_ready_cycle - link_release_cycle);
    if (edges < 11 || edges > 16) fail($sformatf("tx_rx_ready rises at edge %0d after the link reset, 11 to 16 expected", edges));
    wait_fabric(LINK_READ_SETTLE);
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
    if (our_retry_flag || far_tx.request_open) return 0;
    foreach (reverse_link[i]) if (reverse_link[i].retry) return 0;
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
    int loss = reverse_loss_percent;
    // a lost reverse flit would make the far end send a flit during the reads
    reverse_loss_percent = 0;
    wait_link(8 + 8 + REVERSE_WIRE_DELAY);
    drain(where);
    expect_register(ADDRESS_STATUS, status_expected(), {where, ": STATUS"});
    for (int i = 0; i < COUNTERS; i++) begin
      value = model.counter[i];
      expect_register(ADDRESS_COUNTERS + 12'(4 * i), value, $sformatf("%s: counter at %h", where, ADDRESS_COUNTERS + 4 * i));
    end
    reverse_loss_percent = loss;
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
    if (context_port_check) begin
      for (int m = 0; m < CONTEXT_MACROS; m++) begin
        int found = 0;
        foreach (context_port_macros[i]) if (context_port_macros[i] == m) found++;
        if (found != 1) fail($sformatf("%0d probes at the context macro of %s, 1 expected", found, context_macro_name[m]));
      end
      if (delivered_total > 0 && context_writes_checked == 0) fail("messages were delivered and no context write was checked");
      $display("context macro writes checked: %0d, not judged behind a format error: %0d", context_writes_checked, context_writes_unjudged);
    end
    if (latency_count > 0) $display("FIGURE first_message_latency_cycles %0d", latency_worst);
    $display("flits sent %0d, messages delivered %0d, error events %0d, timeout repeats %0d, far-end errors %0d",
             flits_sent, delivered_total, model.events, repeats_seen, far_rx_errors);
    $display("far end: %0d go-backs on a stalled acknowledgement, %0d acknowledgements ahead of its replay",
             far_tx.go_backs, far_tx.early_acks);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic start_up();
    logic [31:0] data;
    bit response;
    set_default_registers();
    wait_ready();
    wait_fabric(LINK_READ_SETTLE);
    while (!fabric_checks) @(negedge clk_fabric);
    ahb_read(ADDRESS_ID, data, response);
    if (response || data !== ID_VALUE) begin
      fail($sformatf("ID register reads %h, the bench is built for %0d channels", data, NUM_CHANNELS));
      finish_test();
    end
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
  endtask

  task automatic test_registers_run();
    start_up();
    test_registers();
    test_configuration();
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


  task automatic configure(int timeout, int reserved[CHANNEL_SLOTS], int shared, int bridge[CHANNEL_SLOTS]);
    write_register(ADDRESS_RETRY_TIMEOUT, timeout);
    write_register(ADDRESS_SHARED, shared);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      write_register(ADDRESS_RESERVED + 12'(4 * c), reserved[c]);
      write_register(ADDRESS_BRIDGE + 12'(4 * c), bridge[c]);
    end
  endtask

  task automatic configure_defaults(int timeout);
    int reserved[CHANNEL_SLOTS];
    int bridge[CHANNEL_SLOTS];
    for (int c = 0; c < CHANNEL_SLOTS; c++) begin
      reserved[c] = 16;
      bridge[c] = 16;
    end
    configure(timeout, reserved, 128 - 16 * NUM_CHANNELS, bridge);
  endtask

  task automatic quiet_settings();
    fault_percent = 0;
    fault_menu.delete();
    reverse_loss_percent = 0;
    gap_percent = 0;
    ready_percent = 100;
    far_tx.drop_percent = 0;
    far_tx.channel_mask = (1 << NUM_CHANNELS) - 1;
    far_tx.sector_mask = 8'hFF;
    far_tx.flit_budget = -1;
    for (int c = 0; c < NUM_CHANNELS; c++) bridge_hold[c] = 0;
  endtask

  // directed: one fault on the next flit, then recovery
  task automatic one_fault(fault_t kind, int cycles);
    fault_next = kind;
    run_traffic(cycles);
    drain($sformatf("fault %s", kind.name()));
  endtask

  // CRC errors, corrupted sequence numbers, gaps, errors back to back and in replay wait,
  // lost retry requests
  task automatic test_errors();
    int previous_count;
    start_up();
    configure_defaults(300);
    link_reset(LINK_RESET_CYCLES);

    // a corrupted flit 0 right after a link reset is replayed from flit 0
    set_channel_traffic(80, 6, 80);
    previous_count = far_tx.replays;
    one_fault(FAULT_FLIP, 300);
    if (far_tx.replays == previous_count) fail("no replay after a corrupted flit 0");

    // a flit whose only message is in sector 7, then idle
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      far_tx.channel_mask = 1 << i;
      far_tx.sector_mask = 8'h02;
      far_tx.flit_budget = 1;
      run_traffic(12);
      wait_link(40);
      far_tx.sector_mask = 8'h80;
      far_tx.flit_budget = 1;
      run_traffic(12);
      wait_link(60);
      if (model.deliver[i].size() != 0) fail("the message of a flit with only sector 7 is not delivered");
    end
    quiet_settings();
    drain("sector 7 alone");
    check_link_registers("after a corrupted flit 0 and sector 7 alone");

    set_channel_traffic(60, 12, 70);
    far_tx.drop_percent = 2;
    gap_percent = 10;
    ready_percent = 85;

    // a flipped bit in the sequence number with a bad CRC is an error event, never a duplicate
    for (int i = 0; i < 6; i++) begin
      previous_count = model.counter[COUNT_CRC];
      one_fault(FAULT_FLIP_SEQUENCE, 100);
      if (model.counter[COUNT_CRC] != previous_count + 1 || model.counter[COUNT_DUPLICATES] != 0) fail("corrupted sequence number not counted as one CRC error");
    end
    check_link_registers("after corrupted sequence numbers");

    // a lost retry request is repeated by the timeout
    previous_count = repeats_seen;
    lose_next_retry = 1;
    one_fault(FAULT_FLIP, 100);
    if (repeats_seen == previous_count) fail("no timeout repeat after a lost retry request");
    check_link_registers("after a lost retry request");

    // errors in the flit right behind another and in replay wait
    fault_menu = '{FAULT_FLIP, FAULT_FLIP_SEQUENCE, FAULT_DROP_FLIT, FAULT_STALE_ECHO, FAULT_DUPLICATE};
    fault_percent = 50;
    run_traffic(3000);
    drain("dense errors");
    check_link_registers("after dense errors");

    fault_percent = 6;
    reverse_loss_percent = 3;
    for (int i = 0; i < 6; i++) begin
      run_traffic(3000);
      check_counter_in_traffic(COUNT_CRC);
    end
    drain("sparse errors");
    check_link_registers("after sparse errors");
  endtask

  // every kind of format error, sequence gaps and duplicates, in normal operation and in replay wait
  task automatic test_format();
    fault_t kinds[$] = '{FAULT_RESERVED_KIND, FAULT_FULL_IN_0, FAULT_FULL_IN_7, FAULT_BAD_CHANNEL, FAULT_BAD_CHANNEL_7,
                         FAULT_EARLY_SOF, FAULT_MISSING_SOF, FAULT_EXTRA_SECTOR, FAULT_DROP_SECTOR, FAULT_INSERT_SECTOR,
                         FAULT_STALE_ECHO, FAULT_DROP_FLIT, FAULT_DUPLICATE};
    armed_fault_t a;
    start_up();
    configure_defaults(400);
    link_reset(LINK_RESET_CYCLES);
    set_channel_traffic(70, 10, 60);
    gap_percent = 5;
    foreach (kinds[i]) begin
      for (int j = 0; j < 4; j++) one_fault(kinds[i], 60 + 20 * j);
    end
    check_link_registers("after each format error");
    if (model.counter[COUNT_FORMAT] < 30 || model.counter[COUNT_SEQUENCE] < 4 || model.counter[COUNT_DUPLICATES] < 4) begin
      fail("the directed format, sequence and duplicate cases did not all happen");
    end

    // format errors on the first flit of a replay and on a discarded flit in replay wait
    foreach (kinds[i]) begin
      if (kinds[i] inside {FAULT_RESERVED_KIND, FAULT_FULL_IN_7, FAULT_BAD_CHANNEL, FAULT_BAD_CHANNEL_7}) begin
        a.replay_count = far_tx.replays + 1;
        a.offset = 0;
        a.kind = kinds[i];
        armed.push_back(a);
        a.offset = 2;
        armed.push_back(a);
        one_fault(FAULT_FLIP, 200);
        armed.delete();
      end
    end
    check_link_registers("after format errors in replay wait");

    fault_menu = kinds;
    fault_percent = 10;
    run_traffic(12000);
    drain("mixed format errors");
    check_link_registers("after mixed format errors");

    // a flit without phy_sof as the first after a link reset
    fault_percent = 0;
    for (int i = 0; i < 2; i++) begin
      link_reset(LINK_RESET_CYCLES);
      one_fault(FAULT_MISSING_SOF, 200);
      if (model.counter[COUNT_FORMAT] != 1) fail("a missing phy_sof after a link reset is not one format error");
    end
    check_link_registers("after a missing phy_sof behind a link reset");

    // peer fields behind a format error in sector 7
    test_peer_fields();
  endtask

  // a flit of link-only sectors laid out here rather than by the far end, with the given replay
  // state in sector 0 and the given kind in sector 7; the far transmitter keeps it as sent
  function automatic void send_peer_flit(peer_t peer, logic [1:0] last_kind);
    flit_c f = far_tx.directed_flit();
    logic [639:0] sectors[8];
    link0_t link0 = '0;
    header_t last = '0;

    far_tx.push_directed(f);
    void'(far_tx.next_flit(0));
    link0.sequence_number = f.sequence_number % SEQUENCE_MODULO;
    link0.peer_ack = peer.ack;
    link0.peer_retry = peer.retry;
    link0.peer_retry_id = peer.retry_id;
    link0.echo = far_tx.echo;
    for (int s = 0; s < 8; s++) begin
      sectors[s] = random_payload();
      sectors[s][639:512] = far_tx.slot_of(f, s, (s == 0) ? 64'(link0) : 64'h0);
    end

    if (last_kind == KIND_FULL) begin
      last.kind = KIND_FULL;
      last.stream = 3;
      sectors[7][639:512] = last;
    end else begin
      sectors[7][639:638] = last_kind;
    end

    // a full header's address bits 31:0 take the flit's CRC, so that only its kind tells it
    // from a CRC field
    sectors[7][543:512] = flit_crc(sectors);
    for (int s = 0; s < 8; s++) push_sector(sectors[s], s == 0, 0);
    flits_sent++;
  endfunction

  // tx_peer_valid pulses by cycle, and the cycles of retry requests
  task automatic watch_peer(int cycles, ref peer_t peers[longint], ref longint requests[$]);
    peers.delete();
    requests.delete();
    repeat (cycles) begin
      @(negedge clk_link);
      if (tx_peer_valid === 1'b1) peers[link_cycle] = {tx_peer_ack_seq, tx_peer_retry_req, tx_peer_retry_id};
      if (tx_retry_req === 1'b1) requests.push_back(link_cycle);
    end
  endtask

  function automatic void expect_peer(peer_t peers[longint], longint due, peer_t expected, string what);
    peer_t held = {tx_peer_ack_seq, tx_peer_retry_req, tx_peer_retry_id};
    if (!peers.exists(due)) fail($sformatf("no tx_peer_valid in cycle %0d for %s", due, what));
    foreach (peers[cycle]) begin
      if (cycle != due || peers[cycle] != expected) begin
        fail($sformatf("tx_peer_valid in cycle %0d with ack %0d retry %0b id %0d; only %s gives peer fields, in cycle %0d with %0d %0b %0d",
                       cycle, peers[cycle].ack, peers[cycle].retry, peers[cycle].retry_id, what, due, expected.ack, expected.retry,
                       expected.retry_id));
      end
    end
    if (held !== expected) begin
      fail($sformatf("tx_peer fields hold ack %0d retry %0b id %0d, %s's %0d %0b %0d expected", held.ack, held.retry, held.retry_id,
                     what, expected.ack, expected.retry, expected.retry_id));
    end
  endfunction

  function automatic void expect_requests(longint requests[$], longint due, string what);
    if (requests.size() != 1 || requests[0] != due) begin
      fail($sformatf("%0d retry requests after %s, 1 expected in cycle %0d", requests.size(), what, due));
    end
  endfunction

  // peer fields of a flit whose sector 7 holds a full header with the flit's CRC in its address
  // bits, which has no CRC field, and of one whose sector 7 has the reserved kind and a good CRC
  task automatic test_peer_fields();
    peer_t committed = '{ack: 12'd100, retry: 1'b0, retry_id: 4'd1};
    peer_t full_header = '{ack: 12'd5, retry: 1'b1, retry_id: 4'd7};
    peer_t reserved_kind = '{ack: 12'd2000, retry: 1'b0, retry_id: 4'd12};
    peer_t peers[longint];
    longint requests[$];
    longint last_sector;

    quiet_settings();
    link_reset(LINK_RESET_CYCLES);

    // flit 0 commits, flit 1 follows it without a gap
    @(negedge clk_link);
    last_sector = link_cycle + 16;
    send_peer_flit(committed, KIND_LINK);
    send_peer_flit(full_header, KIND_FULL);
    watch_peer(28, peers, requests);
    expect_peer(peers, last_sector - 4, committed, "flit 0");
    expect_requests(requests, last_sector + 4, "a full header in sector 7");
    expect_register(ADDRESS_COUNTERS + 12'(4 * COUNT_FORMAT), 1, "FORMAT_ERRORS after a full header in sector 7");
    expect_register(ADDRESS_COUNTERS + 12'(4 * COUNT_CRC), 0, "CRC_ERRORS after a full header in sector 7");
    drain("full header in sector 7");
    check_link_registers("after a full header in sector 7");

    // a reserved kind keeps its link field, so its CRC field is read
    @(negedge clk_link);
    last_sector = link_cycle + 8;
    send_peer_flit(reserved_kind, KIND_RESERVED);
    watch_peer(20, peers, requests);
    expect_peer(peers, last_sector + 4, reserved_kind, "the flit with a reserved kind in sector 7");
    expect_requests(requests, last_sector + 4, "a reserved kind in sector 7");
    expect_register(ADDRESS_COUNTERS + 12'(4 * COUNT_FORMAT), 2, "FORMAT_ERRORS after a reserved kind in sector 7");
    expect_register(ADDRESS_COUNTERS + 12'(4 * COUNT_CRC), 0, "CRC_ERRORS after a reserved kind in sector 7");
    drain("reserved kind in sector 7");
    check_link_registers("after a reserved kind in sector 7");
  endtask

  // the three directed cases of retry over the link, and dropped compressed headers
  task automatic test_replay();
    armed_fault_t a;
    int base;
    start_up();
    configure_defaults(500);
    link_reset(LINK_RESET_CYCLES);
    set_channel_traffic(80, 6, 80);

    // both ends in replay wait: the far end's request arrives in flits that this receiver discards
    for (int i = 0; i < 6; i++) begin
      fault_next = FAULT_FLIP;
      traffic_on = 1;
      while (!model.replay_wait) @(negedge clk_link);
      lose_next_reverse = 1;
      wait_link(400);
      drain("both ends in replay wait");
    end
    check_link_registers("after both ends in replay wait");

    // a repeated replay: the request reaches the far end twice; the second flit of the first
    // replay and the first flit of the repeat are corrupted, so the repeat's flit with the
    // expected number carries the previous echo and must be discarded
    for (int i = 0; i < 3; i++) begin
      base = far_tx.replays;
      duplicate_next_retry = 1;
      a.replay_count = base + 1;
      a.offset = 1;
      a.kind = FAULT_FLIP;
      armed.push_back(a);
      a.replay_count = base + 2;
      a.offset = 0;
      armed.push_back(a);
      base = model.counter[COUNT_CRC];
      one_fault(FAULT_FLIP, 400);
      armed.delete();
      if (model.counter[COUNT_CRC] < base + 2) fail("the repeated replay case did not happen as planned");
    end
    check_link_registers("after repeated replays");

    // a bad CRC on the accepted replay flit in replay wait repeats the request under the
    // same number, the far end resends the flit unchanged and the link recovers
    for (int i = 0; i < 4; i++) begin
      int first_id = (tx_retry_id + 1) % 16;
      int faults = (i % 2) ? 2 : 1;
      int pulses = 0;
      int crc_before = model.counter[COUNT_CRC];
      longint start = link_cycle;
      base = far_tx.replays;
      for (int k = 1; k <= faults; k++) begin
        a.replay_count = base + k;
        a.offset = 0;
        a.kind = FAULT_FLIP_LAST;
        armed.push_back(a);
      end
      fault_next = FAULT_FLIP_LAST;
      traffic_on = 1;
      while (link_cycle - start < 5000 && (link_cycle - start < 300 || !drained())) begin
        @(negedge clk_link);
        if (link_cycle - start == 300) traffic_on = 0;
        if (tx_retry_req === 1'b1) begin
          pulses++;
          if (tx_retry_id !== 4'(first_id)) begin
            fail($sformatf("retry request %0d of a bad replay flit has tx_retry_id %0d, %0d expected", pulses, tx_retry_id, first_id));
          end
        end
      end
      armed.delete();
      drain("bad CRC on the replay flit");
      if (pulses < faults + 1 || model.counter[COUNT_CRC] != crc_before + faults + 1) begin
        fail($sformatf("bad replay flit case: %0d requests and %0d CRC errors, %0d of each expected", pulses,
                       model.counter[COUNT_CRC] - crc_before, faults + 1));
      end
      if (tx_retry_id !== 4'(first_id)) fail($sformatf("tx_retry_id is %0d after the bad replay flits, %0d expected", tx_retry_id, first_id));
    end
    check_link_registers("after bad CRC on the replay flit");

  endtask


  // header rebuild over many streams and bypass distances, dropped compressed headers
  task automatic test_contexts();
    start_up();
    configure_defaults(500);
    link_reset(LINK_RESET_CYCLES);
    for (int round = 0; round < 6; round++) begin
      set_channel_traffic(50 + 10 * round, (round % 2) ? 2 : 64, 50 + 10 * round);
      far_tx.stream_base = (round * 97) % 190;
      gap_percent = 10 * (round % 3);
      run_traffic(2000);
    end
    drain("streams");
    check_link_registers("after many streams");

    // compressed headers for invalid streams are dropped, counted and their credits returned
    far_tx.drop_percent = 15;
    fault_menu = '{FAULT_FLIP, FAULT_DROP_FLIT};
    fault_percent = 5;
    reverse_loss_percent = 2;
    run_traffic(15000);
    drain("dropped headers");
    if (model.counter[COUNT_DROPPED] == 0) fail("no compressed header was dropped");
    check_link_registers("after dropped headers");

    quiet_settings();
    test_credit_order();
    test_context_banks();
    test_unwritten_contexts();
  endtask

  // one flit of dropped headers only, counts[2 * channel + pool] of them; their credits are all
  // pending from the commit on and nothing else is, so the return order is exact
  task automatic credit_order_batch(int counts[], ref int last);
    flit_c f = far_tx.directed_flit();
    credit_return_t r;
    int first = last;
    int index;
    int s = 0;
    longint start;
    foreach (counts[i]) begin
      for (int k = 0; k < counts[i]; k++) begin
        far_tx.place(f, s, far_tx.directed_message(255, i / 2, 1), i % 2);
        s++;
      end
    end
    for (int i = 1; i <= 2 * NUM_CHANNELS; i++) begin
      index = (first + i) % (2 * NUM_CHANNELS);
      if (index < counts.size() && counts[index] > 0) begin
        r.arrival = 0;
        r.channel = 3'(index / 2);
        r.pool = index % 2;
        r.count = 8'(counts[index]);
        credit_order.push_back(r);
        last = index;
      end
    end
    credit_order_started = 0;
    far_tx.push_directed(f);
    start = link_cycle;
    while (credit_order.size() > 0 && link_cycle - start < 200) @(negedge clk_link);
    if (credit_order.size() > 0) fail($sformatf("%0d credit returns of a flit of dropped headers did not leave", credit_order.size()));
    credit_order.delete();
    wait_link(20);
  endtask

  // sends a directed flit and waits until it has been through the pipeline
  task automatic send_directed(flit_c f);
    far_tx.push_directed(f);
    while (far_tx.send_number < far_tx.next_number || forward.size() > 0) @(negedge clk_link);
    wait_link(30);
  endtask

  // sends a flit from the history again, as it went out before
  task automatic resend_flit(int number);
    int found = -1;
    for (int i = 0; i < history_count; i++) begin
      if (int'(history[i][0][523:512]) == number % SEQUENCE_MODULO) found = i;
    end
    if (found < 0) begin
      fail($sformatf("flit %0d is not in the history", number));
      return;
    end
    while (forward.size() > 0) @(negedge clk_link);
    for (int s = 0; s < 8; s++) push_sector(history[found][s], s == 0, 0);
    while (forward.size() > 0) @(negedge clk_link);
  endtask

  // credit returns after a link reset: lowest 2 x channel + pool first, then round robin from the last
  task automatic test_credit_order();
    int last = -1;
    link_reset(LINK_RESET_CYCLES);
    credit_order_check = 1;
    credit_order_batch('{1, 2, 0, 1}, last);
    credit_order_batch('{2, 0, 1, 0, 1, 3}, last);
    credit_order_batch('{1, 1, 1, 1, 1, 1}, last);
    credit_order_batch('{0, 0, 0, 0, 0, 8}, last);
    credit_order_batch('{3, 0, 0, 0, 4}, last);
    credit_order_check = 0;
    drain("credit return order");
  endtask

  // streams s and s + 128 share one SRAM address in the two context banks, so a context
  // write to one bank must leave the other alone; compressed headers are read from the SRAM,
  // then at each distance behind a context write of their stream
  task automatic test_context_banks();
    flit_c f;
    int first;
    int second;
    int number;
    int duplicates;
    for (int i = 0; i < 8; i++) begin
      first = 17 + 29 * i % 111 + 128 * (i % 2);
      second = first ^ 128;
      f = far_tx.directed_flit();
      far_tx.place(f, 1, far_tx.directed_message(first, i % NUM_CHANNELS, 0), -1);
      far_tx.place(f, 2, far_tx.directed_message(second, (i + 1) % NUM_CHANNELS, 0), -1);
      far_tx.place(f, 5, far_tx.directed_message(first, (i + 2) % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 6, far_tx.directed_message(second, i % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 7, far_tx.directed_message(first, (i + 1) % NUM_CHANNELS, 1), -1);
      far_tx.push_directed(f);
      drain("context banks");
    end

    for (int gap = 0; gap < 5; gap++) begin
      for (int bank = 0; bank < 2; bank++) begin
        first = 40 + 3 * gap + 128 * bank;
        second = first ^ 128;
        f = far_tx.directed_flit();
        far_tx.place(f, 0, far_tx.directed_message(first, 0, 1), -1);
        far_tx.place(f, 1, far_tx.directed_message(first, 1, 0), -1);
        far_tx.place(f, 2, far_tx.directed_message(first, 2 % NUM_CHANNELS, 1), -1);
        far_tx.place(f, 3, far_tx.directed_message(first, 0, 0), -1);
        far_tx.place(f, 4, far_tx.directed_message(second, 1, 0), -1);
        far_tx.place(f, 5, far_tx.directed_message(first, 2 % NUM_CHANNELS, 1), -1);
        far_tx.place(f, 6, far_tx.directed_message(second, 0, 1), -1);
        far_tx.place(f, 7, far_tx.directed_message(first, 1, 1), -1);
        f.gap[2] = gap;
        f.gap[5] = gap;
        f.gap[7] = gap;
        far_tx.push_directed(f);
        drain("context read distance");
      end
    end

    // a duplicate in normal operation writes no context, so its full headers must not reach
    // the compressed headers that follow it
    for (int i = 0; i < 4; i++) begin
      first = 90 + 5 * i + 128 * (i % 2);
      second = first ^ 128;
      number = far_tx.next_number;
      f = far_tx.directed_flit();
      far_tx.place(f, 1, far_tx.directed_message(first, i % NUM_CHANNELS, 0), -1);
      far_tx.place(f, 2, far_tx.directed_message(second, (i + 1) % NUM_CHANNELS, 0), -1);
      far_tx.push_directed(f);
      f = far_tx.directed_flit();
      far_tx.place(f, 3, far_tx.directed_message(first, (i + 2) % NUM_CHANNELS, 0), -1);
      far_tx.place(f, 4, far_tx.directed_message(second, i % NUM_CHANNELS, 0), -1);
      far_tx.push_directed(f);
      drain("before a duplicate");
      duplicates = model.counter[COUNT_DUPLICATES];
      resend_flit(number);
      f = far_tx.directed_flit();
      far_tx.place(f, 0, far_tx.directed_message(first, (i + 1) % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 1, far_tx.directed_message(second, (i + 2) % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 5, far_tx.directed_message(first, i % NUM_CHANNELS, 1), -1);
      far_tx.push_directed(f);
      drain("after a duplicate");
      if (model.counter[COUNT_DUPLICATES] != duplicates + 1) fail("the resent flit was not taken as a duplicate");
    end
    check_link_registers("after the context bank cases");

    // random traffic over both banks at shared addresses
    set_channel_traffic(90, 3, 50);
    far_tx.stream_base = 60;
    far_tx.bank_mix = 1;
    gap_percent = 20;
    run_traffic(3000);
    far_tx.bank_mix = 0;
    gap_percent = 0;
    drain("both context banks");
    check_link_registers("after traffic over both context banks");
  endtask

  // Headers that reach S3 without writing a context: dropped headers of bank-0 streams, and
  // headers of live bank-0 streams squashed by the error event of the flit ahead. Each is followed
  // by compressed headers of the same streams read from the SRAM and through both bypasses.
  task automatic test_unwritten_contexts();
    flit_c f;
    int first;
    int second;
    int crc_errors;
    for (int i = 0; i < 4; i++) begin
      first = 9 + 37 * i;
      second = (first + 64) % 128;

      // dropped ahead of the first full header, and one dropped header left in S3 for a while
      link_reset(LINK_RESET_CYCLES);
      f = far_tx.directed_flit();
      far_tx.place(f, 0, far_tx.directed_message(first, i % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 1, far_tx.directed_message(first, (i + 1) % NUM_CHANNELS, 0), -1);
      far_tx.place(f, 2, far_tx.directed_message(second, (i + 2) % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 3, far_tx.directed_message(first, i % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 6, far_tx.directed_message(first, (i + 1) % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 7, far_tx.directed_message(second, (i + 2) % NUM_CHANNELS, 1), -1);
      f.gap[6] = 1;
      send_directed(f);
      f = far_tx.directed_flit();
      far_tx.place(f, 0, far_tx.directed_message(first, i % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 1, far_tx.directed_message(second, (i + 1) % NUM_CHANNELS, 0), -1);
      far_tx.place(f, 4, far_tx.directed_message(second, (i + 2) % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 5, far_tx.directed_message(first, i % NUM_CHANNELS, 1), -1);
      send_directed(f);
      drain("dropped headers of bank-0 streams");
      if (model.counter[COUNT_DROPPED] != 3) fail($sformatf("%0d headers of bank-0 streams dropped, 3 expected", model.counter[COUNT_DROPPED]));

      // sector 0 of the flit behind a bad CRC names a live stream and is squashed in S2
      f = far_tx.directed_flit();
      far_tx.place(f, 1, far_tx.directed_message(first, (i + 1) % NUM_CHANNELS, 0), -1);
      far_tx.place(f, 2, far_tx.directed_message(second, i % NUM_CHANNELS, 1), -1);
      send_directed(f);
      crc_errors = model.counter[COUNT_CRC];
      f = far_tx.directed_flit();
      far_tx.place(f, 3, far_tx.directed_message(first, (i + 2) % NUM_CHANNELS, 1), -1);
      // both flits are queued before the far end sends the first, so the second follows it
      // without an idle cycle and its sector 0 is in S2 when the bad sector 7 is in S3
      fault_next = FAULT_FLIP_LAST;
      far_tx.push_directed(f);
      f = far_tx.directed_flit();
      far_tx.place(f, 0, far_tx.directed_message(first, i % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 1, far_tx.directed_message(second, (i + 1) % NUM_CHANNELS, 0), -1);
      far_tx.place(f, 2, far_tx.directed_message(first, (i + 2) % NUM_CHANNELS, 0), -1);
      send_directed(f);
      drain("squashed headers of live bank-0 streams");
      if (model.counter[COUNT_CRC] != crc_errors + 1) fail("the flit ahead of the squashed headers was not one CRC error");
      f = far_tx.directed_flit();
      far_tx.place(f, 0, far_tx.directed_message(first, (i + 1) % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 3, far_tx.directed_message(second, i % NUM_CHANNELS, 1), -1);
      far_tx.place(f, 4, far_tx.directed_message(first, (i + 2) % NUM_CHANNELS, 1), -1);
      send_directed(f);
      drain("compressed headers after the squash");
    end
    check_link_registers("after headers that wrote no context");
  endtask

  // bridge back-pressure, per-channel starvation and credit errors
  task automatic test_bridge();
    int reserved[CHANNEL_SLOTS];
    int bridge[CHANNEL_SLOTS];
    longint delivered_before[CHANNEL_SLOTS];
    start_up();
    set_channel_traffic(70, 10, 70);

    // back-pressure
    ready_percent = 40;
    run_traffic(4000);
    ready_percent = 100;
    drain("back-pressure");

    // a channel without bridge credit does not block the others
    for (int held = 0; held < NUM_CHANNELS; held++) begin
      bridge_hold[held] = 1;
      for (int c = 0; c < NUM_CHANNELS; c++) delivered_before[c] = delivered[c];
      run_traffic(2000);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (c != held && delivered[c] - delivered_before[c] < 40) fail($sformatf("channel %0d delivers %0d messages while channel %0d has no bridge credit", c, delivered[c] - delivered_before[c], held));
      end
      bridge_hold[held] = 0;
      drain("starved channel");
    end
    check_link_registers("after starvation");

    // credit error: channel 1 holds its reserved credits in the queue and the far end sends one more
    for (int c = 0; c < CHANNEL_SLOTS; c++) begin
      reserved[c] = 16;
      bridge[c] = 16;
    end
    reserved[1] = 4;
    bridge[1] = 0;
    configure(600, reserved, 0, bridge);
    link_reset(LINK_RESET_CYCLES);
    far_tx.channel_mask = 2;
    far_tx.message_percent = 50;
    run_traffic(200);
    wait_link(200);
    if (far_tx.reserved_credit[1] != 0 || bridge_offered[1] != 0) fail("channel 1 is not at its credit limit");
    far_tx.overspend_channel = 1;
    far_tx.overspend_left = 1;
    traffic_on = 1;
    for (int i = 0; i < 200 && model.counter[COUNT_CREDIT] == 0; i++) @(negedge clk_link);
    if (model.counter[COUNT_CREDIT] != 1) fail("the credit error was not predicted");
    bridge_extra[1] = 200;
    far_tx.channel_mask = (1 << NUM_CHANNELS) - 1;
    run_traffic(1000);
    drain("credit error");
    check_link_registers("after a credit error");

    // free list empty: the pools add up to more than the queue
    for (int c = 0; c < CHANNEL_SLOTS; c++) begin
      reserved[c] = 32;
      bridge[c] = 0;
    end
    configure(600, reserved, 200 - 32 * NUM_CHANNELS, bridge);
    link_reset(LINK_RESET_CYCLES);
    model.free_list_check = 1;
    far_tx.message_percent = 100;
    while (model.counter[COUNT_CREDIT] == 0 && link_cycle < watchdog_cycles - 5000) begin
      far_tx.flit_budget = 1;
      traffic_on = 1;
      wait_link(24);
    end
    traffic_on = 0;
    far_tx.flit_budget = -1;
    model.free_list_check = 0;
    for (int c = 0; c < NUM_CHANNELS; c++) bridge_extra[c] = 250;
    wait_link(300);
    for (int c = 0; c < NUM_CHANNELS; c++) bridge_extra[c] = 250;
    drain("free list empty");
    check_link_registers("after the free list ran empty");

    configure_defaults(16'h400);
    link_reset(LINK_RESET_CYCLES);
    ready_percent = 70;
    run_traffic(3000);
    drain("after the credit tests");

    // free list down to two entries at other pointer positions, then a flit of three messages:
    // channel 0 first passes some messages through, and the bridge keeps their credits so that
    // the channel is back at none
    for (int c = 0; c < CHANNEL_SLOTS; c++) begin
      reserved[c] = 32;
      bridge[c] = 0;
    end
    configure(600, reserved, 200 - 32 * NUM_CHANNELS, bridge);
    ready_percent = 100;
    for (int passed = 1; passed < 4; passed++) begin
      flit_c f;
      longint start;
      int free;
      int count;
      int rotate = 0;
      link_reset(LINK_RESET_CYCLES);
      f = far_tx.directed_flit();
      for (int s = 1; s <= passed; s++) far_tx.place(f, s, far_tx.directed_message(20 + s, 0, 0), -1);
      bridge_hold[0] = 1;
      bridge_extra[0] = passed;
      send_directed(f);
      start = link_cycle;
      while (model.deliver[0].size() > 0 && link_cycle - start < 500) @(negedge clk_link);
      wait_link(20);
      model.released[0] = passed;
      model.free_list_check = 1;
      free = model.free_entries();
      while (free > 2 && link_cycle < watchdog_cycles - 5000) begin
        count = (free - 2 > 6) ? 6 : free - 2;
        f = far_tx.directed_flit();
        for (int s = 1; s <= count; s++) begin
          far_tx.place(f, s, far_tx.directed_message(30 + s, rotate % NUM_CHANNELS, 0), -1);
          rotate++;
        end
        send_directed(f);
        free = model.free_entries();
      end
      f = far_tx.directed_flit();
      for (int s = 1; s <= 3; s++) far_tx.place(f, s, far_tx.directed_message(40 + s, s % NUM_CHANNELS, 0), -1);
      send_directed(f);
      if (model.counter[COUNT_CREDIT] == 0) fail("the third message into two free entries is not a credit error");
      model.free_list_check = 0;
      bridge_hold[0] = 0;
      for (int c = 0; c < NUM_CHANNELS; c++) bridge_extra[c] = 250;
      wait_link(300);
      for (int c = 0; c < NUM_CHANNELS; c++) bridge_extra[c] = 250;
      drain("free list empty after messages passed");
    end
    check_link_registers("after the free list ran empty at other positions");

    // rollbacks while a channel without bridge credit has committed entries waiting in the queue
    configure_defaults(300);
    link_reset(LINK_RESET_CYCLES);
    set_channel_traffic(80, 6, 60);
    fault_menu = '{FAULT_FLIP, FAULT_DROP_FLIT};
    for (int held = 0; held < NUM_CHANNELS; held++) begin
      bridge_hold[held] = 1;
      fault_percent = 15;
      run_traffic(1500);
      fault_percent = 0;
      bridge_hold[held] = 0;
      drain("rollback behind a channel without bridge credit");
    end
    check_link_registers("after rollbacks behind a channel without bridge credit");

    // a rolled-back flit comes again with another channel's message first while channel 0 has
    // committed entries waiting in the queue
    quiet_settings();
    for (int i = 0; i < 3; i++) begin
      flit_c f;
      bridge_hold[0] = 1;
      for (int k = 0; k < 4; k++) begin
        f = far_tx.directed_flit();
        for (int s = 1; s <= 6; s++) far_tx.place(f, s, far_tx.directed_message(50 + s, 0, 0), -1);
        send_directed(f);
      end
      if (model.deliver[0].size() < 6) fail("channel 0 has no entries waiting in the queue");
      f = far_tx.directed_flit();
      far_tx.place(f, 1, far_tx.directed_message(60, 0, 0), -1);
      far_tx.place(f, 2, far_tx.directed_message(61, 1 + i % (NUM_CHANNELS - 1), 0), -1);
      far_tx.place(f, 3, far_tx.directed_message(62, 0, 0), -1);
      far_tx.place(f, 4, far_tx.directed_message(63, 1 + (i + 1) % (NUM_CHANNELS - 1), 0), -1);
      fault_next = FAULT_FLIP_LAST;
      far_tx.reorder_next_replay = 1;
      send_directed(f);
      wait_link(200);
      if (far_tx.reorder_next_replay) fail("the flit with a corrupted sector 7 was not replayed");
      bridge_hold[0] = 0;
      drain("replay in another channel order");
    end
    check_link_registers("after replays in another channel order");
  endtask

  // link resets alone and with the fabric reset, in traffic, at the minimum length and across the crossings
  task automatic test_link_reset();
    logic [31:0] data;
    bit response;
    logic [31:0] status_before;
    ahb_request_c request;
    int reserved[CHANNEL_SLOTS];
    int bridge[CHANNEL_SLOTS];
    longint mark;

    junk_in_reset = 1;
    start_up();
    set_channel_traffic(60, 8, 70);
    ready_percent = 80;

    // link reset alone, in traffic, at its minimum length; the first sector goes in the
    // first ready cycle
    for (int i = 0; i < 3; i++) begin
      traffic_on = 1;
      wait_link(300 + 37 * i);
      link_reset(LINK_RESET_CYCLES);
      if (link_ready_cycle != link_cycle && !traffic_on) fail("traffic stopped");
      wait_link(300);
      drain("link reset in traffic");
      check_link_registers("after a link reset in traffic");
    end

    // both resets together, in traffic
    traffic_on = 1;
    wait_link(250);
    @(posedge clk_fabric);
    fabric_reset_left = FABRIC_RESET_CYCLES;
    link_reset_left = LINK_RESET_CYCLES;
    wait_ready();
    wait_fabric(LINK_READ_SETTLE);
    wait_link(200);
    drain("both resets");
    check_link_registers("after both resets");

    // link reset while a message is held against br_ready low
    ready_percent = 0;
    traffic_on = 1;
    while (!br_valid) @(negedge clk_link);
    wait_link(5);
    link_reset(LINK_RESET_CYCLES);
    ready_percent = 100;
    wait_link(100);
    drain("link reset with br_ready low");

    // a bridge credit in the first ready cycle counts
    for (int c = 0; c < CHANNEL_SLOTS; c++) begin
      reserved[c] = 16;
      bridge[c] = 16;
    end
    bridge[NUM_CHANNELS - 1] = 1;
    configure(16'h400, reserved, 128 - 16 * NUM_CHANNELS, bridge);
    traffic_on = 0;
    @(posedge clk_link);
    link_reset_left = LINK_RESET_CYCLES;
    bridge_hold[NUM_CHANNELS - 1] = 1;
    while (!link_in_reset) @(negedge clk_link);
    while (!link_ready) begin
      @(posedge clk_link);
      #(drive_delay_ns / 2.0);
      if (tx_rx_ready === 1'b1) begin
        bridge_extra[NUM_CHANNELS - 1] = 1;
        break;
      end
    end
    far_tx.channel_mask = 1 << (NUM_CHANNELS - 1);
    run_traffic(300);
    wait_link(100);
    if (bridge_offered[NUM_CHANNELS - 1] != 2) fail($sformatf("channel %0d offers %0d messages with one configured bridge credit and one returned in the first ready cycle, 2 expected", NUM_CHANNELS - 1, bridge_offered[NUM_CHANNELS - 1]));
    bridge_hold[NUM_CHANNELS - 1] = 0;
    far_tx.channel_mask = (1 << NUM_CHANNELS) - 1;
    drain("bridge credit in the first ready cycle");

    // link-domain reads from the cycle tx_rx_ready rises
    for (int k = 0; k < 3; k++) begin
      longint rise;
      longint first_okay = -1;
      @(posedge clk_link);
      link_reset_left = LINK_RESET_CYCLES;
      wait_link(LINK_RESET_CYCLES + 1);
      while (tx_rx_ready !== 1'b1) @(posedge clk_fabric);
      rise = fabric_cycle;
      for (int i = 0; i < 30 && first_okay < 0; i++) begin
        request = new(0, ADDRESS_STATUS, 0);
        ahb_run(request);
        if (!request.response) first_okay = request.issue_cycle;
        else if (request.issue_cycle - rise >= LINK_READ_SETTLE) fail($sformatf("STATUS read %0d clk_fabric cycles after tx_rx_ready rose gets ERROR", request.issue_cycle - rise));
      end
      $display("first OKAY link-domain read issued %0d clk_fabric cycles after tx_rx_ready rose", first_okay - rise);
      wait_ready();
    end

    // link reset in each cycle of a link-register read
    for (int k = 0; k < 14; k++) begin
      request = new(0, ADDRESS_STATUS, 0);
      status_before = status_expected();
      ahb_queue.push_back(request);
      while (request.issue_cycle == 0) @(posedge clk_fabric);
      mark = fabric_cycle;
      while (fabric_cycle < request.issue_cycle + k) @(posedge clk_fabric);
      @(posedge clk_link);
      link_reset_left = LINK_RESET_CYCLES;
      while (!link_in_reset) @(negedge clk_link);
      while (!request.done) @(negedge clk_fabric);
      if (!request.response && request.read_data !== status_before) fail($sformatf("STATUS read cut by a link reset returns %h, %h or ERROR expected", request.read_data, status_before));
      wait_ready();
      wait_fabric(LINK_READ_SETTLE);
      expect_register(ADDRESS_STATUS, status_expected(), $sformatf("STATUS %0d fabric cycles after tx_rx_ready rose, after a link reset %0d cycles into a read", LINK_READ_SETTLE, k));
    end

    // link reset in each cycle of the configuration transfer
    for (int k = 0; k < 12; k++) begin
      @(posedge clk_link);
      link_reset_left = LINK_RESET_CYCLES;
      while (rst_link_n) @(posedge clk_link);
      while (!rst_link_n) @(posedge clk_link);
      repeat (k) @(posedge clk_link);
      link_reset_left = LINK_RESET_CYCLES;
      wait_ready();
      run_traffic(150);
      drain("link reset during the configuration transfer");
    end

    // link-domain registers answer ERROR while the link is in reset
    @(posedge clk_link);
    link_reset_left = 60;
    wait_link(10);
    expect_error(0, ADDRESS_STATUS, 3'b010, "STATUS read during a link reset");
    expect_error(0, ADDRESS_COUNTERS, 3'b010, "counter read during a link reset");
    expect_register(ADDRESS_ID, ID_VALUE, "ID during a link reset");
    wait_ready();
    wait_fabric(LINK_READ_SETTLE);
    check_link_registers("after the last link reset");
  endtask

  // fabric resets in traffic, in the first cycle after one, and across the crossings
  task automatic test_fabric_reset();
    logic [31:0] data;
    bit response;
    logic [31:0] status_before;
    ahb_request_c request;
    int reserved[CHANNEL_SLOTS];
    int bridge[CHANNEL_SLOTS];
    longint mark;

    junk_in_reset = 1;
    start_up();
    set_channel_traffic(60, 8, 70);
    ready_percent = 80;

    // fabric reset alone, in traffic: the link keeps its configuration and its traffic
    write_register(ADDRESS_RETRY_TIMEOUT, 32'h0123);
    traffic_on = 1;
    wait_link(200);
    fabric_reset(FABRIC_RESET_CYCLES);
    expect_register(ADDRESS_RETRY_TIMEOUT, 32'h400, "RETRY_TIMEOUT after a fabric reset");
    wait_link(200);
    drain("fabric reset in traffic");
    check_link_registers("after a fabric reset in traffic");

    // a write in the first cycle after the fabric reset
    request = new(1, ADDRESS_RETRY_TIMEOUT, 32'h0777);
    @(posedge clk_fabric);
    fabric_reset_left = FABRIC_RESET_CYCLES;
    wait_fabric(1);
    ahb_queue.push_back(request);
    while (!request.done) @(negedge clk_fabric);
    if (request.response || request.issue_cycle != fabric_release_cycle) fail("the write was not issued in the first cycle after the fabric reset");
    expect_register(ADDRESS_RETRY_TIMEOUT, 32'h0777, "write in the first cycle after the fabric reset");
    write_register(ADDRESS_RETRY_TIMEOUT, 32'h400);

    // fabric reset in each cycle of a link-register read
    traffic_on = 1;
    for (int k = 0; k < 14; k++) begin
      request = new(0, ADDRESS_COUNTERS, 0);
      ahb_queue.push_back(request);
      while (request.issue_cycle == 0) @(posedge clk_fabric);
      while (fabric_cycle < request.issue_cycle + k) @(posedge clk_fabric);
      fabric_reset_left = FABRIC_RESET_CYCLES;
      wait_fabric(FABRIC_RESET_CYCLES + 1);
      check_counter_in_traffic(COUNT_FLITS);
    end
    drain("fabric resets during reads");
    check_link_registers("after fabric resets during reads");

    // fabric reset in each cycle of the configuration transfer
    for (int k = 0; k < 16; k++) begin
      @(posedge clk_link);
      link_reset_left = LINK_RESET_CYCLES;
      while (rst_link_n) @(posedge clk_link);
      while (!rst_link_n) @(posedge clk_link);
      repeat (k) @(posedge clk_link);
      @(posedge clk_fabric);
      fabric_reset_left = FABRIC_RESET_CYCLES;
      wait_ready();
      run_traffic(150);
      drain("fabric reset during the configuration transfer");
    end

  endtask

  // configuration written during traffic
  task automatic test_configuration();
    logic [31:0] data;
    bit response;
    logic [31:0] status_before;
    ahb_request_c request;
    int reserved[CHANNEL_SLOTS];
    int bridge[CHANNEL_SLOTS];
    longint mark;

    junk_in_reset = 1;
    start_up();
    set_channel_traffic(60, 8, 70);
    ready_percent = 80;

    // configuration written during traffic takes effect only after the next link reset
    configure_defaults(16'h400);
    link_reset(LINK_RESET_CYCLES);
    traffic_on = 1;
    wait_link(300);
    for (int c = 0; c < CHANNEL_SLOTS; c++) begin
      reserved[c] = 16;
      bridge[c] = 16;
    end
    reserved[0] = 2;
    reserved[1] = 40;
    bridge[0] = 1;
    bridge[NUM_CHANNELS - 1] = 16;
    configure(30, reserved, 20, bridge);
    fault_next = FAULT_FLIP;
    wait_link(3000);
    drain("configuration written in traffic");
    link_reset(LINK_RESET_CYCLES);
    if (use_reserved[0] != 2 || use_timeout != 30) fail("bench did not load the new configuration");
    bridge_hold[0] = 1;
    lose_next_retry = 1;
    fault_next = FAULT_FLIP;
    run_traffic(1500);
    if (bridge_offered[0] != 1) fail($sformatf("channel 0 offered %0d messages with one bridge credit, 1 expected", bridge_offered[0]));
    bridge_hold[0] = 0;
    drain("new configuration");
    configure_defaults(16'h400);
    link_reset(LINK_RESET_CYCLES);

  endtask

  // everything at once, with seeds
  task automatic test_random();
    fault_t kinds[$] = '{FAULT_FLIP, FAULT_FLIP_SEQUENCE, FAULT_DROP_FLIT, FAULT_DROP_SECTOR, FAULT_INSERT_SECTOR,
                         FAULT_EARLY_SOF, FAULT_MISSING_SOF, FAULT_EXTRA_SECTOR, FAULT_RESERVED_KIND, FAULT_FULL_IN_0,
                         FAULT_FULL_IN_7, FAULT_BAD_CHANNEL, FAULT_BAD_CHANNEL_7, FAULT_STALE_ECHO, FAULT_DUPLICATE};
    start_up();
    configure_defaults(200 + $urandom_range(400));
    link_reset(LINK_RESET_CYCLES);
    for (int round = 0; round < 8; round++) begin
      set_channel_traffic(30 + $urandom_range(70), 1 + $urandom_range(30), $urandom_range(100));
      far_tx.drop_percent = $urandom_range(5);
      far_tx.credit_field_percent = $urandom_range(60);
      gap_percent = $urandom_range(30);
      ready_percent = 40 + $urandom_range(60);
      fault_menu = kinds;
      fault_percent = $urandom_range(12);
      reverse_loss_percent = $urandom_range(4);
      bridge_hold[$urandom_range(NUM_CHANNELS - 1)] = $urandom_range(1);
      traffic_on = 1;
      wait_link(1500);
      for (int c = 0; c < NUM_CHANNELS; c++) bridge_hold[c] = 0;
      wait_link(1500);
      drain($sformatf("random round %0d", round));
      check_link_registers($sformatf("after random round %0d", round));
      if ($urandom_range(2) == 0) link_reset(LINK_RESET_CYCLES);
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
    model.trace = $test$plusargs("trace");
    context_port_check = $test$plusargs("context_port");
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
      "errors": begin
        watchdog_cycles = 120000;
        test_errors();
      end
      "contexts": begin
        watchdog_cycles = 120000;
        test_contexts();
      end
      "format": begin
        watchdog_cycles = 120000;
        test_format();
      end
      "peer_fields": begin
        watchdog_cycles = 30000;
        start_up();
        test_peer_fields();
      end
      "replay": begin
        watchdog_cycles = 120000;
        test_replay();
      end
      "bridge": begin
        watchdog_cycles = 120000;
        test_bridge();
      end
      "link_reset": begin
        watchdog_cycles = 150000;
        test_link_reset();
      end
      "fabric_reset": begin
        watchdog_cycles = 150000;
        test_fabric_reset();
      end
      "registers": begin
        watchdog_cycles = 60000;
        test_registers_run();
      end
      "random": begin
        watchdog_cycles = 120000;
        test_random();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
  end
