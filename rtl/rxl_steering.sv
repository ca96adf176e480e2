module rxl_steering #(
  parameter int NUM_CHANNELS = 4,
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS)
) (
  input  logic                                  clk_link,
  input  logic                                  link_reset,
  input  logic                                  link_ready,
  input  logic                                  enq_valid,
  input  logic [CHANNEL_ID_WIDTH-1:0]           enq_channel,
  input  logic                                  enq_pool,
  input  logic                                  flit_commit,
  input  logic                                  flit_rollback,
  input  logic [NUM_CHANNELS-1:0][7:0]          cfg_res_credits,
  input  logic [7:0]                            cfg_shared_credits,
  input  logic                                  free_empty,
  input  logic                                  release_valid,
  input  logic [CHANNEL_ID_WIDTH-1:0]           release_channel,
  input  logic                                  release_pool,
  output logic                                  enq_refused,
  output logic                                  allocate
);

  typedef logic [7:0] credit_t;

  logic commit;

  assign commit = flit_commit && !flit_rollback;

  // credits left per pool, as the flit in flight sees them and as last committed
  credit_t [NUM_CHANNELS-1:0] reserved_available;
  credit_t [NUM_CHANNELS-1:0] reserved_committed;
  credit_t shared_available;
  credit_t shared_committed;

  // credit check
  logic credit_missing;

  always_comb begin
    credit_missing = 1'b1;
    if (enq_pool) begin
      credit_missing = shared_available == '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (enq_channel == CHANNEL_ID_WIDTH'(c)) begin
          credit_missing = reserved_available[c] == '0;
        end
      end
    end
  end

  // allocate ignores flit_rollback, which arrives late; a rollback in the same cycle restores
  // every count and pointer, and the entry it wrote stays free and unread
  assign enq_refused = enq_valid && (free_empty || credit_missing);
  assign allocate = enq_valid && !free_empty && !credit_missing;

  // credit counters
  logic [NUM_CHANNELS-1:0] reserved_take;
  logic [NUM_CHANNELS-1:0] reserved_give;
  credit_t [NUM_CHANNELS-1:0] reserved_after;
  logic shared_take;
  logic shared_give;
  credit_t shared_after;

  always_comb begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      reserved_take[c] = allocate && !enq_pool && (enq_channel == CHANNEL_ID_WIDTH'(c));
      reserved_give[c] = release_valid && !release_pool && (release_channel == CHANNEL_ID_WIDTH'(c));
      reserved_after[c] = reserved_available[c] - credit_t'(reserved_take[c]) + credit_t'(reserved_give[c]);
    end
    shared_take = allocate && enq_pool;
    shared_give = release_valid && release_pool;
    shared_after = shared_available - credit_t'(shared_take) + credit_t'(shared_give);
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      reserved_available <= '0;
      reserved_committed <= '0;
      shared_available <= '0;
      shared_committed <= '0;
    end else if (!link_ready) begin
      reserved_available <= cfg_res_credits;
      reserved_committed <= cfg_res_credits;
      shared_available <= cfg_shared_credits;
      shared_committed <= cfg_shared_credits;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (flit_rollback) begin
          reserved_available[c] <= reserved_committed[c] + credit_t'(reserved_give[c]);
        end else begin
          reserved_available[c] <= reserved_after[c];
        end
        if (commit) begin
          reserved_committed[c] <= reserved_after[c];
        end else begin
          reserved_committed[c] <= reserved_committed[c] + credit_t'(reserved_give[c]);
        end
      end

      if (flit_rollback) begin
        shared_available <= shared_committed + credit_t'(shared_give);
      end else begin
        shared_available <= shared_after;
      end
      if (commit) begin
        shared_committed <= shared_after;
      end else begin
        shared_committed <= shared_committed + credit_t'(shared_give);
      end
    end
  end

endmodule
