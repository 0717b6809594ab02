module top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int WRITES = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [WRITES-1:0]          push_valid,
  input  logic [WRITES*WIDTH-1:0]    push_data,
  output logic [WRITES-1:0]          push_taken,
  input  logic                       pop,
  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic [WIDTH-1:0]           head
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SELECT_W = WRITES > 1 ? $clog2(WRITES) : 1;

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] masked_data [2**SELECT_W];
  logic [DEPTH-1:0] entry_write;
  logic [SELECT_W-1:0] entry_select [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [COUNT_W-1:0] space;
  logic [COUNT_W-1:0] taken_count;
  logic [COUNT_W-1:0] ahead [WRITES];

  // the gates are open in reset and the data are masked, so reset clears every entry
  always_comb begin
    for (int i = 0; i < 2**SELECT_W; i++) begin
      masked_data[i] = (rst_n && i < WRITES) ? push_data[i*WIDTH +: WIDTH] : '0;
    end
  end

  // compact the pushes in index order, losing those that find no space
  always_comb begin
    for (int i = 0; i < WRITES; i++) begin
      ahead[i] = '0;
      for (int j = 0; j < i; j++) begin
        ahead[i] = ahead[i] + COUNT_W'(push_valid[j]);
      end
      push_taken[i] = push_valid[i] & (ahead[i] < space);
    end
    taken_count = '0;
    entry_write = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_select[e] = '0;
    end
    for (int i = 0; i < WRITES; i++) begin
      taken_count = taken_count + COUNT_W'(push_taken[i]);
      for (int e = 0; e < DEPTH; e++) begin
        if (push_taken[i] && POINTER_W'(write_pointer + POINTER_W'(ahead[i])) == POINTER_W'(e)) begin
          entry_write[e] = 1'b1;
          entry_select[e] = SELECT_W'(i);
        end
      end
    end
  end

  // pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      space <= COUNT_W'(DEPTH);
    end else begin
      read_pointer <= read_pointer + POINTER_W'(pop);
      write_pointer <= write_pointer + POINTER_W'(taken_count);
      count <= count + taken_count - COUNT_W'(pop);
      space <= space - taken_count + COUNT_W'(pop);
    end
  end

  // entries, each behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= masked_data[entry_select[e]];
    end

    assign entry[e] = stored;
  end

  assign head = entry[read_pointer];

  // checks
  pop_needs_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop |-> count != '0);
  fill_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= COUNT_W'(DEPTH));
  space_matches_fill: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) space == COUNT_W'(DEPTH) - count);

endmodule
