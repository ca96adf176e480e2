module rxl_queue_memory (
  input  logic                                  clk_link,
  input  logic                                  write_enable,
  input  logic [rxl_pkg::ENTRY_WIDTH-1:0]       write_address,
  input  logic [rxl_pkg::SECTOR_WIDTH-1:0]      write_data,
  input  logic                                  read_enable,
  input  logic [rxl_pkg::ENTRY_WIDTH-1:0]       read_address,
  output logic [rxl_pkg::SECTOR_WIDTH-1:0]      read_data
);

  // payload, 512 bits
  rxl_sram_128x64 u_queue_payload0 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0])
  );

  rxl_sram_128x64 u_queue_payload1 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64])
  );

  rxl_sram_128x64 u_queue_payload2 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128])
  );

  rxl_sram_128x64 u_queue_payload3 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192])
  );

  rxl_sram_128x64 u_queue_payload4 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[319:256]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[319:256])
  );

  rxl_sram_128x64 u_queue_payload5 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[383:320]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[383:320])
  );

  rxl_sram_128x64 u_queue_payload6 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[447:384]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[447:384])
  );

  rxl_sram_128x64 u_queue_payload7 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[511:448]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[511:448])
  );

  // header, 128 bits
  rxl_sram_128x64 u_queue_header0 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[575:512]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[575:512])
  );

  rxl_sram_128x64 u_queue_header1 (
    .clk           (clk_link),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[639:576]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[639:576])
  );

endmodule
