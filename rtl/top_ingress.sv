module top_ingress
  import dir_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               credit_open,
  input  logic               req_valid,
  input  logic [REQ_W-1:0]   req_data,
  input  logic               pop,
  input  logic [3:0]         other_count,
  input  logic               other_pop,
  output logic [3:0]         count,
  output logic               head_valid,
  output logic [4:0]         head_destination,
  output logic               head_older,
  output logic [REQ_W-1:0]   head_data
);

  localparam int DEPTH = REQ_QUEUE_DEPTH;

  logic port_valid;
  logic port_taken;
  request_t port_request;
  logic [4:0] port_destination;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] pointer_plus;
  logic [4:0] destination [DEPTH];
  logic [4:0] destination_next [DEPTH];
  logic [4:0] head_destination_next;
  logic [3:0] older [DEPTH];
  logic [3:0] older_stay [DEPTH];
  logic [3:0] older_less [DEPTH];
  logic [3:0] older_next [DEPTH];
  logic older_zero_stay;
  logic older_zero_less;

  // port register, taking nothing before the first credit has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_request <= '0;
    end else begin
      port_valid <= req_valid & credit_open;
      port_request <= request_t'(req_data);
    end
  end

  // configuration writes go to the pool, the rest to bank addr[1:0]
  always_comb begin
    port_destination = '0;
    if (port_request.opcode == OP_CONFIG_WRITE) begin
      port_destination[4] = 1'b1;
    end else begin
      port_destination[3'(port_request.addr[1:0])] = 1'b1;
    end
  end

  top_fifo #(
    .WIDTH  (REQ_W),
    .DEPTH  (DEPTH),
    .WRITES (1)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (port_valid),
    .push_data  (port_request),
    .push_taken (port_taken),
    .pop        (pop),
    .count      (count),
    .head       (head_data)
  );

  assign head_valid = count != 4'd0;

  // destination and age of each entry, the age counting the other queue's older entries still waiting
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      destination_next[e] = destination[e];
      older_stay[e] = older[e];
      older_less[e] = older[e] - 4'(older[e] != 4'd0);
      if (port_valid && write_pointer == 3'(e)) begin
        destination_next[e] = port_destination;
        older_stay[e] = other_count;
        older_less[e] = other_count - 4'(other_count != 4'd0);
      end
      older_next[e] = other_pop ? older_less[e] : older_stay[e];
    end
  end

  // the head's destination and age are registered to keep the read multiplexer off the dispatch
  // decision, and both dispatches come late, so they only pick among finished values
  always_comb begin
    pointer_plus = read_pointer + 3'd1;
    head_destination_next = pop ? destination_next[pointer_plus] : destination_next[read_pointer];
    older_zero_stay = pop ? older_stay[pointer_plus] == 4'd0 : older_stay[read_pointer] == 4'd0;
    older_zero_less = pop ? older_less[pointer_plus] == 4'd0 : older_less[read_pointer] == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      head_destination <= '0;
      head_older <= 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        destination[e] <= '0;
        older[e] <= '0;
      end
    end else begin
      read_pointer <= pop ? pointer_plus : read_pointer;
      write_pointer <= write_pointer + 3'(port_valid);
      head_destination <= head_destination_next;
      head_older <= other_pop ? older_zero_less : older_zero_stay;
      for (int e = 0; e < DEPTH; e++) begin
        destination[e] <= destination_next[e];
        older[e] <= older_next[e];
      end
    end
  end

  // checks
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) port_valid |-> port_taken);
  head_destination_matches: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_valid |-> head_destination == destination[read_pointer]);

endmodule
