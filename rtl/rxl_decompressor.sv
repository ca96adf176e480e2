module rxl_decompressor
  import rxl_pkg::*;
#(
  parameter int NUM_CHANNELS = 4,
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS)
) (
  input  logic                        clk_link,
  input  logic                        link_reset,
  input  logic                        scan_en,
  input  logic                        squash,
  input  logic                        s0_valid,
  input  logic [1:0]                  s0_kind,
  input  logic [7:0]                  s0_stream,
  input  logic                        s1_valid,
  input  logic [HEADER_WIDTH-1:0]     s1_header,
  input  logic [PAYLOAD_WIDTH-1:0]    s1_payload,
  input  logic                        s1_message,
  output logic                        context_read_enable,
  output logic [6:0]                  context_read_address,
  input  logic [HEADER_WIDTH-1:0]     context_bank0,
  input  logic [HEADER_WIDTH-1:0]     context_bank1,
  output logic                        context_write_enable,
  output logic                        context_write_bank,
  output logic [6:0]                  context_write_address,
  output logic [HEADER_WIDTH-1:0]     context_write_data,
  output logic                        enq_valid,
  output logic [CHANNEL_ID_WIDTH-1:0] enq_channel,
  output logic                        enq_pool,
  output logic [HEADER_WIDTH-1:0]     enq_header,
  output logic [PAYLOAD_WIDTH-1:0]    enq_payload,
  output logic                        drop_valid,
  output logic [CHANNEL_ID_WIDTH-1:0] drop_channel,
  output logic                        drop_pool
);

  localparam int CONTEXT_WIDTH = LENGTH_MSB + 1;

  logic       s0_compressed;
  logic [7:0] s1_stream;
  logic       s1_full;

  assign s0_compressed = s0_kind == KIND_COMPRESSED;
  assign s1_stream = s1_header[STREAM_MSB:STREAM_LSB];
  assign s1_full = s1_header[KIND_MSB -: 2] == KIND_FULL;

  // context read from the input register
  assign context_read_enable = s0_valid;
  assign context_read_address = s0_stream[6:0];

  // stream valid bits
  logic [STREAM_COUNT-1:0] stream_valid;
  logic                    clear_pending;
  logic                    s1_stream_valid;
  logic                    writes_context;
  logic                    drops;
  logic                    validates;

  assign s1_stream_valid = stream_valid[s1_stream];
  assign writes_context = s1_valid & s1_message & (s1_full | s1_stream_valid);
  assign drops = s1_valid & s1_message & !s1_full & !s1_stream_valid;
  assign validates = s1_valid & s1_message & s1_full;

  // The clear is applied one edge after the error event to keep the event off 256 enables. The
  // sector in S2 in that cycle has been squashed, so no valid sector sees the delay.
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= squash;
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset || clear_pending) begin
      stream_valid <= '0;
    end else if (validates) begin
      stream_valid[s1_stream] <= 1'b1;
    end
  end

  // bypass compares one stage ahead
  logic [HEADER_WIDTH-1:0]  s2_header;
  logic                     s2_write;
  logic [CONTEXT_WIDTH-1:0] s3_context;
  logic                     same_as_s2;
  logic                     same_as_s3;
  logic                     select_s2;
  logic                     select_s3;
  logic                     select_bank0;
  logic                     select_bank1;

  assign same_as_s2 = (s0_stream == s1_stream) & writes_context;
  assign same_as_s3 = (s0_stream == s2_header[STREAM_MSB:STREAM_LSB]) & s2_write;

  // one-hot, all low for a full header so that the add takes the header's own address
  always_ff @(posedge clk_link) begin
    select_s2 <= s0_compressed & same_as_s2;
    select_s3 <= s0_compressed & !same_as_s2 & same_as_s3;
    select_bank0 <= s0_compressed & !same_as_s2 & !same_as_s3 & !s0_stream[7];
    select_bank1 <= s0_compressed & !same_as_s2 & !same_as_s3 & s0_stream[7];
  end

  // context select and rebuild
  logic [CONTEXT_WIDTH-1:0] selected;
  logic [63:0]              address_operand;
  logic [63:0]              address;
  logic [31:0]              carried_fields;
  logic [HEADER_WIDTH-1:0]  rebuilt;

  assign selected = ({CONTEXT_WIDTH{select_s2}} & s2_header[CONTEXT_WIDTH-1:0])
                 | ({CONTEXT_WIDTH{select_s3}} & s3_context)
                 | ({CONTEXT_WIDTH{select_bank0}} & context_bank0[CONTEXT_WIDTH-1:0])
                 | ({CONTEXT_WIDTH{select_bank1}} & context_bank1[CONTEXT_WIDTH-1:0]);

  assign address_operand = s1_full ? s1_header[63:0] : {{32{s1_header[DELTA_MSB]}}, s1_header[DELTA_MSB:DELTA_LSB]};

  rxl_prefix_adder #(
    .WIDTH (64)
  ) u_address_adder (
    .a   (selected[63:0]),
    .b   (address_operand),
    .sum (address)
  );

  assign carried_fields = selected[LENGTH_MSB:ATTRIBUTES_LSB] | ({32{s1_full}} & s1_header[LENGTH_MSB:ATTRIBUTES_LSB]);
  assign rebuilt = {KIND_FULL, s1_header[STREAM_MSB:TAG_LSB], carried_fields, address};

  // stage register
  logic s2_clock;
  logic s2_enable;

  assign s2_enable = s1_valid & s1_message;

  rxl_clock_gate u_s2_gate (
    .clk         (clk_link),
    .enable      (s2_enable),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  logic [PAYLOAD_WIDTH-1:0] s2_payload;

  always_ff @(posedge s2_clock) begin
    s2_header <= rebuilt;
    s2_payload <= s1_payload;
  end

  logic s2_drop;

  always_ff @(posedge clk_link) begin
    if (link_reset || squash) begin
      s2_write <= 1'b0;
      s2_drop <= 1'b0;
    end else begin
      s2_write <= writes_context;
      s2_drop <= drops;
    end
  end

  // context write and the copy for the bypass
  logic s3_clock;

  rxl_clock_gate u_s3_gate (
    .clk         (clk_link),
    .enable      (s2_write),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_context <= s2_header[CONTEXT_WIDTH-1:0];
  end

  assign context_write_enable = s2_write;
  assign context_write_bank = s2_header[STREAM_MSB];
  assign context_write_address = s2_header[STREAM_MSB-1:STREAM_LSB];
  assign context_write_data = s2_header;

  // toward the queue
  assign enq_valid = s2_write;
  assign enq_channel = s2_header[CHANNEL_LSB +: CHANNEL_ID_WIDTH];
  assign enq_pool = s2_header[POOL_BIT];
  assign enq_header = s2_header;
  assign enq_payload = s2_payload;
  assign drop_valid = s2_drop;
  assign drop_channel = s2_header[CHANNEL_LSB +: CHANNEL_ID_WIDTH];
  assign drop_pool = s2_header[POOL_BIT];

endmodule
