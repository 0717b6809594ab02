module top_hint
  import dir_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           bank_mh_valid,
  input  logic [3:0][MH_W-1:0] bank_mh_data,
  output logic                 mh_valid,
  output logic [MH_W-1:0]      mh_data
);

  localparam int FILL_W = $clog2(HINT_QUEUE_DEPTH + 1);

  logic [FILL_W-1:0] count;
  logic [MH_W-1:0] head;
  logic [3:0] taken;
  logic pop;

  // hints of one cycle count as older from bank 0 up, so the queue drops the higher banks' first
  top_fifo #(
    .WIDTH  (MH_W),
    .DEPTH  (HINT_QUEUE_DEPTH),
    .WRITES (4)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (bank_mh_valid),
    .push_data  (bank_mh_data),
    .push_taken (taken),
    .pop        (pop),
    .count      (count),
    .head       (head)
  );

  assign pop = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mh_valid <= 1'b0;
      mh_data <= '0;
    end else begin
      mh_valid <= pop;
      mh_data <= pop ? head : '0;
    end
  end

  // checks
  drop_only_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) taken != bank_mh_valid |-> 32'(count) + 32'($countones(taken)) == HINT_QUEUE_DEPTH);

endmodule
