module top_relay_buffer
  import dir_pkg::*;
#(
  parameter int DEPTH = PQ_CREDITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push_valid,
  input  logic [PQ_W-1:0]            push_data,
  input  logic                       pop,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [PQ_W-1:0]            head,
  output logic                       head_vector
);

  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int SELECT_W = $clog2(DEPTH);

  logic [PQ_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0] vector;
  logic [DEPTH-1:0] vector_waiting;
  logic [SELECT_W-1:0] select;
  logic [FILL_W-1:0] kept;

  // entries are kept in order of arrival, the oldest at 0
  for (genvar e = 0; e < DEPTH; e++) begin : g_kind
    pool_op_t op;

    assign op = pool_op_t'(entry[e]);
    assign vector[e] = (op.op == PQ_ADD) & op.respond;
    assign vector_waiting[e] = vector[e] & (FILL_W'(e) < count);
  end

  // the oldest vector-mode hit leaves first, else the oldest operation
  always_comb begin
    select = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (vector_waiting[e]) begin
        select = SELECT_W'(e);
      end
    end
  end

  assign head = entry[select];
  assign head_vector = vector_waiting != '0;
  assign kept = count - FILL_W'(pop);

  // a pop closes the gap at the selected entry, and a push lands behind the kept entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry[e] <= '0;
      end
    end else begin
      count <= kept + FILL_W'(push_valid);
      for (int e = 0; e < DEPTH; e++) begin
        if (push_valid && FILL_W'(e) == kept) begin
          entry[e] <= push_data;
        end else if (pop && SELECT_W'(e) >= select && e < DEPTH - 1) begin
          entry[e] <= entry[e + 1];
        end
      end
    end
  end

  // checks
  pop_needs_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> count != '0);
  push_needs_space: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push_valid |-> kept < FILL_W'(DEPTH));

endmodule
