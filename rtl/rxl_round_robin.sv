module rxl_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk_link,
  input  logic             link_reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  // lowest request above the last grant, else lowest request
  assign masked_request = request & after_last;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (|masked_request) ? masked_grant : plain_grant;

  // the granted index wraps to an empty mask, so the search restarts at 0
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      after_last <= '1;
    end else if (advance && (|request)) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
