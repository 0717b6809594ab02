module top_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_async,
  output logic              rst_n_sync,
  output logic [COPIES-1:0] rst_n
);

  logic rst_n_spine;

  sync_reset u_sync (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .rst_n       (rst_n_sync)
  );

  // two stages after the synchronizer reach every partition and every unit of the spine, so that all
  // leave reset at the same edge, and the copies must not be merged in synthesis
  // these stages carry the reset itself and have none of their own
  always_ff @(posedge clk) begin
    rst_n_spine <= rst_n_sync;
    rst_n <= {COPIES{rst_n_spine}};
  end

endmodule
