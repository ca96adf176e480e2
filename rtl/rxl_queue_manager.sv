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

  logic commit;

  assign commit = flit_commit && !flit_rollback;

  // free list
  entry_t [QUEUE_DEPTH-1:0] free_list;
  pointer_t free_write;
  pointer_t committed_read;
  pointer_t speculative_read;
  logic free_wrapped;
  logic slot_written;
  entry_t read_slot;

  // a slot not yet written since reset holds its own index, so the list needs no reset;
  // the write pointer starts at 128 and its low bits count the slots written so far
  assign read_slot = speculative_read[ENTRY_WIDTH-1:0];
  assign slot_written = free_wrapped || (free_write[ENTRY_WIDTH-1:0] > read_slot);
  assign allocate_entry = slot_written ? free_list[read_slot] : read_slot;
  assign free_empty = speculative_read == free_write;

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      free_write <= pointer_t'(QUEUE_DEPTH);
      free_wrapped <= 1'b0;
      committed_read <= '0;
      speculative_read <= '0;
    end else begin
      if (read_valid) begin
        free_write <= free_write + 1'b1;
      end
      if (read_valid && (free_write == '1)) begin
        free_wrapped <= 1'b1;
      end
      if (flit_rollback) begin
        speculative_read <= committed_read;
      end else if (allocate) begin
        speculative_read <= speculative_read + 1'b1;
      end
      if (commit) begin
        committed_read <= speculative_read + pointer_t'(allocate);
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (read_valid) begin
      free_list[free_write[ENTRY_WIDTH-1:0]] <= read_entry;
    end
  end

  // per-channel lists
  entry_t [QUEUE_DEPTH-1:0] next_entry;
  logic [QUEUE_DEPTH-1:0] entry_pool;
  entry_t [NUM_CHANNELS-1:0] head;
  entry_t [NUM_CHANNELS-1:0] committed_tail;
  entry_t [NUM_CHANNELS-1:0] write_tail;
  pointer_t [NUM_CHANNELS-1:0] committed_count;
  pointer_t [NUM_CHANNELS-1:0] speculative_count;

  logic [NUM_CHANNELS-1:0] allocate_here;
  logic [NUM_CHANNELS-1:0] list_empty;
  pointer_t [NUM_CHANNELS-1:0] count_after_pick;
  pointer_t [NUM_CHANNELS-1:0] speculative_after;
  entry_t [NUM_CHANNELS-1:0] write_tail_after;
  entry_t pick_entry;
  entry_t pick_successor;
  entry_t link_tail;
  logic link_write;
  logic [CHANNEL_ID_WIDTH-1:0] pick_channel;

  // a list is empty once a pick in the same cycle has taken its last entry
  always_comb begin
    pick_entry = '0;
    pick_channel = '0;
    link_tail = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      allocate_here[c] = allocate && (allocate_channel == CHANNEL_ID_WIDTH'(c));
      count_after_pick[c] = committed_count[c] - pointer_t'(pick[c]);
      speculative_after[c] = speculative_count[c] + pointer_t'(allocate_here[c]);
      list_empty[c] = (count_after_pick[c] == '0) && (speculative_count[c] == '0);
      write_tail_after[c] = allocate_here[c] ? allocate_entry : write_tail[c];
      committed_ready[c] = committed_count[c] != '0;
      if (pick[c]) begin
        pick_entry = pick_entry | head[c];
        pick_channel = pick_channel | CHANNEL_ID_WIDTH'(c);
      end
      if (allocate_here[c]) begin
        link_tail = link_tail | write_tail[c];
      end
    end
  end

  assign link_write = |(allocate_here & ~list_empty);
  assign pick_successor = next_entry[pick_entry];

  // no reset: a next pointer or pool bit is written before it is read
  always_ff @(posedge clk_link) begin
    if (link_write) begin
      next_entry[link_tail] <= allocate_entry;
    end
    if (allocate) begin
      entry_pool[allocate_entry] <= allocate_pool;
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      head <= '0;
      committed_tail <= '0;
      write_tail <= '0;
      committed_count <= '0;
      speculative_count <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (allocate_here[c] && list_empty[c]) begin
          head[c] <= allocate_entry;
        end else if (pick[c]) begin
          head[c] <= pick_successor;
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
    end else begin
      read_valid <= |pick;
      if (|pick) begin
        read_entry <= pick_entry;
        read_channel <= pick_channel;
      end
    end
  end

  assign read_pool = entry_pool[read_entry];

endmodule
