module sync_reset (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic stage;

  // asserted at once, released two edges after rst_n_async rises
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
    end
  end

endmodule
