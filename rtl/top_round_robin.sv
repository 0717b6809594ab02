module top_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] above;

  // lowest request at or after the place behind the last grant, else the lowest of all
  assign masked = request & mask;
  assign grant = (masked != '0) ? (masked & (~masked + N'(1))) : (request & (~request + N'(1)));

  // the places above the grant
  assign above = ~((grant << 1) - N'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (advance) begin
      mask <= above;
    end
  end

  // checks
  grant_is_one_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (request != '0) |-> $onehot(grant) && (grant & request) == grant);

endmodule
