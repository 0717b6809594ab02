// deliberate test bug: rtl/top_ack.sv with the owed-credit count left out of the reset, which the four-state check must find
module top_ack
  import dir_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  all_init,
  input  logic                  ack_valid,
  input  logic [ACK_W-1:0]      ack_data,
  output logic                  ack_credit,
  output logic [4:0]            unit_valid,
  output logic [4:0][ACK_W-1:0] unit_data
);

  localparam int FILL_W = $clog2(ACK_CREDITS + 1);
  localparam int OWED_W = $clog2(ACK_CREDITS + 2);

  logic port_valid;
  logic [ACK_W-1:0] port_data;
  logic granted;
  logic credit_open;
  logic [FILL_W-1:0] count;
  logic [ACK_W-1:0] head;
  logic taken;
  logic pop;
  ack_t head_ack;
  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_total;

  // port register, taking nothing before the first credit has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= ack_valid & credit_open;
      port_data <= ack_data;
    end
  end

  top_fifo #(
    .WIDTH  (ACK_W),
    .DEPTH  (ACK_CREDITS),
    .WRITES (1)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (port_valid),
    .push_data  (port_data),
    .push_taken (taken),
    .pop        (pop),
    .count      (count),
    .head       (head)
  );

  // every unit takes an acknowledgment in every cycle, and a tracker naming no unit is dropped
  assign pop = count != '0;
  assign head_ack = ack_t'(head);

  always_comb begin
    unit_valid = '0;
    for (int u = 0; u < 5; u++) begin
      unit_data[u] = head_ack;
      if (pop && head_ack.tracker[7:5] == 3'(u)) begin
        unit_valid[u] = 1'b1;
      end
    end
  end

  // ACK_CREDITS credits once every partition has cleared, then one per entry that leaves
  assign owed_total = owed + (all_init & ~granted ? OWED_W'(ACK_CREDITS) : '0) + OWED_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      credit_open <= 1'b0;
      ack_credit <= 1'b0;
    end else begin
      granted <= granted | all_init;
      credit_open <= credit_open | (owed_total != '0);
      owed <= owed_total - OWED_W'(owed_total != '0);
      ack_credit <= owed_total != '0;
    end
  end

  // checks
  buffer_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) taken == port_valid);
  credits_within_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) owed_total <= OWED_W'(ACK_CREDITS));

endmodule
