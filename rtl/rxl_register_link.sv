module rxl_register_link #(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                         clk_link,
  input  logic                         link_reset,
  input  logic                         scan_en,

  // configuration transfer
  output logic                         config_request,
  input  logic                         config_acknowledge,
  input  logic [15:0]                  hold_retry_timeout,
  input  logic [NUM_CHANNELS-1:0][7:0] hold_res_credits,
  input  logic [7:0]                   hold_shared_credits,
  input  logic [NUM_CHANNELS-1:0][7:0] hold_bridge_credits,

  // configuration in use
  output logic                         link_ready,
  output logic [15:0]                  cfg_retry_timeout,
  output logic [NUM_CHANNELS-1:0][7:0] cfg_res_credits,
  output logic [7:0]                   cfg_shared_credits,
  output logic [NUM_CHANNELS-1:0][7:0] cfg_bridge_credits,

  // register read
  input  logic                         read_request,
  input  logic [5:0]                   read_address,
  output logic                         read_acknowledge,
  output logic [31:0]                  read_data,

  // events and status from the front end
  input  logic                         ev_flit_committed,
  input  logic [3:0]                   ev_dropped_headers,
  input  logic                         ev_format_error,
  input  logic                         ev_credit_error,
  input  logic                         ev_crc_error,
  input  logic                         ev_sequence_error,
  input  logic                         ev_duplicate,
  input  logic                         ev_retry_request,
  input  logic                         ev_retry_timeout,
  input  logic                         replay_wait,
  input  logic [11:0]                  expected_seq,
  input  logic [3:0]                   retry_id
);

  // word addresses of the counters; any other address reads the status
  localparam logic [5:0] FLITS_COMMITTED_WORD = 6'h20;
  localparam logic [5:0] FORMAT_ERRORS_WORD = 6'h21;
  localparam logic [5:0] CREDIT_ERRORS_WORD = 6'h22;
  localparam logic [5:0] CRC_ERRORS_WORD = 6'h23;
  localparam logic [5:0] SEQUENCE_ERRORS_WORD = 6'h24;
  localparam logic [5:0] DUPLICATES_WORD = 6'h25;
  localparam logic [5:0] DROPPED_HEADERS_WORD = 6'h26;
  localparam logic [5:0] RETRY_REQUESTS_WORD = 6'h27;
  localparam logic [5:0] RETRY_TIMEOUTS_WORD = 6'h28;

  // configuration transfer
  logic config_loaded;
  logic config_load;
  logic config_clock;

  assign config_load = !config_loaded && config_request && config_acknowledge;

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      config_request <= 1'b0;
      config_loaded <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      if (!config_loaded && !config_request && !config_acknowledge) begin
        config_request <= 1'b1;
      end else if (config_load) begin
        config_request <= 1'b0;
      end
      if (config_load) begin
        config_loaded <= 1'b1;
      end
      // ready one cycle after the load, so that every user sees the new values while ready is low
      link_ready <= config_loaded;
    end
  end

  rxl_clock_gate u_config_gate (
    .clk         (clk_link),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    cfg_retry_timeout <= hold_retry_timeout;
    cfg_res_credits <= hold_res_credits;
    cfg_shared_credits <= hold_shared_credits;
    cfg_bridge_credits <= hold_bridge_credits;
  end

  // counters
  logic [31:0] flits_committed;
  logic [15:0] format_errors;
  logic [15:0] credit_errors;
  logic [15:0] crc_errors;
  logic [15:0] sequence_errors;
  logic [15:0] duplicates;
  logic [15:0] dropped_headers;
  logic [15:0] retry_requests;
  logic [15:0] retry_timeouts;
  logic [16:0] dropped_headers_sum;

  assign dropped_headers_sum = {1'b0, dropped_headers} + {13'd0, ev_dropped_headers};

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      flits_committed <= '0;
      format_errors <= '0;
      credit_errors <= '0;
      crc_errors <= '0;
      sequence_errors <= '0;
      duplicates <= '0;
      dropped_headers <= '0;
      retry_requests <= '0;
      retry_timeouts <= '0;
    end else begin
      if (ev_flit_committed) begin
        flits_committed <= flits_committed + 32'd1;
      end
      if (ev_format_error && !(&format_errors)) begin
        format_errors <= format_errors + 16'd1;
      end
      if (ev_credit_error && !(&credit_errors)) begin
        credit_errors <= credit_errors + 16'd1;
      end
      if (ev_crc_error && !(&crc_errors)) begin
        crc_errors <= crc_errors + 16'd1;
      end
      if (ev_sequence_error && !(&sequence_errors)) begin
        sequence_errors <= sequence_errors + 16'd1;
      end
      if (ev_duplicate && !(&duplicates)) begin
        duplicates <= duplicates + 16'd1;
      end
      if (ev_flit_committed) begin
        dropped_headers <= dropped_headers_sum[16] ? 16'hFFFF : dropped_headers_sum[15:0];
      end
      if (ev_retry_request && !(&retry_requests)) begin
        retry_requests <= retry_requests + 16'd1;
      end
      if (ev_retry_timeout && !(&retry_timeouts)) begin
        retry_timeouts <= retry_timeouts + 16'd1;
      end
    end
  end

  // register read: take the address, then the value, then acknowledge
  logic        read_fetch;
  logic [5:0]  fetch_address;
  logic [31:0] fetch_value;

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      read_fetch <= 1'b0;
      read_acknowledge <= 1'b0;
    end else if (!read_request) begin
      read_fetch <= 1'b0;
      read_acknowledge <= 1'b0;
    end else if (read_fetch) begin
      read_fetch <= 1'b0;
      read_acknowledge <= 1'b1;
    end else if (link_ready && !read_acknowledge) begin
      read_fetch <= 1'b1;
    end
  end

  always_ff @(posedge clk_link) begin
    if (read_request && link_ready && !read_fetch && !read_acknowledge) begin
      fetch_address <= read_address;
    end
  end

  always_comb begin
    case (fetch_address)
      FLITS_COMMITTED_WORD: fetch_value = flits_committed;
      FORMAT_ERRORS_WORD: fetch_value = {16'd0, format_errors};
      CREDIT_ERRORS_WORD: fetch_value = {16'd0, credit_errors};
      CRC_ERRORS_WORD: fetch_value = {16'd0, crc_errors};
      SEQUENCE_ERRORS_WORD: fetch_value = {16'd0, sequence_errors};
      DUPLICATES_WORD: fetch_value = {16'd0, duplicates};
      DROPPED_HEADERS_WORD: fetch_value = {16'd0, dropped_headers};
      RETRY_REQUESTS_WORD: fetch_value = {16'd0, retry_requests};
      RETRY_TIMEOUTS_WORD: fetch_value = {16'd0, retry_timeouts};
      default: fetch_value = {12'd0, retry_id, expected_seq, 2'd0, replay_wait, link_ready};
    endcase
  end

  // held for the fabric while the acknowledgement is high
  always_ff @(posedge clk_link) begin
    if (read_request && read_fetch) begin
      read_data <= fetch_value;
    end
  end

endmodule
