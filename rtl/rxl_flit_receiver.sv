module rxl_flit_receiver #(
  parameter int NUM_CHANNELS = 4,
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS)
) (
  input  logic                         clk_link,
  input  logic                         link_reset,
  input  logic                         link_ready,
  input  logic                         scan_en,
  input  logic [639:0]                 phy_data,
  input  logic                         phy_valid,
  input  logic                         phy_sof,
  input  logic [15:0]                  cfg_retry_timeout,
  output logic                         enq_valid,
  output logic [CHANNEL_ID_WIDTH-1:0]  enq_channel,
  output logic                         enq_pool,
  output logic [127:0]                 enq_header,
  output logic [511:0]                 enq_payload,
  output logic                         drop_valid,
  output logic [CHANNEL_ID_WIDTH-1:0]  drop_channel,
  output logic                         drop_pool,
  output logic                         flit_commit,
  output logic                         flit_rollback,
  input  logic                         enq_refused,
  output logic                         tx_retry_req,
  output logic [3:0]                   tx_retry_id,
  output logic [11:0]                  tx_ack_seq,
  output logic                         tx_peer_valid,
  output logic [11:0]                  tx_peer_ack_seq,
  output logic                         tx_peer_retry_req,
  output logic [3:0]                   tx_peer_retry_id,
  output logic                         tx_peer_credit_valid,
  output logic [2:0]                   tx_peer_credit_channel,
  output logic                         tx_peer_credit_pool,
  output logic [7:0]                   tx_peer_credit_count,
  output logic                         ev_flit_committed,
  output logic [3:0]                   ev_dropped_headers,
  output logic                         ev_format_error,
  output logic                         ev_credit_error,
  output logic                         ev_crc_error,
  output logic                         ev_sequence_error,
  output logic                         ev_duplicate,
  output logic                         ev_retry_request,
  output logic                         ev_retry_timeout,
  output logic                         replay_wait,
  output logic [11:0]                  expected_seq
);

  logic         squash;
  logic [3:0]   retry_number;
  logic         s0_valid;
  logic [1:0]   s0_kind;
  logic [7:0]   s0_stream;
  logic         s1_valid;
  logic [127:0] s1_header;
  logic [511:0] s1_payload;
  logic         s1_message;
  logic         s1_framed;
  logic         s1_first;
  logic         s1_last;
  logic [2:0]   s1_sector;
  logic         s1_accepted;
  logic         s1_behind;
  logic         s1_format_normal;
  logic         s1_format_replay;
  logic [31:0]  s1_crc_term;

  rxl_intake #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_intake (
    .clk_link         (clk_link),
    .link_reset       (link_reset),
    .link_ready       (link_ready),
    .scan_en          (scan_en),
    .phy_data         (phy_data),
    .phy_valid        (phy_valid),
    .phy_sof          (phy_sof),
    .squash           (squash),
    .expected_seq     (expected_seq),
    .retry_number     (retry_number),
    .s0_valid         (s0_valid),
    .s0_kind          (s0_kind),
    .s0_stream        (s0_stream),
    .s1_valid         (s1_valid),
    .s1_header        (s1_header),
    .s1_payload       (s1_payload),
    .s1_message       (s1_message),
    .s1_framed        (s1_framed),
    .s1_first         (s1_first),
    .s1_last          (s1_last),
    .s1_sector        (s1_sector),
    .s1_accepted      (s1_accepted),
    .s1_behind        (s1_behind),
    .s1_format_normal (s1_format_normal),
    .s1_format_replay (s1_format_replay),
    .s1_crc_term      (s1_crc_term)
  );

  logic         context_read_enable;
  logic [6:0]   context_read_address;
  logic [127:0] context_bank0;
  logic [127:0] context_bank1;
  logic         context_write_enable;
  logic         context_write_bank;
  logic [6:0]   context_write_address;
  logic [127:0] context_write_data;

  rxl_decompressor #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_decompressor (
    .clk_link              (clk_link),
    .link_reset            (link_reset),
    .scan_en               (scan_en),
    .squash                (squash),
    .s0_valid              (s0_valid),
    .s0_kind               (s0_kind),
    .s0_stream             (s0_stream),
    .s1_valid              (s1_valid),
    .s1_header             (s1_header),
    .s1_payload            (s1_payload),
    .s1_message            (s1_message),
    .context_read_enable   (context_read_enable),
    .context_read_address  (context_read_address),
    .context_bank0         (context_bank0),
    .context_bank1         (context_bank1),
    .context_write_enable  (context_write_enable),
    .context_write_bank    (context_write_bank),
    .context_write_address (context_write_address),
    .context_write_data    (context_write_data),
    .enq_valid             (enq_valid),
    .enq_channel           (enq_channel),
    .enq_pool              (enq_pool),
    .enq_header            (enq_header),
    .enq_payload           (enq_payload),
    .drop_valid            (drop_valid),
    .drop_channel          (drop_channel),
    .drop_pool             (drop_pool)
  );

  rxl_context_memory u_context_memory (
    .clk             (clk_link),
    .read_enable     (context_read_enable),
    .read_address    (context_read_address),
    .read_data_bank0 (context_bank0),
    .read_data_bank1 (context_bank1),
    .write_enable    (context_write_enable),
    .write_bank      (context_write_bank),
    .write_address   (context_write_address),
    .write_data      (context_write_data)
  );

  rxl_link_control u_link_control (
    .clk_link               (clk_link),
    .link_reset             (link_reset),
    .cfg_retry_timeout      (cfg_retry_timeout),
    .s1_valid               (s1_valid),
    .s1_header              (s1_header),
    .s1_framed              (s1_framed),
    .s1_first               (s1_first),
    .s1_last                (s1_last),
    .s1_sector              (s1_sector),
    .s1_accepted            (s1_accepted),
    .s1_behind              (s1_behind),
    .s1_format_normal       (s1_format_normal),
    .s1_format_replay       (s1_format_replay),
    .s1_crc_term            (s1_crc_term),
    .enq_valid              (enq_valid),
    .drop_valid             (drop_valid),
    .enq_refused            (enq_refused),
    .squash                 (squash),
    .flit_commit            (flit_commit),
    .flit_rollback          (flit_rollback),
    .retry_number           (retry_number),
    .expected_seq           (expected_seq),
    .replay_wait            (replay_wait),
    .tx_retry_req           (tx_retry_req),
    .tx_ack_seq             (tx_ack_seq),
    .tx_peer_valid          (tx_peer_valid),
    .tx_peer_ack_seq        (tx_peer_ack_seq),
    .tx_peer_retry_req      (tx_peer_retry_req),
    .tx_peer_retry_id       (tx_peer_retry_id),
    .tx_peer_credit_valid   (tx_peer_credit_valid),
    .tx_peer_credit_channel (tx_peer_credit_channel),
    .tx_peer_credit_pool    (tx_peer_credit_pool),
    .tx_peer_credit_count   (tx_peer_credit_count),
    .ev_flit_committed      (ev_flit_committed),
    .ev_dropped_headers     (ev_dropped_headers),
    .ev_format_error        (ev_format_error),
    .ev_credit_error        (ev_credit_error),
    .ev_crc_error           (ev_crc_error),
    .ev_sequence_error      (ev_sequence_error),
    .ev_duplicate           (ev_duplicate),
    .ev_retry_timeout       (ev_retry_timeout)
  );

  assign tx_retry_id = retry_number;
  assign ev_retry_request = tx_retry_req;

endmodule
