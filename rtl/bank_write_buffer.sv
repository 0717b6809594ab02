module bank_write_buffer
  import dir_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // forwarding
  input  logic [SET_W-1:0]           lookup_set,
  output logic [3:0]                 forward_hit,
  output logic [3:0][127:0]          forward_word,

  // decision
  input  logic                       write,
  input  logic [SET_W-1:0]           write_set,
  input  logic [1:0]                 write_sram,
  input  logic [127:0]               write_word,

  // drain
  output logic                       drain_valid,
  output logic [SET_W-1:0]           drain_set,
  output logic [1:0]                 drain_sram,
  output logic [127:0]               drain_word,
  input  logic                       drain_fire,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  logic [DEPTH-1:0]             valid;
  logic [DEPTH-1:0][SET_W-1:0]  set;
  logic [DEPTH-1:0][1:0]        sram;
  logic [DEPTH-1:0][127:0]      data;
  logic [3:0][DEPTH-1:0]        select;
  logic [DEPTH-1:0]             same;
  logic [DEPTH-1:0]             empty_pick;
  logic [DEPTH-1:0]             written;
  logic [DEPTH-1:0]             drain_pick;
  logic [DEPTH-1:0]             drained;

  // merge or allocate
  always_comb begin
    for (int x = 0; x < DEPTH; x++) begin
      same[x] = valid[x] & set[x] == write_set & sram[x] == write_sram;
    end
    empty_pick = ~valid & (valid + 1'b1);
    written = '0;
    if (write) begin
      written = |same ? same : empty_pick;
    end
  end

  for (genvar x = 0; x < DEPTH; x++) begin : g_entry
    logic gated_clk;
    logic [SET_W-1:0] set_q;
    logic [1:0] sram_q;
    logic [127:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (written[x] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        set_q <= '0;
        sram_q <= '0;
        data_q <= '0;
      end else begin
        set_q <= write_set;
        sram_q <= write_sram;
        data_q <= write_word;
      end
    end

    assign set[x] = set_q;
    assign sram[x] = sram_q;
    assign data[x] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~drained) | written;
    end
  end

  // forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        for (int x = 0; x < DEPTH; x++) begin
          select[j][x] <= valid[x] & set[x] == lookup_set & sram[x] == 2'(j);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      forward_hit[j] = |select[j];
      forward_word[j] = '0;
      for (int x = 0; x < DEPTH; x++) begin
        forward_word[j] = forward_word[j] | (data[x] & {128{select[j][x]}});
      end
    end
  end

  // the entry to drain is picked a cycle ahead, so the sram pins see a short path
  logic [DEPTH-1:0] drain_candidates;
  logic             allocated;
  logic             freed;

  assign drain_candidates = valid & ~drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pick <= '0;
    end else begin
      drain_pick <= drain_candidates & ~(drain_candidates - 1'b1);
    end
  end

  always_comb begin
    drain_valid = |drain_pick;
    drain_set = '0;
    drain_sram = '0;
    drain_word = '0;
    for (int x = 0; x < DEPTH; x++) begin
      drain_set = drain_set | (set[x] & {SET_W{drain_pick[x]}});
      drain_sram = drain_sram | (sram[x] & {2{drain_pick[x]}});
      drain_word = drain_word | (data[x] & {128{drain_pick[x]}});
    end
    drained = drain_fire ? drain_pick : '0;
  end

  // occupancy
  assign allocated = write & ~|same;
  assign freed = |(drained & ~written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + {{($clog2(DEPTH+1)-1){1'b0}}, allocated} - {{($clog2(DEPTH+1)-1){1'b0}}, freed};
    end
  end

  a_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write |-> (|same) || (|(~valid)));
  a_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count == $clog2(DEPTH+1)'($countones(valid)));

endmodule
