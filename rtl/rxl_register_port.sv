module rxl_register_port #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                         clk_fabric,
  input  logic                         ahb_hresetn,
  input  logic                         scan_en,

  // ahb-lite slave
  input  logic                         ahb_hsel,
  input  logic [11:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,

  // link state, already synchronised
  input  logic                         link_ready,

  // configuration transfer
  input  logic                         config_request,
  output logic                         config_acknowledge,
  output logic [15:0]                  hold_retry_timeout,
  output logic [NUM_CHANNELS-1:0][7:0] hold_res_credits,
  output logic [7:0]                   hold_shared_credits,
  output logic [NUM_CHANNELS-1:0][7:0] hold_bridge_credits,

  // link register read
  output logic                         read_request,
  output logic [5:0]                   read_address,
  input  logic                         read_acknowledge,
  input  logic [31:0]                  read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5258_4C00 | 32'(NUM_CHANNELS);
  localparam logic [15:0] RETRY_TIMEOUT_RESET = 16'h0400;
  localparam logic [7:0] RES_CREDITS_RESET = 8'd16;
  localparam logic [7:0] SHARED_CREDITS_RESET = 8'(128 - 16 * NUM_CHANNELS);
  localparam logic [7:0] BRIDGE_CREDITS_RESET = 8'd16;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] RETRY_TIMEOUT_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] RES_CREDITS_WORD = 10'h004;
  localparam logic [9:0] SHARED_CREDITS_WORD = 10'h00C;
  localparam logic [9:0] BRIDGE_CREDITS_WORD = 10'h010;
  localparam logic [9:0] FIRST_COUNTER_WORD = 10'h020;
  localparam logic [9:0] LAST_COUNTER_WORD = 10'h028;

  logic [15:0]                  retry_timeout;
  logic [NUM_CHANNELS-1:0][7:0] res_credits;
  logic [7:0]                   shared_credits;
  logic [NUM_CHANNELS-1:0][7:0] bridge_credits;

  logic                         write_retry_timeout;
  logic [NUM_CHANNELS-1:0]      write_res_credits;
  logic                         write_shared_credits;
  logic [NUM_CHANNELS-1:0]      write_bridge_credits;

  logic                         read_wait;

  // address phase decode
  logic [9:0]              word;
  logic                    transfer;
  logic                    legal_size;
  logic                    hit_id;
  logic                    hit_retry_timeout;
  logic                    hit_status;
  logic [NUM_CHANNELS-1:0] hit_res_credits;
  logic                    hit_shared_credits;
  logic [NUM_CHANNELS-1:0] hit_bridge_credits;
  logic                    hit_counter;
  logic                    hit_config;
  logic                    hit_link;
  logic                    transfer_error;
  logic                    take_write;
  logic                    take_fabric_read;
  logic                    take_link_read;

  assign word = ahb_haddr[11:2];
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign legal_size = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);

  assign hit_id = word == ID_WORD;
  assign hit_retry_timeout = word == RETRY_TIMEOUT_WORD;
  assign hit_status = word == STATUS_WORD;
  assign hit_shared_credits = word == SHARED_CREDITS_WORD;
  assign hit_counter = (word >= FIRST_COUNTER_WORD) && (word <= LAST_COUNTER_WORD);

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      hit_res_credits[c] = word == RES_CREDITS_WORD + 10'(c);
      hit_bridge_credits[c] = word == BRIDGE_CREDITS_WORD + 10'(c);
    end
  end

  assign hit_config = hit_retry_timeout || (|hit_res_credits) || hit_shared_credits || (|hit_bridge_credits);
  assign hit_link = hit_status || hit_counter;

  assign transfer_error = !legal_size
                          || !(hit_id || hit_config || hit_link)
                          || (ahb_hwrite && !hit_config)
                          || (hit_link && !link_ready);

  assign take_write = transfer && !transfer_error && ahb_hwrite;
  assign take_fabric_read = transfer && !transfer_error && !ahb_hwrite && !hit_link;
  assign take_link_read = transfer && !transfer_error && !ahb_hwrite && hit_link;

  // new values in the data phase, also forwarded to a read in the next address phase
  logic [15:0]                  retry_timeout_next;
  logic [NUM_CHANNELS-1:0][7:0] res_credits_next;
  logic [7:0]                   shared_credits_next;
  logic [NUM_CHANNELS-1:0][7:0] bridge_credits_next;

  always_comb begin
    retry_timeout_next = write_retry_timeout ? ahb_hwdata[15:0] : retry_timeout;
    shared_credits_next = write_shared_credits ? ahb_hwdata[7:0] : shared_credits;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      res_credits_next[c] = write_res_credits[c] ? ahb_hwdata[7:0] : res_credits[c];
      bridge_credits_next[c] = write_bridge_credits[c] ? ahb_hwdata[7:0] : bridge_credits[c];
    end
  end

  // fabric register read
  logic [31:0] fabric_read_value;

  always_comb begin
    fabric_read_value = {32{hit_id}} & ID_VALUE;
    fabric_read_value[15:0] |= {16{hit_retry_timeout}} & retry_timeout_next;
    fabric_read_value[7:0] |= {8{hit_shared_credits}} & shared_credits_next;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      fabric_read_value[7:0] |= {8{hit_res_credits[c]}} & res_credits_next[c];
      fabric_read_value[7:0] |= {8{hit_bridge_credits[c]}} & bridge_credits_next[c];
    end
  end

  // configuration registers
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      retry_timeout <= RETRY_TIMEOUT_RESET;
      res_credits <= {NUM_CHANNELS{RES_CREDITS_RESET}};
      shared_credits <= SHARED_CREDITS_RESET;
      bridge_credits <= {NUM_CHANNELS{BRIDGE_CREDITS_RESET}};
    end else begin
      retry_timeout <= retry_timeout_next;
      res_credits <= res_credits_next;
      shared_credits <= shared_credits_next;
      bridge_credits <= bridge_credits_next;
    end
  end

  // data phase of a write
  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      write_retry_timeout <= 1'b0;
      write_res_credits <= '0;
      write_shared_credits <= 1'b0;
      write_bridge_credits <= '0;
    end else begin
      write_retry_timeout <= take_write && hit_retry_timeout;
      write_res_credits <= {NUM_CHANNELS{take_write}} & hit_res_credits;
      write_shared_credits <= take_write && hit_shared_credits;
      write_bridge_credits <= {NUM_CHANNELS{take_write}} & hit_bridge_credits;
    end
  end

  // A reset can abandon a read while the link is raising its acknowledgement, and the link drops it only
  // about three link cycles after the request falls. The acknowledgement is therefore trusted again only
  // from the second cycle after the reset.
  logic [1:0] reset_settle;

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      reset_settle <= 2'b11;
    end else begin
      reset_settle <= {reset_settle[0], 1'b0};
    end
  end

  // response
  logic link_read_done;

  assign link_read_done = read_wait && link_ready && read_request && read_acknowledge;

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      read_wait <= 1'b0;
      read_request <= 1'b0;
    end else if (read_wait) begin
      if (!link_ready) begin
        // link reset during the wait: two-cycle error
        ahb_hresp <= 1'b1;
        read_wait <= 1'b0;
        read_request <= 1'b0;
      end else if (read_request && read_acknowledge) begin
        ahb_hreadyout <= 1'b1;
        read_wait <= 1'b0;
        read_request <= 1'b0;
      end else if (!read_acknowledge && !reset_settle[1]) begin
        read_request <= 1'b1;
      end
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else if (transfer && transfer_error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (take_link_read) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      read_wait <= 1'b1;
      read_request <= !read_acknowledge && !reset_settle[1];
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // link register address, held while the request is high
  always_ff @(posedge clk_fabric) begin
    if (take_link_read) begin
      read_address <= ahb_haddr[7:2];
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (link_read_done) begin
      ahb_hrdata <= read_data;
    end else if (take_fabric_read) begin
      ahb_hrdata <= fabric_read_value;
    end
  end

  // configuration transfer: copy on the edge that raises the acknowledgement
  logic copy_enable;
  logic hold_clock;

  assign copy_enable = config_request && !config_acknowledge;

  always_ff @(posedge clk_fabric) begin
    if (!ahb_hresetn) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request;
    end
  end

  rxl_clock_gate u_hold_gate (
    .clk         (clk_fabric),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_retry_timeout <= retry_timeout;
    hold_res_credits <= res_credits;
    hold_shared_credits <= shared_credits;
    hold_bridge_credits <= bridge_credits;
  end

endmodule
