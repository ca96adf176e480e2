module rxl_output_arbiter #(
  parameter int NUM_CHANNELS = 4,
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS)
) (
  input  logic                                  clk_link,
  input  logic                                  link_reset,
  input  logic                                  link_ready,
  input  logic                                  scan_en,
  input  logic [NUM_CHANNELS-1:0]               committed_ready,
  output logic [NUM_CHANNELS-1:0]               pick,
  input  logic [rxl_pkg::SECTOR_WIDTH-1:0]      read_data,
  input  logic [NUM_CHANNELS-1:0][7:0]          cfg_bridge_credits,
  output logic                                  br_valid,
  input  logic                                  br_ready,
  output logic [rxl_pkg::SECTOR_WIDTH-1:0]      br_data,
  output logic [CHANNEL_ID_WIDTH-1:0]           br_channel,
  input  logic [NUM_CHANNELS-1:0]               br_credit
);

  import rxl_pkg::*;

  typedef logic [7:0] credit_t;

  logic [NUM_CHANNELS-1:0] can_reserve;
  logic [NUM_CHANNELS-1:0] staged;
  logic [NUM_CHANNELS-1:0][SECTOR_WIDTH-1:0] staged_data;
  logic [NUM_CHANNELS-1:0] move_request;
  logic [NUM_CHANNELS-1:0] move_grant;
  logic [NUM_CHANNELS-1:0] move;
  logic output_load;
  logic output_capture;

  // prefetch scheduler
  rxl_round_robin #(
    .WIDTH (NUM_CHANNELS)
  ) u_prefetch_order (
    .clk_link   (clk_link),
    .link_reset (link_reset),
    .request    (committed_ready & can_reserve),
    .advance    (1'b1),
    .grant      (pick)
  );

  // staging, four slots per channel
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    rxl_staging_buffer u_staging (
      .clk_link    (clk_link),
      .link_reset  (link_reset),
      .scan_en     (scan_en),
      .reserve     (pick[c]),
      .pop         (move[c]),
      .fill_data   (read_data),
      .can_reserve (can_reserve[c]),
      .staged      (staged[c]),
      .staged_data (staged_data[c])
    );
  end

  // bridge credits; the arriving and spent credits of a cycle are registered and added in the
  // next, because br_credit and br_ready arrive late, and the arbiter sees the sum at once
  credit_t [NUM_CHANNELS-1:0] bridge_credit;
  logic [NUM_CHANNELS-1:0] credit_arrived;
  logic [NUM_CHANNELS-1:0] credit_spent;
  logic [NUM_CHANNELS-1:0] bridge_credit_ready;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      bridge_credit_ready[c] = credit_arrived[c] || (bridge_credit[c] > credit_t'(credit_spent[c]));
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      bridge_credit <= '0;
      credit_arrived <= '0;
      credit_spent <= '0;
    end else if (!link_ready) begin
      bridge_credit <= cfg_bridge_credits;
      credit_arrived <= '0;
      credit_spent <= '0;
    end else begin
      credit_arrived <= br_credit;
      credit_spent <= move;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (credit_arrived[c] && !credit_spent[c] && (bridge_credit[c] != '1)) begin
          bridge_credit[c] <= bridge_credit[c] + 1'b1;
        end else if (!credit_arrived[c] && credit_spent[c]) begin
          bridge_credit[c] <= bridge_credit[c] - 1'b1;
        end
      end
    end
  end

  // arbiter; br_ready only enables the pop and the output register
  assign move_request = staged & bridge_credit_ready;
  assign output_load = !br_valid || br_ready;
  assign move = move_grant & {NUM_CHANNELS{output_load}};
  assign output_capture = (|move_request) && output_load;

  rxl_round_robin #(
    .WIDTH (NUM_CHANNELS)
  ) u_output_order (
    .clk_link   (clk_link),
    .link_reset (link_reset),
    .request    (move_request),
    .advance    (output_load),
    .grant      (move_grant)
  );

  logic [SECTOR_WIDTH-1:0] output_data;
  logic [CHANNEL_ID_WIDTH-1:0] output_channel;

  always_comb begin
    output_data = '0;
    output_channel = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      output_data = output_data | (staged_data[c] & {SECTOR_WIDTH{move_grant[c]}});
      if (move_grant[c]) begin
        output_channel = output_channel | CHANNEL_ID_WIDTH'(c);
      end
    end
  end

  // output register
  logic output_clk;

  rxl_clock_gate u_output_gate (
    .clk         (clk_link),
    .enable      (output_capture),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    br_data <= output_data;
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      br_valid <= 1'b0;
      br_channel <= '0;
    end else if (output_load) begin
      br_valid <= |move_request;
      if (|move_request) begin
        br_channel <= output_channel;
      end
    end
  end

endmodule
