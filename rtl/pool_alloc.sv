module pool_alloc
  import dir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [1:0]                take,
  output logic [1:0]                grant,
  output logic [1:0][INDEX_W-1:0]   grant_index,

  input  logic [1:0]                free_valid,
  input  logic [1:0][INDEX_W-1:0]   free_index,

  input  logic [INDEX_W-1:0]        probe_index,
  output logic                      probe_free,

  output logic [INDEX_W:0]          free_count
);

  localparam int WORDS = VECTORS / 4;
  localparam int GROUPS = 16;
  localparam int GROUP_W = WORDS / GROUPS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int MEMBER_BITS = $clog2(GROUP_W);

  // a map bit is a free vector that is not the ready index of its SRAM
  logic [3:0][WORDS-1:0]        map_q;
  logic [3:0]                   ready_valid_q;
  logic [3:0][SET_W-1:0]        ready_word_q;
  logic [1:0]                   turn_q;
  logic [INDEX_W:0]             free_count_q;

  logic [3:0]                   left;
  logic [3:0]                   fill;
  logic [3:0][SET_W-1:0]        fill_word;
  logic [3:0][WORDS-1:0]        clear_mask;
  logic [3:0][WORDS-1:0]        set_mask;
  logic [1:0]                   sram;

  // lowest free word of each map
  for (genvar s = 0; s < 4; s++) begin : search
    logic [GROUPS-1:0]        group_any;
    logic                     group_found;
    logic [GROUP_BITS-1:0]    group;
    logic [GROUP_W-1:0]       members;
    logic                     member_found;
    logic [MEMBER_BITS-1:0]   member;

    for (genvar g = 0; g < GROUPS; g++) begin : group_or
      assign group_any[g] = |map_q[s][g*GROUP_W +: GROUP_W];
    end

    pool_first_one #(.WIDTH(GROUPS), .HIGHEST(1'b0)) u_group (
      .bits  (group_any),
      .found (group_found),
      .index (group)
    );

    assign members = map_q[s][group*GROUP_W +: GROUP_W];

    pool_first_one #(.WIDTH(GROUP_W), .HIGHEST(1'b0)) u_member (
      .bits  (members),
      .found (member_found),
      .index (member)
    );

    assign fill[s] = !left[s] && group_found && member_found;
    assign fill_word[s] = {group, member};
  end

  // grants from different SRAMs, starting at a rotating SRAM
  always_comb begin
    left = ready_valid_q;
    grant = '0;
    grant_index = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int step = 0; step < 4; step++) begin
        sram = turn_q + 2'(step);
        if (take[lane] && !grant[lane] && left[sram]) begin
          grant[lane] = 1'b1;
          grant_index[lane] = {ready_word_q[sram], sram};
          left[sram] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    clear_mask = '0;
    set_mask = '0;
    for (int s = 0; s < 4; s++) begin
      if (fill[s]) begin
        clear_mask[s][fill_word[s]] = 1'b1;
      end
    end
    for (int port = 0; port < 2; port++) begin
      if (free_valid[port]) begin
        set_mask[free_index[port][1:0]][free_index[port][INDEX_W-1:2]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_q <= '1;
      ready_valid_q <= '0;
      ready_word_q <= '0;
      turn_q <= '0;
      free_count_q <= (INDEX_W+1)'(VECTORS);
    end else begin
      map_q <= (map_q & ~clear_mask) | set_mask;
      ready_valid_q <= left | fill;
      for (int s = 0; s < 4; s++) begin
        if (fill[s]) begin
          ready_word_q[s] <= fill_word[s];
        end
      end
      if (|grant) begin
        turn_q <= turn_q + 2'd1;
      end
      free_count_q <= free_count_q
                      - (INDEX_W+1)'(grant[0]) - (INDEX_W+1)'(grant[1])
                      + (INDEX_W+1)'(free_valid[0]) + (INDEX_W+1)'(free_valid[1]);
    end
  end

  assign free_count = free_count_q;

  assign probe_free = map_q[probe_index[1:0]][probe_index[INDEX_W-1:2]]
                      || (ready_valid_q[probe_index[1:0]]
                          && (ready_word_q[probe_index[1:0]] == probe_index[INDEX_W-1:2]));

  // a vector is freed exactly once
  for (genvar port = 0; port < 2; port++) begin : once
    logic [1:0]       free_sram;
    logic [SET_W-1:0] free_word;

    assign free_sram = free_index[port][1:0];
    assign free_word = free_index[port][INDEX_W-1:2];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      free_valid[port] |-> !map_q[free_sram][free_word]
        && !(ready_valid_q[free_sram] && (ready_word_q[free_sram] == free_word)));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &free_valid |-> free_index[0] != free_index[1]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    &grant |-> grant_index[0][1:0] != grant_index[1][1:0]);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    free_count_q <= (INDEX_W+1)'(VECTORS));

endmodule
