`timescale 1ps/1ps

module reset_sim_tb;

  parameter int NUM_CHANNELS = 3;
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS);
  localparam int LINK_PERIOD = 800;
  localparam int FABRIC_PERIOD = 2000;
  localparam int LINK_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam int CHECKED_LINK_CYCLES = 100;

  // ports
  logic                        clk_link = 1'b0;
  logic                        clk_fabric = 1'b0;
  logic                        rst_link_n = 1'b0;
  logic                        ahb_hresetn = 1'b0;
  logic [639:0]                phy_data = '0;
  logic                        phy_valid = 1'b0;
  logic                        phy_sof = 1'b0;
  // A bridge that is not ready keeps the output register's clock gate shut unless reset opens it.
  logic                        br_ready = 1'b0;
  logic [NUM_CHANNELS-1:0]     br_credit = '0;
  logic                        ahb_hsel = 1'b0;
  logic [11:0]                 ahb_haddr = '0;
  logic [1:0]                  ahb_htrans = 2'b00;
  logic                        ahb_hwrite = 1'b0;
  logic [2:0]                  ahb_hsize = 3'b010;
  logic [31:0]                 ahb_hwdata = '0;
  logic                        ahb_hready = 1'b1;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [19:0]                 scan_in = '0;
  wire  [19:0]                 scan_out;
  wire                         br_valid;
  wire  [639:0]                br_data;
  wire  [CHANNEL_ID_WIDTH-1:0] br_channel;
  wire                         tx_rx_ready;
  wire                         tx_retry_req;
  wire  [3:0]                  tx_retry_id;
  wire  [11:0]                 tx_ack_seq;
  wire                         tx_credit_valid;
  wire  [CHANNEL_ID_WIDTH-1:0] tx_credit_channel;
  wire                         tx_credit_pool;
  wire  [7:0]                  tx_credit_count;
  wire                         tx_peer_valid;
  wire  [11:0]                 tx_peer_ack_seq;
  wire                         tx_peer_retry_req;
  wire  [3:0]                  tx_peer_retry_id;
  wire                         tx_peer_credit_valid;
  wire  [2:0]                  tx_peer_credit_channel;
  wire                         tx_peer_credit_pool;
  wire  [7:0]                  tx_peer_credit_count;
  wire  [31:0]                 ahb_hrdata;
  wire                         ahb_hreadyout;
  wire                         ahb_hresp;

  dalesman_rxl dut (
    .clk_link               (clk_link),
    .rst_link_n             (rst_link_n),
    .phy_data               (phy_data),
    .phy_valid              (phy_valid),
    .phy_sof                (phy_sof),
    .br_valid               (br_valid),
    .br_ready               (br_ready),
    .br_data                (br_data),
    .br_channel             (br_channel),
    .br_credit              (br_credit),
    .tx_rx_ready            (tx_rx_ready),
    .tx_retry_req           (tx_retry_req),
    .tx_retry_id            (tx_retry_id),
    .tx_ack_seq             (tx_ack_seq),
    .tx_credit_valid        (tx_credit_valid),
    .tx_credit_channel      (tx_credit_channel),
    .tx_credit_pool         (tx_credit_pool),
    .tx_credit_count        (tx_credit_count),
    .tx_peer_valid          (tx_peer_valid),
    .tx_peer_ack_seq        (tx_peer_ack_seq),
    .tx_peer_retry_req      (tx_peer_retry_req),
    .tx_peer_retry_id       (tx_peer_retry_id),
    .tx_peer_credit_valid   (tx_peer_credit_valid),
    .tx_peer_credit_channel (tx_peer_credit_channel),
    .tx_peer_credit_pool    (tx_peer_credit_pool),
    .tx_peer_credit_count   (tx_peer_credit_count),
    .clk_fabric             (clk_fabric),
    .ahb_hresetn            (ahb_hresetn),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  // clocks, out of phase so that no edges coincide
  always #(LINK_PERIOD / 2) clk_link = !clk_link;
  initial begin
    #(FABRIC_PERIOD + 130);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_PERIOD / 2);
      clk_fabric = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  end

  // watched outputs: control outputs fail when unknown, the others are only reported
  localparam int OUTPUTS = 23;
  typedef enum int {LINK, FABRIC} domain_t;
  string   output_name [OUTPUTS];
  domain_t output_domain [OUTPUTS];
  bit      output_control [OUTPUTS];
  int      unknown_samples [OUTPUTS];
  int      samples [OUTPUTS];
  time     first_unknown [OUTPUTS];
  bit      link_checking = 1'b0;
  bit      fabric_checking = 1'b0;
  int      link_edges_after_reset = 0;
  int      ready_edge = -1;

  task automatic describe(input int index, input string name, input domain_t domain, input bit control);
    output_name[index] = name;
    output_domain[index] = domain;
    output_control[index] = control;
    unknown_samples[index] = 0;
    samples[index] = 0;
  endtask

  initial begin
    describe(0, "br_valid", LINK, 1);
    describe(1, "tx_rx_ready", LINK, 1);
    describe(2, "tx_retry_req", LINK, 1);
    describe(3, "tx_retry_id", LINK, 1);
    describe(4, "tx_ack_seq", LINK, 1);
    describe(5, "tx_credit_valid", LINK, 1);
    describe(6, "tx_peer_valid", LINK, 1);
    describe(7, "tx_peer_credit_valid", LINK, 1);
    describe(8, "ahb_hreadyout", FABRIC, 1);
    describe(9, "ahb_hresp", FABRIC, 1);
    describe(10, "ahb_hrdata", FABRIC, 1);
    describe(11, "br_data", LINK, 0);
    describe(12, "br_channel", LINK, 0);
    describe(13, "tx_credit_channel", LINK, 0);
    describe(14, "tx_credit_pool", LINK, 0);
    describe(15, "tx_credit_count", LINK, 0);
    describe(16, "tx_peer_ack_seq", LINK, 0);
    describe(17, "tx_peer_retry_req", LINK, 0);
    describe(18, "tx_peer_retry_id", LINK, 0);
    describe(19, "tx_peer_credit_channel", LINK, 0);
    describe(20, "tx_peer_credit_pool", LINK, 0);
    describe(21, "tx_peer_credit_count", LINK, 0);
    describe(22, "scan_out", LINK, 0);
  end

  function automatic logic [639:0] value(input int index);
    case (index)
      0: return br_valid;
      1: return tx_rx_ready;
      2: return tx_retry_req;
      3: return tx_retry_id;
      4: return tx_ack_seq;
      5: return tx_credit_valid;
      6: return tx_peer_valid;
      7: return tx_peer_credit_valid;
      8: return ahb_hreadyout;
      9: return ahb_hresp;
      10: return ahb_hrdata;
      11: return br_data;
      12: return br_channel;
      13: return tx_credit_channel;
      14: return tx_credit_pool;
      15: return tx_credit_count;
      16: return tx_peer_ack_seq;
      17: return tx_peer_retry_req;
      18: return tx_peer_retry_id;
      19: return tx_peer_credit_channel;
      20: return tx_peer_credit_pool;
      21: return tx_peer_credit_count;
      default: return scan_out;
    endcase
  endfunction

  function automatic int width(input int index);
    case (index)
      3, 18: return 4;
      4, 16: return 12;
      10: return 32;
      11: return 640;
      12, 13: return CHANNEL_ID_WIDTH;
      15, 21: return 8;
      19: return 3;
      22: return 20;
      default: return 1;
    endcase
  endfunction

  // Outputs are sampled at the falling edge of their own clock, half a cycle after they change.
  task automatic sample(input domain_t domain);
    logic [639:0] bits;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_domain[index] != domain) continue;
      bits = value(index);
      samples[index]++;
      for (int bit_index = 0; bit_index < width(index); bit_index++) begin
        if (bits[bit_index] !== 1'b0 && bits[bit_index] !== 1'b1) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $time;
          unknown_samples[index]++;
          break;
        end
      end
    end
  endtask

  always @(negedge clk_link) if (link_checking) sample(LINK);
  always @(negedge clk_fabric) if (fabric_checking) sample(FABRIC);

  always @(posedge clk_link) begin
    if (link_checking) begin
      link_edges_after_reset++;
      if (ready_edge < 0 && tx_rx_ready === 1'b1) ready_edge = link_edges_after_reset - 1;
    end
  end

  // Both resets are asserted from time zero for exactly their minimum lengths. The link reset
  // is released at a falling edge, after four rising ones; the bus reset just after the second
  // rising edge of clk_fabric, as a register would release it.
  initial begin
    #(LINK_RESET_CYCLES * LINK_PERIOD);
    rst_link_n = 1'b1;
    link_checking = 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #50;
    ahb_hresetn = 1'b1;
    fabric_checking = 1'b1;
  end

  function automatic string shown(input int index);
    logic [639:0] bits;
    bits = value(index);
    if (width(index) > 32) return $sformatf("%0d bits, %0s", width(index), (^bits === 1'bx) ? "some unknown" : "all known");
    shown = $sformatf("%0d'b", width(index));
    for (int bit_index = width(index) - 1; bit_index >= 0; bit_index--) shown = {shown, $sformatf("%b", bits[bit_index])};
  endfunction

  initial begin
    string result_path;
    int result;
    int failed;
    if (!$value$plusargs("result=%s", result_path)) begin
      $display("reset_sim_tb: needs +result=FILE");
      $finish(1);
    end
    wait (link_checking && fabric_checking);
    repeat (CHECKED_LINK_CYCLES) @(posedge clk_link);
    @(negedge clk_link);

    result = $fopen(result_path, "w");
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        $fdisplay(result, "%-7s %-24s fail never sampled", output_control[index] ? "control" : "data",
                  output_name[index]);
        failed += output_control[index];
      end else if (unknown_samples[index] != 0) begin
        $fdisplay(result, "%-7s %-24s %0s unknown in %0d of %0d samples from %0t ps, now %0s",
                  output_control[index] ? "control" : "data", output_name[index],
                  output_control[index] ? "fail" : "note", unknown_samples[index], samples[index],
                  first_unknown[index], shown(index));
        failed += output_control[index];
      end else begin
        $fdisplay(result, "%-7s %-24s ok   known in all %0d samples, now %0s",
                  output_control[index] ? "control" : "data", output_name[index], samples[index], shown(index));
      end
    end
    if (ready_edge < 0) $fdisplay(result, "note tx_rx_ready did not rise within %0d link cycles", CHECKED_LINK_CYCLES);
    else $fdisplay(result, "note tx_rx_ready high from link edge %0d after rst_link_n rose", ready_edge);
    $fdisplay(result, "reset finished at %0t ps, %0d control outputs unknown", $time, failed);
    $fclose(result);
    $finish;
  end

endmodule
