module rxl_intake
  import rxl_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                      clk_link,
  input  logic                      link_reset,
  input  logic                      link_ready,
  input  logic                      scan_en,
  input  logic [SECTOR_WIDTH-1:0]   phy_data,
  input  logic                      phy_valid,
  input  logic                      phy_sof,
  input  logic                      squash,
  input  logic [SEQ_WIDTH-1:0]      expected_seq,
  input  logic [RETRY_ID_WIDTH-1:0] retry_number,
  output logic                      s0_valid,
  output logic [1:0]                s0_kind,
  output logic [7:0]                s0_stream,
  output logic                      s1_valid,
  output logic [HEADER_WIDTH-1:0]   s1_header,
  output logic [PAYLOAD_WIDTH-1:0]  s1_payload,
  output logic                      s1_message,
  output logic                      s1_framed,
  output logic                      s1_first,
  output logic                      s1_last,
  output logic [2:0]                s1_sector,
  output logic                      s1_accepted,
  output logic                      s1_behind,
  output logic                      s1_format_normal,
  output logic                      s1_format_replay,
  output logic [31:0]               s1_crc_term
);

  // input register
  logic                    capture;
  logic                    s0_clock;
  logic [SECTOR_WIDTH-1:0] s0_data;
  logic                    s0_sof;
  logic [HEADER_WIDTH-1:0] s0_header;

  assign capture = phy_valid & link_ready;

  rxl_clock_gate u_s0_gate (
    .clk         (clk_link),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (s0_clock)
  );

  always_ff @(posedge s0_clock) begin
    s0_data <= phy_data;
    s0_sof <= phy_sof;
  end

  // the sector at the pins in the cycle of an error event is squashed with the rest
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= capture & !squash;
    end
  end

  assign s0_header = s0_data[SECTOR_WIDTH-1:PAYLOAD_WIDTH];

  // slot decode
  logic [1:0]                kind;
  logic [2:0]                channel;
  logic                      kind_full;
  logic                      kind_compressed;
  logic [SEQ_WIDTH-1:0]      sequence_number;
  logic [RETRY_ID_WIDTH-1:0] echo;

  assign kind = s0_header[KIND_MSB -: 2];
  assign s0_kind = kind;
  assign s0_stream = s0_header[STREAM_MSB:STREAM_LSB];
  assign channel = s0_header[CHANNEL_MSB:CHANNEL_LSB];
  assign kind_full = kind == KIND_FULL;
  assign kind_compressed = kind == KIND_COMPRESSED;
  assign sequence_number = s0_header[SEQ_MSB:SEQ_LSB];
  assign echo = s0_header[ECHO_MSB:ECHO_LSB];

  // framing
  logic                 in_flit;
  logic [2:0]           next_sector;
  logic                 flit_accepted;
  logic                 flit_behind;
  logic [SEQ_WIDTH-1:0] speculative_expected;
  logic                 framed;
  logic                 last;
  logic [2:0]           sector;
  logic                 early_sof;
  logic                 missing_sof;

  assign framed = s0_sof | in_flit;
  assign last = !s0_sof & in_flit & (next_sector == 3'd7);
  assign sector = s0_sof ? 3'd0 : next_sector;
  assign early_sof = s0_sof & in_flit;
  assign missing_sof = !s0_sof & !in_flit;

  // Acceptance compares against the number expected once the flit ahead commits. An error event
  // restores the committed number, since every younger sector is squashed with it.
  logic [SEQ_WIDTH-1:0] sequence_distance;
  logic                 start_accepted;
  logic                 start_behind;
  logic                 accepted;
  logic                 behind;

  assign sequence_distance = sequence_number - speculative_expected;
  assign start_accepted = (sequence_number == speculative_expected) & (echo == retry_number);
  assign start_behind = sequence_distance[SEQ_WIDTH-1];
  assign accepted = s0_sof ? start_accepted : (in_flit & flit_accepted);
  assign behind = s0_sof ? start_behind : (in_flit & flit_behind);

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      in_flit <= 1'b0;
      next_sector <= 3'd0;
      flit_accepted <= 1'b0;
      flit_behind <= 1'b0;
      speculative_expected <= '0;
    end else if (squash) begin
      in_flit <= 1'b0;
      next_sector <= 3'd0;
      flit_accepted <= 1'b0;
      flit_behind <= 1'b0;
      speculative_expected <= expected_seq;
    end else if (s0_valid) begin
      in_flit <= framed & !last;
      next_sector <= sector + 3'd1;
      flit_accepted <= accepted;
      flit_behind <= behind;
      if (s0_sof && start_accepted) begin
        speculative_expected <= sequence_number + 1'b1;
      end
    end
  end

  // format checks
  logic channel_range_error;
  logic own_error;
  logic frame_error;
  logic frame_error_accepted;

  assign channel_range_error = (kind_full | kind_compressed) & (32'(channel) >= NUM_CHANNELS);
  assign own_error = (kind == KIND_RESERVED) | (kind_full & (s0_sof | last)) | channel_range_error;
  // An early sof is charged to the flit that it cuts short. The sector still opens a new flit,
  // which goes on when that charge makes no error event (replay wait, cut flit not accepted).
  assign frame_error = early_sof | missing_sof;
  assign frame_error_accepted = early_sof & flit_accepted;

  // crc term
  logic [31:0] crc_term;

  rxl_crc_term u_crc_term (
    .data        (s0_data),
    .last_sector (last),
    .term        (crc_term)
  );

  // stage register
  logic s1_clock;

  rxl_clock_gate u_s1_gate (
    .clk         (clk_link),
    .enable      (s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s1_header <= s0_header;
    s1_payload <= s0_data[PAYLOAD_WIDTH-1:0];
    s1_crc_term <= crc_term;
  end

  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      s1_valid <= 1'b0;
      s1_message <= 1'b0;
      s1_framed <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_sector <= 3'd0;
      s1_accepted <= 1'b0;
      s1_behind <= 1'b0;
      s1_format_normal <= 1'b0;
      s1_format_replay <= 1'b0;
    end else begin
      s1_valid <= s0_valid & !squash;
      s1_message <= framed & accepted & !own_error & (kind_full | kind_compressed);
      s1_framed <= framed;
      s1_first <= s0_sof;
      s1_last <= last;
      s1_sector <= sector;
      s1_accepted <= accepted;
      s1_behind <= behind;
      s1_format_normal <= own_error | frame_error;
      s1_format_replay <= (own_error & accepted) | (frame_error & frame_error_accepted);
    end
  end

endmodule
