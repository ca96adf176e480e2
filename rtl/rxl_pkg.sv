package rxl_pkg;

  // slot kinds
  localparam logic [1:0] KIND_LINK = 2'b00;
  localparam logic [1:0] KIND_FULL = 2'b01;
  localparam logic [1:0] KIND_COMPRESSED = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  // header slot fields, bit positions within the 128-bit slot
  localparam int KIND_MSB = 127;
  localparam int STREAM_MSB = 125;
  localparam int STREAM_LSB = 118;
  localparam int CHANNEL_MSB = 117;
  localparam int CHANNEL_LSB = 115;
  localparam int POOL_BIT = 114;
  localparam int OPCODE_MSB = 113;
  localparam int OPCODE_LSB = 106;
  localparam int TAG_MSB = 105;
  localparam int TAG_LSB = 96;
  localparam int LENGTH_MSB = 95;
  localparam int LENGTH_LSB = 88;
  localparam int ATTRIBUTES_MSB = 87;
  localparam int ATTRIBUTES_LSB = 64;
  localparam int DELTA_MSB = 95;
  localparam int DELTA_LSB = 64;

  // sector 0 link field
  localparam int SEQ_MSB = 11;
  localparam int SEQ_LSB = 0;
  localparam int PEER_ACK_MSB = 23;
  localparam int PEER_ACK_LSB = 12;
  localparam int PEER_RETRY_BIT = 24;
  localparam int PEER_RETRY_ID_MSB = 28;
  localparam int PEER_RETRY_ID_LSB = 25;
  localparam int ECHO_MSB = 32;
  localparam int ECHO_LSB = 29;

  // sectors 1 to 6 credit field
  localparam int CREDIT_VALID_BIT = 0;
  localparam int CREDIT_CHANNEL_MSB = 3;
  localparam int CREDIT_CHANNEL_LSB = 1;
  localparam int CREDIT_POOL_BIT = 4;
  localparam int CREDIT_COUNT_MSB = 12;
  localparam int CREDIT_COUNT_LSB = 5;

  // sector 7 crc field
  localparam int CRC_MSB = 31;
  localparam int CRC_LSB = 0;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  localparam int SECTOR_WIDTH = 640;
  localparam int HEADER_WIDTH = 128;
  localparam int PAYLOAD_WIDTH = 512;
  localparam int SEQ_WIDTH = 12;
  localparam int RETRY_ID_WIDTH = 4;
  localparam int QUEUE_DEPTH = 128;
  localparam int ENTRY_WIDTH = 7;
  localparam int STREAM_COUNT = 256;
  localparam int STAGING_DEPTH = 4;
  localparam int SCAN_CHAINS = 20;

endpackage
