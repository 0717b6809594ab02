module pool_queue
  import dir_pkg::*;
#(
  parameter logic [1:0] SRAM_ID = 2'd0,
  parameter int DEPTH = 20
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      init_active,
  input  logic [SET_W-1:0]          init_addr,

  input  logic [1:0]                push_valid,
  input  logic [1:0]                push_remove,
  input  logic [1:0][7:0]           push_addr,
  input  logic [1:0][AGENT_W-1:0]   push_agent,
  input  logic [1:0][1:0]           push_bank,
  input  logic [1:0][ENTRY_W-1:0]   push_entry,

  input  logic                      alloc_valid,
  input  logic [7:0]                alloc_addr,
  input  logic [2:0][AGENT_W-1:0]   alloc_agents,
  input  logic [12:0]               alloc_backptr,

  input  logic                      engine_request,
  input  logic [7:0]                engine_addr,
  output logic                      engine_grant,
  input  logic                      hand_request,
  input  logic [7:0]                hand_addr,
  output logic                      hand_grant,

  output logic                      sram_enable,
  output logic                      sram_write,
  output logic [7:0]                sram_addr,
  output logic [63:0]               sram_wdata,
  input  logic [63:0]               sram_rdata,

  output logic [AGENTS-1:0]         read_sharers,
  output logic [12:0]               read_backptr,

  output logic                      idle,
  output logic [4:0]                count_next,
  output logic [1:0]                pops,

  output logic                      result_valid,
  output logic [1:0]                result_bank,
  output pool_msg_t                 result_msg,
  input  logic                      result_accept
);

  localparam int POINTER_W = $clog2(DEPTH);

  typedef struct packed {
    logic               remove;
    logic [7:0]         addr;
    logic [AGENT_W-1:0] agent;
    logic [1:0]         bank;
    logic [ENTRY_W-1:0] entry;
  } record_t;

  typedef struct packed {
    logic [7:0]                 addr;
    logic [12:0]                backptr;
    logic [2:0][AGENT_W-1:0]    agents;
  } alloc_t;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    advance = (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  function automatic logic [AGENTS-1:0] agent_bit(input logic [AGENT_W-1:0] agent);
    agent_bit = '0;
    if (agent < AGENT_W'(AGENTS)) begin
      agent_bit[agent] = 1'b1;
    end
  endfunction

  record_t [1:0]            push_record;
  record_t [DEPTH-1:0]      stored;
  logic [DEPTH-1:0]         entry_write;
  logic [DEPTH-1:0]         entry_from_second;
  logic [POINTER_W-1:0]     head_q;
  logic [POINTER_W-1:0]     tail_q;
  logic [4:0]               count_q;
  logic [POINTER_W-1:0]     second_index;
  logic [POINTER_W-1:0]     second_slot;
  logic [1:0]               push_count;

  record_t                  head;
  logic                     second_remove;
  logic [7:0]               second_addr;
  logic [AGENT_W-1:0]       second_agent;
  logic                     merge_now;
  logic                     write_pending_q;
  logic                     merge_q;
  logic                     start;

  alloc_t [1:0]             alloc_q;
  logic [1:0]               alloc_full_q;
  logic                     alloc_head_q;
  logic                     alloc_tail_q;
  logic                     alloc_write;
  logic [AGENTS-1:0]        alloc_sharers;

  logic                     parity_good;
  logic [AGENTS-1:0]        stored_sharers;
  logic [AGENTS-1:0]        new_sharers;
  logic [62:0]              new_body;

  logic                     result_valid_q;
  logic [1:0]               result_bank_q;
  logic [ENTRY_W-1:0]       result_entry_q;
  logic [7:0]               result_addr_q;
  logic [COUNT_W-1:0]       result_count_q;
  logic                     result_load;
  logic [COUNT_W-1:0]       remaining;

  // entry storage, a second push in the cycle goes behind the first
  assign push_record[0] = '{push_remove[0], push_addr[0], push_agent[0], push_bank[0], push_entry[0]};
  assign push_record[1] = '{push_remove[1], push_addr[1], push_agent[1], push_bank[1], push_entry[1]};
  assign second_slot = push_valid[0] ? advance(tail_q) : tail_q;
  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic    gated_clk;
    record_t record_q;

    assign entry_from_second[i] = push_valid[1] && (second_slot == POINTER_W'(i));
    assign entry_write[i] = entry_from_second[i] || (push_valid[0] && (tail_q == POINTER_W'(i)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        record_q <= '0;
      end else begin
        record_q <= entry_from_second[i] ? push_record[1] : push_record[0];
      end
    end

    assign stored[i] = record_q;
  end

  // head record, and the one behind it when both add to one vector
  assign second_index = advance(head_q);

  assign head = stored[head_q];
  assign second_remove = stored[second_index].remove;
  assign second_addr = stored[second_index].addr;
  assign second_agent = stored[second_index].agent;

  assign merge_now = (count_q >= 5'd2)
                     && !head.remove
                     && !second_remove
                     && (second_addr == head.addr);

  // allocation writes, at most one a cycle from the allocator
  assign alloc_write = alloc_full_q[alloc_head_q] && !init_active && !write_pending_q;

  for (genvar i = 0; i < 2; i++) begin : alloc_entry
    logic   gated_clk;
    logic   load;
    alloc_t alloc_entry_q;

    assign load = alloc_valid && (alloc_tail_q == 1'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        alloc_entry_q <= '0;
      end else begin
        alloc_entry_q <= '{alloc_addr, alloc_backptr, alloc_agents};
      end
    end

    assign alloc_q[i] = alloc_entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_full_q <= '0;
      alloc_head_q <= 1'b0;
      alloc_tail_q <= 1'b0;
    end else begin
      if (alloc_valid) begin
        alloc_tail_q <= !alloc_tail_q;
      end
      if (alloc_write) begin
        alloc_head_q <= !alloc_head_q;
      end
      for (int i = 0; i < 2; i++) begin
        if (alloc_valid && (alloc_tail_q == 1'(i))) begin
          alloc_full_q[i] <= 1'b1;
        end else if (alloc_write && (alloc_head_q == 1'(i))) begin
          alloc_full_q[i] <= 1'b0;
        end
      end
    end
  end

  assign alloc_sharers = agent_bit(alloc_q[alloc_head_q].agents[0])
                         | agent_bit(alloc_q[alloc_head_q].agents[1])
                         | agent_bit(alloc_q[alloc_head_q].agents[2]);

  // port order: clearing, write of a read-modify-write, allocation, engine, queue, hand
  assign engine_grant = engine_request && !init_active && !write_pending_q && !alloc_write;
  assign start = !init_active
                 && !write_pending_q
                 && !alloc_write
                 && !engine_request
                 && (count_q != 5'd0)
                 && (!head.remove || !result_valid_q);
  assign hand_grant = hand_request
                      && !init_active
                      && !write_pending_q
                      && !alloc_write
                      && !engine_request
                      && (count_q == 5'd0);

  // word read in the previous cycle
  assign parity_good = !(^sram_rdata);
  assign stored_sharers = parity_good ? sram_rdata[48:1] : '1;
  assign read_sharers = stored_sharers;
  assign read_backptr = sram_rdata[61:49];

  always_comb begin
    if (head.remove) begin
      new_sharers = stored_sharers & ~agent_bit(head.agent);
    end else begin
      new_sharers = stored_sharers | agent_bit(head.agent) | (merge_q ? agent_bit(second_agent) : '0);
    end
  end

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_addr = head.addr;
    new_body = {2'b00, sram_rdata[61:49], new_sharers};
    if (init_active) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_addr = init_addr;
      new_body = '0;
    end else if (write_pending_q) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
    end else if (alloc_write) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_addr = alloc_q[alloc_head_q].addr;
      new_body = {2'b00, alloc_q[alloc_head_q].backptr, alloc_sharers};
    end else if (engine_grant) begin
      sram_enable = 1'b1;
      sram_addr = engine_addr;
    end else if (start) begin
      sram_enable = 1'b1;
    end else if (hand_grant) begin
      sram_enable = 1'b1;
      sram_addr = hand_addr;
    end
  end

  assign sram_wdata = {new_body, ^new_body};

  // pointers and occupancy
  assign pops = write_pending_q ? (merge_q ? 2'd2 : 2'd1) : 2'd0;
  assign count_next = count_q + 5'(push_count) - 5'(pops);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      write_pending_q <= 1'b0;
      merge_q <= 1'b0;
    end else begin
      if (pops == 2'd2) begin
        head_q <= advance(second_index);
      end else if (pops == 2'd1) begin
        head_q <= second_index;
      end
      if (push_count == 2'd2) begin
        tail_q <= advance(advance(tail_q));
      end else if (push_count == 2'd1) begin
        tail_q <= advance(tail_q);
      end
      count_q <= count_next;
      write_pending_q <= start;
      if (start) begin
        merge_q <= merge_now;
      end
    end
  end

  assign idle = (count_q == 5'd0) && (alloc_full_q == 2'b00);

  // remaining sharers of a remove
  assign result_load = write_pending_q && head.remove;

  always_comb begin
    remaining = '0;
    for (int a = 0; a < AGENTS; a++) begin
      remaining = remaining + COUNT_W'(new_sharers[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_bank_q <= '0;
      result_entry_q <= '0;
      result_addr_q <= '0;
      result_count_q <= '0;
    end else begin
      if (result_load) begin
        result_valid_q <= 1'b1;
        result_bank_q <= head.bank;
        result_entry_q <= head.entry;
        result_addr_q <= head.addr;
        result_count_q <= remaining;
      end else if (result_accept) begin
        result_valid_q <= 1'b0;
      end
    end
  end

  always_comb begin
    result_msg = '0;
    result_msg.kind = PR_REMOVE_DONE;
    result_msg.entry = result_entry_q;
    result_msg.index = {result_addr_q, SRAM_ID};
    result_msg.count = result_count_q;
  end

  assign result_valid = result_valid_q;
  assign result_bank = result_bank_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (count_q <= 5'(DEPTH)) && (head_q < POINTER_W'(DEPTH)) && (tail_q < POINTER_W'(DEPTH)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    alloc_valid |-> !alloc_full_q[alloc_tail_q]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(init_active && ((push_valid != 2'b00) || alloc_valid)));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    engine_grant |-> !(alloc_full_q[0] && (alloc_q[0].addr == engine_addr))
                     && !(alloc_full_q[1] && (alloc_q[1].addr == engine_addr)));

endmodule
