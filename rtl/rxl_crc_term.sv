module rxl_crc_term
  import rxl_pkg::*;
(
  input  logic [SECTOR_WIDTH-1:0] data,
  input  logic                    last_sector,
  output logic [31:0]             term
);

  // A one in data bit i, shifted in from a zero register, leaves the polynomial advanced by i
  // zero steps, because i more bits follow it. Row r of the result lists the data bits that reach
  // CRC bit r.
  function automatic logic [31:0][SECTOR_WIDTH-1:0] term_masks();
    logic [31:0][SECTOR_WIDTH-1:0] masks;
    logic [31:0] column;
    column = CRC_POLYNOMIAL;
    for (int position = 0; position < SECTOR_WIDTH; position++) begin
      for (int row = 0; row < 32; row++) begin
        masks[row][position] = column[row];
      end
      column = {column[30:0], 1'b0} ^ (column[31] ? CRC_POLYNOMIAL : 32'h0);
    end
    return masks;
  endfunction

  localparam logic [31:0][SECTOR_WIDTH-1:0] TERM_MASKS = term_masks();

  localparam int FIELD_LSB = PAYLOAD_WIDTH + CRC_LSB;
  localparam int FIELD_MSB = PAYLOAD_WIDTH + CRC_MSB;

  // crc field of sector 7 counts as zeros
  logic [SECTOR_WIDTH-1:0] covered;

  always_comb begin
    covered = data;
    covered[FIELD_MSB:FIELD_LSB] = data[FIELD_MSB:FIELD_LSB] & {32{!last_sector}};
  end

  always_comb begin
    for (int row = 0; row < 32; row++) begin
      term[row] = ^(covered & TERM_MASKS[row]);
    end
  end

endmodule
