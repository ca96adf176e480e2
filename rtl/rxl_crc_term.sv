module rxl_crc_term
  import rxl_pkg::*;
(
  input  logic [SECTOR_WIDTH-1:0] data,
  input  logic                    last_sector,
  output logic [31:0]             term
);

  // A one in data bit i, shifted in from a zero register, leaves the polynomial advanced by i
  // zero steps, because i more bits follow it. The mask of row r lists the data bits that reach
  // CRC bit r.
  function automatic logic [SECTOR_WIDTH-1:0] term_mask(input logic [4:0] row);
    logic [SECTOR_WIDTH-1:0] mask;
    logic [31:0] column;
    column = CRC_POLYNOMIAL;
    for (int position = 0; position < SECTOR_WIDTH; position++) begin
      mask[position] = column[row];
      column = {column[30:0], 1'b0} ^ (column[31] ? CRC_POLYNOMIAL : 32'h0);
    end
    return mask;
  endfunction

  localparam int FIELD_LSB = PAYLOAD_WIDTH + CRC_LSB;
  localparam int FIELD_MSB = PAYLOAD_WIDTH + CRC_MSB;

  // crc field of sector 7 counts as zeros
  logic [SECTOR_WIDTH-1:0] covered;

  assign covered = {data[SECTOR_WIDTH-1:FIELD_MSB+1], data[FIELD_MSB:FIELD_LSB] & {32{!last_sector}}, data[FIELD_LSB-1:0]};

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [SECTOR_WIDTH-1:0] MASK = term_mask(5'(row));
    assign term[row] = ^(covered & MASK);
  end

endmodule
