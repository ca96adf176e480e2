`timescale 1ps/1ps

module scan_shift_tb;

  parameter int NUM_CHANNELS = 3;
  localparam int CHANNEL_ID_WIDTH = $clog2(NUM_CHANNELS);
  localparam int SCAN_PORTS = 20;
  localparam int MAX_CHAINS = 64;
  localparam int MAX_SHIFTS = 4096;
  localparam int PERIOD = 10000;
  localparam int COMPARED = 128;

  // ports
  logic                        clk_link = 1'b0;
  logic                        clk_fabric = 1'b0;
  logic                        rst_link_n = 1'b1;
  logic                        ahb_hresetn = 1'b1;
  logic [639:0]                phy_data = '0;
  logic                        phy_valid = 1'b0;
  logic                        phy_sof = 1'b0;
  logic                        br_ready = 1'b0;
  logic [NUM_CHANNELS-1:0]     br_credit = '0;
  logic                        ahb_hsel = 1'b0;
  logic [11:0]                 ahb_haddr = '0;
  logic [1:0]                  ahb_htrans = '0;
  logic                        ahb_hwrite = 1'b0;
  logic [2:0]                  ahb_hsize = 3'b010;
  logic [31:0]                 ahb_hwdata = '0;
  logic                        ahb_hready = 1'b1;
  logic                        scan_en = 1'b1;
  logic                        test_mode = 1'b1;
  logic [SCAN_PORTS-1:0]       scan_in = '0;
  wire  [SCAN_PORTS-1:0]       scan_out;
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

  // chain table
  int chain_count;
  int chain_number [MAX_CHAINS];
  int chain_clock [MAX_CHAINS];
  int chain_in [MAX_CHAINS];
  int chain_out [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  int chain_parity [MAX_CHAINS];
  int shifts [MAX_CHAINS];
  logic pattern [MAX_CHAINS][MAX_SHIFTS];
  logic observed [MAX_CHAINS][MAX_SHIFTS];
  int result_file;

  task automatic read_chains(input string path);
    int file;
    int fields;
    int values [6];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift_tb: cannot open %s", path);
      $finish(1);
    end
    chain_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d\n", values[0], values[1], values[2], values[3], values[4], values[5]);
      if (fields <= 0) break;
      if (fields != 6 || chain_count == MAX_CHAINS) begin
        $display("scan_shift_tb: cannot read line %0d of %s", chain_count + 1, path);
        $finish(1);
      end
      chain_number[chain_count] = values[0];
      chain_clock[chain_count] = values[1];
      chain_in[chain_count] = values[2];
      chain_out[chain_count] = values[3];
      chain_length[chain_count] = values[4];
      chain_parity[chain_count] = values[5];
      chain_count++;
    end
    $fclose(file);
  endtask

  // Each chain starts the xorshift sequence from its own seed, so that a chain crossed with
  // another fails.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Only the clock of the domain being shifted runs, so a flop on the wrong clock fails.
  task automatic shift_domain(input int clock);
    int longest;
    int count;
    logic [31:0] state [MAX_CHAINS];
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      if (chain_clock[chain] == clock && chain_length[chain] > longest) longest = chain_length[chain];
      state[chain] = 32'h9e37_79b9 ^ (chain_number[chain] * 32'h0101_0101 + 1);
    end
    if (longest == 0) return;
    count = longest + COMPARED;
    if (count > MAX_SHIFTS) begin
      $display("scan_shift_tb: chains of %0d flops are longer than the testbench allows", longest);
      $finish(1);
    end
    for (int shift = 0; shift < count; shift++) begin
      #(PERIOD / 5);
      for (int chain = 0; chain < chain_count; chain++) begin
        if (chain_clock[chain] != clock || chain_in[chain] < 0 || chain_in[chain] >= SCAN_PORTS) continue;
        state[chain] = next_random(state[chain]);
        pattern[chain][shift] = state[chain][0];
        scan_in[chain_in[chain]] = state[chain][0];
      end
      #(PERIOD / 2 - PERIOD / 5 - 100);
      for (int chain = 0; chain < chain_count; chain++) begin
        if (chain_clock[chain] != clock || chain_out[chain] < 0 || chain_out[chain] >= SCAN_PORTS) continue;
        observed[chain][shift] = scan_out[chain_out[chain]];
        shifts[chain] = shift + 1;
      end
      #100;
      if (clock == 0) clk_link = 1'b1;
      else clk_fabric = 1'b1;
      #(PERIOD / 2);
      clk_link = 1'b0;
      clk_fabric = 1'b0;
    end
  endtask

  // compare from the shift at which the first pattern bit must appear
  function automatic int follows(input int chain, input int length, input int parity);
    for (int shift = length; shift < shifts[chain]; shift++) begin
      if (observed[chain][shift] !== (pattern[chain][shift - length] ^ parity[0])) return 0;
    end
    return 1;
  endfunction

  task automatic judge(input int chain);
    int length;
    int parity;
    int compared;
    int wrong;
    int unknown;
    int ones;
    int first;
    length = chain_length[chain];
    parity = chain_parity[chain];
    if (chain_clock[chain] < 0 || chain_in[chain] < 0 || chain_in[chain] >= SCAN_PORTS ||
        chain_out[chain] < 0 || chain_out[chain] >= SCAN_PORTS) begin
      $fdisplay(result_file, "chain %0d fail not shifted: no clock or scan port for it", chain_number[chain]);
      return;
    end
    compared = shifts[chain] - length;
    wrong = 0;
    unknown = 0;
    ones = 0;
    first = -1;
    for (int shift = length; shift < shifts[chain]; shift++) begin
      if (observed[chain][shift] !== 1'b0 && observed[chain][shift] !== 1'b1) unknown++;
      if (observed[chain][shift] === 1'b1) ones++;
      if (observed[chain][shift] !== (pattern[chain][shift - length] ^ parity[0])) begin
        wrong++;
        if (first < 0) first = shift;
      end
    end
    if (wrong == 0) begin
      $fdisplay(result_file, "chain %0d ok %0d shifts, last %0d compared, output %0s",
                chain_number[chain], shifts[chain], compared, parity ? "inverted" : "not inverted");
      return;
    end
    if (unknown == compared) begin
      $fdisplay(result_file, "chain %0d fail output unknown in every compared shift", chain_number[chain]);
      return;
    end
    if (unknown == 0 && ones == 0) begin
      $fdisplay(result_file, "chain %0d fail stuck at 0", chain_number[chain]);
      return;
    end
    if (unknown == 0 && ones == compared) begin
      $fdisplay(result_file, "chain %0d fail stuck at 1", chain_number[chain]);
      return;
    end
    if (follows(chain, length, !parity)) begin
      $fdisplay(result_file, "chain %0d fail inverted against the expectation (%0s expected)",
                chain_number[chain], parity ? "inverting" : "not inverting");
      return;
    end
    for (int distance = 1; distance < shifts[chain] - length; distance++) begin
      for (int sign = -1; sign <= 1; sign += 2) begin
        for (int choice = 0; choice < 2; choice++) begin
          if (length + sign * distance >= 0 && length + sign * distance <= shifts[chain] - COMPARED / 2 &&
              follows(chain, length + sign * distance, choice)) begin
            $fdisplay(result_file, "chain %0d fail behaves as %0d flops (%0s), the list has %0d",
                      chain_number[chain], length + sign * distance, choice ? "inverting" : "not inverting", length);
            return;
          end
        end
      end
    end
    $fdisplay(result_file, "chain %0d fail %0d of %0d compared bits wrong (%0d unknown), first at shift %0d",
              chain_number[chain], wrong, compared, unknown, first);
  endtask

  initial begin
    string chains_path;
    string result_path;
    if (!$value$plusargs("chains=%s", chains_path) || !$value$plusargs("result=%s", result_path)) begin
      $display("scan_shift_tb: needs +chains=FILE and +result=FILE");
      $finish(1);
    end
    read_chains(chains_path);
    result_file = $fopen(result_path, "w");
    for (int chain = 0; chain < chain_count; chain++) shifts[chain] = 0;

    // scan_en and test_mode high, resets held inactive, functional inputs idle
    #(PERIOD);
    shift_domain(0);
    shift_domain(1);

    for (int chain = 0; chain < chain_count; chain++) judge(chain);
    $fdisplay(result_file, "shift finished at %0t ps", $time);
    $fclose(result_file);
    $finish;
  end

endmodule
