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
  // leave reset at the same edge, and the copies must not be merged in synthesis.
  // They are cleared at once by rst_n_async like the synchronizer, so that no unit runs on a stale
  // copy while the reset is asserted; only the release is synchronous.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      rst_n_spine <= 1'b0;
      rst_n <= '0;
    end else begin
      rst_n_spine <= rst_n_sync;
      rst_n <= {COPIES{rst_n_spine}};
    end
  end

endmodule
