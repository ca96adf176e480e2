module dalesman_rxl #(
  parameter int NUM_CHANNELS = 3,
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS)
) (
  input  logic                         clk_link,
  input  logic                         rst_link_n,
  input  logic [639:0]                 phy_data,
  input  logic                         phy_valid,
  input  logic                         phy_sof,
  output logic                         br_valid,
  input  logic                         br_ready,
  output logic [639:0]                 br_data,
  output logic [CHANNEL_ID_WIDTH-1:0]  br_channel,
  input  logic [NUM_CHANNELS-1:0]      br_credit,
  output logic                         tx_rx_ready,
  output logic                         tx_retry_req,
  output logic [3:0]                   tx_retry_id,
  output logic [11:0]                  tx_ack_seq,
  output logic                         tx_credit_valid,
  output logic [CHANNEL_ID_WIDTH-1:0]  tx_credit_channel,
  output logic                         tx_credit_pool,
  output logic [7:0]                   tx_credit_count,
  output logic                         tx_peer_valid,
  output logic [11:0]                  tx_peer_ack_seq,
  output logic                         tx_peer_retry_req,
  output logic [3:0]                   tx_peer_retry_id,
  output logic                         tx_peer_credit_valid,
  output logic [2:0]                   tx_peer_credit_channel,
  output logic                         tx_peer_credit_pool,
  output logic [7:0]                   tx_peer_credit_count,
  input  logic                         clk_fabric,
  input  logic                         ahb_hresetn,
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
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [19:0]                  scan_in,
  output logic [19:0]                  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // link reset
  logic link_reset;

  rxl_reset_sync u_link_reset_sync (
    .clk       (clk_link),
    .reset_n   (rst_link_n),
    .test_mode (test_mode),
    .reset     (link_reset)
  );

  // configuration in use
  logic                         link_ready;
  logic [15:0]                  cfg_retry_timeout;
  logic [NUM_CHANNELS-1:0][7:0] cfg_res_credits;
  logic [7:0]                   cfg_shared_credits;
  logic [NUM_CHANNELS-1:0][7:0] cfg_bridge_credits;

  assign tx_rx_ready = link_ready;

  // front end to queue
  logic                        enq_valid;
  logic [CHANNEL_ID_WIDTH-1:0] enq_channel;
  logic                        enq_pool;
  logic [127:0]                enq_header;
  logic [511:0]                enq_payload;
  logic                        drop_valid;
  logic [CHANNEL_ID_WIDTH-1:0] drop_channel;
  logic                        drop_pool;
  logic                        flit_commit;
  logic                        flit_rollback;
  logic                        enq_refused;

  // events and status
  logic        ev_flit_committed;
  logic [3:0]  ev_dropped_headers;
  logic        ev_format_error;
  logic        ev_credit_error;
  logic        ev_crc_error;
  logic        ev_sequence_error;
  logic        ev_duplicate;
  logic        ev_retry_request;
  logic        ev_retry_timeout;
  logic        replay_wait;
  logic [11:0] expected_seq;

  rxl_flit_receiver #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_receiver (
    .clk_link               (clk_link),
    .link_reset             (link_reset),
    .link_ready             (link_ready),
    .scan_en                (scan_en),
    .phy_data               (phy_data),
    .phy_valid              (phy_valid),
    .phy_sof                (phy_sof),
    .cfg_retry_timeout      (cfg_retry_timeout),
    .enq_valid              (enq_valid),
    .enq_channel            (enq_channel),
    .enq_pool               (enq_pool),
    .enq_header             (enq_header),
    .enq_payload            (enq_payload),
    .drop_valid             (drop_valid),
    .drop_channel           (drop_channel),
    .drop_pool              (drop_pool),
    .flit_commit            (flit_commit),
    .flit_rollback          (flit_rollback),
    .enq_refused            (enq_refused),
    .tx_retry_req           (tx_retry_req),
    .tx_retry_id            (tx_retry_id),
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
    .ev_retry_request       (ev_retry_request),
    .ev_retry_timeout       (ev_retry_timeout),
    .replay_wait            (replay_wait),
    .expected_seq           (expected_seq)
  );

  rxl_message_queue #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_queue (
    .clk_link           (clk_link),
    .link_reset         (link_reset),
    .link_ready         (link_ready),
    .scan_en            (scan_en),
    .enq_valid          (enq_valid),
    .enq_channel        (enq_channel),
    .enq_pool           (enq_pool),
    .enq_header         (enq_header),
    .enq_payload        (enq_payload),
    .drop_valid         (drop_valid),
    .drop_channel       (drop_channel),
    .drop_pool          (drop_pool),
    .flit_commit        (flit_commit),
    .flit_rollback      (flit_rollback),
    .enq_refused        (enq_refused),
    .cfg_res_credits    (cfg_res_credits),
    .cfg_shared_credits (cfg_shared_credits),
    .cfg_bridge_credits (cfg_bridge_credits),
    .br_valid           (br_valid),
    .br_ready           (br_ready),
    .br_data            (br_data),
    .br_channel         (br_channel),
    .br_credit          (br_credit),
    .tx_credit_valid    (tx_credit_valid),
    .tx_credit_channel  (tx_credit_channel),
    .tx_credit_pool     (tx_credit_pool),
    .tx_credit_count    (tx_credit_count)
  );

  // handshake signals, each passed through its own synchroniser
  logic config_request;
  logic config_request_fabric;
  logic config_acknowledge;
  logic config_acknowledge_link;
  logic read_request;
  logic read_request_link;
  logic read_acknowledge;
  logic read_acknowledge_fabric;
  logic link_ready_fabric;

  // held data, sampled only under the handshakes
  logic [15:0]                  hold_retry_timeout;
  logic [NUM_CHANNELS-1:0][7:0] hold_res_credits;
  logic [7:0]                   hold_shared_credits;
  logic [NUM_CHANNELS-1:0][7:0] hold_bridge_credits;
  logic [5:0]                   read_address;
  logic [31:0]                  read_data;

  rxl_register_port #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_register_port (
    .clk_fabric          (clk_fabric),
    .ahb_hresetn         (ahb_hresetn),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .link_ready          (link_ready_fabric),
    .config_request      (config_request_fabric),
    .config_acknowledge  (config_acknowledge),
    .hold_retry_timeout  (hold_retry_timeout),
    .hold_res_credits    (hold_res_credits),
    .hold_shared_credits (hold_shared_credits),
    .hold_bridge_credits (hold_bridge_credits),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_acknowledge    (read_acknowledge_fabric),
    .read_data           (read_data)
  );

  rxl_register_link #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_register_link (
    .clk_link            (clk_link),
    .link_reset          (link_reset),
    .scan_en             (scan_en),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge_link),
    .hold_retry_timeout  (hold_retry_timeout),
    .hold_res_credits    (hold_res_credits),
    .hold_shared_credits (hold_shared_credits),
    .hold_bridge_credits (hold_bridge_credits),
    .link_ready          (link_ready),
    .cfg_retry_timeout   (cfg_retry_timeout),
    .cfg_res_credits     (cfg_res_credits),
    .cfg_shared_credits  (cfg_shared_credits),
    .cfg_bridge_credits  (cfg_bridge_credits),
    .read_request        (read_request_link),
    .read_address        (read_address),
    .read_acknowledge    (read_acknowledge),
    .read_data           (read_data),
    .ev_flit_committed   (ev_flit_committed),
    .ev_dropped_headers  (ev_dropped_headers),
    .ev_format_error     (ev_format_error),
    .ev_credit_error     (ev_credit_error),
    .ev_crc_error        (ev_crc_error),
    .ev_sequence_error   (ev_sequence_error),
    .ev_duplicate        (ev_duplicate),
    .ev_retry_request    (ev_retry_request),
    .ev_retry_timeout    (ev_retry_timeout),
    .replay_wait         (replay_wait),
    .expected_seq        (expected_seq),
    .retry_id            (tx_retry_id)
  );

  // link to fabric
  rxl_sync u_sync_config_request (
    .clk      (clk_fabric),
    .data_in  (config_request),
    .data_out (config_request_fabric)
  );

  rxl_sync u_sync_read_acknowledge (
    .clk      (clk_fabric),
    .data_in  (read_acknowledge),
    .data_out (read_acknowledge_fabric)
  );

  rxl_sync u_sync_link_ready (
    .clk      (clk_fabric),
    .data_in  (link_ready),
    .data_out (link_ready_fabric)
  );

  // fabric to link
  rxl_sync u_sync_config_acknowledge (
    .clk      (clk_link),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_link)
  );

  rxl_sync u_sync_read_request (
    .clk      (clk_link),
    .data_in  (read_request),
    .data_out (read_request_link)
  );

endmodule
