module rxl_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carry tree, written out so that synthesis keeps log2(WIDTH) levels
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign half_sum = a ^ b;
  assign group_generate[0] = a & b;
  assign group_propagate[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= SPAN) begin : g_merge
        assign group_generate[level+1][position] = group_generate[level][position]
                                                 | (group_propagate[level][position] & group_generate[level][position-SPAN]);
        assign group_propagate[level+1][position] = group_propagate[level][position] & group_propagate[level][position-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][position] = group_generate[level][position];
        assign group_propagate[level+1][position] = group_propagate[level][position];
      end
    end
  end

  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
