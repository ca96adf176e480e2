module rxl_context_memory
  import rxl_pkg::*;
(
  input  logic                    clk,
  input  logic                    read_enable,
  input  logic [6:0]              read_address,
  output logic [HEADER_WIDTH-1:0] read_data_bank0,
  output logic [HEADER_WIDTH-1:0] read_data_bank1,
  input  logic                    write_enable,
  input  logic                    write_bank,
  input  logic [6:0]              write_address,
  input  logic [HEADER_WIDTH-1:0] write_data
);

  logic write_bank0;
  logic write_bank1;

  assign write_bank0 = write_enable & !write_bank;
  assign write_bank1 = write_enable & write_bank;

  // streams 0 to 127
  rxl_sram_128x64 u_ctx_bank0_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_bank0[63:0]),
    .write_enable  (write_bank0),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  rxl_sram_128x64 u_ctx_bank0_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_bank0[127:64]),
    .write_enable  (write_bank0),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  // streams 128 to 255
  rxl_sram_128x64 u_ctx_bank1_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_bank1[63:0]),
    .write_enable  (write_bank1),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  rxl_sram_128x64 u_ctx_bank1_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_bank1[127:64]),
    .write_enable  (write_bank1),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

endmodule
