module rxl_message_queue #(
  parameter int NUM_CHANNELS = 4,
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS)
) (
  input  logic                                 clk_link,
  input  logic                                 link_reset,
  input  logic                                 link_ready,
  input  logic                                 scan_en,
  input  logic                                 enq_valid,
  input  logic [CHANNEL_ID_WIDTH-1:0]          enq_channel,
  input  logic                                 enq_pool,
  input  logic [127:0]                         enq_header,
  input  logic [511:0]                         enq_payload,
  input  logic                                 drop_valid,
  input  logic [CHANNEL_ID_WIDTH-1:0]          drop_channel,
  input  logic                                 drop_pool,
  input  logic                                 flit_commit,
  input  logic                                 flit_rollback,
  output logic                                 enq_refused,
  input  logic [NUM_CHANNELS-1:0][7:0]         cfg_res_credits,
  input  logic [7:0]                           cfg_shared_credits,
  input  logic [NUM_CHANNELS-1:0][7:0]         cfg_bridge_credits,
  output logic                                 br_valid,
  input  logic                                 br_ready,
  output logic [639:0]                         br_data,
  output logic [CHANNEL_ID_WIDTH-1:0]          br_channel,
  input  logic [NUM_CHANNELS-1:0]              br_credit,
  output logic                                 tx_credit_valid,
  output logic [CHANNEL_ID_WIDTH-1:0]          tx_credit_channel,
  output logic                                 tx_credit_pool,
  output logic [7:0]                           tx_credit_count
);

  import rxl_pkg::*;

  logic allocate;
  logic free_empty;
  logic [ENTRY_WIDTH-1:0] allocate_entry;
  logic [NUM_CHANNELS-1:0] committed_ready;
  logic [NUM_CHANNELS-1:0] pick;
  logic read_valid;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [CHANNEL_ID_WIDTH-1:0] read_channel;
  logic read_pool;
  logic [SECTOR_WIDTH-1:0] read_data;

  // credit check and allocation in S3
  rxl_steering #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_steering (
    .clk_link           (clk_link),
    .link_reset         (link_reset),
    .link_ready         (link_ready),
    .enq_valid          (enq_valid),
    .enq_channel        (enq_channel),
    .enq_pool           (enq_pool),
    .flit_commit        (flit_commit),
    .flit_rollback      (flit_rollback),
    .cfg_res_credits    (cfg_res_credits),
    .cfg_shared_credits (cfg_shared_credits),
    .free_empty         (free_empty),
    .release_valid      (read_valid),
    .release_channel    (read_channel),
    .release_pool       (read_pool),
    .enq_refused        (enq_refused),
    .allocate           (allocate)
  );

  // free list and channel lists
  rxl_queue_manager #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_queue_manager (
    .clk_link         (clk_link),
    .link_reset       (link_reset),
    .allocate         (allocate),
    .allocate_channel (enq_channel),
    .allocate_pool    (enq_pool),
    .flit_commit      (flit_commit),
    .flit_rollback    (flit_rollback),
    .allocate_entry   (allocate_entry),
    .free_empty       (free_empty),
    .committed_ready  (committed_ready),
    .pick             (pick),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .read_channel     (read_channel),
    .read_pool        (read_pool)
  );

  // written in S3, read in S5
  rxl_queue_memory u_queue_memory (
    .clk_link      (clk_link),
    .write_enable  (allocate),
    .write_address (allocate_entry),
    .write_data    ({enq_header, enq_payload}),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (read_data)
  );

  // prefetch, staging and bridge side
  rxl_output_arbiter #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_output_arbiter (
    .clk_link           (clk_link),
    .link_reset         (link_reset),
    .link_ready         (link_ready),
    .scan_en            (scan_en),
    .committed_ready    (committed_ready),
    .pick               (pick),
    .read_data          (read_data),
    .cfg_bridge_credits (cfg_bridge_credits),
    .br_valid           (br_valid),
    .br_ready           (br_ready),
    .br_data            (br_data),
    .br_channel         (br_channel),
    .br_credit          (br_credit)
  );

  // returns toward the far transmitter
  rxl_credit_return #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_credit_return (
    .clk_link          (clk_link),
    .link_reset        (link_reset),
    .release_valid     (read_valid),
    .release_channel   (read_channel),
    .release_pool      (read_pool),
    .drop_valid        (drop_valid),
    .drop_channel      (drop_channel),
    .drop_pool         (drop_pool),
    .flit_commit       (flit_commit),
    .flit_rollback     (flit_rollback),
    .tx_credit_valid   (tx_credit_valid),
    .tx_credit_channel (tx_credit_channel),
    .tx_credit_pool    (tx_credit_pool),
    .tx_credit_count   (tx_credit_count)
  );

endmodule
