module rxl_queue_manager #(
  parameter int NUM_CHANNELS = 4,
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS)
) (
  input  logic                                  clk_link,
  input  logic                                  link_reset,
  input  logic                                  allocate,
  input  logic [CHANNEL_ID_WIDTH-1:0]           allocate_channel,
  input  logic                                  allocate_pool,
  input  logic                                  flit_commit,
  input  logic                                  flit_rollback,
  output logic [rxl_pkg::ENTRY_WIDTH-1:0]       allocate_entry,
  output logic                                  free_empty,
  output logic [NUM_CHANNELS-1:0]               committed_ready,
  input  logic [NUM_CHANNELS-1:0]               pick,
  output logic                                  read_valid,
  output logic [rxl_pkg::ENTRY_WIDTH-1:0]       read_entry,
  output logic [CHANNEL_ID_WIDTH-1:0]           read_channel,
  output logic                                  read_pool
);

  import rxl_pkg::*;

  localparam int POINTER_WIDTH = ENTRY_WIDTH + 1;

  typedef logic [ENTRY_WIDTH-1:0] entry_t;
  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  // a link names the next entry and the pool that paid for it
  typedef struct packed {
    logic pool;
    entry_t entry;
  } link_t;

  logic commit;

  assign commit = flit_commit && !flit_rollback;

  // free list
  entry_t [QUEUE_DEPTH-1:0] free_list;
  pointer_t free_write;
  pointer_t free_write_next;
  pointer_t committed_read;
  pointer_t speculative_read;
  pointer_t following_read;

  assign free_write_next = free_write + pointer_t'(read_valid);
  assign following_read = speculative_read + 1'b1;

  // the entries at both read pointers are kept in flops so that allocation starts from a
  // register; a release written into one of their slots in this cycle is bypassed
  entry_t free_head;
  entry_t free_committed_head;
  entry_t free_following;
  entry_t head_now;
  entry_t following_now;
  entry_t committed_now;
  entry_t head_advance;

  assign free_following = free_list[following_read[ENTRY_WIDTH-1:0]];
  assign head_now = (read_valid && (speculative_read == free_write)) ? read_entry : free_head;
  assign following_now = (read_valid && (following_read == free_write)) ? read_entry : free_following;
  assign committed_now = (read_valid && (committed_read == free_write)) ? read_entry : free_committed_head;
  assign head_advance = allocate ? following_now : head_now;
  assign allocate_entry = free_head;

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      free_write <= pointer_t'(QUEUE_DEPTH);
      committed_read <= '0;
      speculative_read <= '0;
      free_head <= '0;
      free_committed_head <= '0;
      free_empty <= 1'b0;
    end else begin
      free_write <= free_write_next;

      if (flit_rollback) begin
        speculative_read <= committed_read;
        free_head <= committed_now;
      end else begin
        speculative_read <= speculative_read + pointer_t'(allocate);
        free_head <= head_advance;
      end

      if (commit) begin
        committed_read <= speculative_read + pointer_t'(allocate);
        free_committed_head <= head_advance;
      end else begin
        free_committed_head <= committed_now;
      end

      // empty flag registered so the credit check starts from a flop
      if (flit_rollback) begin
        free_empty <= committed_read == free_write_next;
      end else if (allocate) begin
        free_empty <= following_read == free_write_next;
      end else begin
        free_empty <= speculative_read == free_write_next;
      end
    end
  end

  // entries 0 to 127 in order after reset
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        free_list[i] <= entry_t'(i);
      end
    end else if (read_valid) begin
      free_list[free_write[ENTRY_WIDTH-1:0]] <= read_entry;
    end
  end

  // per-channel lists
  link_t [QUEUE_DEPTH-1:0] next_link;
  entry_t [NUM_CHANNELS-1:0] head;
  logic [NUM_CHANNELS-1:0] head_pool;
  entry_t [NUM_CHANNELS-1:0] committed_tail;
  entry_t [NUM_CHANNELS-1:0] write_tail;
  pointer_t [NUM_CHANNELS-1:0] committed_count;
  pointer_t [NUM_CHANNELS-1:0] speculative_count;

  logic [NUM_CHANNELS-1:0] allocate_here;
  logic [NUM_CHANNELS-1:0] list_idle;
  logic [NUM_CHANNELS-1:0] list_empty;
  pointer_t [NUM_CHANNELS-1:0] count_after_pick;
  pointer_t [NUM_CHANNELS-1:0] speculative_after;
  entry_t [NUM_CHANNELS-1:0] write_tail_after;
  entry_t pick_entry;
  logic pick_pool;
  link_t pick_successor;
  entry_t link_tail;
  logic link_write;
  logic [CHANNEL_ID_WIDTH-1:0] pick_channel;

  // a list is empty once a pick in the same cycle has taken its last entry; the link write
  // only looks at the list before the pick, because a picked entry's link is never read again
  always_comb begin
    pick_entry = '0;
    pick_pool = 1'b0;
    pick_channel = '0;
    link_tail = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      allocate_here[c] = allocate && (allocate_channel == CHANNEL_ID_WIDTH'(c));
      count_after_pick[c] = committed_count[c] - pointer_t'(pick[c]);
      speculative_after[c] = speculative_count[c] + pointer_t'(allocate_here[c]);
      list_idle[c] = (committed_count[c] == '0) && (speculative_count[c] == '0);
      list_empty[c] = (count_after_pick[c] == '0) && (speculative_count[c] == '0);
      write_tail_after[c] = allocate_here[c] ? allocate_entry : write_tail[c];
      committed_ready[c] = committed_count[c] != '0;
      if (pick[c]) begin
        pick_entry = pick_entry | head[c];
        pick_pool = pick_pool | head_pool[c];
        pick_channel = pick_channel | CHANNEL_ID_WIDTH'(c);
      end
      if (allocate_here[c]) begin
        link_tail = link_tail | write_tail[c];
      end
    end
  end

  assign link_write = |(allocate_here & ~list_idle);
  assign pick_successor = next_link[pick_entry];

  // no reset: a link is written before it is read
  always_ff @(posedge clk_link) begin
    if (link_write) begin
      next_link[link_tail] <= '{pool: allocate_pool, entry: allocate_entry};
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      head <= '0;
      head_pool <= '0;
      committed_tail <= '0;
      write_tail <= '0;
      committed_count <= '0;
      speculative_count <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (allocate_here[c] && list_empty[c]) begin
          head[c] <= allocate_entry;
          head_pool[c] <= allocate_pool;
        end else if (pick[c]) begin
          head[c] <= pick_successor.entry;
          head_pool[c] <= pick_successor.pool;
        end

        if (flit_rollback) begin
          write_tail[c] <= committed_tail[c];
          committed_count[c] <= count_after_pick[c];
          speculative_count[c] <= '0;
        end else if (commit) begin
          write_tail[c] <= write_tail_after[c];
          committed_tail[c] <= write_tail_after[c];
          committed_count[c] <= count_after_pick[c] + speculative_after[c];
          speculative_count[c] <= '0;
        end else begin
          write_tail[c] <= write_tail_after[c];
          committed_count[c] <= count_after_pick[c];
          speculative_count[c] <= speculative_after[c];
        end
      end
    end
  end

  // read address toward the queue memory
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      read_valid <= 1'b0;
      read_entry <= '0;
      read_channel <= '0;
      read_pool <= 1'b0;
    end else begin
      read_valid <= |pick;
      if (|pick) begin
        read_entry <= pick_entry;
        read_channel <= pick_channel;
        read_pool <= pick_pool;
      end
    end
  end

endmodule
