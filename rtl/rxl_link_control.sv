module rxl_link_control
  import rxl_pkg::*;
(
  input  logic                      clk_link,
  input  logic                      link_reset,
  input  logic [15:0]               cfg_retry_timeout,
  input  logic                      s1_valid,
  input  logic [HEADER_WIDTH-1:0]   s1_header,
  input  logic                      s1_framed,
  input  logic                      s1_first,
  input  logic                      s1_last,
  input  logic [2:0]                s1_sector,
  input  logic                      s1_accepted,
  input  logic                      s1_behind,
  input  logic                      s1_format_normal,
  input  logic                      s1_format_replay,
  input  logic [31:0]               s1_crc_term,
  input  logic                      enq_valid,
  input  logic                      drop_valid,
  input  logic                      enq_refused,
  output logic                      squash,
  output logic                      flit_commit,
  output logic                      flit_rollback,
  output logic [RETRY_ID_WIDTH-1:0] retry_number,
  output logic [SEQ_WIDTH-1:0]      expected_seq,
  output logic                      replay_wait,
  output logic                      tx_retry_req,
  output logic [SEQ_WIDTH-1:0]      tx_ack_seq,
  output logic                      tx_peer_valid,
  output logic [SEQ_WIDTH-1:0]      tx_peer_ack_seq,
  output logic                      tx_peer_retry_req,
  output logic [RETRY_ID_WIDTH-1:0] tx_peer_retry_id,
  output logic                      tx_peer_credit_valid,
  output logic [2:0]                tx_peer_credit_channel,
  output logic                      tx_peer_credit_pool,
  output logic [7:0]                tx_peer_credit_count,
  output logic                      ev_flit_committed,
  output logic [3:0]                ev_dropped_headers,
  output logic                      ev_format_error,
  output logic                      ev_credit_error,
  output logic                      ev_crc_error,
  output logic                      ev_sequence_error,
  output logic                      ev_duplicate,
  output logic                      ev_retry_timeout
);

  // zero-data advance of the crc register over one sector
  function automatic logic [31:0] advance_sector(input logic [31:0] state);
    logic [31:0] result;
    result = state;
    for (int step = 0; step < SECTOR_WIDTH; step++) begin
      result = {result[30:0], 1'b0} ^ (result[31] ? CRC_POLYNOMIAL : 32'h0);
    end
    return result;
  endfunction

  // row r lists the register bits whose advanced images reach bit r
  function automatic logic [31:0] advance_row(input logic [4:0] row);
    logic [31:0] columns;
    logic [31:0] image;
    for (int column = 0; column < 32; column++) begin
      image = advance_sector(32'h1 << column);
      columns[column] = image[row];
    end
    return columns;
  endfunction

  localparam logic [31:0] ADVANCED_INIT = advance_sector(CRC_INIT);

  // crc fold and compare
  logic [31:0] crc_state;
  logic [31:0] crc_advanced;
  logic [31:0] crc_next;
  logic        crc_good;
  logic        has_link_field;

  assign has_link_field = s1_header[KIND_MSB -: 2] != KIND_FULL;

  for (genvar row = 0; row < 32; row++) begin : g_advance
    localparam logic [31:0] ROW = advance_row(5'(row));
    assign crc_advanced[row] = ^(crc_state & ROW);
  end

  // Sector 7 with a full header has no CRC field, so its flit never has a good CRC. A reserved
  // kind keeps its link field and with it the CRC field.
  assign crc_next = (s1_first ? ADVANCED_INIT : crc_advanced) ^ s1_crc_term;
  assign crc_good = has_link_field & (crc_next == ~s1_header[CRC_MSB:CRC_LSB]);

  always_ff @(posedge clk_link) begin
    if (s1_valid && s1_framed) begin
      crc_state <= crc_next;
    end
  end

  // flit fields from sector 0
  logic [SEQ_WIDTH-1:0]      peer_ack;
  logic                      peer_retry;
  logic [RETRY_ID_WIDTH-1:0] peer_retry_id;

  always_ff @(posedge clk_link) begin
    if (s1_valid && s1_first) begin
      peer_ack <= s1_header[PEER_ACK_MSB:PEER_ACK_LSB];
      peer_retry <= s1_header[PEER_RETRY_BIT];
      peer_retry_id <= s1_header[PEER_RETRY_ID_MSB:PEER_RETRY_ID_LSB];
    end
  end

  // credit fields of sectors 1 to 6
  logic [6:1]      credit_present;
  logic [6:1][2:0] credit_channel;
  logic [6:1]      credit_pool;
  logic [6:1][7:0] credit_count;

  always_ff @(posedge clk_link) begin
    for (int sector = 1; sector <= 6; sector++) begin
      if (s1_valid && s1_framed && s1_sector == 3'(sector)) begin
        credit_present[sector] <= has_link_field & s1_header[CREDIT_VALID_BIT];
        credit_channel[sector] <= s1_header[CREDIT_CHANNEL_MSB:CREDIT_CHANNEL_LSB];
        credit_pool[sector] <= s1_header[CREDIT_POOL_BIT];
        credit_count[sector] <= s1_header[CREDIT_COUNT_MSB:CREDIT_COUNT_LSB];
      end
    end
  end

  // outcome flags for S3
  logic s2_valid;
  logic s2_first;
  logic s2_format_normal;
  logic s2_format_replay;
  logic s2_crc_bad_normal;
  logic s2_crc_bad_replay;
  logic s2_sequence;
  logic s2_commit;
  logic s2_duplicate;
  logic s2_peer;

  always_ff @(posedge clk_link) begin
    if (link_reset || squash) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      s2_first <= 1'b0;
      s2_format_normal <= 1'b0;
      s2_format_replay <= 1'b0;
      s2_crc_bad_normal <= 1'b0;
      s2_crc_bad_replay <= 1'b0;
      s2_sequence <= 1'b0;
      s2_commit <= 1'b0;
      s2_duplicate <= 1'b0;
      s2_peer <= 1'b0;
    end else begin
      s2_first <= s1_first;
      s2_format_normal <= s1_format_normal;
      s2_format_replay <= s1_format_replay;
      s2_crc_bad_normal <= s1_last & !crc_good;
      s2_crc_bad_replay <= s1_last & s1_accepted & !crc_good;
      s2_sequence <= s1_last & crc_good & !s1_accepted & !s1_behind;
      s2_commit <= s1_last & crc_good & s1_accepted & !s1_format_normal;
      s2_duplicate <= s1_last & crc_good & !s1_accepted & s1_behind & !s1_format_normal;
      s2_peer <= s1_last & crc_good;
    end
  end

  // outcome
  logic format_event;
  logic credit_event;
  logic crc_event;
  logic sequence_event;
  logic flagged_event;
  logic error_event;
  logic commit_ready;
  logic commit;

  // enq_refused arrives late, so it enters only through credit_event
  assign format_event = s2_valid & (replay_wait ? s2_format_replay : s2_format_normal);
  assign credit_event = enq_valid & enq_refused;
  assign crc_event = s2_valid & (replay_wait ? s2_crc_bad_replay : s2_crc_bad_normal);
  assign sequence_event = s2_valid & !replay_wait & s2_sequence;
  assign flagged_event = format_event | crc_event | sequence_event;
  assign error_event = flagged_event | credit_event;
  assign commit_ready = s2_valid & s2_commit;
  assign commit = commit_ready & !credit_event;

  assign squash = error_event;
  assign flit_rollback = error_event;
  assign flit_commit = commit;

  // replay state
  logic [15:0] timeout_count;
  logic        timeout_reached;
  logic        timeout_repeat;

  assign timeout_reached = replay_wait & (cfg_retry_timeout != 16'd0) & (timeout_count + 16'd1 == cfg_retry_timeout);
  assign timeout_repeat = timeout_reached & !commit_ready & !error_event;

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      replay_wait <= 1'b0;
      retry_number <= '0;
      timeout_count <= '0;
      tx_retry_req <= 1'b0;
      ev_retry_timeout <= 1'b0;
    end else begin
      replay_wait <= error_event | (replay_wait & !commit);
      // an error event in replay wait repeats the request under the same number, so the number
      // cannot wrap back to the echo that flits sent before the first request still carry
      retry_number <= retry_number + RETRY_ID_WIDTH'(error_event & !replay_wait);
      if (error_event || commit_ready || timeout_reached || !replay_wait) begin
        timeout_count <= '0;
      end else begin
        timeout_count <= timeout_count + 16'd1;
      end
      tx_retry_req <= error_event | timeout_repeat;
      ev_retry_timeout <= timeout_repeat;
    end
  end

  // acknowledgement
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      expected_seq <= '0;
      tx_ack_seq <= '1;
    end else if (commit) begin
      expected_seq <= expected_seq + 1'b1;
      tx_ack_seq <= expected_seq;
    end
  end

  // peer replay state
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      tx_peer_valid <= 1'b0;
      tx_peer_ack_seq <= '0;
      tx_peer_retry_req <= 1'b0;
      tx_peer_retry_id <= '0;
    end else begin
      tx_peer_valid <= s2_valid & s2_peer;
      if (s2_valid && s2_peer) begin
        tx_peer_ack_seq <= peer_ack;
        tx_peer_retry_req <= peer_retry;
        tx_peer_retry_id <= peer_retry_id;
      end
    end
  end

  // Peer credits leave lowest sector first, from the cycle after the commit. An entry is read
  // before the next flit can overwrite it, because the j-th return comes from sector j or later.
  logic       credit_start;
  logic       credit_cancel;
  logic [6:1] credit_pending;
  logic [6:1] credit_candidates;
  logic [6:1] credit_lowest;
  logic [2:0] credit_next_channel;
  logic       credit_next_pool;
  logic [7:0] credit_next_count;

  // a credit error on sector 7 cancels the start
  assign credit_start = commit_ready;
  assign credit_cancel = credit_start & credit_event;
  assign credit_candidates = credit_start ? credit_present : credit_pending;
  assign credit_lowest = credit_candidates & (~credit_candidates + 6'd1);

  always_comb begin
    credit_next_channel = '0;
    credit_next_pool = 1'b0;
    credit_next_count = '0;
    for (int sector = 1; sector <= 6; sector++) begin
      if (credit_lowest[sector]) begin
        credit_next_channel = credit_channel[sector];
        credit_next_pool = credit_pool[sector];
        credit_next_count = credit_count[sector];
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      credit_pending <= '0;
      tx_peer_credit_valid <= 1'b0;
      tx_peer_credit_channel <= '0;
      tx_peer_credit_pool <= 1'b0;
      tx_peer_credit_count <= '0;
    end else begin
      if (credit_cancel) begin
        credit_pending <= '0;
      end else begin
        credit_pending <= credit_candidates & ~credit_lowest;
      end
      tx_peer_credit_valid <= (credit_candidates != '0) & !credit_cancel;
      tx_peer_credit_channel <= credit_next_channel;
      tx_peer_credit_pool <= credit_next_pool;
      tx_peer_credit_count <= credit_next_count;
    end
  end

  // dropped headers of the flit in flight
  logic [3:0] drop_count;
  logic [3:0] drop_total;

  assign drop_total = (s2_first ? 4'd0 : drop_count) + 4'(drop_valid);

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      drop_count <= '0;
    end else if (s2_valid) begin
      drop_count <= drop_total;
    end
  end

  // event pulses
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      ev_flit_committed <= 1'b0;
      ev_dropped_headers <= '0;
      ev_format_error <= 1'b0;
      ev_credit_error <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_sequence_error <= 1'b0;
      ev_duplicate <= 1'b0;
    end else begin
      ev_flit_committed <= commit;
      ev_dropped_headers <= commit ? drop_total : 4'd0;
      ev_format_error <= format_event;
      ev_credit_error <= credit_event & !format_event;
      ev_crc_error <= crc_event & !format_event & !credit_event;
      ev_sequence_error <= sequence_event & !format_event & !credit_event;
      ev_duplicate <= s2_valid & !replay_wait & s2_duplicate;
    end
  end

endmodule
