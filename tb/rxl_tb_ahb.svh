  localparam int REGISTER_NONE = 0;
  localparam int REGISTER_FABRIC = 1;
  localparam int REGISTER_ID = 2;
  localparam int REGISTER_LINK = 3;

  ahb_request_c ahb_queue[$];
  ahb_request_c address_phase;
  ahb_request_c data_phase;
  bit ahb_ready_seen = 1;
  int fabric_reset_left = FABRIC_RESET_CYCLES + 1;
  bit fabric_checks = 0;
  bit ahb_pipelined = 1;
  logic [31:0] read_data_held = '0;
  longint link_read_end = -100;
  longint fabric_release_cycle = 0;

  function automatic int register_kind(logic [11:0] address);
    if (address == ADDRESS_ID) return REGISTER_ID;
    if (address == ADDRESS_RETRY_TIMEOUT || address == ADDRESS_SHARED) return REGISTER_FABRIC;
    if (address == ADDRESS_STATUS) return REGISTER_LINK;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (address == ADDRESS_RESERVED + 4 * c || address == ADDRESS_BRIDGE + 4 * c) return REGISTER_FABRIC;
    end
    if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 4 * COUNTERS && address[1:0] == 0) return REGISTER_LINK;
    return REGISTER_NONE;
  endfunction

  function automatic logic [31:0] fabric_register(logic [11:0] address);
    if (address == ADDRESS_ID) return ID_VALUE;
    if (address == ADDRESS_RETRY_TIMEOUT) return register_timeout;
    if (address == ADDRESS_SHARED) return register_shared;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (address == ADDRESS_RESERVED + 4 * c) return register_reserved[c];
      if (address == ADDRESS_BRIDGE + 4 * c) return register_bridge[c];
    end
    return 0;
  endfunction

  function automatic void write_fabric_register(logic [11:0] address, logic [31:0] data);
    if (address == ADDRESS_RETRY_TIMEOUT) register_timeout = data[15:0];
    if (address == ADDRESS_SHARED) register_shared = data[7:0];
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (address == ADDRESS_RESERVED + 4 * c) register_reserved[c] = data[7:0];
      if (address == ADDRESS_BRIDGE + 4 * c) register_bridge[c] = data[7:0];
    end
  endfunction

  function automatic void abandon_transfers();
    if (address_phase != null) begin
      address_phase.abandoned = 1;
      address_phase.done = 1;
    end
    if (data_phase != null) begin
      data_phase.abandoned = 1;
      data_phase.done = 1;
    end
    foreach (ahb_queue[i]) begin
      ahb_queue[i].abandoned = 1;
      ahb_queue[i].done = 1;
    end
    ahb_queue.delete();
    address_phase = null;
    data_phase = null;
  endfunction

  function automatic void drive_ahb();
    if (ahb_ready_seen) begin
      data_phase = address_phase;
      address_phase = null;
    end
    if (address_phase == null && ahb_queue.size() > 0 && (ahb_pipelined || data_phase == null)) begin
      address_phase = ahb_queue.pop_front();
      address_phase.issue_cycle = fabric_cycle;
    end
    if (address_phase != null) begin
      ahb_hsel = address_phase.select;
      ahb_htrans = address_phase.trans;
      ahb_haddr = address_phase.address;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end else begin
      ahb_hsel = $urandom_range(1);
      ahb_htrans = 2'b00;
      ahb_haddr = $urandom;
      ahb_hwrite = $urandom_range(1);
      ahb_hsize = 3'b010;
    end
    ahb_hwdata = (data_phase != null && data_phase.write) ? data_phase.write_data : $urandom;
  endfunction

  always @(posedge clk_fabric) begin
    #(drive_delay_ns * 2.0);
    if (fabric_reset_left > 0) begin
      if (ahb_hresetn) abandon_transfers();
      ahb_hresetn = 0;
      read_data_held = '0;
      fabric_reset_left--;
      set_default_registers();
      ahb_ready_seen = 1;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
    end else begin
      if (!ahb_hresetn) fabric_release_cycle = fabric_cycle;
      ahb_hresetn = 1;
      drive_ahb();
    end
  end

  always @(negedge clk_fabric) begin
    bit taken;
    if (ahb_hresetn) begin
      fabric_checks = 1;
      if (data_phase != null && data_phase.select && data_phase.trans[1]) begin
        if (ahb_hreadyout === 1'b1) begin
          if (ahb_hresp === 1'b1 && !data_phase.error_first) fail($sformatf("ERROR response to address %h in one cycle", data_phase.address));
          if (ahb_hresp === 1'b0 && data_phase.error_first) fail($sformatf("ERROR response to address %h without its second cycle", data_phase.address));
          data_phase.response = ahb_hresp;
          data_phase.read_data = ahb_hrdata;
          data_phase.done = 1;
          if (!data_phase.write && !ahb_hresp) begin
            read_data_held = ahb_hrdata;
            if (register_kind(data_phase.address) == REGISTER_LINK) begin
              // five cycles alone, up to eight behind another link read or just after a fabric reset
              if (data_phase.waits + 1 < 5 || data_phase.waits + 1 > 8) begin
                fail($sformatf("link-domain read of %h has a data phase of %0d cycles", data_phase.address, data_phase.waits + 1));
              end else if (data_phase.waits + 1 != 5 && data_phase.issue_cycle - link_read_end > 4 &&
                           data_phase.issue_cycle - fabric_release_cycle > 4) begin
                fail($sformatf("link-domain read of %h alone has a data phase of %0d cycles, 5 expected", data_phase.address, data_phase.waits + 1));
              end
              link_read_end = fabric_cycle;
            end else if (data_phase.waits != 0) begin
              fail($sformatf("fabric-domain read of %h waits %0d cycles", data_phase.address, data_phase.waits));
            end
          end else if (!ahb_hresp && data_phase.waits != 0) begin
            fail($sformatf("write to %h waits %0d cycles", data_phase.address, data_phase.waits));
          end
          if (!data_phase.response && data_phase.write && register_kind(data_phase.address) == REGISTER_FABRIC) begin
            write_fabric_register(data_phase.address, data_phase.write_data);
          end
        end else if (ahb_hreadyout === 1'b0) begin
          if (ahb_hresp === 1'b1) begin
            if (data_phase.error_first) fail("ERROR response holds hreadyout low for two cycles");
            data_phase.error_first = 1;
          end else if (ahb_hresp === 1'b0) begin
            if (data_phase.error_first) fail("hresp falls inside an ERROR response");
            data_phase.waits++;
            if (data_phase.waits > 40) begin
              fail($sformatf("transfer to %h waits more than 40 cycles", data_phase.address));
              data_phase.done = 1;
              data_phase.abandoned = 1;
            end
          end else begin
            fail("ahb_hresp is unknown");
          end
        end else begin
          fail("ahb_hreadyout is unknown");
        end
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("register port is not idle OKAY outside its own transfers");
        if (data_phase != null) data_phase.done = 1;
      end
      if (!(data_phase != null && data_phase.done && !data_phase.write && !data_phase.response && data_phase.trans[1] && data_phase.select) &&
          ahb_hrdata !== read_data_held) begin
        fail($sformatf("ahb_hrdata changes to %h outside a read, %h held", ahb_hrdata, read_data_held));
        read_data_held = ahb_hrdata;
      end
      ahb_ready_seen = ahb_hreadyout === 1'b1;
    end
  end

  task automatic ahb_run(ahb_request_c request);
    ahb_queue.push_back(request);
    while (!request.done) @(negedge clk_fabric);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit response);
    ahb_request_c request = new(0, address, 0);
    ahb_run(request);
    data = request.read_data;
    response = request.response;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output bit response);
    ahb_request_c request = new(1, address, data);
    ahb_run(request);
    response = request.response;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit response;
    ahb_write(address, data, response);
    if (response) fail($sformatf("write of %h to %h gets ERROR", data, address));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit response;
    ahb_read(address, data, response);
    if (response) fail($sformatf("read of %s (%h) gets ERROR", what, address));
    else if (data !== expected) fail($sformatf("%s (%h) reads %h, %h expected", what, address, data, expected));
  endtask

  task automatic expect_error(bit is_write, logic [11:0] address, logic [2:0] size, string what);
    ahb_request_c request = new(is_write, address, $urandom);
    request.size = size;
    ahb_run(request);
    if (!request.response) fail($sformatf("%s to %h size %0d gets OKAY, ERROR expected", what, address, size));
  endtask
