module rxl_staging_buffer (
  input  logic                                  clk_link,
  input  logic                                  link_reset,
  input  logic                                  scan_en,
  input  logic                                  reserve,
  input  logic                                  pop,
  input  logic [rxl_pkg::SECTOR_WIDTH-1:0]      fill_data,
  output logic                                  can_reserve,
  output logic                                  staged,
  output logic [rxl_pkg::SECTOR_WIDTH-1:0]      staged_data
);

  import rxl_pkg::*;

  localparam int SLOTS = STAGING_DEPTH;

  typedef logic [SLOTS-1:0] slots_t;

  // one-hot slot pointers and per-slot state
  slots_t reserve_slot;
  slots_t pop_slot;
  slots_t reserved;
  slots_t full;
  slots_t read_slot;
  slots_t fill_slot;
  slots_t reserve_mask;
  slots_t pop_mask;
  slots_t pop_slot_rotated;
  slots_t full_filled;

  assign reserve_mask = reserve ? reserve_slot : '0;
  assign pop_mask = pop ? pop_slot : '0;
  assign can_reserve = !(|(reserved & reserve_slot));
  assign pop_slot_rotated = {pop_slot[SLOTS-2:0], pop_slot[SLOTS-1]};
  assign full_filled = full | fill_slot;

  // a slot freed by a pop is seen free in the next cycle; staged has its own flop so that
  // the arbiter's request does not wait for the 640-load pop pointer, and the late pop only
  // selects between its two values
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      reserve_slot <= slots_t'(1);
      pop_slot <= slots_t'(1);
      reserved <= '0;
      full <= '0;
      staged <= 1'b0;
      read_slot <= '0;
      fill_slot <= '0;
    end else begin
      if (reserve) begin
        reserve_slot <= {reserve_slot[SLOTS-2:0], reserve_slot[SLOTS-1]};
      end
      if (pop) begin
        pop_slot <= pop_slot_rotated;
        staged <= |(full_filled & pop_slot_rotated);
      end else begin
        staged <= |(full_filled & pop_slot);
      end
      reserved <= (reserved | reserve_mask) & ~pop_mask;
      full <= full_filled & ~pop_mask;
      read_slot <= reserve_mask;
      fill_slot <= read_slot;
    end
  end

  // slot storage, loaded from the queue read data in S6
  logic [SLOTS-1:0][SECTOR_WIDTH-1:0] slot_data;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic [SECTOR_WIDTH-1:0] data;

    rxl_clock_gate u_slot_gate (
      .clk         (clk_link),
      .enable      (fill_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= fill_data;
    end

    assign slot_data[s] = data;
  end

  // 4:1 read on the registered one-hot pointer
  always_comb begin
    staged_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      staged_data = staged_data | (slot_data[s] & {SECTOR_WIDTH{pop_slot[s]}});
    end
  end

endmodule
