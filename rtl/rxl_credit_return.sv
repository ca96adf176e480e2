module rxl_credit_return #(
  parameter int NUM_CHANNELS = 4,
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS)
) (
  input  logic                                  clk_link,
  input  logic                                  link_reset,
  input  logic                                  release_valid,
  input  logic [CHANNEL_ID_WIDTH-1:0]           release_channel,
  input  logic                                  release_pool,
  input  logic                                  drop_valid,
  input  logic [CHANNEL_ID_WIDTH-1:0]           drop_channel,
  input  logic                                  drop_pool,
  input  logic                                  flit_commit,
  input  logic                                  flit_rollback,
  output logic                                  tx_credit_valid,
  output logic [CHANNEL_ID_WIDTH-1:0]           tx_credit_channel,
  output logic                                  tx_credit_pool,
  output logic [7:0]                            tx_credit_count
);

  // one counter per channel and pool, index 2 * channel + pool
  localparam int POOLS = 2 * NUM_CHANNELS;
  localparam int DROP_WIDTH = 4;

  typedef logic [7:0] count_t;
  typedef logic [DROP_WIDTH-1:0] drop_t;

  logic commit;

  assign commit = flit_commit && !flit_rollback;

  count_t [POOLS-1:0] pending;
  drop_t [POOLS-1:0] dropped;
  logic [POOLS-1:0] release_here;
  logic [POOLS-1:0] drop_here;
  logic [POOLS-1:0] request;
  logic [POOLS-1:0] grant;
  count_t [POOLS-1:0] pending_kept;
  count_t [POOLS-1:0] pending_committed;
  count_t grant_count;
  logic [CHANNEL_ID_WIDTH-1:0] grant_channel;
  logic grant_pool;

  always_comb begin
    grant_count = '0;
    grant_channel = '0;
    grant_pool = 1'b0;
    for (int k = 0; k < POOLS; k++) begin
      release_here[k] = release_valid && ({release_channel, release_pool} == (CHANNEL_ID_WIDTH + 1)'(k));
      drop_here[k] = drop_valid && ({drop_channel, drop_pool} == (CHANNEL_ID_WIDTH + 1)'(k));
      pending_kept[k] = (grant[k] ? '0 : pending[k]) + count_t'(release_here[k]);
      pending_committed[k] = pending_kept[k] + count_t'(dropped[k]) + count_t'(drop_here[k]);
      request[k] = pending[k] != '0;
      if (grant[k]) begin
        grant_count = grant_count | pending[k];
        grant_channel = grant_channel | CHANNEL_ID_WIDTH'(k / 2);
        grant_pool = grant_pool | k[0];
      end
    end
  end

  rxl_round_robin #(
    .WIDTH (POOLS)
  ) u_return_order (
    .clk_link   (clk_link),
    .link_reset (link_reset),
    .request    (request),
    .advance    (1'b1),
    .grant      (grant)
  );

  // a credit counted in the cycle its pool's count leaves stays pending; commit and
  // rollback arrive late, so they only select
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      pending <= '0;
      dropped <= '0;
    end else begin
      for (int k = 0; k < POOLS; k++) begin
        pending[k] <= commit ? pending_committed[k] : pending_kept[k];
        if (flit_commit || flit_rollback) begin
          dropped[k] <= '0;
        end else begin
          dropped[k] <= dropped[k] + drop_t'(drop_here[k]);
        end
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      tx_credit_valid <= 1'b0;
      tx_credit_channel <= '0;
      tx_credit_pool <= 1'b0;
      tx_credit_count <= '0;
    end else begin
      tx_credit_valid <= |request;
      if (|request) begin
        tx_credit_channel <= grant_channel;
        tx_credit_pool <= grant_pool;
        tx_credit_count <= grant_count;
      end
    end
  end

endmodule
